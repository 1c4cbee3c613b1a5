# Parasitics read-back against the netlist

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_BLOCK)

# Count the loads on a driver's net
proc load_count {name} {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
    return [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
  }
  set net [[get_pins $name] net]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
}

# Read the parasitics and find the unannotated drivers
# A net with a driver and no load has no wire, so the extraction writes
# nothing for it. Such nets are counted apart, and every net with a load must
# be annotated.
set failed 0
foreach spef $::env(VIEW_SPEF_FILES) {
  puts "check_spef: reading $spef"
  if {[catch {read_spef $spef} message]} {
    puts "check_spef: $message"
    puts "check_spef: FAIL, $spef does not read"
    exit 1
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    puts $report
    puts "check_spef: FAIL, no driver counts in the annotation report"
    exit 1
  }
  set listed [regexp -all -inline -line {^ (\S+)$} $report]
  set dangling 0
  set loaded {}
  foreach {line name} $listed {
    if {[load_count $name]} {
      lappend loaded $name
    } else {
      incr dangling
    }
  }
  puts "check_spef: $spef: $unannotated unannotated drivers, $dangling of them without a load, $partial partially annotated"
  if {[llength $listed] / 2 != $unannotated + $partial} {
    puts "check_spef: [expr {[llength $listed] / 2}] drivers listed for [expr {$unannotated + $partial}] counted"
    set failed 1
  }
  foreach name [lrange $loaded 0 9] {
    puts "check_spef: unannotated driver with loads: $name"
  }
  if {[llength $loaded] || $partial} {
    set failed 1
  }
}
if {$failed} {
  puts "check_spef: FAIL"
  exit 1
}
puts "check_spef: PASS"
