# Timing models with on-chip variation

# The corner session sources this file once write_timing_model has written
# view_stock, and the block's parasitics (view_spef) and functional
# constraints are read. write_timing_model always leaves the OCV derates out
# of its arcs, and writes only the longest clock-to-output path. This file
# measures every arc again on the derated block and writes view_max and
# view_min with the same arcs.

# Read the arcs of a library
# Each table is keyed by pin, related pin, timing type and table name.
proc model_tables {path} {
  set source [open $path r]
  set tables {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set axis {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set related ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(\w+\)} $line -> table]} {
      set axis {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
      set axis [lmap value [split $values ,] {string trim $value}]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      dict set tables [list $pin $related $type $table] [list $axis [lmap value [split $values ,] {string trim $value}]]
      set table ""
    }
  }
  close $source
  return $tables
}

# Read a pin's capacitance from a library
proc model_capacitances {path} {
  set source [open $path r]
  set found {}
  set pin ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*capacitance : ([0-9.eE+-]+)} $line -> value]} {
      dict set found $pin $value
      set pin ""
    }
  }
  close $source
  return $found
}

# Measure the setup and hold constraints of every input
# As write_timing_model does, each constraint is the largest over the
# input's endpoints of the data delay from the port less the capture clock
# latency plus the check's own margin, and for hold the opposite. The port's
# own input delay and its reference register drop out of the difference.
proc measure_checks {} {
  set found {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set edge [$path_end target_clk_edge]
        if {$edge eq "NULL" || $edge eq ""} {
          continue
        }
        set clock [get_name [$path_end target_clk]]
        if {[$edge transition] ne "^"} {
          error "$name is checked against the falling edge of $clock, which the model has no arc for"
        }
        set path [$path_end path]
        set data [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
        set latency [$path_end target_clk_delay]
        set check [$path_end margin]
        if {[$path_end min_max] eq "max"} {
          set type setup_rising
          set margin [sta::time_sta_ui [expr {$data - $latency + $check}]]
        } else {
          set type hold_rising
          set margin [sta::time_sta_ui [expr {$latency - $data + $check}]]
        }
        set key [list $name $clock $type ${rf}_constraint]
        if {![dict exists $found $key] || $margin > [dict get $found $key]} {
          dict set found $key $margin
        }
      }
    }
  }
  puts "Measured [dict size $found] setup and hold constraints"
  return $found
}

# Measure the clock-to-output delay and slew at every output
# The arrivals are taken at the port for each launching clock, as
# write_timing_model takes them, with the earliest for min and the latest for
# max. The result is keyed by port, clock, min or max, and rise or fall.
proc measure_outputs {} {
  set found {}
  set clock_names [lmap clock [all_clocks] {get_name $clock}]

  # Update the arrivals, which the path iterator does not
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin_error port $port]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      foreach rf {rise fall} {
        set slew [get_property $pin slew_${side}_$rf]
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
            continue
          }
          if {$clock ni $clock_names} {
            continue
          }
          if {$mark ne "^"} {
            error "$name is launched on the falling edge of $clock, which the model has no arc for"
          }
          set delay [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
          set key [list $name $clock $side $rf]
          if {![dict exists $found $key] || [tcl::mathfunc::$side $delay [lindex [dict get $found $key] 0]] != [lindex [dict get $found $key] 0]} {
            dict set found $key [list $delay $slew]
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

# Measure the clock-to-output tables at every load of their axes
# A table's load is the output net's whole capacitance, of which the model
# pin's capacitance is inside the block, so each point is measured with the
# rest as the port's load. Points below the pin's own capacitance are drawn
# on the line through the two lowest points measured. OpenSTA keeps each
# net's reduced model once it is timed and misses a later set_load, so the
# output nets' parasitics are read again after each change of load.
proc measure_output_tables {stock capacitances output_spef} {
  set axes {}
  dict for {key table} $stock {
    lassign $key pin related type
    if {$type eq "rising_edge"} {
      dict set axes $pin [lindex $table 0]
    }
  }
  set loads {}
  dict for {pin axis} $axes {
    set own [dict get $capacitances $pin]
    set list 0
    foreach value $axis {
      if {$value > $own} {
        lappend list [expr {$value - $own}]
      }
    }
    dict set loads $pin $list
  }
  set ports {}
  foreach port [all_outputs] {
    dict set ports [get_full_name $port] $port
  }
  set steps [tcl::mathfunc::max {*}[lmap pin [dict keys $loads] {llength [dict get $loads $pin]}]]
  set measured {}
  for {set step 0} {$step < $steps} {incr step} {
    dict for {pin list} $loads {
      set_load [lindex $list [expr {min($step, [llength $list] - 1)}]] [dict get $ports $pin]
    }
    read_spef $output_spef
    dict for {key value} [measure_outputs] {
      lassign $key pin
      if {$step < [llength [dict get $loads $pin]]} {
        dict lappend measured $key $value
      }
    }
    puts "Measured the outputs at load step [expr {$step + 1}] of $steps"
  }

  # Build each table on its axis
  set found {}
  dict for {key points} $measured {
    lassign $key pin clock side rf
    set own [dict get $capacitances $pin]
    set axis [dict get $axes $pin]
    set totals [lmap load [dict get $loads $pin] {expr {$load + $own}}]
    foreach column {0 1} table [list cell_$rf ${rf}_transition] {
      set values [lmap point $points {lindex $point $column}]
      lassign $totals c0 c1
      lassign $values v0 v1
      set row {}
      set index 0
      foreach load $axis {
        if {$load > $own} {
          lappend row [lindex $values [incr index]]
        } else {
          lappend row [expr {$v0 + ($load - $c0) * ($v1 - $v0) / ($c1 - $c0)}]
        }
      }
      dict set found [list $pin $clock $side $table] $row
    }
  }
  return $found
}

# Measure the clock tree paths
# The latest register clock arrival gives max_clock_tree_path and the
# earliest gives min_clock_tree_path.
proc measure_clock_tree {} {
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -clock_pins]
    foreach rf {rise fall} {
      set edge [sta::time_sta_ui [[sta::find_clock $name] time $rf]]
      set late [lmap pin $pins {get_property $pin arrival_max_$rf}]
      set early [lmap pin $pins {get_property $pin arrival_min_$rf}]
      dict set found [list $name "" max_clock_tree_path cell_$rf] [expr {[tcl::mathfunc::max {*}$late] - $edge}]
      dict set found [list $name "" min_clock_tree_path cell_$rf] [expr {[tcl::mathfunc::min {*}$early] - $edge}]
    }
  }
  return $found
}

# Gather one library's values from the measurements
# side is max or min, and picks the clock-to-output tables.
proc model_values {checks outputs tree side} {
  set values {}
  dict for {key value} $checks {
    dict set values $key [list $value]
  }
  dict for {key row} $outputs {
    lassign $key pin clock path_side table
    if {$path_side eq $side} {
      dict set values [list $pin $clock rising_edge $table] $row
    }
  }
  dict for {key value} $tree {
    dict set values $key [list $value]
  }
  return $values
}

# Compare measured values with a library's own
# The result holds, for each kind of arc, the largest difference at each
# point of its tables.
proc model_agreement {stock values} {
  set worst {}
  dict for {key table} $stock {
    lassign $key pin related type name
    if {![dict exists $values $key]} {
      error "no measurement for the model's $type $name of $pin from $related"
    }
    set class [expr {$type eq "rising_edge" ? "$type $name" : $type}]
    set point 0
    foreach model [lindex $table 1] measured [dict get $values $key] {
      set difference [expr {$measured - $model}]
      if {![dict exists $worst $class $point] || abs($difference) > abs([dict get $worst $class $point])} {
        dict set worst $class $point $difference
      }
      incr point
    }
  }
  return $worst
}

# Write a library with the model's arcs and new values
proc write_model {source_path target_path library_name values} {
  set source [open $source_path r]
  set target [open $target_path w]
  set pin ""
  set related ""
  set type ""
  set table ""
  set replaced 0
  while {[gets $source line] >= 0} {
    if {[regexp {^library \(} $line]} {
      set line "library ($library_name) \{"
    } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set related ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(\w+\)} $line -> table]} {
    } elseif {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set key [list $pin $related $type $table]
      if {![dict exists $values $key]} {
        error "no value for $type $table of $pin from $related"
      }
      set line "${indent}values(\"[join [lmap value [dict get $values $key] {format %.5f $value}] ,]\");"
      set table ""
      incr replaced
    }
    puts $target $line
  }
  close $source
  close $target
  puts "Wrote $target_path with $replaced tables"
}

# Write the output nets' parasitics apart
# Every line ahead of the first net is kept, with the whole name map.
proc write_output_spef {source_path target_path} {
  set source [open $source_path r]
  set target [open $target_path w]
  set net {}
  set inside 0
  set output 0
  set count 0
  while {[gets $source line] >= 0} {
    if {[string equal -length 6 $line "*D_NET"]} {
      set inside 1
      set output 0
      set net [list $line]
    } elseif {!$inside} {
      puts $target $line
    } else {
      lappend net $line
      if {[regexp {^\*P \S+ O\s*$} $line]} {
        set output 1
      } elseif {[string trim $line] eq "*END"} {
        if {$output} {
          puts $target [join $net \n]
          puts $target ""
          incr count
        }
        set inside 0
      }
    }
  }
  close $source
  close $target
  puts "Wrote the parasitics of $count output nets to $target_path"
}

# Measure the derated block
write_output_spef $view_spef $view_output_spef
set stock_tables [model_tables $view_stock]
set pin_capacitances [model_capacitances $view_stock]
set derated_checks [measure_checks]
set derated_outputs [measure_output_tables $stock_tables $pin_capacitances $view_output_spef]
set derated_tree [measure_clock_tree]

# Write the max and the min library
foreach side {max min} path [list $view_max $view_min] {
  set values [model_values $derated_checks $derated_outputs $derated_tree $side]
  write_model $view_stock $path [file rootname [file tail $path]] $values
}

# Measure again without derates and hold the measurement to write_timing_model
unset_timing_derate
set stock_values [model_values [measure_checks] [measure_output_tables $stock_tables $pin_capacitances $view_output_spef] \
  [measure_clock_tree] max]
dict for {class points} [model_agreement $stock_tables $stock_values] {
  set differences [lmap {point difference} $points {format %+.2f $difference}]
  puts "Without derates, measured less write_timing_model, largest at each table point: $class $differences ps"
}
