# Hand-off views

# VIEW_CORNER names the corner whose timing models and parasitics the session
# writes. Without it the session writes the abstract and the two netlists.
# VIEW_ODB names the database, the routed one unless given.
source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
set view_odb [expr {[env_var_exists_and_non_empty VIEW_ODB] ? $::env(VIEW_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set corner_names {slow SS fast FF}
if {$view_corner ne "" && ![dict exists $corner_names $view_corner]} {
  error "VIEW_CORNER is $view_corner, expected one of: [dict keys $corner_names]"
}
file mkdir $view_dir

# Read one corner's libraries
# With several corners loaded, write_timing_model gives the fast view the slow
# corner's clock-to-output, so each corner has a session of its own. The
# abstract and the netlist read the slow corner's, only to tell logic cells
# from physical-only ones.
source_env_var_if_exists PLATFORM_TCL
set ::env(CORNERS) [expr {$view_corner eq "" ? "slow" : $view_corner}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $view_odb
set block [ord::get_db_block]

if {$view_corner ne ""} {
  set suffix [dict get $corner_names $view_corner]

  # Read the functional constraints with the tree built
  # The ports' driving cell is left out, because write_timing_model adds it to
  # every arc from the clock port, and the integrating level drives the ports
  # with its own cells. OpenSTA can't remove a driving cell once it is set.
  set ::clock_tree_built 1
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {
    puts "Left out of the views: a driving cell on [llength [lindex $args end]] ports"
  }
  source $::env(BLOCK_ROOT)/flow/constraints/func.sdc
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell

  # Extract the routed layout
  # The kit's rules have one process corner, so both corners' files hold the
  # same parasitics.
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $view_dir/${design}_$suffix.spef
  log_cmd read_spef $view_dir/${design}_$suffix.spef

  # Write the stock timing model
  # write_timing_model leaves the OCV derates out of every arc, whatever comes
  # before it, and gives each output only its longest clock-to-output path.
  # Its library is kept beside the checks, as the arcs and the reference that
  # views_model.tcl works from. It is written ahead of any report, because a
  # timing update after read_spef keeps each output net's reduced model with
  # the SDC's 5 fF load, which write_timing_model then counts twice (10 to 15
  # ps more on every clock-to-output arc at SS).
  file mkdir $view_dir/checks
  set view_stock $view_dir/checks/${design}_${suffix}_stock.lib
  log_cmd write_timing_model -scene $view_corner -library_name ${design}_$suffix \
    -cell_name $design $view_stock
  report_worst_slack -max
  report_worst_slack -min

  # Write the max and the min library
  set view_spef $view_dir/${design}_$suffix.spef
  set view_output_spef $view_dir/checks/${design}_${suffix}_outputs.spef
  set view_max $view_dir/${design}_${suffix}_max.lib
  set view_min $view_dir/${design}_${suffix}_min.lib
  source $::env(BLOCK_ROOT)/flow/views_model.tcl
  exit
}

# Find the notch
# The notch is the part of the bounding box outside the L, between the L's
# inner corner and the one corner of the box that the L lacks.
proc point_list {polygon} {
  set points [$polygon getPoints]
  set found {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend found [list [$point getX] [$point getY]]
  }
  return [lsort -unique $found]
}

set box [$block getDieArea]
set x_edges [list [$box xMin] [$box xMax]]
set y_edges [list [$box yMin] [$box yMax]]
set outline [point_list [$block getDieAreaPolygon]]
set inner {}
set missing {}
foreach point $outline {
  lassign $point x y
  if {$x ni $x_edges && $y ni $y_edges} {
    lappend inner $point
  }
}
foreach x $x_edges {
  foreach y $y_edges {
    if {[list $x $y] ni $outline} {
      lappend missing [list $x $y]
    }
  }
}
set notch {}
if {[llength $outline] == 6 && [llength $inner] == 1 && [llength $missing] == 1} {
  lassign [concat {*}$inner {*}$missing] x_inner y_inner x_corner y_corner
  set notch [list [expr {min($x_inner, $x_corner)}] [expr {min($y_inner, $y_corner)}] \
    [expr {max($x_inner, $x_corner)}] [expr {max($y_inner, $y_corner)}]]
} elseif {[llength $outline] != 4} {
  error "the die is neither a rectangle nor an L: $outline"
}
puts "Notch in database units: [expr {[llength $notch] ? $notch : {none}}]"

# Write the abstract
# write_abstract_lef obstructs the notch on every layer, and with
# -bloat_occupied_layers its cover fills the whole bounding box up to the Pad
# layer. The notch must stay free for the PHY's output stage, and the block
# holds nothing above its top routing layer, so each obstruction is cut to the
# L and the layers above the top routing layer are dropped.
proc cut_notch {rect notch} {
  lassign $rect x1 y1 x2 y2
  lassign $notch nx1 ny1 nx2 ny2
  if {![llength $notch] || $x2 <= $nx1 || $x1 >= $nx2 || $y2 <= $ny1 || $y1 >= $ny2} {
    return [list $rect]
  }
  set pieces {}
  if {$y2 > $ny2} { lappend pieces [list $x1 $ny2 $x2 $y2] }
  if {$y1 < $ny1} { lappend pieces [list $x1 $y1 $x2 $ny1] }
  set low [expr {max($y1, $ny1)}]
  set high [expr {min($y2, $ny2)}]
  if {$x1 < $nx1} { lappend pieces [list $x1 $low $nx1 $high] }
  if {$x2 > $nx2} { lappend pieces [list $nx2 $low $x2 $high] }
  return $pieces
}

set stock_lef $view_dir/$design.stock.lef
log_cmd write_abstract_lef -bloat_occupied_layers $stock_lef

set tech [ord::get_db_tech]
set top_number [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getNumber]
set microns [$block getDefUnits]
set source [open $stock_lef r]
set lef [open $view_dir/$design.lef w]
set in_obstruction 0
set keep 1
set cut 0
set dropped {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
    set keep [expr {[[$tech findLayer $layer_name] getNumber] <= $top_number}]
    if {!$keep} {
      lappend dropped $layer_name
    }
  } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
    if {$keep} {
      set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $microns)}}]
      set pieces [cut_notch $rect $notch]
      if {$pieces ne [list $rect]} {
        incr cut
      }
      foreach piece $pieces {
        puts $lef "${indent}RECT  [lmap value $piece {expr {double($value) / $microns}}] ;"
      }
    }
    continue
  } elseif {$in_obstruction && [regexp {^\s*(RECT|POLYGON)} $line]} {
    error "unread obstruction in the abstract: $line"
  }
  if {$keep} {
    puts $lef $line
  }
}
close $source
close $lef
file delete $stock_lef
puts "Abstract: $cut obstructions cut to the L, layers left out above $::env(MAX_ROUTING_LAYER): $dropped"

# Write the netlists without fill, tap and other physical-only cells
set physical_only [find_physical_only_masters]
log_cmd write_verilog -remove_cells $physical_only $view_dir/$design.v
log_cmd write_verilog -include_pwr_gnd -remove_cells $physical_only $view_dir/$design.pg.v
