# Mode constraints read-back from the views folder

# VIEW_ROLE is flow (the mode's flow SDC, whose slacks go to VIEW_REPORT) or
# view (the written view, held to the flow's slacks in VIEW_FLOW_REPORT).
set role $::env(VIEW_ROLE)
set sdc $::env(VIEW_SDC)
if {$role ni {flow view}} {
  error "VIEW_ROLE is $role, expected flow or view"
}

# Scan the view's text
# The view must read without this machine's files, so it may neither source
# a file nor name one under /opt.
if {$role eq "view"} {
  set stream [open $sdc r]
  set text [read $stream]
  close $stream
  set found {}
  set line_number 0
  foreach line [split $text "\n"] {
    incr line_number
    if {[regexp {(^|[;\[])\s*source\s} $line] || [string match */opt/* $line]} {
      lappend found "$line_number: [string range $line 0 119]"
    }
  }
  if {[llength $found]} {
    puts "check_sdc: $sdc sources a file or names /opt on [llength $found] lines:"
    foreach entry $found {
      puts "  $entry"
    }
    puts "check_sdc: FAIL"
    exit 1
  }
  puts "check_sdc: $sdc sources no file and names no /opt path"
}

# Read the design
# The flow's constraints are evaluated as the flow evaluates them: in openroad
# on the routed database, where the clock arrival helper of the sign-off SDC
# library leaves the SRAM macros out of the mean clock arrival. In sta on the
# netlist it cannot tell a macro from a register and counts the ten macro
# clock pins, so near-equal reference registers can swap (gate-7: the st_clk
# reference moved by 0.02 ps of arrival and 524 port slacks by 0.7 ps). The
# view is read as a user reads it: the netlist and the parasitics in sta.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
if {$role eq "flow"} {
  read_db $::env(VIEW_ODB)
} else {
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(VIEW_BLOCK)
}
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints with the tree built
puts "check_sdc: reading $sdc"
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {source $sdc} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  puts "check_sdc: $message"
  puts "check_sdc: FAIL, $sdc stops"
  exit 1
}

# Count what it set
# One warning is excused, on these pins only: the select pins of the two
# clock controllers' root muxes. Each test mode disables the mux arcs from
# them, so a maximum delay to them ends on a pin that is no timing check, and
# OpenSTA warns that the pin is not a valid endpoint (STA-1551, which sta
# writes as "Warning 1551:"). It times the bound all the same, as an internal
# path endpoint; the warning is excused only when a timed path ends at the
# pin, and that slack is compared below like the ports'. Any other warning
# fails.
set internal_ends {u_cw_clock.u_mux.u_mux/A2 u_cw_clock.u_mux.u_mux/B2
  u_st_clock.u_mux.u_mux/A2 u_st_clock.u_mux.u_mux/B2}
set warnings 0
set excused {}
foreach line [split $output "\n"] {
  if {![regexp {^(Warning|\[WARNING)} $line]} {
    continue
  }
  if {[regexp {^(\[WARNING STA-1551\]|Warning 1551:) .*, '([^']+)' is not a valid endpoint\.$} $line -> form pin]
      && $pin in $internal_ends} {
    lappend excused $pin
    continue
  }
  incr warnings
}
set excused [lsort -unique $excused]
set end_slacks {}
foreach pin $excused {
  set ends [find_timing_paths -to [get_pins $pin] -path_delay max]
  set slack inf
  if {[llength $ends]} {
    set slack [get_property [lindex $ends 0] slack]
  }
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    puts "check_sdc: $pin: not a valid endpoint, and no timed path ends there"
    incr warnings
    continue
  }
  dict set end_slacks $pin $slack
  puts "check_sdc: $pin: not a valid endpoint (STA-1551), timed as an internal endpoint, slack [format %.4f $slack] ps"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "check_sdc: $sdc: clocks $clocks, $warnings warnings, [llength $excused] excused"
if {$warnings || ![llength $clocks]} {
  puts "check_sdc: FAIL"
  exit 1
}

# Measure the slacks
# Beside the worst and total slack, each port's worst slack is kept, because
# a port delay, load or drive lost from the view seldom moves the worst path.
# Unconstrained slacks are written as inf.
proc slack_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.4f $value]
}

set slacks {}
dict set slacks setup [slack_value [worst_slack -max]]
dict set slacks hold [slack_value [worst_slack -min]]
dict set slacks setup_total [slack_value [total_negative_slack -max]]
dict set slacks hold_total [slack_value [total_negative_slack -min]]
# The database holds the supply ports, which the netlist view has not; they
# are left out by their signal type.
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$role eq "flow" && [[[ord::get_db_block] findBTerm $name] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports $port
}
foreach port $ports {
  set name [get_full_name $port]
  dict set slacks "$name setup" [slack_value [get_property $port slack_max]]
  dict set slacks "$name hold" [slack_value [get_property $port slack_min]]
}
dict for {pin slack} $end_slacks {
  dict set slacks "$pin setup" [slack_value $slack]
}
puts "check_sdc: worst setup [dict get $slacks setup] ps, hold [dict get $slacks hold] ps,\
  total [dict get $slacks setup_total] and [dict get $slacks hold_total] ps, [llength $ports] ports"

if {$role eq "flow"} {
  set stream [open $::env(VIEW_REPORT) w]
  dict for {key value} $slacks {
    puts $stream [list $key $value]
  }
  close $stream
  puts "check_sdc: wrote $::env(VIEW_REPORT)"
  exit 0
}

# Compare with the flow's constraints
set tolerance 0.5
set stream [open $::env(VIEW_FLOW_REPORT) r]
set reference {}
while {[gets $stream line] >= 0} {
  if {[llength $line] != 2} {
    error "unread line in $::env(VIEW_FLOW_REPORT): $line"
  }
  dict set reference {*}$line
}
close $stream

set differ {}
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $slacks]]] {
  set flow_value missing
  set view_value missing
  if {[dict exists $reference $key]} {
    set flow_value [dict get $reference $key]
  }
  if {[dict exists $slacks $key]} {
    set view_value [dict get $slacks $key]
  }
  if {$flow_value eq $view_value} {
    continue
  }
  if {"inf" in [list $flow_value $view_value] || "missing" in [list $flow_value $view_value]
      || abs($flow_value - $view_value) > $tolerance} {
    lappend differ [format "  %-32s flow %12s view %12s" $key $flow_value $view_value]
  }
}
foreach key {setup hold} {
  puts [format "check_sdc: worst %-5s flow %10s ps, view %10s ps" $key [dict get $reference $key] [dict get $slacks $key]]
}
if {[llength $differ]} {
  puts "check_sdc: [llength $differ] slacks differ from the flow's by more than $tolerance ps:"
  foreach line [lrange $differ 0 19] {
    puts $line
  }
  puts "check_sdc: FAIL"
  exit 1
}
puts "check_sdc: [dict size $slacks] slacks within $tolerance ps of the flow's"
puts "check_sdc: PASS"
