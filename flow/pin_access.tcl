# Pin access before routing

# Sourced ahead of global routing. The pin rows are spread evenly, so most pins
# sit between two routing tracks of their layer, and the detailed router
# reached none of them (347 port nets broken after its first pass). Each signal
# pin moves to the nearest track of its layer. An M7 pin on the top edge that
# lies beside an M7 supply strap has no way down past the straps (DRT-0255 on
# host_rx_tready), so it moves to the nearest free M5 track instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the first track and the pitch of a layer across its wires
proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step [$layer getDirection]]
}

# Snap a coordinate to a layer's tracks
proc on_track {value layer_name} {
  lassign [track_grid $layer_name] origin step
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# Collect the M7 straps
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set strap_clearance [expr {round(0.6 * $dbu)}]

# Take a size for M5 pins from an M5 pin that already exists
set m5_size {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5" && $m5_size eq ""} {
        set m5_size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
      }
    }
  }
}

# Plan the moves
set moves {}
set used [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
      if {$layer eq "M7"} {
        foreach strap $straps {
          if {$x > [lindex $strap 0] - $strap_clearance && $x < [lindex $strap 1] + $strap_clearance} {
            set layer M5
            set size $m5_size
          }
        }
      }
      if {[lindex [track_grid $layer] 2] eq "VERTICAL"} {
        set x [on_track $x $layer]
      } else {
        set y [on_track $y $layer]
      }
      lappend moves [list [$term getName] $layer $x $y $size]
    }
  }
}

# Move the pins, never two onto one track
set snapped 0
set relayered 0
foreach move $moves {
  lassign $move name layer x y size
  lassign [track_grid $layer] origin step direction
  while {[dict exists $used "$layer $x $y"]} {
    if {$direction eq "VERTICAL"} {
      incr x $step
    } else {
      incr y $step
    }
  }
  dict set used "$layer $x $y" $name
  set old [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  if {[[$old getTechLayer] getName] ne $layer} {
    incr relayered
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -pin_size $size -placed_status
  incr snapped
}
puts "Placed $snapped signal pins on their tracks, $relayered of them moved from M7 to M5"
