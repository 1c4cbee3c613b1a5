# Balance of the scan_clk branches

set ::block [ord::get_db_block]
set block $::block
source $::env(BLOCK_ROOT)/flow/scan_domain.tcl
set delay_master [[ord::get_db] findMaster $::env(SCAN_BALANCE_BUF)]
set balance_step [expr {$::env(SCAN_BALANCE_STEP_PS) * 1e-12}]

# Sample each domain's register clock pins
set ::samples [dict create cw {} st {} ts {}]
set index 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr index] % 7 == 0} {
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {[dict exists $::samples $domain]} {
      dict lappend ::samples $domain [get_pins "[$inst getName]/CLK"]
    }
  }
}

# Mean late arrival of a domain's samples, in seconds
proc mean_arrival {pins} {
  sta::find_timing
  set sum 0.0
  set count 0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path ne "NULL"} {
      set sum [expr {$sum + [$path arrival]}]
      incr count
    }
  }
  if {$count < [llength $pins] / 2} {
    error "only $count of [llength $pins] sampled clock pins have an arrival"
  }
  return [expr {$sum / $count}]
}

# Find the mux pin that scan_clk reaches
# The walk goes back through the trunk's buffers, and any that repair added,
# to the scan_clk port.
proc from_scan_clk {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getName] eq "scan_clk"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc branch_pin {domain} {
  set mux [$::block findInst [dict get {cw u_cw_clock.u_mux.u_mux st u_st_clock.u_mux.u_mux ts u_ts_clock.u_mux} $domain]]
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [from_scan_clk [$iterm getNet]]} {
      return $iterm
    }
  }
  error "no scan_clk branch reaches the $domain mux"
}

# Add delay cells ahead of each faster mux until the means meet
# The target is the latest domain's mean, which gets no cell. Each round adds
# the whole cells that the gap holds at the delay that one cell gave in the
# round before, starting from 30 ps, so no domain passes the target by more
# than a cell.
proc add_delay_cells {domain count tag} {
  set pin [branch_pin $domain]
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    set cell [odb::dbInst_create $::block $::delay_master "scan_balance_${domain}_${tag}_$index"]
    set out [odb::dbNet_create $::block "scan_balance_${domain}_${tag}_${index}_net"]
    $out setSigType CLOCK
    $pin disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    $pin connect $out
    $cell setLocation {*}[[$pin getInst] getLocation]
    $cell setPlacementStatus PLACED
  }
}

set ::delay_master $delay_master
estimate_parasitics -placement
set means [dict create]
foreach domain {cw st ts} {
  dict set means $domain [mean_arrival [dict get $::samples $domain]]
}
set cell_delay [dict create cw 30e-12 st 30e-12 ts 30e-12]
set target [tcl::mathfunc::max {*}[dict values $means]]
set added 0
for {set round 0} {$round < 6} {incr round} {
  puts [format "Scan clock arrivals, round %d: cw %.1f st %.1f ts %.1f ps, target %.1f ps" $round \
    {*}[lmap domain {cw st ts} {expr {[dict get $means $domain] * 1e12}}] [expr {$target * 1e12}]]
  set counts [dict create]
  dict for {domain mean} $means {
    set count [expr {int(floor(($target - $mean) / [dict get $cell_delay $domain]))}]
    if {$target - $mean >= $balance_step && $count > 0} {
      dict set counts $domain $count
    }
  }
  if {[dict size $counts] == 0} {
    break
  }
  dict for {domain count} $counts {
    add_delay_cells $domain $count $round
    incr added $count
  }
  estimate_parasitics -placement
  dict for {domain count} $counts {
    set mean [mean_arrival [dict get $::samples $domain]]
    set gain [expr {($mean - [dict get $means $domain]) / $count}]
    if {$gain > 1e-12} {
      dict set cell_delay $domain $gain
    }
    dict set means $domain $mean
  }
}
puts "Scan clock balance: $added delay cells"
global_connect
