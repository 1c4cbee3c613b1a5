# Scan enable tree

# Sourced by flow/mode_repair.tcl in shift, the first stage that times
# scan_en. Repair at global placement knew only slew, load and fanout on
# scan_en, since no mode timed it there, and it left a chain of buffers whose
# far end is 2.6 ns from the port at SS. The chain is taken out below the port
# buffer, and the loads are split by location into leaves, each on a buffer at
# its centre, and the leaves' buffers again into branches, up to the port
# buffer.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_LEAF_BUF)]
set branch_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BRANCH_BUF)]
set leaf_loads $::env(SCAN_ENABLE_LEAF_LOADS)
set branch_loads $::env(SCAN_ENABLE_BRANCH_LOADS)
set leaf_span [expr {round($::env(SCAN_ENABLE_LEAF_SPAN) * $dbu)}]
set core_box [$block getCoreArea]

# Find the port buffer
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  error "scan_en does not end on one port buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
set root_net [[$port_buffer findITerm Y] getNet]

# Collect the buffers below it and their loads
set old_buffers {}
set old_nets {}
set loads {}
set nets [list $root_net]
while {[llength $nets]} {
  set next_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        set out [[$inst findITerm Y] getNet]
        lappend old_nets $out
        lappend next_nets $out
      } else {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [$inst getLocation] x y
        }
        lappend loads [list $iterm $x $y]
      }
    }
  }
  set nets $next_nets
}
puts "Scan enable tree: [llength $loads] loads, [llength $old_buffers] buffers taken out"

# Take the chain out
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}
foreach load $loads {
  set iterm [lindex $load 0]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}

# Split points by location into groups of at most size points within span
# Each split halves the group across its longer side.
proc split_points {points size span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && ($width + $height <= $span || [llength $points] == 1)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_points [lrange $sorted $half end] $size $span]]
}

# Put a buffer at the centre of each group, driving the group
proc group_buffers {points size span master level} {
  set next {}
  set index 0
  foreach group [split_points $points $size $span] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
    set x [expr {max([$::core_box xMin], min([$::core_box xMax] - 2000, $x))}]
    set y [expr {max([$::core_box yMin], min([$::core_box yMax] - 300, $y))}]
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    [$buffer findITerm Y] connect $net
    foreach point $group {
      [lindex $point 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $next
}

# Build the leaves, then the branches up to the port buffer
set points [group_buffers $loads $leaf_loads $leaf_span $leaf_master 0]
set level 1
while {[llength $points] > $branch_loads} {
  puts "Scan enable tree: level [expr {$level - 1}] has [llength $points] buffers"
  set points [group_buffers $points $branch_loads [expr {1 << 30}] $branch_master $level]
  incr level
}
puts "Scan enable tree: level [expr {$level - 1}] has [llength $points] buffers, on the port buffer"
foreach point $points {
  [lindex $point 0] connect $root_net
}

# Delay the root until the loads on scan_clk meet hold at the fast corner
# A load on scan_clk has its hold checked against the edge of its own period,
# which its clock reaches through the whole tree, so a fast scan_en tree meets
# it only late. Delay cells after the port buffer take that for all loads at
# once, where hold repair would buffer each leaf. Each round adds the cells
# that the gap holds at the delay that one cell gave in the round before.
set delay_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_DELAY_BUF)]
set hold_target $::env(HOLD_SLACK_MARGIN)
set scan_loads {}
foreach load $loads {
  set iterm [lindex $load 0]
  set inst [$iterm getInst]
  if {[$inst findITerm CLK] ne "NULL" && ![regexp {^u_(cw|st)_clock\.} [$inst getName]]} {
    lappend scan_loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}
proc worst_load_hold {pins} {
  set worst 1e6
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {abs($slack) < 1e20 && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
estimate_parasitics -placement
set worst [worst_load_hold $scan_loads]
set cell_delay 10.0
set delay_cells 0
for {set round 0} {$round < 6 && $worst < $hold_target} {incr round} {
  set count [expr {max(1, int(ceil(($hold_target - $worst) / $cell_delay)))}]
  puts [format "Scan enable tree: worst hold %.1f ps at %d loads on scan_clk, %d delay cells" \
    $worst [llength $scan_loads] $count]
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $delay_master "scan_enable_delay_${round}_$index"]
    set net [odb::dbNet_create $block "scan_enable_delay_${round}_${index}_net"]
    set out [$port_buffer findITerm Y]
    set from [$out getNet]
    $out disconnect
    $out connect $net
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $from
    $cell setLocation {*}[$port_buffer getLocation]
    $cell setPlacementStatus PLACED
  }
  incr delay_cells $count
  estimate_parasitics -placement
  set before $worst
  set worst [worst_load_hold $scan_loads]
  if {$worst - $before > 1.0} {
    set cell_delay [expr {($worst - $before) / $count}]
  }
}
puts [format "Scan enable tree: %d delay cells, worst hold %.1f ps" $delay_cells $worst]
