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
# Tie scan_in low through capture, since no flop takes it with scan_en low.
set_case_analysis 0 [get_ports scan_in*]

# Controller muxes
# Leave scan_en free, so that its paths are timed, and stop scan_clk at the controller muxes instead. The tester gives scan_clk no pulse in the period in which scan_en falls, and the select settles within that period, so the capture pulse of scan_clk never passes these muxes.
# Covered by the bounds on the mux selects, and by the clock controller testbenches on the RTL and on the routed netlist, which pulse scan_clk in capture and assert that only the ts_clk root passes it.
set_disable_timing -from B1 -to Y [get_cells {u_cw_clock.u_mux.u_mux u_st_clock.u_mux.u_mux}]
# Cut the select arcs of the same muxes, because the select only picks a clock, so no check lies behind them, and the tree measurements would read the arrival of scan_en through them as clock latency.
# Covered by the bounds on the mux selects, which end at the select pins ahead of these arcs.
set_disable_timing -from A2 -to Y [get_cells {u_cw_clock.u_mux.u_mux u_st_clock.u_mux.u_mux}]
set_disable_timing -from B2 -to Y [get_cells {u_cw_clock.u_mux.u_mux u_st_clock.u_mux.u_mux}]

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

# Scan enable
# The tester changes scan_en only in a scan_clk period without a pulse, so its
# fall reaches the SE pins and test enables of the ts_clk domain ahead of the
# next rising edge, the capture pulse, on the ordinary one-period setup check.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]

# Bound the fall of scan_en to every SE pin and test enable of a fast domain within two periods of its clock after the tester's change, since the controller passes its first capture pulse three periods or more after the fall reaches it. The period between covers the synchronizer's setup window and the mux.
# Covered by the clock controller testbenches on the RTL and on the routed netlist, which assert that the first capture pulse comes at least three fast periods after scan_en falls and that the second ends within one scan_clk period of the fall, ahead of the rise, which the tester gives at least 15 ns after the fall.
set_max_delay 7000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cw_clk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks cw_clk]
set_max_delay 7500 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks st_clk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks st_clk]

# Controller mux selects
# Bound the select of each controller's mux to the next rising edge of scan_clk after the tester's change, since the mux must have left scan_clk before the capture pulse of scan_clk.
# Covered by the clock controller testbenches on the RTL and on the routed netlist, which change scan_en at either end of its 5 ns window and assert that only the ts_clk root passes the capture pulse of scan_clk.
set_max_delay 10000 -from [get_ports scan_en] -to [get_pins {u_cw_clock.u_mux.u_mux/B2 u_st_clock.u_mux.u_mux/B2}]
# Bound the inverted select, which opens the gated fast clock into each mux, as the SE pins of its domain, since it must be steady before the first capture pulse.
# Covered by the clock controller testbenches on the RTL and on the routed netlist, which assert that the first capture pulse comes at least three fast periods after scan_en falls and at full width.
set_max_delay 7000 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins u_cw_clock.u_mux.u_mux/A2]
set_max_delay 7500 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins u_st_clock.u_mux.u_mux/A2]

# Controller flops
# Bound scan_en to the flops of each controller as an asynchronous input, within the 5 ns window of the tester and one period of the fast clock. It reaches the first stage of the synchronizer on D and SI, and the SE of every controller flop, whose D and SI share one net.
# Covered by the clock controller testbenches on the RTL and on the routed netlist, which change scan_en at random phases of the fast clocks.
set_max_delay 6000 -ignore_clock_latency -from [get_ports scan_en] -to [get_cells {u_cw_clock.armed* u_cw_clock.window* u_cw_clock.u_shift_sync.*}]
set_false_path -hold -from [get_ports scan_en] -to [get_cells {u_cw_clock.armed* u_cw_clock.window* u_cw_clock.u_shift_sync.*}]
set_max_delay 6250 -ignore_clock_latency -from [get_ports scan_en] -to [get_cells {u_st_clock.armed* u_st_clock.window* u_st_clock.u_shift_sync.*}]
set_false_path -hold -from [get_ports scan_en] -to [get_cells {u_st_clock.armed* u_st_clock.window* u_st_clock.u_shift_sync.*}]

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
