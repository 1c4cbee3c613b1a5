# Pin access bands clear of the grid

# Sourced after pdngen. Along the notch edges pdngen draws a strap pair in the
# margin between the edge and the first row, with an M3 to M6 via stack at each
# crossing, and the routed PHY pins' access wires met those M4 and M5 landings
# (15 shorts to VDD and 22 DRC markers on route-2). Every signal pin gets a band
# that runs inward from its edge along its routing direction. A supply shape
# on the pin's layer or an adjacent one that lies in a band is taken out: vias
# whole, straps that run along the edge whole, and straps that cross the band
# only where they cross it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set band_depth [expr {round($::env(PIN_BAND_DEPTH) * $dbu)}]
set band_side [expr {round($::env(PIN_BAND_SIDE) * $dbu)}]

# Collect the bands with the layers that they keep clear
set bands {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      set clear {}
      foreach near [list [expr {$level - 1}] $level [expr {$level + 1}]] {
        set near_layer [$tech findRoutingLayer $near]
        if {$near_layer ne "NULL"} {
          lappend clear [$near_layer getName]
        }
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set rect [list [expr {[$box xMin] - $band_depth}] [expr {[$box yMin] - $band_side}] \
                    [expr {[$box xMax] + $band_depth}] [expr {[$box yMax] + $band_side}]]
      } else {
        set rect [list [expr {[$box xMin] - $band_side}] [expr {[$box yMin] - $band_depth}] \
                    [expr {[$box xMax] + $band_side}] [expr {[$box yMax] + $band_depth}]]
      }
      lappend bands [list $rect $clear]
    }
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc supply_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc box_via {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

# Find the supply shapes in the bands
set removed_vias 0
set removed_straps 0
set cut_straps 0
set removed_rects {}
foreach net [supply_nets $block] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [box_via $box]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      set cuts {}
      foreach band $bands {
        lassign $band band_rect clear
        set hit 0
        foreach layer $layers {
          if {$layer in $clear} {
            set hit 1
          }
        }
        if {$hit && [overlaps $rect $band_rect]} {
          lappend cuts $band_rect
        }
      }
      if {[llength $cuts] == 0} {
        continue
      }
      if {[$box isVia]} {
        lappend removed_rects $rect
        odb::dbSBox_destroy $box
        incr removed_vias
        continue
      }

      # Keep the parts of a crossing strap outside the bands
      set horizontal [expr {[$box getDX] >= [$box getDY]}]
      set pieces [list $rect]
      foreach cut $cuts {
        set next {}
        foreach piece $pieces {
          lassign $piece x0 y0 x1 y1
          lassign $cut cx0 cy0 cx1 cy1
          if {![overlaps $piece $cut]} {
            lappend next $piece
          } elseif {$horizontal && $cy0 <= $y0 && $cy1 >= $y1} {
            if {$cx0 > $x0} { lappend next [list $x0 $y0 $cx0 $y1] }
            if {$cx1 < $x1} { lappend next [list $cx1 $y0 $x1 $y1] }
          } elseif {!$horizontal && $cx0 <= $x0 && $cx1 >= $x1} {
            if {$cy0 > $y0} { lappend next [list $x0 $y0 $x1 $cy0] }
            if {$cy1 < $y1} { lappend next [list $x0 $cy1 $x1 $y1] }
          }
        }
        set pieces $next
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr removed_straps
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {max($x1 - $x0, $y1 - $y0) >= 2 * $band_depth} {
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
          incr cut_straps
        }
      }
    }
  }
}
puts "Pin bands: [llength $bands], removed $removed_vias vias and $removed_straps straps, kept $cut_straps strap pieces"

# Take out the rest of each broken via stack
# A landing or a via outside the bands that was stacked on a removed via would
# otherwise be left joined to one side only.
set stack_parts 0
set grown 1
while {$grown} {
  set grown 0
  foreach net [supply_nets $block] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [box_via $box]
          set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } elseif {max([$box getDX], [$box getDY]) < $dbu} {
          set levels [list [[$box getTechLayer] getRoutingLevel]]
        } else {
          continue
        }
        if {[lindex [lsort -integer $levels] 0] < 3 || [lindex [lsort -integer $levels] end] > 6} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach gone $removed_rects {
          if {[overlaps $rect $gone]} {
            lappend removed_rects $rect
            odb::dbSBox_destroy $box
            incr stack_parts
            set grown 1
            break
          }
        }
      }
    }
  }
}
puts "Pin bands: removed $stack_parts further parts of broken via stacks"

# Drop grid shapes left without a via
# A landing whose vias fell in a band, though it lies outside one itself, would
# otherwise float.
set floating 0
foreach net [supply_nets $block] {
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [box_via $box]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend vias [list $rect [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] < 3} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set held 0
      foreach via $vias {
        lassign $via via_rect bottom top
        if {($bottom eq $layer || $top eq $layer) && [overlaps $rect $via_rect]} {
          set held 1
          break
        }
      }
      if {!$held} {
        odb::dbSBox_destroy $box
        incr floating
      }
    }
  }
}
puts "Pin bands: removed $floating grid shapes left without a via"
