# Anhinga-DSM at-speed capture

# Clocks
# The controllers give the cw_clk and st_clk domains their capture pulses at
# full rate, and the ts_clk domain captures on scan_clk.
create_clock -name cw_clk -period 1000 [get_ports cw_clk]
create_clock -name st_clk -period 1250 [get_ports st_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Test pins in capture
# Hold scan_mode high, so the ts_clk mux selects scan_clk and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en low, so the controllers pass their gated fast clocks and every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Tie scan_in low through capture, since no flop takes it with scan_en low.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# PHY ingress
set cw_outside [at_mean_arrival cw_clk]
set_input_delay {*}$cw_outside -max 400 [get_ports phy*]
set_input_delay {*}$cw_outside -min 0 [get_ports phy*]

# Host streams
set st_outside [at_mean_arrival st_clk]
set host_inputs [get_ports {host_rx_tvalid host_rx_tdata* host_rx_tlast host_tx_tready}]
set host_outputs [get_ports {host_rx_tready host_tx_tvalid host_tx_tdata* host_tx_tlast}]
set_input_delay {*}$st_outside -max 680 $host_inputs
set_input_delay {*}$st_outside -min 0 $host_inputs
set_output_delay {*}$st_outside -max 680 $host_outputs
set_output_delay {*}$st_outside -min 0 $host_outputs

# Scan outputs
# The outputs are tied low until the chains are stitched, and then the last flop of each chain drives one.
set chain_ends {}
foreach pin [get_fanin -to [get_ports scan_out*] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    lappend chain_ends $pin
  }
}
if {[llength $chain_ends]} {
  # Bound scan_out as a static output, because the tester strobes the chains only in the next shift.
  set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}

# Capture pulse selects
# Bound each pulse select to one period of its fast clock, since it is static through a pattern and the controller samples it unsynchronized.
# Covered by the clock controller testbenches on the RTL and on the routed netlist, which hold each select through a pattern and assert two capture pulses, or none, at full width.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_pulse_cw]
set_false_path -hold -from [get_ports scan_pulse_cw]
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_pulse_st]
set_false_path -hold -from [get_ports scan_pulse_st]

# Resets
# The tester drives each reset on a scan_clk edge in scan mode, where it bypasses
# the synchronizer, and holds it through the pattern. Each reset is bounded to
# one scan_clk period from its port.
set_max_delay 10000 -ignore_clock_latency -from [get_ports cw_rst_n]
set_false_path -hold -from [get_ports cw_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports st_rst_n]
set_false_path -hold -from [get_ports st_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ts_rst_n]
set_false_path -hold -from [get_ports ts_rst_n]

# The paths between the fast domains, and between them and the ts_clk domain
# on scan_clk, are crossings here too. Each pattern pulses one domain.
source [file join [file dirname [info script]] crossings.sdc]
