# Clock tree check

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set script_file [file normalize [info script]]
set modes [setting CHECK_MODES {func shift capture}]

# Run each mode in a session of its own
# OpenSTA cannot unload an SDC, so every mode reads the database into a fresh
# session and no exception or case setting of one mode leaks into the next.
if {![info exists ::env(CHECK_MODE)]} {
  set openroad [setting OPENROAD_EXE openroad]
  set threads [setting NUM_CORES 1]
  set failed {}
  foreach mode $modes {
    puts "Checking the clock trees in $mode"
    set ::env(CHECK_MODE) $mode
    set session [open "|[list $openroad -exit -no_init -no_splash -threads $threads $script_file] 2>@1" r]
    while {[gets $session line] >= 0} {
      puts $line
    }
    if {[catch {close $session}]} {
      lappend failed $mode
    }
  }
  if {[llength $modes] == 0} {
    puts "FAIL: no mode to check"
    exit 1
  }
  if {[llength $failed]} {
    puts "Clock tree check failed in: $failed"
    exit 1
  }
  puts "Clock tree check passed in: $modes"
  exit 0
}

set mode $::env(CHECK_MODE)
set odb_file [setting CHECK_ODB [file join [setting RESULTS_DIR .] 4_cts.odb]]
set sdc_dir [setting CHECK_SDC_DIR [file join [file dirname [file dirname $script_file]] flow constraints]]
set sdc_file [file join $sdc_dir $mode.sdc]
set skew_limit [setting CHECK_SKEW_LIMIT 80]
set insertion_limit [setting CHECK_INSERTION_LIMIT 350]
set worst_count [setting CHECK_WORST 5]
set failures {}

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS: $::mode $name $detail"
  } else {
    puts "FAIL: $::mode $name $detail"
    lappend ::failures $name
  }
}

proc finish {} {
  if {[llength $::failures]} {
    puts "Clock tree check of $::mode failed: $::failures"
    exit 1
  }
  puts "Clock tree check of $::mode passed"
  exit 0
}

# Read the libraries of each corner
set corners [setting CORNERS {slow fast}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}
puts "Checking $odb_file in $mode"
read_db $odb_file
set block [ord::get_db_block]

# Name the domain roots and each mode's clocks
# A domain is every register and SRAM whose clock passes the root pin, which
# is the output of the controller's mux. The controller's own flops sit on the
# raw fast clock ahead of the mux, so they are no sinks of the domain tree.
set domains [setting CHECK_DOMAINS {cw u_cw_clock.u_mux.u_mux/Y st u_st_clock.u_mux.u_mux/Y}]
set mode_clocks [setting CHECK_MODE_CLOCKS {
  func {cw cw_clk st st_clk}
  shift {cw scan_clk st scan_clk}
  capture {cw cw_clk st st_clk}
}]

# Move one sink to the root net when asked
# CHECK_MOVE_SINK names a sink clock pin (instance/pin). The pin is taken off
# its leaf net and put on the net of the first domain's root, in this session
# only, so that a tree with one sink out of balance can be shown to fail.
set moved_pin [setting CHECK_MOVE_SINK ""]
if {$moved_pin ne ""} {
  set root_name [lindex $domains 1]
  set root_term [$block findBTerm $root_name]
  if {$root_term eq "NULL" && [sta::find_pin $root_name] ne "NULL"} {
    set root_term [sta::sta_to_db_pin [sta::find_pin $root_name]]
  }
  set sink_pin [sta::find_pin $moved_pin]
  if {$root_term eq "NULL" || $sink_pin eq "NULL"} {
    puts "FAIL: $mode cannot move $moved_pin to the net of $root_name"
    exit 1
  }
  set sink_term [sta::sta_to_db_pin $sink_pin]
  set root_net [$root_term getNet]
  $sink_term disconnect
  $sink_term connect $root_net
  puts "Moved $moved_pin to [$root_net getName]"
}

# Annotate parasitics
# With SPEF for no corner the wires are estimated from placement.
set spef_count 0
foreach corner $corners {
  set spef_file [setting CHECK_SPEF_[string toupper $corner] [setting CHECK_SPEF ""]]
  if {$spef_file ne ""} {
    read_spef -corner $corner $spef_file
    incr spef_count
  }
}
if {$spef_count == 0} {
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  if {[setting CHECK_CLOCK_LAYER ""] ne ""} {
    set_wire_rc -clock -layer $::env(CHECK_CLOCK_LAYER)
  }
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
} elseif {$spef_count != [llength $corners]} {
  puts "FAIL: $mode SPEF given for $spef_count of [llength $corners] corners"
  exit 1
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  puts "FAIL: $mode constraints $sdc_file do not read: $message"
  exit 1
}
if {![dict exists $mode_clocks $mode]} {
  puts "FAIL: $mode has no clock listed for its domains"
  exit 1
}
foreach {domain clock_name} [dict get $mode_clocks $mode] {
  set clock [get_clocks -quiet $clock_name]
  verdict "${domain}_clock" [expr {[llength $clock] == 1 && [get_property $clock is_propagated]}] \
    "($clock_name [expr {[llength $clock] ? "propagated [get_property $clock is_propagated]" : "not defined"}])"
}
if {[llength $failures]} {
  finish
}
sta::find_timing

# Collect the rising clock arrivals at one sink
# The result maps each corner to its late and early arrival of clock_name.
# Paths of other clocks, ideal clocks and tags that do not parse are counted.
proc sink_arrivals {pin clock_name} {
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  foreach {min_max side} {max late min early} {
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set tag [$path tag]
      if {![regexp {^\d+ (\S+) \^(?:min|max) (\S+) ([\^v]) \(clock (\w+)\)} $tag -> corner clock edge kind]} {
        if {[incr ::unparsed] == 1} {
          puts "FAIL: $::mode cannot read the path tag at [get_full_name $pin]: $tag"
        }
        continue
      }
      if {$kind ne "prop"} {
        incr ::ideal
      }
      if {$clock ne $clock_name} {
        dict set ::foreign $clock 1
        continue
      }
      if {$edge ne "^"} {
        continue
      }
      dict set arrivals $corner $side [sta::time_sta_ui [$path arrival]]
    }
    $iterator finish
  }
  return $arrivals
}

proc ps {value} {
  return [format %.1f $value]
}

proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return ": [join [lrange $names 0 2]][expr {[llength $names] > 3 ? " ..." : ""}]"
}

# Check each domain
foreach {domain root_name} $domains {
  set clock_name [dict get $mode_clocks $mode $domain]
  set root [get_ports -quiet $root_name]
  if {[llength $root] == 0} {
    set root [get_pins -quiet $root_name]
  }
  if {[llength $root] != 1} {
    verdict "${domain}_root" 0 "($root_name not found)"
    continue
  }

  # Trace the tree below the root, whatever the case settings
  set endpoints {}
  foreach pin [get_fanout -from $root -flat -endpoints_only -trace_arcs all] {
    dict set endpoints [get_full_name $pin] 1
  }
  set sinks {}
  set srams 0
  set buffers {}
  set gates {}
  set others {}
  foreach pin [get_fanout -from $root -flat -trace_arcs all] {
    set port [$pin liberty_port]
    set name [get_full_name $pin]
    if {$port eq "NULL" || $name eq [get_full_name $root]} {
      continue
    }
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {[dict exists $endpoints $name]} {
      if {[get_property $port is_clock] && [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        lappend sinks $pin
        incr srams
      } elseif {[get_property $port is_register_clock]} {
        lappend sinks $pin
      } elseif {[get_property $port direction] eq "input"} {
        lappend others $name
      }
    } elseif {[get_property $port direction] eq "output"} {
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set buffers [get_full_name $inst] 1
      } else {
        dict set gates [get_full_name $inst] 1
      }
    }
  }
  set sink_count [llength $sinks]
  puts "$mode $domain: $sink_count sinks ([expr {$sink_count - $srams}] registers, $srams SRAMs) below $root_name,\
    [dict size $buffers] buffers and inverters, [dict size $gates] other cells[examples [dict keys $gates]]"
  if {[llength $others]} {
    puts "INFO: $mode $domain tree also ends on [llength $others] pins that are no clock pins[examples $others]"
  }
  verdict "${domain}_sinks" [expr {$sink_count > 0}] "($sink_count sinks)"
  verdict "${domain}_tree_built" [expr {[dict size $buffers] > 0}] \
    "([dict size $buffers] clock buffers and inverters between $root_name and the sinks)"
  if {$sink_count == 0} {
    continue
  }

  # Find the clock pins of the clock's port that lie outside the domain
  # Only the controller's own flops may sit on a fast clock ahead of the mux.
  # A clock that several domains share in this mode reaches the other domains
  # too, so it is only listed.
  set domain_pins {}
  foreach pin $sinks {
    dict set domain_pins [get_full_name $pin] 1
  }
  set controller [lindex [split $root_name .] 0]
  set shared [expr {[llength [lsearch -all -exact [dict values [dict get $mode_clocks $mode]] $clock_name]] > 1}]
  foreach source [get_property [get_clocks $clock_name] sources] {
    set outside {}
    set stray {}
    foreach pin [get_fanout -from $source -flat -endpoints_only -trace_arcs all] {
      set port [$pin liberty_port]
      set name [get_full_name $pin]
      if {$port eq "NULL" || ![get_property $port is_clock] || [dict exists $domain_pins $name]} {
        continue
      }
      lappend outside $name
      if {![string match $controller.* $name]} {
        lappend stray $name
      }
    }
    puts "INFO: $mode $domain: [llength $outside] clock pins on [get_full_name $source] outside the $domain tree\
      are no sinks of it[examples $outside]"
    if {!$shared} {
      verdict "${domain}_raw_clock" [expr {[llength $stray] == 0}] \
        "([llength $stray] clock pins on [get_full_name $source] outside $controller and its tree[examples $stray])"
    }
  }

  # Gather the arrivals from the clock port
  set ::unparsed 0
  set ::ideal 0
  set ::foreign {}
  set table {}
  set unclocked {}
  foreach pin $sinks {
    set arrivals [sink_arrivals $pin $clock_name]
    foreach corner $corners {
      if {![dict exists $arrivals $corner late] || ![dict exists $arrivals $corner early]} {
        dict set unclocked [get_full_name $pin] 1
        continue
      }
      dict lappend table $corner [list [get_full_name $pin] [dict get $arrivals $corner late] [dict get $arrivals $corner early]]
    }
  }
  set root_arrivals {}
  if {[get_ports -quiet $root_name] eq ""} {
    set root_arrivals [sink_arrivals $root $clock_name]
  }
  verdict "${domain}_tags" [expr {$::unparsed == 0}] "($::unparsed clock path tags not read)"
  verdict "${domain}_propagated" [expr {$::ideal == 0}] "($::ideal ideal clock arrivals at the sinks)"
  verdict "${domain}_clocked" [expr {[dict size $unclocked] == 0}] \
    "([dict size $unclocked] sinks without a rising $clock_name arrival at every corner[examples [dict keys $unclocked]])"
  verdict "${domain}_one_clock" [expr {[dict size $::foreign] == 0}] \
    "(other clocks at the sinks: [expr {[dict size $::foreign] ? [dict keys $::foreign] : "none"}])"

  # Judge insertion and skew at each corner
  # Skew is the spread of the late arrivals, or of the early ones if wider, so
  # that the 5% derate between late and early does not count as skew.
  foreach corner $corners {
    if {![dict exists $table $corner]} {
      verdict "${domain}_${corner}" 0 "(no arrivals)"
      continue
    }
    set rows [dict get $table $corner]
    set by_late [lsort -real -decreasing -index 1 $rows]
    set by_early [lsort -real -increasing -index 2 $rows]
    set late_max [lindex $by_late 0 1]
    set late_min [lindex $by_late end 1]
    set early_min [lindex $by_early 0 2]
    set early_max [lindex $by_early end 2]
    set skew [expr {max($late_max - $late_min, $early_max - $early_min)}]
    puts "$mode $corner $domain on $clock_name: [llength $rows] sinks, insertion [ps $early_min] to [ps $late_max] ps,\
      skew [ps [expr {$late_max - $late_min}]] ps late and [ps [expr {$early_max - $early_min}]] ps early,\
      [ps [expr {$late_max - $early_min}]] ps from earliest early to latest late"
    if {[dict exists $root_arrivals $corner late]} {
      puts "  root     [ps [dict get $root_arrivals $corner late]] ps  $root_name"
    }
    foreach row [lrange $by_late 0 [expr {$worst_count - 1}]] {
      puts "  latest   [ps [lindex $row 1]] ps  [lindex $row 0]"
    }
    foreach row [lrange $by_early 0 [expr {$worst_count - 1}]] {
      puts "  earliest [ps [lindex $row 2]] ps  [lindex $row 0]"
    }
    verdict "${domain}_${corner}_skew" [expr {$skew <= $skew_limit}] "([ps $skew] ps, limit $skew_limit ps)"
    verdict "${domain}_${corner}_insertion" [expr {$late_max <= $insertion_limit}] \
      "([ps $late_max] ps from [join [lmap source [get_property [get_clocks $clock_name] sources] {get_full_name $source}]], limit $insertion_limit ps)"
  }
}

# Report the worst skew between launch and capture of each clock
# It covers every register of a clock, the controller's flops too, so it is
# shown and not judged. Every clock of the mode is reported, because
# report_clock_skew of this OpenSTA fails on its -clocks option.
foreach corner $corners {
  puts "Launch and capture skew at $corner"
  report_clock_skew -setup -scenes $corner
}

finish
