# Floorplan check

set results $::env(RESULTS_DIR)
set placed_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set failures {}
# Instances count in the notch and keep-out checks only once legalized. After
# global placement, repair buffers stand where repair_design left them, and
# rows decide where legalization puts them.
set legalized [expr {[info exists ::env(CHECK_LEGALIZED)] ? $::env(CHECK_LEGALIZED) : 1}]

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS: $name $detail"
  } else {
    puts "FAIL: $name $detail"
    lappend ::failures $name
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc in_notch {box} {
  return [expr {[um [$box xMin]] < $::notch - 1e-6 && [um [$box yMin]] < $::notch - 1e-6}]
}

# Sum cell and macro area of a block
proc block_area {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  return [list $cells $macros]
}

puts "Checking $placed_file"
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Check the L outline
set die [$block getDieArea]
set side [um [$die dx]]
set points {}
set polygon_points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$polygon_points size]} {incr index} {
  set point [$polygon_points get $index]
  set corner [list [um [$point getX]] [um [$point getY]]]
  if {$corner ni $points} {
    lappend points $corner
  }
}
set notch 0.0
foreach point $points {
  lassign $point x y
  if {$x > 0 && $x < $side && $y > 0 && $y < $side && $x == $y} {
    set notch $x
  }
}
verdict outline_square [expr {[um [$die dy]] == $side}] "(S = $side um)"
verdict outline_l [expr {[llength $points] == 6 && $notch > 0}] "([llength $points] vertices, N = $notch um)"
verdict notch_ratio [expr {abs($notch / $side - 0.45) < 0.01}] [format "(N/S = %.3f)" [expr {$notch / $side}]]
set core [$block getCoreArea]
set margin [um [$core xMin]]
set core_area [expr {pow($side - 2 * $margin, 2) - $notch * $notch}]

# Check utilization over the L core at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
lassign [block_area [[$floorplan_db getChip] getBlock]] cells macros
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
verdict floorplan_utilization [expr {$utilization >= 50.0 && $utilization <= 52.5}] \
  [format "(%.1f%% of %.0f um2 at the floorplan, target 52%%)" $utilization $core_area]
lassign [block_area $block] cells macros
puts [format "INFO: utilization over the L after placement %.1f%%" [expr {100.0 * ($cells + $macros) / $core_area}]]

# Check that the notch holds nothing
set rows 0
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    incr rows
  }
}
set insts 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  } elseif {$legalized && [in_notch [$inst getBBox]]} {
    incr insts
  }
}
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} {
        incr wires
      }
    }
  }
}
set pins 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[in_notch $box] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr pins
      }
    }
  }
}
verdict notch_empty [expr {$rows + $insts + $wires + $pins == 0}] \
  "($rows rows, $insts instances, $wires supply shapes, $pins pin shapes in the notch or outside the die)"
verdict all_placed [expr {$unplaced == 0}] "($unplaced unplaced instances)"

# Locate each pin by edge and by distance along the notch
proc pin_place {name} {
  set term [$::block findBTerm $name]
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  set tolerance 0.5
  if {abs($y - $::notch) < $tolerance && $x < $::notch} {
    return [list notch_horizontal $x $layer]
  } elseif {abs($x - $::notch) < $tolerance && $y < $::notch} {
    return [list notch_vertical [expr {$::notch + ($::notch - $y)}] $layer]
  } elseif {abs($y - $::side) < $tolerance} {
    return [list top $x $layer]
  } elseif {$x < $tolerance} {
    return [list left $y $layer]
  } elseif {$y < $tolerance} {
    return [list bottom $x $layer]
  } elseif {abs($x - $::side) < $tolerance} {
    return [list right $y $layer]
  }
  return [list inside $x $layer]
}

# Check PHY pins around the notch in the PHY's order
set fields {tvalid tdata tkeep tlast tuser tid}
set previous -1.0
set misplaced {}
set out_of_order {}
foreach port {0 1 2 3} {
  set side_name [expr {$port < 2 ? "notch_horizontal" : "notch_vertical"}]
  foreach field $fields {
    set bits {}
    foreach term [$block getBTerms] {
      if {[regexp "^phy${port}_${field}(\\\[(\\d+)\\\])?\$" [$term getName] -> - index]} {
        lappend bits [list [expr {$index eq "" ? 0 : $index}] [$term getName]]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lassign [pin_place [lindex $bit 1]] edge distance
      if {$edge ne $side_name} {
        lappend misplaced [lindex $bit 1]
      }
      if {$distance <= $previous} {
        lappend out_of_order [lindex $bit 1]
      }
      set previous $distance
    }
  }
}
verdict phy_pin_sides [expr {[llength $misplaced] == 0}] "([llength $misplaced] off their notch edge [lrange $misplaced 0 3])"
verdict phy_pin_order [expr {[llength $out_of_order] == 0}] "([llength $out_of_order] out of order [lrange $out_of_order 0 3])"

# Check the other pins by edge
set window 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [um [[$inst getBBox] yMin]] > $side / 2} {
    set window [expr {max($window, [um [[$inst getBBox] xMax]])}]
  }
}
set wrong {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $name] edge distance layer
  if {[string match phy* $name]} {
    continue
  } elseif {[string match host_* $name]} {
    set ok [expr {$edge eq "top" && $distance >= $window && $layer in {M5 M7}}]
  } elseif {$name eq "cw_clk"} {
    set ok [expr {$edge eq "notch_horizontal" && $notch - $distance < 5.0}]
  } elseif {$name in {st_clk scan_clk ts_clk}} {
    set ok [expr {$edge eq "top"}]
  } else {
    set ok [expr {$edge in {left bottom}}]
  }
  if {!$ok} {
    lappend wrong "$name:$edge"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "([llength $wrong] wrong [lrange $wrong 0 5])"

# Check that the grid leaves every signal pin its way in
# The band runs inward from the pin's die edge across the pin and its layer's
# spacing on both sides. It must meet no VDD or VSS shape on the pin's layer or
# the layers above and below, because the access wire and its first via stand
# there. The default depth of 2 um covers the 1.08 um margin between the die
# edge and the first row, where the grid's edge stripes and via stacks stand,
# and room for the via and a jog onto a free track beyond it.
set access_depth [expr {[info exists ::env(PIN_ACCESS_DEPTH)] ? $::env(PIN_ACCESS_DEPTH) : 2.0}]
set band_depth [expr {round($access_depth * $dbu)}]
set edges {}
set corner_count [$polygon_points size]
for {set index 0} {$index < $corner_count} {incr index} {
  set first [$polygon_points get $index]
  set second [$polygon_points get [expr {($index + 1) % $corner_count}]]
  if {[$first getX] != [$second getX] || [$first getY] != [$second getY]} {
    lappend edges [list [$first getX] [$first getY] [$second getX] [$second getY]]
  }
}

# Collect the supply metal along the edges
# A via counts by its metal landings, which are what an access wire meets.
set reach [expr {$band_depth + $dbu}]
set zones [lmap edge $edges {
  lassign $edge x0 y0 x1 y1
  list [expr {min($x0, $x1) - $reach}] [expr {min($y0, $y1) - $reach}] [expr {max($x0, $x1) + $reach}] [expr {max($y0, $y1) + $reach}]
}]
proc near_edge {box} {
  foreach zone $::zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set supply [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![near_edge $box]} {
        continue
      }
      if {![$box isVia]} {
        dict lappend supply [[$box getTechLayer] getRoutingLevel] \
          [list [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          dict lappend supply [$layer getRoutingLevel] [list [$net getName] [$layer getName] \
            [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
    }
  }
}

# Widen each pin into its band and look for supply shapes in it
set signal_pins 0
set blocked {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set hits {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      foreach edge $edges {
        lassign $edge edge_x0 edge_y0 edge_x1 edge_y1
        if {$edge_x0 == $edge_x1 && $edge_x0 in [list $x0 $x1] && $y0 >= min($edge_y0, $edge_y1) && $y1 <= max($edge_y0, $edge_y1)} {
          set y0 [expr {$y0 - $spacing}]
          set y1 [expr {$y1 + $spacing}]
          if {$x0 == $edge_x0} {
            set x1 [expr {max($x1, $edge_x0 + $band_depth)}]
          } else {
            set x0 [expr {min($x0, $edge_x0 - $band_depth)}]
          }
          break
        } elseif {$edge_y0 == $edge_y1 && $edge_y0 in [list $y0 $y1] && $x0 >= min($edge_x0, $edge_x1) && $x1 <= max($edge_x0, $edge_x1)} {
          set x0 [expr {$x0 - $spacing}]
          set x1 [expr {$x1 + $spacing}]
          if {$y0 == $edge_y0} {
            set y1 [expr {max($y1, $edge_y0 + $band_depth)}]
          } else {
            set y0 [expr {min($y0, $edge_y0 - $band_depth)}]
          }
          break
        }
      }
      set level [$layer getRoutingLevel]
      foreach near [list $level [expr {$level - 1}] [expr {$level + 1}]] {
        foreach shape [expr {[dict exists $supply $near] ? [dict get $supply $near] : {}}] {
          lassign $shape net_name layer_name shape_x0 shape_y0 shape_x1 shape_y1
          if {$x0 < $shape_x1 && $shape_x0 < $x1 && $y0 < $shape_y1 && $shape_y0 < $y1} {
            lappend hits [list [expr {$near == $level}] [format "%s %s to %s %s at (%.3f, %.3f)" \
              [$term getName] [$layer getName] $net_name $layer_name \
              [um [expr {(max($x0, $shape_x0) + min($x1, $shape_x1)) / 2.0}]] \
              [um [expr {(max($y0, $shape_y0) + min($y1, $shape_y1)) / 2.0}]]]]
          }
        }
      }
    }
  }
  if {[llength $hits]} {
    lappend blocked [list {*}[lindex [lsort -integer -decreasing -index 0 $hits] 0] [lindex [pin_place [$term getName]] 0]]
  }
}
set blocked [lsort -integer -decreasing -index 0 $blocked]
set own_layer [llength [lsearch -all -exact -index 0 $blocked 1]]
verdict pin_access [expr {$signal_pins > 0 && [llength $blocked] == 0}] \
  "([llength $blocked] of $signal_pins signal pins meet VDD or VSS within $access_depth um of their edge, $own_layer on their own layer)"
foreach edge_name [lsort -unique [lmap hit $blocked {lindex $hit 2}]] {
  set on_edge [lsearch -all -inline -exact -index 2 $blocked $edge_name]
  puts "  $edge_name: [llength $on_edge] pins, [llength [lsearch -all -exact -index 0 $on_edge 1]] on their own layer;\
    [join [lmap hit [lrange $on_edge 0 2] {lindex $hit 1}] {; }]"
}

# Check macros: legal, upright and in facing pairs
set bad {}
set macros {}
set grid [$tech getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad "$name:[$inst getOrient]"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend bad "$name:[$inst getPlacementStatus]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad "$name:off_grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || [in_notch $box]} {
    lappend bad "$name:outside_L"
  }
  foreach other $macros {
    if {$other ne $inst} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend bad "$name:overlaps"
      }
    }
  }
}
verdict macros_legal [expr {[llength $bad] == 0}] "([llength $macros] macros, [llength $bad] faults [lrange $bad 0 3])"

# Pair each MY macro with the R0 macro facing it across a channel
set unpaired 0
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set partner 0
  foreach other $macros {
    set other_box [$other getBBox]
    set channel [um [expr {[$other_box xMin] - [$box xMax]}]]
    if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && $channel > 10.0 && $channel < 40.0} {
      set partner 1
    }
  }
  if {!$partner} {
    incr unpaired
  }
}
set r0_count [llength [lsearch -all -inline -exact [lmap inst $macros {$inst getOrient}] R0]]
verdict macro_pairs [expr {$unpaired == 0 && 2 * $r0_count == [llength $macros]}] \
  "($unpaired MY macros without a facing R0 macro, $r0_count R0 of [llength $macros])"

# Check the keep-outs around the macros
# No row, and no standard cell centre, may lie within the halo of a macro.
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 - 1 && [$row_box yMax] > $y0 + 1} {
      lappend intruders "row:[$row getName]"
    }
  }
  if {!$legalized} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell_box [$inst getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
verdict macro_keepouts [expr {[llength $intruders] == 0}] \
  "([llength $intruders] rows or cells within $::env(MACRO_HALO) um of a macro [lrange $intruders 0 3])"

# Check that every flop is a scan flop
# Only the reset synchronizers keep plain flops, since their first stages take
# the asynchronous reset that no ASAP7 scan flop has.
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[string match DFF* $master_name] && ![regexp {^u_\w+_reset\.} [$inst getName]]} {
    lappend plain "[$inst getName]:$master_name"
  }
}
verdict scan_flops [expr {$scan_flops > 0 && [llength $plain] == 0}] \
  "($scan_flops scan flops, [llength $plain] plain flops outside the reset synchronizers [lrange $plain 0 3])"

# Check the scan chains
# Each chain is traced from its scan_in port through the SI pins, passing any
# buffers and inverters that repair put on the links (hold repair strings up to
# eight or more buffers on a scan input), to its scan_out port.
source $::env(BLOCK_ROOT)/flow/scan_domain.tcl
set chained [dict create]
set lengths [dict create cw {} st {} ts {}]
set chain_faults {}
for {set index 0} {$index < 16} {incr index} {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    lappend chain_faults "chain $index has no ports"
    continue
  }
  set net [$in_term getNet]
  set domains {}
  set length 0
  set last NULL
  set ended 0
  while {!$ended} {
    # Find the next SI pin or the scan_out port behind this net
    set next NULL
    set frontier [list $net]
    for {set depth 0} {$depth < 32 && $next eq "NULL" && [llength $frontier]} {incr depth} {
      set buffered {}
      foreach node $frontier {
        foreach term [$node getBTerms] {
          if {$term eq $out_term} {
            set ended 1
          }
        }
        foreach iterm [$node getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SI" && [string match SDFH* $master] && [clock_domain [[$inst findITerm CLK] getNet]] ne ""} {
            set next $inst
          } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB\d)} $master]} {
            lappend buffered [[$inst findITerm Y] getNet]
          }
        }
      }
      set frontier $buffered
    }
    if {$ended && $next eq "NULL"} {
      break
    }
    if {$next eq "NULL" || [dict exists $chained $next] || $ended} {
      lappend chain_faults "chain $index breaks after $length flops"
      break
    }
    dict set chained $next $index
    set domain [clock_domain [[$next findITerm CLK] getNet]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    continue
  }
  if {[llength $domains] != 1} {
    lappend chain_faults "chain $index spans domains $domains"
    continue
  }
  if {[first_stage $last]} {
    lappend chain_faults "chain $index ends on synchronizer stage [$last getName]"
  }
  dict lappend lengths [lindex $domains 0] $length
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $inst] &&
      [clock_domain [[$inst findITerm CLK] getNet]] ne ""} {
    incr unchained
  }
}
if {$unchained} {
  lappend chain_faults "$unchained domain flops in no chain"
}
set length_text {}
dict for {domain list} $lengths {
  if {[llength $list] == 0} {
    lappend chain_faults "no chain in domain $domain"
    continue
  }
  set sorted [lsort -integer $list]
  if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
    lappend chain_faults "chains of $domain are unbalanced ([lindex $sorted 0] to [lindex $sorted end])"
  }
  lappend length_text "$domain [llength $list] x [lindex $sorted 0]-[lindex $sorted end]"
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
  "([dict size $chained] flops in chains; [join $length_text {, }]; [lrange $chain_faults 0 3])"

# Check the SLVT share of the placed standard cells
set vt_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr vt_cells
    if {$vt eq "SL"} {
      incr slvt_cells
    }
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max($vt_cells, 1)}]
verdict slvt_share [expr {$vt_cells > 0 && $slvt_share <= 35.0}] \
  [format "(%d of %d cells, %.1f%%, limit 35%%)" $slvt_cells $vt_cells $slvt_share]

# Check routing layers
set top_pin_layer ""
set high 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > 7} {
        incr high
      }
    }
  }
}
set settings_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
verdict routing_layers [expr {$settings_ok && $high == 0}] \
  "(signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $high pin or supply shapes above M7)"

# Check supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
verdict supply_pins [expr {$open_pins == 0}] "($open_pins supply pins without a net)"
# Judge only the grid's own shapes before legalization, since cells off their
# rows touch no rail yet.
set grid_scope [expr {$legalized ? {} : {-floorplanning}}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set connected [expr {$net ne "NULL" && ![catch {check_power_grid -net $net_name {*}$grid_scope} result] && $result}]
  verdict "grid_$net_name" $connected ""
}

if {[llength $failures]} {
  puts "Floorplan check failed: $failures"
  exit 1
}
puts "Floorplan check passed"
