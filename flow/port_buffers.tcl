# Port buffers after scan stitching

# buffer_ports runs before the chains are stitched, so a scan port that the
# stitcher joins to a flop has no buffer (scan_in[8], scan_in[11] and
# scan_out[1] on route-2). Every signal port but the clocks, which get their
# trunks with the tree, ends on exactly one buffer beside its pin.
set port_master [[ord::get_db] findMaster $::env(PORT_BUF)]
set core_box [$block getCoreArea]
set added_port_buffers {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {[$term getSigType] in {POWER GROUND} || $name in {cw_clk st_clk ts_clk scan_clk} || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[llength $iterms] == 0} {
    continue
  }
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {max([$core_box xMin], min([$core_box xMax] - 2000, [$pin_box xMin]))}]
  set y [expr {max([$core_box yMin], min([$core_box yMax] - 300, [$pin_box yMin]))}]
  set clean [regsub -all {[\[\]]} $name _]
  set buffer [odb::dbInst_create $block $port_master "port_${clean}"]
  set inner [odb::dbNet_create $block "port_${clean}_net"]
  if {[$term getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $term disconnect
    $term connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added_port_buffers $name
}
puts "Port buffers added after stitching: [llength $added_port_buffers] ($added_port_buffers)"
