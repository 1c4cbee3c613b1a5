# Tree-stage timing gate

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set script_file [file normalize [info script]]
set modes [setting GATE_MODES {func shift capture}]
set port_target [setting GATE_PORT_SLACK 25]

# Run each mode and corner in a session of its own
# The SDC sets the port delays from the clock arrivals that it finds when it
# is read, so it is read after the parasitics, one corner at a time.
if {![info exists ::env(GATE_MODE)]} {
  set openroad [setting OPENROAD_EXE openroad]
  set threads [setting NUM_CORES 1]
  set failed {}
  foreach mode $modes {
    foreach corner [setting CORNERS {slow fast}] {
      puts "Timing $mode at $corner"
      set ::env(GATE_MODE) $mode
      set ::env(GATE_CORNER) $corner
      set session [open "|[list $openroad -exit -no_init -no_splash -threads $threads $script_file] 2>@1" r]
      while {[gets $session line] >= 0} {
        puts $line
      }
      if {[catch {close $session}]} {
        lappend failed $mode/$corner
      }
    }
  }
  if {[llength $failed]} {
    puts "Tree gate failed in: $failed"
    exit 1
  }
  puts "Tree gate passed in: $modes"
  exit 0
}

set mode $::env(GATE_MODE)
set odb_file $::env(GATE_ODB)
set sdc_file [file join [file dirname [file dirname $script_file]] flow constraints $mode.sdc]
set failures {}

# Read the libraries of the session's corner and the database
set corners [list $::env(GATE_CORNER)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}
read_db $odb_file

# Read extracted wires, or estimate them as the tree stage does
# The estimate needs the clocks defined, so the SDC is read before it too.
if {[setting GATE_SPEF_SLOW ""] ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(GATE_SPEF_[string toupper $corner])
  }
  puts "$mode: $odb_file with $::env(GATE_SPEF_[string toupper [lindex $corners 0]])"
} else {
  set ::clock_tree_built 1
  source $sdc_file
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "$mode: $odb_file, parasitics estimated from placement"
}
set ::clock_tree_built 1
source $sdc_file

# Give the worst path of a set, as slack and endpoint
proc worst {corner min_max args} {
  set result {}
  foreach end [find_timing_paths -corner $corner -path_delay $min_max -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {![llength $result] || $slack < [lindex $result 0]} {
      set result [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  return $result
}

# Report worst setup and hold at each corner
foreach corner $corners {
  foreach {check min_max} {setup max hold min} {
    set result [worst $corner $min_max]
    if {![llength $result]} {
      puts "FAIL: $mode $corner $check: no path"
      lappend failures $check
      continue
    }
    lassign $result slack endpoint
    puts [format "%s %s worst %s %.1f ps at %s" $mode $corner $check $slack $endpoint]
    if {$check eq "hold" && $slack < 0} {
      lappend failures "$corner hold"
    }
  }
}

# Check the host ports, setup at the slow corner and hold at the fast one
if {$mode ne "shift"} {
  set inputs [get_ports {host_rx_tvalid host_rx_tdata* host_rx_tlast host_tx_tready}]
  set outputs [get_ports {host_rx_tready host_tx_tvalid host_tx_tdata* host_tx_tlast}]
  foreach {corner check min_max} {slow setup max fast hold min} {
    if {$corner ni $corners} {
      continue
    }
    foreach {side ports} [list from $inputs to $outputs] {
      set result [worst $corner $min_max -$side $ports]
      if {![llength $result]} {
        puts "FAIL: $mode host $side-port $check: no path"
        lappend failures "host $check"
        continue
      }
      lassign $result slack endpoint
      set ok [expr {$slack >= $port_target}]
      puts [format "%s: %s host %s-port %s at %s %.1f ps at %s (target %s ps)" [expr {$ok ? "PASS" : "FAIL"}] \
        $mode $side $check $corner $slack $endpoint $port_target]
      if {!$ok} {
        lappend failures "host $side $check"
      }
    }
  }
}

# Report scan_en by load in the test modes
# The loads are found from the port through buffers, as in shift.sdc, and the
# mux selects behind the controllers' AND gate are added by name.
if {$mode ne "func"} {
  set enable_nets [get_nets scan_en]
  set buffers 0
  set groups {}
  while {[llength $enable_nets]} {
    set next_nets {}
    foreach pin [get_pins -of_objects $enable_nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        incr buffers
        lappend next_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[regexp {^u_(cw|st)_clock\.} [get_full_name $cell]]} {
        dict lappend groups controller $pin
      } elseif {[string match ICG* $master]} {
        dict lappend groups test_enable $pin
      } elseif {[get_property $pin lib_pin_name] eq "SE"} {
        dict lappend groups scan_enable $pin
      }
    }
    set enable_nets $next_nets
  }
  dict set groups mux_select [get_pins {u_cw_clock.u_mux.u_mux/B2 u_cw_clock.u_mux.u_mux/A2 u_st_clock.u_mux.u_mux/B2 u_st_clock.u_mux.u_mux/A2}]
  puts "$mode: scan_en drives [dict size $groups] groups of loads through $buffers buffers"
  foreach corner $corners {
    dict for {group pins} $groups {
      foreach {check side} {setup max hold min} {
        set worst ""
        set worst_pin ""
        set timed 0
        foreach pin $pins {
          set slack [get_property $pin slack_$side]
          if {abs($slack) > 1e20} {
            continue
          }
          incr timed
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
          }
        }
        if {!$timed} {
          puts [format "%s %s scan_en %s %s: none of %d pins timed" $mode $corner $group $check [llength $pins]]
          continue
        }
        puts [format "%s %s scan_en %s %s worst %.1f ps at %s (%d of %d pins timed)" $mode $corner $group $check \
          $worst $worst_pin $timed [llength $pins]]
        if {$worst < 0} {
          lappend failures "scan_en $group $check"
        }
      }
    }
  }
}

if {[llength $failures]} {
  puts "Tree gate of $mode at [lindex $corners 0] failed: $failures"
  exit 1
}
puts "Tree gate of $mode at [lindex $corners 0] passed"
