# ECO routing

# The repair sessions removed the wires of every net that they touched and
# listed them. Reconnecting each pin of those nets inside an incremental
# global route marks them for new guides, and the detailed router then routes
# them beside the wires that stayed.
source $::env(SCRIPTS_DIR)/load.tcl

# Keep the routed database when ECO routing is off
# On route-3 the detailed router, started on the repaired database, routed the
# whole block again (2.5 million markers after 11 minutes, 45 GB), so with
# ECO_ROUTE = 0 the repairs are only reported and the routed database goes on
# unchanged.
if {!$::env(ECO_ROUTE)} {
  load_design $::env(ECO_BASE).odb $::env(ECO_FROM).sdc
  set list_file [open $::env(RESULTS_DIR)/eco_nets.txt r]
  set listed [llength [lsort -unique [split [string trim [read $list_file]] "\n"]]]
  close $list_file
  puts "ECO routing is off: $listed nets that the repair sessions touched are left as routed before them"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
  orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_TO).sdc
  exit
}
load_design $::env(ECO_FROM).odb $::env(ECO_FROM).sdc
set block [ord::get_db_block]

set names {}
set list_file [open $::env(RESULTS_DIR)/eco_nets.txt r]
foreach name [split [read $list_file] "\n"] {
  if {$name ne "" && [$block findNet $name] ne "NULL"} {
    lappend names $name
  }
}
close $list_file
set names [lsort -unique $names]
puts "ECO routing: [llength $names] nets"

# Route only when a repair session touched a net
if {[llength $names] == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
  orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_TO).sdc
  exit
}

# Give the touched nets new guides
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Route them
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "ECO routing left nets unrouted"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_TO).sdc
