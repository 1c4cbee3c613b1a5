# Abstract read-back in a test top

set block_name $::env(VIEW_BLOCK)
set side_um $::env(VIEW_SIDE)
set notch_um $::env(VIEW_NOTCH)
set failures {}

# Read the abstract and the test top
read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_CELL_LEF)
read_lef $::env(VIEW_LEF)
read_verilog $::env(VIEW_TOP_V)
link_design views_top

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [$db findMaster $block_name]
if {$master eq "NULL"} {
  puts "check_lef: FAIL, the abstract has no macro $block_name"
  exit 1
}
set side [expr {round($side_um * $dbu)}]
set notch [expr {round($notch_um * $dbu)}]
puts "check_lef: $block_name [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, class [$master getType]"
if {[$master getWidth] != $side || [$master getHeight] != $side} {
  lappend failures "the macro's size differs from the outline's side of $side_um um"
}

# Place the block in a larger floorplan
# The block goes at an offset on the row grid, so that every pin is checked at
# a location other than the one it was written at.
set margin 40.0
set die [expr {$side_um + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die $die] -core_area [list 1.08 1.08 [expr {$die - 1.08}] [expr {$die - 1.08}]] \
  -site $::env(VIEW_SITE)
source $::env(VIEW_TRACKS)
set instance [$block findInst u_block]
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
set origin_x [lindex [$instance getLocation] 0]
set origin_y [lindex [$instance getLocation] 1]
puts "check_lef: u_block placed at ([expr {$origin_x / double($dbu)}], [expr {$origin_y / double($dbu)}]) um, [$instance getPlacementStatus]"
if {![$instance isPlaced]} {
  lappend failures "u_block is not placed"
}

# Name the edge under a pin, in the block's own coordinates
# The notch is the square at the block's origin, as the floorplan builds it.
proc edge_of {box side notch} {
  lassign $box x1 y1 x2 y2
  if {$x1 < 0 || $y1 < 0 || $x2 > $side || $y2 > $side || ($x2 <= $notch && $y2 <= $notch) || ($x1 < $notch && $y1 < $notch)} {
    return outside
  }
  if {$x1 == 0} { return left }
  if {$y2 == $side} { return top }
  if {$x2 == $side} { return right }
  if {$y1 == 0} { return bottom }
  if {$y1 == $notch && $x2 <= $notch} { return notch_top }
  if {$x1 == $notch && $y2 <= $notch} { return notch_side }
  return inside
}

# Expected edges of the interface ports
set rules {
  {phy[01]_*} notch_top
  {phy[23]_*} notch_side
  {host_*} {top right}
}

# Find every port's pin on its edge and layer
set min_layer [[$tech findLayer $::env(VIEW_MIN_LAYER)] getRoutingLevel]
set max_layer [[$tech findLayer $::env(VIEW_MAX_LAYER)] getRoutingLevel]
set found 0
set edges {}
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {[$iterm getNet] eq "NULL"} {
    lappend failures "$name is not joined to the top"
  }
  set shapes {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes $box
    }
  }
  if {![llength $shapes]} {
    lappend failures "$name has no pin shape"
    continue
  }
  set placed_box [$iterm getBBox]
  set on_edges {}
  foreach box $shapes {
    set layer [$box getTechLayer]
    set level [$layer getRoutingLevel]
    if {$level < $min_layer || $level > $max_layer} {
      lappend failures "$name has a shape on [$layer getName]"
    }
    set relative [list [expr {[$placed_box xMin] - $origin_x}] [expr {[$placed_box yMin] - $origin_y}] \
      [expr {[$placed_box xMax] - $origin_x}] [expr {[$placed_box yMax] - $origin_y}]]
    lappend on_edges [edge_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $side $notch]
    if {[edge_of $relative $side $notch] ne [lindex $on_edges end]} {
      lappend failures "$name moved off its edge with the instance"
    }
  }
  set edge [lindex $on_edges 0]
  if {[llength [lsort -unique $on_edges]] != 1 || $edge in {outside inside}} {
    lappend failures "$name is on no edge of the L: $on_edges"
    continue
  }

  # Reach each pin across its edge on the layer's preferred direction
  set across [expr {$edge in {left right notch_side} ? "HORIZONTAL" : "VERTICAL"}]
  foreach box $shapes {
    if {[[$box getTechLayer] getDirection] ne $across} {
      lappend failures "$name is on [[$box getTechLayer] getName] on the $edge edge, which runs along it"
    }
  }
  foreach {pattern allowed} $rules {
    if {[string match $pattern $name] && $edge ni $allowed} {
      lappend failures "$name is on the $edge edge, expected $allowed"
    }
  }
  dict incr edges $edge
  incr found
}
set ports [llength [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]]
puts "check_lef: $found of $ports ports found on the block's edges: $edges"
if {$found != $ports} {
  lappend failures "$found pins found for $ports ports of the test top"
}

# Check the obstructions on the routing layers and below
# The notch stays free, and the obstructions cover the rest of the L.
set l_area [expr {double($side) * $side - double($notch) * $notch}]
set obstructed {}
foreach box [$master getObstructions] {
  dict lappend obstructed [[$box getTechLayer] getName] $box
}
for {set level 1} {$level <= $max_layer} {incr level} {
  set layer_name [[$tech findRoutingLayer $level] getName]
  set area 0.0
  set boxes [expr {[dict exists $obstructed $layer_name] ? [dict get $obstructed $layer_name] : {}}]
  foreach box $boxes {
    set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {[$box xMin] < $notch && [$box yMin] < $notch} {
      lappend failures "an obstruction on $layer_name reaches into the notch"
    }
  }
  set share [expr {100.0 * $area / $l_area}]
  puts [format "check_lef: %s obstructed over %.1f%% of the L in %d boxes" $layer_name $share [llength $boxes]]
  if {$share < 98.0} {
    lappend failures [format "%s is obstructed over %.1f%% of the L only" $layer_name $share]
  }
}

# Report
foreach failure [lsort -unique $failures] {
  puts "check_lef: $failure"
}
if {[llength $failures]} {
  puts "check_lef: FAIL, [llength [lsort -unique $failures]] problems"
  exit 1
}
puts "check_lef: PASS"
