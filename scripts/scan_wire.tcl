# Scan wire length

# Sums, for every chain link of the chain list, the Manhattan distance from
# the launching flop's QN pin to the next flop's SI pin, on the placed or
# routed database. SCAN_ODB, SCAN_CHAINS and SCAN_REPORT come from the
# Makefile.
foreach name {SCAN_ODB SCAN_CHAINS SCAN_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan_wire: $name is not set"
  }
}
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Read the chain list
# The list gives instance names without OpenDB's escapes.
set inst_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set inst_of [string map {\\ ""} [$inst getName]] $inst
  }
}
set chains [dict create]
set table [open $::env(SCAN_CHAINS)]
gets $table header
if {![string match "#*" $header]} {
  error "scan_wire: $::env(SCAN_CHAINS) has no header line"
}
while {[gets $table line] >= 0} {
  lassign [split $line \t] index domain position name
  if {![dict exists $inst_of $name]} {
    error "scan_wire: no scan flop $name of chain $index"
  }
  set inst [dict get $inst_of $name]
  if {$position != [llength [expr {[dict exists $chains $index] ? [dict get $chains $index] : {}}]]} {
    error "scan_wire: chain $index position $position out of order"
  }
  dict lappend chains $index $inst
}
close $table

# Sum the links
set lines [list "Scan wire length, scripts/scan_wire.tcl on $::env(SCAN_ODB) with $::env(SCAN_CHAINS)" "" \
  [format "%-6s %6s %12s" chain flops "QN to SI um"]]
set total 0.0
dict for {index members} $chains {
  set length 0.0
  foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
    lassign [[$launch findITerm QN] getAvgXY] found qn_x qn_y
    lassign [[$capture findITerm SI] getAvgXY] found si_x si_y
    set length [expr {$length + (abs($qn_x - $si_x) + abs($qn_y - $si_y)) / 1000.0}]
  }
  lappend lines [format "%-6s %6d %12.1f" $index [llength $members] $length]
  set total [expr {$total + $length}]
}
if {[dict size $chains] != 16} {
  error "scan_wire: [dict size $chains] chains, expected 16"
}
lappend lines [format "%-6s %6s %12.1f" total "" $total]
set report [open $::env(SCAN_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
