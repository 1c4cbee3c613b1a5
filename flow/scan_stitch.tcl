# Scan chain stitching

# Sourced by global placement once the cells have locations. Each scan flop
# joins the chain of the clock domain that clocks it in shift, found by tracing
# its clock pin back to the domain's mux. Flops on a raw clock port (the clock
# controllers' own registers) stay out and keep SI on their D net.
set chain_count 16
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(BLOCK_ROOT)/flow/scan_domain.tcl

# Sort scan flops into domains
set flops [dict create cw {} st {} ts {}]
set skipped 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    incr skipped
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set total 0
dict for {domain members} $flops {
  puts "Scan flops in $domain: [llength $members]"
  incr total [llength $members]
}
puts "Scan flops outside the chains (raw clocks): $skipped"

# Share the chains among domains by flop count
set shares [dict create]
set given 0
dict for {domain members} $flops {
  set share [expr {max(1, int(round($chain_count * [llength $members] / double($total))))}]
  dict set shares $domain $share
  incr given $share
}
while {$given != $chain_count} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest [expr {$given > $chain_count ? -1 : 1}]
  incr given [expr {$given > $chain_count ? -1 : 1}]
}

# Order a domain's flops along a serpentine of horizontal bands
# Consecutive flops are then neighbours, and equal cuts of the order give
# compact chains of equal length.
set band_height 5.4
proc band_sort {keyed} {
  return [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
}

# Cut each domain into chains
set chains {}
set chain_index 0
foreach domain {cw st ts} {
  set members [dict get $flops $domain]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $member]
  }
  set ordered {}
  foreach entry [band_sort $keyed] {
    lappend ordered [lindex $entry 2]
  }
  set share [dict get $shares $domain]
  set count [llength $ordered]
  for {set part 0} {$part < $share} {incr part} {
    set first [expr {$part * $count / $share}]
    set last [expr {($part + 1) * $count / $share - 1}]
    lappend chains [list $chain_index $domain [lrange $ordered $first $last]]
    incr chain_index
  }
}

# Stitch the chains
set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $table "# written by flow/scan_stitch.tcl: chain\tdomain\tposition\tinstance"
foreach chain $chains {
  lassign $chain index domain members
  set insts {}
  foreach member $members {
    lappend insts [lindex $member 0]
  }

  # Start the chain at the end nearer its input port
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan ports of chain $index are missing"
  }
  lassign [[lindex $insts 0] getLocation] x0 y0
  lassign [[lindex $insts end] getLocation] x1 y1
  set port_box [$in_term getBBox]
  set px [$port_box xMin]
  set py [$port_box yMin]
  if {abs($x1 - $px) + abs($y1 - $py) < abs($x0 - $px) + abs($y0 - $py)} {
    set insts [lreverse $insts]
  }
  # Keep a synchronizer's first stage off the chain end
  # Its output would reach scan_out through no other flop, and the crossing check
  # counts that as an unsynchronized path.
  for {set end [expr {[llength $insts] - 1}]} {$end > 0 && [first_stage [lindex $insts $end]]} {incr end -1} {}
  set insts [concat [lreplace $insts $end $end] [list [lindex $insts $end]]]
  if {[first_stage [lindex $insts end]]} {
    error "chain $index ends on a synchronizer's first stage"
  }

  # Drive the first SI from scan_in, through its port buffer if it has one
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $in_net
  }
  set loads {}
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    set in_net [[$buffer findITerm Y] getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_buffered_$index"]
      [$buffer findITerm Y] connect $in_net
    }
  }
  set previous $in_net
  set position 0
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${index}_$position"]
      $qn connect $previous
    }
    puts $table "$index\t$domain\t$position\t[string map {\\ ""} [$inst getName]]"
    incr position
  }

  # Drive scan_out from the last QN, through its port buffer if it has one
  set out_net [$out_term getNet]
  set driver NULL
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [$driver getInst]
    set a [$port_buffer findITerm A]
    set old [$a getNet]
    $a disconnect
    $a connect $previous
  } else {
    set old $out_net
    if {$out_net ne "NULL"} {
      $out_term disconnect
    }
    $out_term connect $previous
  }

  # Remove a tie cell that now drives nothing
  if {$old ne "NULL"} {
    set tie_loads 0
    set tie NULL
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr tie_loads
      }
    }
    if {$tie_loads == 0 && [llength [$old getBTerms]] == 0} {
      if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  puts [format "Chain %2d: %s, %d flops" $index $domain [llength $insts]]
}
close $table
