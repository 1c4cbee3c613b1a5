# L-shaped floorplan

source $::env(SCRIPTS_DIR)/load.tcl

# Read the mode constraints as they stand
# Synthesis keeps a flattened copy of the constraints of its own day, which
# every later stage would inherit.
set constraints [open $::env(RESULTS_DIR)/2_0_constraints.sdc w]
puts $constraints "source $::env(MODE_SDC)"
close $constraints
load_design 1_synth.odb 2_0_constraints.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Remove constant drivers shared across the die
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
foreach {cell port} [list $tielo [lindex $::env(TIELO_CELL_AND_PORT) 1] $tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 1]] {
  set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $lib/$cell/$port
}

# Sum cell area with every flop at its scan twin
# The scan swap comes after the floorplan, so the outline is sized for it now.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Take the outline fixed at RTL freeze
# The outline was sized once for 52% utilization over the L and is now held, so
# the utilization follows the netlist. The margin keeps the core on the 0.54 um
# rail pair pitch.
set side $::env(OUTLINE_SIDE)
set notch $::env(OUTLINE_NOTCH)
set margin 1.08
set core_area [expr {pow($side - 2 * $margin, 2) - $notch * $notch}]

puts [format "Outline: S %.2f um, N %.2f um, flops %d" $side $notch $flops]
puts [format "Cell area with scan flops %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Core area of the L %.1f um2, utilization %.1f%%" $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Build the outline as polygons
# Corners run counter-clockwise from the notch's outer end on the bottom edge.
proc l_shape {low high inner} {
  return [list $inner $low  $high $low  $high $high  $low $high  $low $inner  $inner $inner]
}
set die [l_shape 0 $side $notch]
set core [l_shape $margin [expr {$side - $margin}] [expr {$notch + $margin}]]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

# Record the outline for the later stages and checks
set out [open $::env(REPORTS_DIR)/2_1_floorplan_outline.txt w]
puts $out "side_um $side"
puts $out "notch_um $notch"
puts $out "margin_um $margin"
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "core_area_um2 %.1f" $core_area]
puts $out "flops $flops"
close $out

orfs_write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
orfs_write_sdc $::env(RESULTS_DIR)/2_1_floorplan.sdc
