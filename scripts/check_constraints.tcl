# Constraint check

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set sdc_file $::env(MODE_SDC)
set failures {}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
puts "Checking $sdc_file on $odb_file"

# Read the constraints and keep every warning
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log

# Reject constraints that match nothing
set unmatched [regexp -all -line {^\[WARNING STA-0\d+\] .*(not found|no valid objects).*$} $sdc_log]
if {$unmatched} {
  puts "FAIL: $unmatched constraint objects match nothing"
  lappend failures unmatched
} else {
  puts "PASS: every constraint object matches"
}

# Reject unconstrained endpoints and unclocked registers
# A test mode, the one with scan_clk, may leave an endpoint to another mode, as
# sign-off allows, so its endpoints are only listed.
set test_mode [llength [get_clocks -quiet scan_clk]]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
if {$test_mode} {
  puts "Test mode: unconstrained endpoints are listed above, if any, and left to sign-off"
} elseif {[regexp {unconstrained endpoints} $setup_log]} {
  puts "FAIL: unconstrained endpoints"
  lappend failures unconstrained
} else {
  puts "PASS: no unconstrained endpoint"
}
if {[regexp {no clock|not clocked|unclocked} $setup_log]} {
  puts "FAIL: registers without a clock"
  lappend failures unclocked
} else {
  puts "PASS: every register clocked"
}

# Time scan_en in the test modes
# scan_en moves in the test modes. There it must be free of case analysis,
# start paths on scan_clk for setup and hold, and give a setup check to every
# load that it reaches through buffers and a hold check to every load on
# scan_clk.
if {$test_mode} {
  set enable_nets [get_nets scan_en]
  set enable_loads {}
  while {[llength $enable_nets]} {
    set next_nets {}
    foreach pin [get_pins -of_objects $enable_nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend next_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend enable_loads $pin
      }
    }
    set enable_nets $next_nets
  }
  set enable_value [sta::pin_sim_logic_value [lindex [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] 0]]
  set start_clocks {}
  foreach side {max min} {
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1] {
      set clock [get_property $path startpoint_clock]
      if {$clock ne ""} {
        dict set start_clocks $side [get_name $clock]
      }
    }
  }
  set without_setup {}
  set without_hold {}
  set on_scan_clk 0
  foreach pin $enable_loads {
    if {abs([get_property $pin slack_max]) > 1e20} {
      lappend without_setup [get_full_name $pin]
    }
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    set scan_clocked 0
    foreach clock_pin $clock_pins {
      foreach clock [get_property $clock_pin clocks] {
        if {[get_name $clock] eq "scan_clk"} {
          set scan_clocked 1
        }
      }
    }
    if {$scan_clocked} {
      incr on_scan_clk
      if {abs([get_property $pin slack_min]) > 1e20} {
        lappend without_hold [get_full_name $pin]
      }
    }
  }
  puts "scan_en: [llength $enable_loads] loads through buffers, $on_scan_clk of them on scan_clk, value '$enable_value'"
  set enable_failures {}
  if {$enable_value ne "X"} {
    lappend enable_failures "scan_en is held at $enable_value"
  }
  foreach side {max min} {
    if {![dict exists $start_clocks $side] || [dict get $start_clocks $side] ne "scan_clk"} {
      lappend enable_failures "no $side path starts at scan_en on scan_clk"
    }
  }
  if {[llength $enable_loads] == 0} {
    lappend enable_failures "scan_en reaches no load"
  }
  if {[llength $without_setup]} {
    lappend enable_failures "[llength $without_setup] loads without a setup check, such as [lindex $without_setup 0]"
  }
  if {$on_scan_clk == 0} {
    lappend enable_failures "no load is clocked by scan_clk"
  }
  if {[llength $without_hold]} {
    lappend enable_failures "[llength $without_hold] loads on scan_clk without a hold check, such as [lindex $without_hold 0]"
  }
  if {[llength $enable_failures]} {
    puts "FAIL: scan_en is not timed: [join $enable_failures {; }]"
    lappend failures scan_en
  } else {
    puts "PASS: scan_en is timed on scan_clk at all [llength $enable_loads] of its loads"
  }
}

if {[llength $failures]} {
  puts "Constraint check failed: $failures"
  exit 1
}
puts "Constraint check passed"
