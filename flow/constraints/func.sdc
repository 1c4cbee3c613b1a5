# Anhinga-DSM functional mode

# Clocks
create_clock -name cw_clk -period 1000 [get_ports cw_clk]
create_clock -name st_clk -period 1250 [get_ports st_clk]
create_clock -name ts_clk -period 4882.8125 [get_ports ts_clk]

# Test pins in functional use
# Hold scan_mode low, so the controllers and the ts_clk mux pass the fast clocks and the reset synchronizers drive their domains.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Tie scan_in low as the chip does in functional use, since no flop takes it with scan_en low.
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
  # Bound scan_out as a static output, because nothing strobes it in functional use.
  set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}

# Resets
# Bound each reset to its reset_sync as an asynchronous input within one period of its domain, since only its release is synchronized.
# Covered by the sign-off crossing check, which finds each reset released through the reset_sync of its own domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports cw_rst_n] -to [get_cells u_cw_reset.stage*]
set_false_path -hold -from [get_ports cw_rst_n] -to [get_cells u_cw_reset.stage*]
set_max_delay 1250 -ignore_clock_latency -from [get_ports st_rst_n] -to [get_cells u_st_reset.stage*]
set_false_path -hold -from [get_ports st_rst_n] -to [get_cells u_st_reset.stage*]
set_max_delay 4882.8125 -ignore_clock_latency -from [get_ports ts_rst_n] -to [get_cells u_ts_reset.stage*]
set_false_path -hold -from [get_ports ts_rst_n] -to [get_cells u_ts_reset.stage*]

source [file join [file dirname [info script]] crossings.sdc]
