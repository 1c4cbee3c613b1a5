# Final database, DEF and netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

# Drop the flow's routing obstructions from the DEF
# The obstructions that the L outline's notch brings are the database's own and
# cannot be deleted, so only the others go.
set removed 0
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Removed $removed routing obstructions"
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
