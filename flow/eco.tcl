# ECO repair on the routed database, one mode a session

# ECO_MODE names the mode, and ECO_FROM and ECO_TO the databases. Slew and hold
# are repaired on extracted parasitics. Only new and resized cells move, and
# the wires of every net that they touch are removed and listed for the
# routing session (flow/eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_MODE)
set wrapper [open $::env(RESULTS_DIR)/$::env(ECO_TO).sdc w]
puts $wrapper "set ::clock_tree_built 1"
puts $wrapper "source $::env(BLOCK_ROOT)/flow/constraints/$mode.sdc"
close $wrapper
load_design $::env(ECO_FROM).odb $::env(ECO_TO).sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extract the routed wires
# The cut layers take the platform's via resistances (setRC.tcl, in ohms).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -violators

# Take out the fill
# The rows are filled with decap cells as well as spacers, and # takes only the spacers, so every instance of a fill master goes.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "Fill cells removed: $fill_removed"

# Hold every placed cell
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair slew, then hold, then any setup that hold cost
source $::env(BLOCK_ROOT)/flow/repair_constants.tcl
repair_design_with_constants $::env(RESULTS_DIR)/$::env(ECO_TO).sdc
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose
repair_timing -setup -skip_pin_swap -setup_margin 0 -verbose

# Legalize the new and resized cells
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Remove the wires of the touched nets
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set list_file [open $::env(RESULTS_DIR)/eco_nets.txt a]
foreach name [dict keys $touched] {
  puts $list_file $name
}
close $list_file
puts "ECO $mode: $changed new or resized cells, [dict size $touched] nets to route again"

global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
