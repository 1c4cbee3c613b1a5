# Anhinga-DSM scan shift

# Clocks
# Every domain shifts on scan_clk. The fast clocks keep running, and they
# clock only the controllers, which must see scan_en to arm the capture.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name cw_clk -period 1000 [get_ports cw_clk]
create_clock -name st_clk -period 1250 [get_ports st_clk]

# Test pins in shift
# Hold scan_mode high, so the ts_clk mux selects scan_clk and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Controller muxes
# Leave scan_en free, so that its paths are timed, and hold the gated fast clock low at each controller mux instead. A controller opens its gate only after its synchronizer has taken the fall of scan_en, so no fast pulse reaches its mux while scan_en is 1. The constant, unlike a disabled arc, also holds the mux for a search of clock domains by case analysis, which then finds every register on scan_clk.
# Covered by the clock controller testbenches on the RTL and on the routed netlist, which assert that no fast pulse passes in shift.
set_case_analysis 0 [get_pins {u_cw_clock.u_mux.u_mux/A1 u_st_clock.u_mux.u_mux/A1}]
# Cut the select arcs of the same muxes, because the select only picks a clock, so no check lies behind them, and the tree measurements would read the arrival of scan_en through them as clock latency.
# Covered by the bounds on the mux selects, which end at the select pins ahead of these arcs.
set_disable_timing -from A2 -to Y [get_cells {u_cw_clock.u_mux.u_mux u_st_clock.u_mux.u_mux}]
set_disable_timing -from B2 -to Y [get_cells {u_cw_clock.u_mux.u_mux u_st_clock.u_mux.u_mux}]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# PHY ingress and host streams on scan_clk
set scan_outside [at_mean_arrival scan_clk]
set host_inputs [get_ports {host_rx_tvalid host_rx_tdata* host_rx_tlast host_tx_tready}]
set host_outputs [get_ports {host_rx_tready host_tx_tvalid host_tx_tdata* host_tx_tlast}]
set_input_delay {*}$scan_outside -max 400 [get_ports phy*]
set_input_delay {*}$scan_outside -min 0 [get_ports phy*]
set_input_delay {*}$scan_outside -max 680 $host_inputs
set_input_delay {*}$scan_outside -min 0 $host_inputs
set_output_delay {*}$scan_outside -max 680 $host_outputs
set_output_delay {*}$scan_outside -min 0 $host_outputs

# Scan chains and enable
# The tester changes scan_en only in a scan_clk period without a pulse, so its
# rise reaches every SE pin and test enable ahead of the next rising edge, the
# first shift, on the ordinary one-period setup check.
set_input_delay {*}$scan_outside -max 5000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Controller mux selects
# Bound the select of each controller's mux to the next rising edge of scan_clk after the tester's change, since the mux must have taken scan_clk before its first shift pulse.
# Covered by the clock controller testbenches on the RTL and on the routed netlist, which change scan_en at either end of its 5 ns window and assert that every shift pulse passes at full width.
set_max_delay 10000 -from [get_ports scan_en] -to [get_pins {u_cw_clock.u_mux.u_mux/B2 u_st_clock.u_mux.u_mux/B2}]

# Controller flops
# Bound scan_en to the flops of each controller as an asynchronous input, within the 5 ns window of the tester and one period of the fast clock. It reaches the first stage of the synchronizer on D and SI, and the SE of every controller flop, whose D and SI share one net.
# Covered by the clock controller testbenches on the RTL and on the routed netlist, which change scan_en at random phases of the fast clocks.
set_max_delay 6000 -ignore_clock_latency -from [get_ports scan_en] -to [get_cells {u_cw_clock.armed* u_cw_clock.window* u_cw_clock.u_shift_sync.*}]
set_false_path -hold -from [get_ports scan_en] -to [get_cells {u_cw_clock.armed* u_cw_clock.window* u_cw_clock.u_shift_sync.*}]
set_max_delay 6250 -ignore_clock_latency -from [get_ports scan_en] -to [get_cells {u_st_clock.armed* u_st_clock.window* u_st_clock.u_shift_sync.*}]
set_false_path -hold -from [get_ports scan_en] -to [get_cells {u_st_clock.armed* u_st_clock.window* u_st_clock.u_shift_sync.*}]

# Scan flop data inputs
# At every shift edge scan_en is 1, so every scan flop loads SI and its D input
# is never captured in shift, but the kit's scan flops keep their D checks
# whatever SE is. Those checks would time the functional paths, and the
# crossings among them, as paths of one clock, so they are cut for every flop
# whose SE comes from scan_en through buffers. The controllers' flops take
# scan_en on D as well as on SI, through buffers that repair may split, so a D
# pin that scan_en reaches stays timed with the SI paths and the ports.
set enable_nets [get_nets scan_en]
set enable_loads {}
while {[llength $enable_nets]} {
  set next_nets {}
  foreach pin [get_pins -of_objects $enable_nets -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend next_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend enable_loads $pin
    }
  }
  set enable_nets $next_nets
}

set enable_pin_names {}
foreach pin $enable_loads {
  dict set enable_pin_names [get_full_name $pin] 1
}

set shifted_data_pins {}
foreach pin $enable_loads {
  if {[get_property $pin lib_pin_name] ne "SE"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set scan [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
  # Pass over the clock gates, whose SE opens the gate and which have no D or SI.
  if {[llength $data] == 0 || [llength $scan] == 0} {
    continue
  }
  if {[dict exists $enable_pin_names [get_full_name $data]]} {
    continue
  }
  if {[get_name [get_nets -of_objects $data]] ne [get_name [get_nets -of_objects $scan]]} {
    lappend shifted_data_pins $data
  }
}

# Shifted scan flops never capture D.
# Covered by the shift exclusion check, which proves that each pin's SE is scan_en through buffers and timed from it in shift, and by the scan shift simulation of the final netlist.
set_false_path -to $shifted_data_pins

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
