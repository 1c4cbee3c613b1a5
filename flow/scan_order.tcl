# Scan chain order on the built trees

# Sourced by flow/clock_tree.tcl with the trees built and the clocks
# propagated, before any hold repair. Stitching ordered each chain by 5.4 um
# bands before the trees existed, so chain neighbours often hang on leaves far
# apart in time. The chains are traced from their ports, each flop's clock
# arrival and each link's hold slack are read at the fast corner, and
# flow/scan_order.py changes the band order only at links whose capture flop is
# clocked too late for the link's hold room. The new order is stitched and
# written to scan_chains.tsv.
set order_block [ord::get_db_block]
set order_dir $::env(RESULTS_DIR)
source $::env(BLOCK_ROOT)/flow/scan_domain.tcl
source $::env(BLOCK_ROOT)/flow/clock_arrival.tcl

# Find the next scan input or the scan_out port behind a net
# Repair may have put buffers on a flop's output net, so the walk passes them.
proc next_scan_stop {net out_term} {
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set buffered {}
    foreach node $frontier {
      foreach term [$node getBTerms] {
        if {$term eq $out_term} {
          return port
        }
      }
      foreach iterm [$node getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB\d)} $master]} {
          lappend buffered [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $buffered
  }
  return NULL
}

# Trace each chain from scan_in to scan_out
set order_chains {}
for {set index 0} {$index < 16} {incr index} {
  set in_term [$order_block findBTerm "scan_in\[$index\]"]
  set out_term [$order_block findBTerm "scan_out\[$index\]"]
  set members {}
  set stop [next_scan_stop [$in_term getNet] $out_term]
  while {$stop ne "port"} {
    if {$stop eq "NULL" || [llength $members] > 30000} {
      error "scan chain $index breaks after [llength $members] flops"
    }
    lappend members $stop
    set stop [next_scan_stop [[$stop findITerm QN] getNet] $out_term]
  }
  lappend order_chains [list $index [clock_domain [[[lindex $members 0] findITerm CLK] getNet]] $members]
}

# List the clock drivers above a clock pin, from its leaf to the domain mux
# Each driver's late minus early arrival is the pessimism removed for two
# flops whose clock paths part below it.
set node_spread [dict create]
proc clock_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {![dict exists $::node_spread $name]} {
      set pin [get_pins "$name/[[$driver getMTerm] getName]"]
      set early [clock_rise_arrival $pin fast min]
      set late [clock_rise_arrival $pin fast max]
      dict set ::node_spread $name [format %.2f [expr {$late - $early}]]
    }
    lappend drivers [string map {\\ ""} $name]
    if {[dict exists $::domain_roots [string map {\\ ""} $name]]} {
      return $drivers
    }
    set master [[$inst getMaster] getName]
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  error "clock of [[$iterm getInst] getName] reaches no domain mux"
}

# Write each flop's place, clock arrival and drivers, and outgoing link slack
# The scan input's hold checks for shift are conditioned on SE, so the links
# are timed with scan_en at 1. Below the controller muxes the tree is the one
# that shift uses, and the common path cancels the rest.
set_case_analysis 1 [get_ports scan_en]
sta::find_timing
set table_name $order_dir/scan_order_in.tsv
set table [open $table_name w]
puts $table "chain\tdomain\tposition\tinstance\tqn_x\tqn_y\tsi_x\tsi_y\tearly\tlate\tlink_slack\tdrivers"
set untimed 0
foreach chain $order_chains {
  lassign $chain index domain members
  set position 0
  foreach inst $members {
    set name [$inst getName]
    set early [clock_rise_arrival [get_pins "$name/CLK"] fast min]
    set late [clock_rise_arrival [get_pins "$name/CLK"] fast max]
    set drivers [clock_drivers [$inst findITerm CLK]]
    set slack NA
    if {$position + 1 < [llength $members]} {
      set next [lindex $members [expr {$position + 1}]]
      set value [get_property [get_pins "[$next getName]/SI"] slack_min]
      if {$value ne "" && abs($value) < 1e6} {
        set slack [format %.2f $value]
      } else {
        incr untimed
      }
    }
    lassign [[$inst findITerm QN] getAvgXY] found qn_x qn_y
    lassign [[$inst findITerm SI] getAvgXY] found si_x si_y
    puts $table [format "%d\t%s\t%d\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.2f\t%.2f\t%s\t%s" $index $domain $position \
      [string map {\\ ""} $name] [expr {$qn_x / 1000.0}] [expr {$qn_y / 1000.0}] \
      [expr {$si_x / 1000.0}] [expr {$si_y / 1000.0}] $early $late $slack [join $drivers ,]]
    incr position
  }
}
close $table
set_case_analysis 0 [get_ports scan_en]
set spread_table [open $order_dir/scan_order_nodes.tsv w]
puts $spread_table "driver\tspread"
dict for {name spread} $node_spread {
  puts $spread_table "[string map {\\ ""} $name]\t$spread"
}
close $spread_table
puts "Scan order: [llength $order_chains] chains traced, $untimed links without a hold slack,\
  [dict size $node_spread] clock drivers"

# Order the chains
exec python3 $::env(BLOCK_ROOT)/flow/scan_order.py $table_name $order_dir/scan_order_nodes.tsv \
  $order_dir/scan_order_out.tsv \
  --margin $::env(HOLD_SLACK_MARGIN) --wire-budget $::env(SCAN_WIRE_BUDGET) \
  --window $::env(SCAN_ORDER_WINDOW) >@ stdout 2>@ stderr

# Stitch the new order
# Only scan inputs whose predecessor changed are moved, each onto the flop's
# own QN net.
set inst_of [dict create]
foreach chain $order_chains {
  foreach inst [lindex $chain 2] {
    dict set inst_of [string map {\\ ""} [$inst getName]] $inst
  }
}
set order_in [open $order_dir/scan_order_out.tsv]
set new_order [dict create]
foreach line [lrange [split [read -nonewline $order_in] \n] 1 end] {
  lassign [split $line \t] index domain position name
  dict lappend new_order $index [dict get $inst_of $name]
}
close $order_in
set moved 0
set dropped_nets {}
set chain_table [open $order_dir/scan_chains.tsv w]
puts $chain_table "# written by flow/scan_order.tcl: chain\tdomain\tposition\tinstance"
foreach chain $order_chains {
  lassign $chain index domain members
  set ordered [dict get $new_order $index]
  if {[lsort $ordered] ne [lsort $members] || [lindex $ordered 0] ne [lindex $members 0]
      || [lindex $ordered end] ne [lindex $members end]} {
    error "scan order of chain $index changes its flops or its ends"
  }
  set old_previous [dict create]
  foreach previous [lrange $members 0 end-1] inst [lrange $members 1 end] {
    dict set old_previous $inst $previous
  }
  set previous NULL
  set position 0
  foreach inst $ordered {
    if {$position > 0 && [dict get $old_previous $inst] ne $previous} {
      set si [$inst findITerm SI]
      set old_net [$si getNet]
      $si disconnect
      $si connect [[$previous findITerm QN] getNet]
      lappend dropped_nets [$old_net getName]
      incr moved
    }
    puts $chain_table "$index\t$domain\t$position\t[string map {\\ ""} [$inst getName]]"
    set previous $inst
    incr position
  }
}
close $chain_table

# Remove buffers left driving nothing
set removed 0
foreach net_name [lsort -unique $dropped_nets] {
  set net [$order_block findNet $net_name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB\d)} [[$driver getMaster] getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
}
puts "Scan order: $moved scan inputs moved, $removed buffers left without loads removed"
