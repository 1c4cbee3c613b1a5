# Clock trunks from the ports to the controllers

# Sourced by flow/clock_tree.tcl once the controllers have moved. The tree
# builder works below the domain muxes only, so the wires from the clock ports
# to the controllers are buffered here: one buffer at each port, then a
# repeater every CLOCK_TRUNK_STEP um along the way to each group of loads. The
# scan_clk trunk splits at its port buffer into one branch a mux.
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUF)]
set trunk_step [expr {round($::env(CLOCK_TRUNK_STEP) * $dbu)}]
set trunk_last [expr {round($::env(CLOCK_TRUNK_LAST) * $dbu)}]
set core_box [$block getCoreArea]

# Keep a location inside the core
proc inside_core {x y} {
  set x [expr {max([$::core_box xMin], min([$::core_box xMax] - 2000, $x))}]
  set y [expr {max([$::core_box yMin], min([$::core_box yMax] - 300, $y))}]
  return [list $x $y]
}

# Add a buffer that drives a new net from the given net
proc trunk_buffer {name from_net x y} {
  set buffer [odb::dbInst_create $::block $::trunk_master $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[inside_core $x $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# Lay repeaters from (x0, y0) towards (x1, y1)
# A single load at the far end (a domain mux's scan input) is driven over the
# last stretch by the repeater before it, since a repeater beside it would
# only add its own delay. Several loads (a controller's gate and its raw-clock
# registers) get a last repeater CLOCK_TRUNK_LAST um before them where the
# stretch is longer: over 58 um of wire from the repeater before, the st
# controller's registers saw 66.7 ps of clock slew at TT against 60 ps
# (gate-4).
proc trunk_chain {prefix from_net x0 y0 x1 y1 loads} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set hops [expr {max(1, int(ceil(double($length) / $::trunk_step)))}]
  set net $from_net
  for {set hop 1} {$hop < $hops} {incr hop} {
    set share [expr {double($hop) / $hops}]
    set net [trunk_buffer "${prefix}_$hop" $net \
      [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
  }
  if {$loads > 1 && double($length) / $hops > $::trunk_last} {
    set share [expr {1.0 - double($::trunk_last) / $length}]
    set net [trunk_buffer "${prefix}_$hops" $net \
      [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
  }
  return $net
}

# Group a port's loads by controller
proc load_groups {net} {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    set group [lindex [split $name .] 0]
    dict lappend groups $group $iterm
  }
  return $groups
}

proc mean_location {iterms} {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength $iterms]
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

# Remove a buffer that the port already has
# buffer_ports gave scan_clk one input buffer; the trunk replaces it.
proc port_net {port_name} {
  set term [$::block findBTerm $port_name]
  set net [$term getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out_net [[$inst findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {$iterm ne [$inst findITerm Y]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    }
  }
  return $net
}

foreach port_name {cw_clk st_clk ts_clk scan_clk} {
  set net [port_net $port_name]
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set groups [load_groups $net]
  set root [trunk_buffer "${port_name}_port" $net $px $py]
  dict for {group iterms} $groups {
    lassign [mean_location $iterms] gx gy
    set leaf [trunk_chain "${port_name}_[string map {u_ ""} $group]" $root $px $py $gx $gy \
      [llength $iterms]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
    puts [format "Clock trunk %s to %s: %d loads at (%.1f, %.1f)" $port_name $group [llength $iterms] \
      [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
  }
}
