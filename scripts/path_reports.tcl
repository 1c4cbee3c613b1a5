# Worst path reports

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set script_file [file normalize [info script]]
set modes [setting PATHS_MODES {func shift capture}]
set corners [setting PATHS_CORNERS {SS FF}]

# Run each mode and corner in a session of its own
# OpenSTA cannot unload an SDC, so no exception or case setting of one mode
# may stay behind for the next.
if {![info exists ::env(PATHS_MODE)]} {
  set openroad [setting OPENROAD_EXE openroad]
  set threads [setting NUM_CORES 1]
  set failed {}
  foreach corner $corners {
    foreach mode $modes {
      puts "Reporting the worst paths of $mode at $corner"
      set ::env(PATHS_MODE) $mode
      set ::env(PATHS_CORNER) $corner
      set session [open "|[list $openroad -exit -no_init -no_splash -threads $threads $script_file] 2>@1" r]
      while {[gets $session line] >= 0} {
        puts $line
      }
      if {[catch {close $session}]} {
        lappend failed $mode/$corner
      }
    }
  }
  if {[llength $modes] == 0 || [llength $corners] == 0} {
    puts "FAIL: no mode or corner to report"
    exit 1
  }
  if {[llength $failed]} {
    puts "Path reports failed in: $failed"
    exit 1
  }
  puts "Path reports written for: $modes at $corners"
  exit 0
}

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set odb_file [setting PATHS_ODB [file join [setting RESULTS_DIR .] 6_final.odb]]
set spef_file [setting PATHS_SPEF_$corner ""]
set sdc_file [file join [setting PATHS_SDC_DIR [file join [file dirname [file dirname $script_file]] flow constraints]] $mode.sdc]
set out_dir [setting PATHS_DIR [file join [setting REPORTS_DIR .] paths]]
set out_file [file join $out_dir ${mode}_$corner.txt]
set lib_sets {SS SLOW_LIB_FILES FF FAST_LIB_FILES}

# Refuse to report without sign-off parasitics
if {![dict exists $lib_sets $corner] || ![info exists ::env([dict get $lib_sets $corner])]} {
  puts "FAIL: $mode/$corner has no libraries"
  exit 1
}
if {$spef_file eq "" || ![file readable $spef_file]} {
  puts "FAIL: $mode/$corner has no SPEF (PATHS_SPEF_$corner)"
  exit 1
}

# Read the design and its parasitics
foreach lib_file $::env([dict get $lib_sets $corner]) {
  read_liberty $lib_file
}
read_db $odb_file
read_spef $spef_file

# Read the mode's constraints on the built tree
# The SDC asks for clock arrivals to place its port delays, after which the
# timer keeps each net's reduced model and misses the later set_load on the
# outputs. Read the SPEF again so that the loads count.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  puts "FAIL: $mode/$corner constraints $sdc_file do not read: $message"
  exit 1
}
read_spef $spef_file
puts "Timing $odb_file in $mode at $corner with $spef_file"

# Report the worst slacks, and the timer's warnings with them only once
report_worst_slack -max
report_worst_slack -min
suppress_message STA 1010

# Find the worst path ending at each capturing clock
proc worst_end {clock min_max} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $min_max -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

file mkdir $out_dir
set report [open $out_file w]
puts $report "Worst paths of $mode at $corner"
puts $report "Database $odb_file"
puts $report "Parasitics $spef_file"
puts $report "Constraints $sdc_file"
puts $report ""
puts $report [format "%-10s %-6s %12s  %-40s %s" clock check "slack (ps)" startpoint endpoint]

# Summarize each clock
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set found 0
foreach clock $clocks {
  foreach {check min_max} {setup max hold min} {
    set path_end [worst_end $clock $min_max]
    if {$path_end eq ""} {
      set line [format "%-10s %-6s %12s" $clock $check "no path"]
    } else {
      incr found
      set line [format "%-10s %-6s %12.1f  %-40s %s" $clock $check [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    puts $report $line
    puts "$mode $corner $line"
  }
}
close $report

# Append the full paths, each stage with its delay
# One path per path group ends at each clock, so a crossing bound by
# set_max_delay shows beside the clock's own group.
foreach clock $clocks {
  foreach {check min_max} {setup max hold min} {
    set report [open $out_file a]
    puts $report "\n\n===== $clock $check, worst path of each group captured by $clock\n"
    close $report
    report_checks -path_delay $min_max -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $out_file
  }
}

if {$found == 0} {
  puts "FAIL: $mode/$corner found no timed path"
  exit 1
}
puts "Wrote $out_file"
