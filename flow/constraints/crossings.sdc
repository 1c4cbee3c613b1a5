# Anhinga-DSM clock-domain crossings

# Every crossing below ends on the first stage of a sync_2ff or on a register
# that a synchronized enable loads. Each is bounded to the period of the faster
# of its two clocks, measured from flop to flop without clock latency, and has
# no hold check because the clocks are asynchronous. The bounds hold in capture
# too, where the ts_clk domain runs on scan_clk. The bounds end on D pins, so
# that the scan pins of the same flops keep their own timing.

# Record FIFOs, cw_clk to st_clk
# Write pointer in Gray code and the write side's flush handshake, sampled on st_clk.
set_max_delay 1000 -ignore_clock_latency -to [get_pins {*u_fifo.u_wr_gray_sync.stage*/D *u_fifo.u_wr_req_sync.stage*/D *u_fifo.u_wr_ack_sync.stage*/D}]
set_false_path -hold -to [get_pins {*u_fifo.u_wr_gray_sync.stage*/D *u_fifo.u_wr_req_sync.stage*/D *u_fifo.u_wr_ack_sync.stage*/D}]

# Stored records, read on st_clk only after the write pointer has passed its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells *u_fifo.storage*] -to [get_cells *u_fifo.rd_data*]
set_false_path -hold -from [get_cells *u_fifo.storage*] -to [get_cells *u_fifo.rd_data*]

# Record FIFOs, st_clk to cw_clk
# Read pointer in Gray code and the read side's flush handshake, sampled on cw_clk.
set_max_delay 1000 -ignore_clock_latency -to [get_pins {*u_fifo.u_rd_gray_sync.stage*/D *u_fifo.u_rd_req_sync.stage*/D *u_fifo.u_rd_ack_sync.stage*/D}]
set_false_path -hold -to [get_pins {*u_fifo.u_rd_gray_sync.stage*/D *u_fifo.u_rd_req_sync.stage*/D *u_fifo.u_rd_ack_sync.stage*/D}]

# Counters, cw_clk to st_clk
# Free-running Gray counts of the lanes and of the FIFO drops, sampled bit by bit on st_clk.
set_max_delay 1000 -ignore_clock_latency -to [get_pins {*u_count.u_gray_sync.stage*/D *u_drops_count.u_gray_sync.stage*/D}]
set_false_path -hold -to [get_pins {*u_count.u_gray_sync.stage*/D *u_drops_count.u_gray_sync.stage*/D}]

# Configuration, st_clk to cw_clk
# Request of the configuration handshake, sampled on cw_clk.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_cfg_sync.u_cw_sync.stage*/D]
set_false_path -hold -to [get_pins u_cfg_sync.u_cw_sync.stage*/D]

# Configuration word, held steady on st_clk while the request is up and loaded on cw_clk after it has been synchronized.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_cfg_sync.word_held*] -to [get_cells {u_cfg_sync.cfg_probe_en* u_cfg_sync.cfg_signature* u_cfg_sync.cfg_ethertype* u_cfg_sync.cfg_time_*}]
set_false_path -hold -from [get_cells u_cfg_sync.word_held*] -to [get_cells {u_cfg_sync.cfg_probe_en* u_cfg_sync.cfg_signature* u_cfg_sync.cfg_ethertype* u_cfg_sync.cfg_time_*}]

# Acknowledge and the lanes' request for a new word, sampled on st_clk.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_cfg_sync.u_st_sync.stage*/D]
set_false_path -hold -to [get_pins u_cfg_sync.u_st_sync.stage*/D]

# Time, ts_clk to cw_clk
# Tick count in Gray code and the guard, sampled on cw_clk once for all lanes.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_time_import.u_time_sync.stage*/D]
set_false_path -hold -to [get_pins u_time_import.u_time_sync.stage*/D]

# Acknowledge of the timestamp load, sampled on cw_clk.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_time_link.u_ack_sync.stage*/D]
set_false_path -hold -to [get_pins u_time_link.u_ack_sync.stage*/D]

# Timestamp load, cw_clk to ts_clk
# Request of the timestamp load, sampled on the ts_clk domain's clock.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_time_unit.u_req_sync.stage*/D]
set_false_path -hold -to [get_pins u_time_unit.u_req_sync.stage*/D]

# Timestamp message, held on cw_clk while the request is up and taken by the time unit after it has been synchronized.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_time_link.load_time*] -to [get_cells u_time_unit.message*]
set_false_path -hold -from [get_cells u_time_link.load_time*] -to [get_cells u_time_unit.message*]

# Snapshot and status, st_clk and ts_clk
# Snapshot request, sampled on the ts_clk domain's clock.
set_max_delay 1250 -ignore_clock_latency -to [get_pins u_time_unit.u_snap_req_sync.stage*/D]
set_false_path -hold -to [get_pins u_time_unit.u_snap_req_sync.stage*/D]

# Snapshot acknowledge and the guard for TIME_VALID, sampled on st_clk.
set_max_delay 1250 -ignore_clock_latency -to [get_pins u_time_unit.u_st_sync.stage*/D]
set_false_path -hold -to [get_pins u_time_unit.u_st_sync.stage*/D]

# Snapshot time, held on the ts_clk side while the acknowledge is up and loaded on st_clk after it has been synchronized.
set_max_delay 1250 -ignore_clock_latency -from [get_cells u_time_unit.snap_hold*] -to [get_cells u_time_unit.snap_time*]
set_false_path -hold -from [get_cells u_time_unit.snap_hold*] -to [get_cells u_time_unit.snap_time*]

# Free-running Gray count of the time loads, sampled bit by bit on st_clk.
set_max_delay 1250 -ignore_clock_latency -to [get_pins u_loads_count.u_gray_sync.stage*/D]
set_false_path -hold -to [get_pins u_loads_count.u_gray_sync.stage*/D]
