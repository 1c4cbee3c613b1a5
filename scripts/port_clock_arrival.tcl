# Clock arrival at the port registers, for the integration notes
#
# Reads the final database with one corner's parasitics under the functional
# SDC, in a session of its own for each corner, and writes for cw_clk and
# st_clk: the mean arrival over every register of the clock (the reference of
# the port budgets, as the SDC measures it), the reference register that the
# SDC picked and its arrival, and the count, mean, earliest and latest arrival
# of the port registers. A port register is a register whose data input is
# reached from an input port of the clock's ports, or that launches a path to
# an output port (cw_clk's PHY ports are inputs only), through combinational
# cells (get_fanout and get_fanin: every such register, not only the one on
# each port's worst path); SRAM
# macros at either end are not registers here, as in the SDC's mean. Arrivals
# are the sign-off SDC library's register latencies: rising edge, midway
# between early and late.
#
# ARRIVAL_LIBS, ARRIVAL_ODB, ARRIVAL_SPEF, ARRIVAL_SDC, ARRIVAL_CORNER and
# ARRIVAL_REPORT come from the Makefile.

foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_ODB)

# Read the extracted wires, or estimate them as the tree stage does
if {$::env(ARRIVAL_SPEF) ne ""} {
  read_spef $::env(ARRIVAL_SPEF)
  set wires $::env(ARRIVAL_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}
set ::clock_tree_built 1
source $::env(ARRIVAL_SDC)

set corner $::env(ARRIVAL_CORNER)
set ports_of {cw_clk {phy*} st_clk {host_*}}
set lines {}
lappend lines "Clock arrival at the port registers, $corner corner, scripts/port_clock_arrival.tcl on $::env(ARRIVAL_ODB)"
lappend lines "with $wires under $::env(ARRIVAL_SDC)"
lappend lines ""
lappend lines [format "%-8s %10s %12s %12s %10s %12s %12s %12s %10s" clock registers "mean (ps)" "ref (ps)" \
  "port regs" "mean (ps)" "earliest" "latest" "spread"]

dict for {clock pattern} $ports_of {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "port_clock_arrival: $clock has [dict size $means] corners of arrival, expected one"
  }
  set mean [expr {[lindex [dict values $means] 0] * 1e12}]
  set chosen [lindex [at_mean_arrival $clock] end]
  set chosen_name [get_full_name $chosen]
  if {![dict exists $pins $chosen]} {
    error "port_clock_arrival: reference $chosen_name of $clock has no arrival"
  }
  set reference [expr {[lindex [dict values [dict get $pins $chosen]] 0] * 1e12}]

  # Port registers by their clock pins
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  if {![llength $inputs]} {
    error "port_clock_arrival: no input ports match $pattern"
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      lappend registers [get_full_name [$pin instance]]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        lappend registers [get_full_name [$pin instance]]
      }
    }
  }
  set registers [lsort -unique $registers]
  set times {}
  dict for {pin corners} $pins {
    set instance [get_full_name [$pin instance]]
    if {$instance in $registers} {
      lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  if {![llength $times]} {
    error "port_clock_arrival: no port register of $clock has an arrival"
  }
  set port_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  lappend lines [format "%-8s %10d %12.1f %12.1f %10d %12.1f %12.1f %12.1f %10.1f" $clock [dict size $pins] $mean \
    $reference [llength $times] $port_mean $earliest $latest [expr {$latest - $earliest}]]
  lappend lines "         reference register $chosen_name"
}

set stream [open $::env(ARRIVAL_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
