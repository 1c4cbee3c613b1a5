# Mode constraints read-back from the views folder

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_BLOCK)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints with the tree built
set sdc $::env(VIEW_SDC)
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
set warnings [regexp -all -line {^Warning} $output]
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "check_sdc: $sdc: clocks $clocks, $warnings warnings"
if {$warnings || ![llength $clocks]} {
  puts "check_sdc: FAIL"
  exit 1
}
puts "check_sdc: PASS"
