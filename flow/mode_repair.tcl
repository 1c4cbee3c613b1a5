# Repair in a test mode

# The flow's own constraints are the functional mode's, so the scan links and
# the capture paths of the test modes get their repair here, each mode in a
# session of its own on the built tree. REPAIR_MODE names the mode, and
# REPAIR_FROM and REPAIR_TO the databases.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BLOCK_ROOT)/flow/mode_load.tcl
set mode $::env(REPAIR_MODE)
load_mode_design $mode $::env(REPAIR_FROM) $::env(REPAIR_TO)

# Balance the scan_clk branches
# In shift every domain runs on scan_clk, so the functional paths between
# domains (synchronizer first stages among them) are timed as paths inside one
# clock. The ts_clk tree is much smaller than the others, so its registers are
# clocked early and every path from them needed hold buffers. Delay on the
# scan_clk branch of each faster domain brings the domains' mean register
# arrivals together.
if {$mode eq "shift"} {
  source $::env(BLOCK_ROOT)/flow/scan_balance.tcl
}

# Build the scan enable tree
# The shift repair is the first that times scan_en, against scan_clk, so its
# tree and the delay at its root are built here.
if {$mode eq "shift"} {
  source $::env(BLOCK_ROOT)/flow/scan_enable_tree.tcl
}

# Repair on placement parasitics
# Paths that only the test modes have, such as a reset port that bypasses its
# synchronizer, get their slew and setup repair here too. Clock wires take M5,
# as in the tree stage: the platform's default clock resistance is 2.7 times
# M5's and overstated the skew between leaves, so that shift repair buffered
# scan links which sign-off finds met.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
source $::env(BLOCK_ROOT)/flow/repair_constants.tcl
repair_design_with_constants $::env(RESULTS_DIR)/$::env(REPAIR_TO).sdc
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $::env(TREE_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(REPAIR_TO).odb
