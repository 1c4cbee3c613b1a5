# Broken scan chain

# Writes a copy of a placed database in which one scan link is cut: the SI pin
# of the flop at position 100 of chain 3 is moved to the scan enable net. The
# floorplan check's scan_chains item must fail on the copy.
read_db $::env(FAULT_FROM)
set block [ord::get_db_block]
set chains [open $::env(FAULT_CHAINS) r]
while {[gets $chains line] >= 0} {
  lassign [split $line "\t"] chain domain position name
  if {$chain eq "3" && $position eq "100"} {
    set target $name
  }
}
close $chains
foreach candidate [$block getInsts] {
  if {[info exists target] && [string map {\\ ""} [$candidate getName]] eq $target} {
    set inst $candidate
  }
}
if {![info exists inst] || $inst eq "NULL"} {
  error "chain 3 position 100 not found"
}
set si [$inst findITerm SI]
$si disconnect
$si connect [[$block findBTerm scan_en] getNet]
puts "cut the link into [$inst getName]"
write_db $::env(FAULT_TO)
