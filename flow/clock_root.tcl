# st_clk root toward its port

# Sourced by flow/clock_tree.tcl on the built trees, with the constraints read
# and placement parasitics estimated. The tree builder starts every tree at
# the centre of its registers, so st_clk runs 144 um from its port down to
# that centre and back up to the packet engine, its latest sinks, in the
# corner nearest the port. The st controller and the root buffer are moved
# along the line toward the port, the st_clk and scan_clk trunks to the
# controller are laid again, and each candidate is timed. The candidate with
# the earliest latest sink arrival at the slow corner is kept among those
# that take at most CLOCK_ROOT_PORT_SPEND ps off the host input setup or
# output hold slack, since the host port delays count from the st registers'
# mean arrival and an earlier packet engine spends them, and whose skew stays
# within CLOCK_ROOT_SKEW.
source $::env(BLOCK_ROOT)/flow/scan_domain.tcl
source $::env(BLOCK_ROOT)/flow/clock_arrival.tcl
set root_block [ord::get_db_block]
set root_dbu [$root_block getDbUnitsPerMicron]
set root_buffer [$root_block findInst clkbuf_0_st_root]
set st_mux [$root_block findInst u_st_clock.u_mux.u_mux]
if {$root_buffer eq "NULL" || $st_mux eq "NULL"} {
  error "st_clk root: no root buffer or mux"
}
set port_box [[lindex [[$root_block findBTerm st_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# Keep each moved cell's offset from the mux
set root_cells {}
lassign [$st_mux getLocation] centre_x centre_y
foreach inst [$root_block getInsts] {
  if {[string match u_st_clock.* [$inst getName]] || $inst eq $root_buffer} {
    lassign [$inst getLocation] x y
    lappend root_cells [list $inst [expr {$x - $centre_x}] [expr {$y - $centre_y}]]
  }
}

# Find the trunk loads in the st controller
proc st_trunk_loads {} {
  set loads {}
  foreach inst [$::root_block getInsts] {
    if {![string match u_st_clock.* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [regexp {^(st_clk|scan_clk)_} [[$driver getInst] getName] -> port]} {
          lappend loads [list $port $iterm]
        }
      }
    }
  }
  return $loads
}

# Lay the st_clk and scan_clk trunks to the controller again
proc relay_st_trunks {} {
  set groups [dict create]
  foreach entry [st_trunk_loads] {
    lassign $entry port iterm
    dict lappend groups $port $iterm
  }
  if {[lsort [dict keys $groups]] ne {scan_clk st_clk}} {
    error "st_clk root: st controller trunk loads [dict keys $groups]"
  }
  dict for {port iterms} $groups {
    set port_buffer [$::root_block findInst "${port}_port"]
    set start [[$port_buffer findITerm Y] getNet]
    set repeaters {}
    foreach inst [$::root_block getInsts] {
      if {[string match "${port}_st_clock_*" [$inst getName]]} {
        lappend repeaters $inst
      }
    }
    foreach inst $repeaters {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $start
    }
    lassign [mean_location $iterms] gx gy
    lassign [$port_buffer getLocation] start_x start_y
    set leaf [trunk_chain "${port}_st_clock" $start $start_x $start_y $gx $gy [llength $iterms]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
}

# Time one candidate
# Gives the latest st sink arrival at the slow corner and the spread of those
# arrivals (the skew of the clock tree check), then the host input and output
# setup slacks (slow) and hold slacks (fast), in ps.
proc time_root_candidate {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(MODE_SDC)]
  estimate_parasitics -placement
  sta::find_timing
  set latest -inf
  set earliest inf
  foreach inst [$::root_block getInsts] {
    set pin_name [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
    set clock_pin [$inst findITerm $pin_name]
    if {$clock_pin eq "NULL" || ![regexp {^(SDFH|fakeram)} [[$inst getMaster] getName]]
        || [clock_domain [$clock_pin getNet]] ne "st"} {
      continue
    }
    set arrival [clock_rise_arrival [get_pins "[$inst getName]/$pin_name"] slow max]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  set inputs [get_ports {host_rx_tvalid host_rx_tdata* host_rx_tlast host_tx_tready}]
  set outputs [get_ports {host_rx_tready host_tx_tvalid host_tx_tdata* host_tx_tlast}]
  set result [list $latest [expr {$latest - $earliest}]]
  foreach {corner min_max} {slow max fast min} {
    foreach {direction ports} [list -from $inputs -to $outputs] {
      set ends [find_timing_paths -corner $corner -path_delay $min_max $direction $ports -group_path_count 1]
      if {![llength $ends]} {
        error "st_clk root: no host port path $direction at $corner"
      }
      lappend result [get_property [lindex $ends 0] slack]
    }
  }
  return $result
}

# Move the root and its controller a share of the way to the port
proc place_root {share} {
  set x [expr {round($::centre_x + $share * ($::port_x - $::centre_x))}]
  set y [expr {round($::centre_y + $share * ($::port_y - $::centre_y))}]
  foreach entry $::root_cells {
    lassign $entry inst dx dy
    $inst setLocation {*}[inside_core [expr {$x + $dx}] [expr {$y + $dy}]]
  }
  relay_st_trunks
  return [list $x $y]
}

# Try each candidate
# The share 0 keeps the root where the tree builder put it, and sets the host
# port slacks that the others may spend.
set best_share 0
set best_latest inf
foreach share $::env(CLOCK_ROOT_SHARES) {
  lassign [place_root $share] x y
  lassign [time_root_candidate] latest skew input_setup output_setup input_hold output_hold
  if {$share == 0} {
    set base_input_setup $input_setup
    set base_output_hold $output_hold
  }
  set spent [expr {max($base_input_setup - $input_setup, $base_output_hold - $output_hold)}]
  set kept [expr {$spent <= $::env(CLOCK_ROOT_PORT_SPEND) && $skew <= $::env(CLOCK_ROOT_SKEW)}]
  puts [format "st_clk root at %.2f of the way to the port (%.1f, %.1f): latest sink %.1f ps, skew %.1f ps;\
    host setup in %.1f out %.1f ps, hold in %.1f out %.1f ps%s" $share [expr {$x / double($root_dbu)}] \
    [expr {$y / double($root_dbu)}] $latest $skew $input_setup $output_setup $input_hold $output_hold \
    [expr {$kept ? "" : ", not taken"}]]
  if {$share == 0 || $kept && $latest < $best_latest} {
    set best_share $share
    set best_latest $latest
  }
}
lassign [place_root $best_share] x y
puts [format "st_clk root kept at %.2f of the way to the port (%.1f, %.1f)" $best_share \
  [expr {$x / double($root_dbu)}] [expr {$y / double($root_dbu)}]]
