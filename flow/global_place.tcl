# Global placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
source $::env(BLOCK_ROOT)/flow/outline.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop the buffers that synthesis left, so timing-driven placement sizes afresh
remove_buffers
buffer_ports

# Find the joint between the lane strips and the macros
set band_bottom $side
set column_left $side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) > $side / 2} {
      set band_bottom [expr {min($band_bottom, [$box yMin] / double($dbu))}]
    } else {
      set column_left [expr {min($column_left, [$box xMin] / double($dbu))}]
    }
  }
}
set joint_x [expr {($notch + $column_left) / 2.0}]
set joint_y [expr {($notch + $band_bottom) / 2.0}]
puts [format "Joint from (%.1f, %.1f) to (%.1f, %.1f)" $notch $notch $column_left $band_bottom]

# Hold the arbiter in the joint
# The record arbiter takes the four FIFOs' read ports, which sit in the joint
# beside both lane strips, and feeds the slot broadcast to every bank pair.
# Left to the placer it follows the wide return bus towards the packet engine,
# which stretches the broadcast to the far pairs. Its flops are packed at the
# joint's centre at half density and stay FIRM through global placement only;
# detailed placement then legalizes them with the rest.
set arbiter {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_stat_engine\.(pop_|last_grant|issue_phase)} $name]} {
    lappend arbiter $inst
  }
}
if {[llength $arbiter] == 0} {
  error "no arbiter flops (u_stat_engine.pop_*) found"
}
set row_height 0.27
set site 0.054
set row_width 10.0
set width_sum 0.0
foreach inst $arbiter {
  set width_sum [expr {$width_sum + 2.0 * [[$inst getMaster] getWidth] / double($dbu)}]
}
set rows_needed [expr {int(ceil($width_sum / $row_width))}]
set x_start [expr {$margin + round(($joint_x - $row_width / 2.0 - $margin) / $site) * $site}]
set row [expr {int(round(($joint_y - $rows_needed * $row_height / 2.0 - $margin) / $row_height))}]
set x $x_start
foreach inst $arbiter {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$x + $width > $x_start + $row_width} {
    set x $x_start
    incr row
  }
  set y [expr {$margin + $row * $row_height}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + 2.0 * $width}]
}
puts [format "Arbiter: %d flops held at (%.1f, %.1f) in %d rows" [llength $arbiter] $joint_x $joint_y $rows_needed]

# Spread cells over the L
# Rows exist only in the L, so the placer keeps the notch empty.
set drivers {}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend drivers -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend drivers -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$drivers \
  -pad_left 1 -pad_right 1

# Release the arbiter to detailed placement
foreach inst $arbiter {
  $inst setPlacementStatus PLACED
}

# Stitch the scan chains by location
source $::env(BLOCK_ROOT)/flow/scan_stitch.tcl
source $::env(BLOCK_ROOT)/flow/port_buffers.tcl

# Repair slew, capacitance and fanout on placement parasitics
# The functional constraints hold scan_en at 0, which would leave its net of
# 25,000 SE pins unbuffered. Freed here and in the later stages, it gets a
# buffer tree, and the scan links are timed along with the functional paths.
source $::env(BLOCK_ROOT)/flow/repair_constants.tcl
estimate_parasitics -placement
repair_design_with_constants $::env(RESULTS_DIR)/2_floorplan.sdc
unset_case_analysis [get_ports scan_en]

# Connect the supplies of new buffers
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are unconnected after global placement"
}

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
orfs_write_sdc $::env(RESULTS_DIR)/3_3_place_gp.sdc
