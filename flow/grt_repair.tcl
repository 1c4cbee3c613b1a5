# Repair in a test mode on global routing

# The flow's global routing stage repairs the functional mode. The test modes
# get their repair on global routing parasitics here first, one mode a
# session, so that detailed routing starts with every mode met. REPAIR_MODE
# names the mode, and REPAIR_FROM and REPAIR_TO the databases.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BLOCK_ROOT)/flow/mode_load.tcl
set mode $::env(REPAIR_MODE)
load_mode_design $mode $::env(REPAIR_FROM) $::env(REPAIR_TO)

# Route globally
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(REPAIR_TO).rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Before repair in $mode"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Repair slew, setup and hold
source $::env(BLOCK_ROOT)/flow/repair_constants.tcl
repair_design_with_constants $::env(RESULTS_DIR)/$::env(REPAIR_TO).sdc
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose

# Legalize and route the changed nets
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
puts "After repair in $mode"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(REPAIR_TO).odb
