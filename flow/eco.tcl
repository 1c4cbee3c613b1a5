# ECO repair on the routed database, one mode a session

# ECO_MODE names the mode, and ECO_FROM and ECO_TO the databases. The touched
# nets lose their wires and are listed in eco_nets.txt for flow/eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BLOCK_ROOT)/flow/mode_load.tcl
set mode $::env(ECO_MODE)
load_mode_design $mode $::env(ECO_FROM) $::env(ECO_TO)
set block [ord::get_db_block]

# Read the routed wires' parasitics
# flow/eco_extract.tcl writes them in a session of its own, because the
# extraction rewrites every wire of the database that it runs on. Timing sees
# extracted parasitics only through a SPEF.
read_spef $::env(RESULTS_DIR)/$::env(ECO_TO).spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -violators

# Record cells and connections
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Hold every placed cell
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair slew, then hold, then any setup that hold cost
# The repairs run inside an incremental global route, which gives every net
# whose pins change new guides.
global_route -start_incremental

# Split the nets of ECO_SPLIT_DRIVERS
# repair_design judges a routed net by its own wire estimate, not by the
# extraction, and passed over a 137-load net whose far pins were 14 ps over
# the slew limit at sign-off. A copy of the driving buffer, on the same input
# net, takes the loads farther from the driver than the median and stands at
# their centre. A clock gate's copy takes the gate's clock, enable and test
# enable nets, as the tree stage's gate copies do. Names are the timer's, as
# in ECO_HOLD_PINS.
set split_drivers [expr {$mode eq $::env(ECO_SPLIT_MODE) ? $::env(ECO_SPLIT_DRIVERS) : {}}]
foreach driver_name $split_drivers {
  set cell [get_cells -quiet $driver_name]
  if {[llength $cell] != 1} {
    error "ECO: $driver_name is not one cell"
  }
  set driver [sta::sta_to_db_inst $cell]
  if {[$driver findITerm A] ne "NULL" && [$driver findITerm Y] ne "NULL"} {
    set in_pins {A}
    set out_pin Y
  } elseif {[$driver findITerm CLK] ne "NULL" && [$driver findITerm GCLK] ne "NULL"} {
    set in_pins {CLK ENA SE}
    set out_pin GCLK
  } else {
    error "ECO: $driver_name is no buffer or clock gate"
  }
  set net [[$driver findITerm $out_pin] getNet]
  lassign [$driver getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
  }
  if {$out_pin eq "Y"} {
    set far [lrange [lsort -integer -index 3 $loads] [expr {[llength $loads] / 2}] end]
  } else {
    # A gate stands at the centre of its registers, so its loads are cut
    # across the longer side of their box, and the half whose centre lies
    # farther from the gate goes to the copy.
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set side [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $side $loads]
    set cut [expr {[llength $sorted] / 2}]
    set far {}
    set far_distance -1
    foreach half [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
      set sum_x [::tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]]
      set sum_y [::tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]]
      set count [llength $half]
      set distance [expr {abs($sum_x / double($count) - $driver_x) + abs($sum_y / double($count) - $driver_y)}]
      if {$distance > $far_distance} {
        set far $half
        set far_distance $distance
      }
    }
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "eco_split_[$driver getName]"]
  set copy_net [odb::dbNet_create $block "eco_split_net_[$driver getName]"]
  if {[$net getSigType] eq "CLOCK"} {
    $copy_net setSigType CLOCK
  }
  foreach pin $in_pins {
    [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
  }
  [$copy findITerm $out_pin] connect $copy_net
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
  }
  set xs [lmap load $far {lindex $load 1}]
  set ys [lmap load $far {lindex $load 2}]
  $copy setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $copy setPlacementStatus PLACED
  puts "ECO: $driver_name split, [llength $far] of [llength $loads] loads on [$copy getName]"
}

# Resize the cells of ECO_RESIZE_CELLS
# Instance and master pairs. A resized cell is free to move when the new cells
# are legalized, and its nets are routed again.
set resizes [expr {$mode eq $::env(ECO_SPLIT_MODE) ? $::env(ECO_RESIZE_CELLS) : {}}]
foreach {name master_name} $resizes {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: cannot resize $name to $master_name"
  }
  puts "ECO: $name from [[$inst getMaster] getName] to $master_name"
  $inst swapMaster $master
  $inst setPlacementStatus PLACED
}
if {[llength $split_drivers] || [llength $resizes]} {
  global_connect
}
# ECO_HOLD_PINS names load pins short of hold in ECO_HOLD_MODE. Each gets
# ECO_HOLD_CELLS buffers in front of it in place of the repairs, because the
# sessions here load both corners and misjudge a port path whose budget
# counts from one corner's mean register arrival.
if {[info exists ::env(ECO_HOLD_PINS)] && $::env(ECO_HOLD_PINS) ne ""} {
  set delay_master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
  set index 0
  set pin_names [expr {$mode eq $::env(ECO_HOLD_MODE) ? $::env(ECO_HOLD_PINS) : {}}]
  foreach pin_name $pin_names {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      error "ECO: $pin_name is not one pin"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    for {set count 0} {$count < $::env(ECO_HOLD_CELLS)} {incr count} {
      set buffer [odb::dbInst_create $block $delay_master "eco_hold_${index}_$count"]
      set out [odb::dbNet_create $block "eco_hold_net_${index}_$count"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $out
    }
    $iterm disconnect
    $iterm connect $net
    puts "ECO: $::env(ECO_HOLD_CELLS) $::env(ECO_HOLD_CELL) before $pin_name"
    incr index
  }
  global_connect
} else {
  source $::env(BLOCK_ROOT)/flow/repair_constants.tcl
  repair_design_with_constants $::env(RESULTS_DIR)/$::env(ECO_TO).sdc
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose
  repair_timing -setup -skip_pin_swap -setup_margin 0 -verbose
}

# Legalize the new and resized cells
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Find the touched nets
# A net is touched when its pins changed, or when one of its cells is new,
# resized or moved.
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}

# Add the nets whose wires cross a changed pin
# The routing session holds every other wire in place, so a wire on M1 or M2
# over a pin of a changed cell would block it for good. Such a net is routed
# again too, and keeps its guides, because its own pins did not change.
set margin 100
set bucket 2000
set pin_boxes {}
set buckets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    lappend pin_boxes [list $x0 $y0 $x1 $y1]
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        dict lappend buckets $i,$j [expr {[llength $pin_boxes] - 1}]
      }
    }
  }
}
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set path_itr [odb::new_dbWirePathItr]
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set hit 0
  $path_itr begin $wire
  while {!$hit && [$path_itr getNextPath $path]} {
    while {!$hit && [$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level > 2} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set i [expr {$x0 / $bucket}]} {!$hit && $i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {!$hit && $j <= $y1 / $bucket} {incr j} {
          if {![dict exists $buckets $i,$j]} {
            continue
          }
          foreach index [dict get $buckets $i,$j] {
            lassign [lindex $pin_boxes $index] px0 py0 px1 py1
            if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
              set hit 1
              break
            }
          }
        }
      }
    }
  }
  if {$hit} {
    dict set touched [$net getName] 1
    incr crossing
  }
}

# Remove their wires and give them new guides
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_TO).rpt

# List them for the routing session
# The incremental global route can also reroute nets that the repairs left
# alone, and removes their wires, so every net left without a wire is listed.
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [$net getTermCount] > 1 && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}
set list_file [open $::env(RESULTS_DIR)/eco_nets.txt a]
foreach name [dict keys $touched] {
  puts $list_file $name
}
close $list_file
puts "ECO $mode: [llength $changed] new, resized or moved cells, [dict size $touched] nets to route again, $crossing of them crossing changed pins"

global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
