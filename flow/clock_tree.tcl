# Clock trees

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Speed up the clock controllers
# The mux and the gate are instantiated in RVT at the smallest drive that the
# RTL names. Their SLVT twins take about 40 ps off the insertion delay.
source $::env(BLOCK_ROOT)/flow/scan_domain.tcl
set faster {
  u_cw_clock.u_mux.u_mux AO22x2_ASAP7_75t_SL
  u_st_clock.u_mux.u_mux AO22x2_ASAP7_75t_SL
  u_ts_clock.u_mux AO22x2_ASAP7_75t_SL
  u_cw_clock.u_gate.u_icg ICGx4_ASAP7_75t_SL
  u_st_clock.u_gate.u_icg ICGx4_ASAP7_75t_SL
}
dict for {name master_name} $faster {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cannot give $name the cell $master_name"
  }
  $inst swapMaster $master
}

# Move each controller to the middle of its domain
# The mux is the root of the domain's tree, so its place sets the longest
# branch. The controller's own registers and gate move with it, beside the
# domain's register nearest to the centre of all its registers.
set sinks [dict create cw {} st {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {[dict exists $sinks $domain]} {
      dict lappend sinks $domain [$inst getLocation]
    }
  }
}
foreach {domain controller} {cw u_cw_clock st u_st_clock} {
  set x_sum 0.0
  set y_sum 0.0
  foreach location [dict get $sinks $domain] {
    set x_sum [expr {$x_sum + [lindex $location 0]}]
    set y_sum [expr {$y_sum + [lindex $location 1]}]
  }
  set count [llength [dict get $sinks $domain]]
  set x_mean [expr {$x_sum / $count}]
  set y_mean [expr {$y_sum / $count}]
  set nearest {}
  set best inf
  foreach location [dict get $sinks $domain] {
    set distance [expr {abs([lindex $location 0] - $x_mean) + abs([lindex $location 1] - $y_mean)}]
    if {$distance < $best} {
      set best $distance
      set nearest $location
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match "$controller.*" [$inst getName]]} {
      $inst setLocation {*}$nearest
      incr moved
    }
  }
  puts [format "Controller %s: %d cells to (%.1f, %.1f)" $controller $moved \
    [expr {[lindex $nearest 0] / double($dbu)}] [expr {[lindex $nearest 1] / double($dbu)}]]
}
source $::env(BLOCK_ROOT)/flow/clock_trunk.tcl
set_placement_padding -global -left 1 -right 1
detailed_placement

# Take the SRAM clock pins off the tree builder
# Left on, the builder gives the macros a tree of their own that arrives well
# before the bank registers. They join the register tree's nearest leaf after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}
puts "SRAM clock pins held off the tree: [llength $sram_clocks]"

# Build the trees below each domain mux
# Clock wires are routed on M5 and up, whose resistance is well below the
# platform's default estimate for clock nets.
set_wire_rc -clock -layer M5
repair_clock_inverters

# Build below the domain muxes only
# The raw clock nets reach only the controller beside its port, and scan_clk
# only the three muxes, so a tree there would add two buffer levels to every
# insertion delay.
# Each root net takes its domain's name, since the tree builder names its
# buffers after the net and cannot look up an escaped name.
set root_names {}
foreach {name domain} {u_cw_clock.u_mux.u_mux cw u_st_clock.u_mux.u_mux st u_ts_clock.u_mux ts} {
  set net [[[$block findInst $name] findITerm Y] getNet]
  if {[$net getName] ne "${domain}_root"} {
    $net rename "${domain}_root"
  }
  lappend root_names "${domain}_root"
}
puts "Clock roots: $root_names"
clock_tree_synthesis -clk_nets [join $root_names] -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)

# Give each SRAM a leaf of its own
# A new buffer beside the SRAM's clock pin hangs on the parent of the nearest
# register leaf of the SRAM's own tree, so the macro is clocked at the level of
# the bank registers.
proc root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}
set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && $driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
    lappend leaves [list [$driver getInst] [root_net $net]]
  }
}
set leaf_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUF)]
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry pin root
  set box [$pin getBBox]
  set px [$box xMin]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf buffer leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of [$root getName] for [[$pin getInst] getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$sram_index"]
  set net [odb::dbNet_create $block "clknet_sram_$sram_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [[$pin getInst] getBBox]
  if {$px - [$macro_box xMin] < [$macro_box xMax] - $px} {
    set bx [expr {[$macro_box xMin] - 4 * $dbu}]
  } else {
    set bx [expr {[$macro_box xMax] + 3 * $dbu}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  puts [format "%s clk from %s beside %s" [[$pin getInst] getName] [$buffer getName] [$best getName]]
  incr sram_index
}
global_connect
detailed_placement

# Read the constraints again on the built tree
# The port budgets are taken at the mean arrival of each clock's registers.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(MODE_SDC)
estimate_parasitics -placement
source $::env(BLOCK_ROOT)/flow/repair_constants.tcl
set tree_sdc [open $::env(RESULTS_DIR)/4_1_cts_repair.sdc w]
puts $tree_sdc "set ::clock_tree_built 1\nsource $::env(MODE_SDC)"
close $tree_sdc
repair_design_with_constants $::env(RESULTS_DIR)/4_1_cts_repair.sdc
unset_case_analysis [get_ports scan_en]
report_clock_skew -setup
report_clock_min_period

# Repair setup, then hold
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $::env(TREE_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
