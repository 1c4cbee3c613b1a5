include = ["signoff/anhinga_dsm.limits.toml", "signoff/anhinga_dsm.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/anhinga_dsm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/anhinga_dsm/base/6_final.odb"
gds = "build/flow/results/asap7/anhinga_dsm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Unread command bits
[[allow]]
what = "unread_input"
names = [
  "host_rx_tdata[32]", "host_rx_tdata[33]", "host_rx_tdata[34]", "host_rx_tdata[35]", "host_rx_tdata[36]", "host_rx_tdata[37]",
  "host_rx_tdata[38]", "host_rx_tdata[39]", "host_rx_tdata[40]", "host_rx_tdata[41]", "host_rx_tdata[42]", "host_rx_tdata[43]",
  "host_rx_tdata[44]", "host_rx_tdata[45]", "host_rx_tdata[46]", "host_rx_tdata[47]", "host_rx_tdata[48]", "host_rx_tdata[49]",
  "host_rx_tdata[50]", "host_rx_tdata[51]", "host_rx_tdata[52]", "host_rx_tdata[53]", "host_rx_tdata[54]", "host_rx_tdata[55]",
  "host_rx_tdata[56]", "host_rx_tdata[57]", "host_rx_tdata[58]", "host_rx_tdata[59]", "host_rx_tdata[60]", "host_rx_tdata[61]",
  "host_rx_tdata[62]", "host_rx_tdata[63]", "host_rx_tdata[80]", "host_rx_tdata[81]", "host_rx_tdata[82]", "host_rx_tdata[83]",
  "host_rx_tdata[84]", "host_rx_tdata[85]", "host_rx_tdata[86]", "host_rx_tdata[87]", "host_rx_tdata[88]", "host_rx_tdata[89]",
  "host_rx_tdata[90]", "host_rx_tdata[91]", "host_rx_tdata[92]", "host_rx_tdata[93]", "host_rx_tdata[94]", "host_rx_tdata[95]",
  "host_rx_tdata[96]", "host_rx_tdata[97]", "host_rx_tdata[98]", "host_rx_tdata[99]", "host_rx_tdata[100]", "host_rx_tdata[101]",
  "host_rx_tdata[102]", "host_rx_tdata[103]", "host_rx_tdata[104]", "host_rx_tdata[105]", "host_rx_tdata[106]", "host_rx_tdata[107]",
  "host_rx_tdata[108]", "host_rx_tdata[109]", "host_rx_tdata[110]", "host_rx_tdata[111]"
]
reason = "command bits 111 to 80 and 63 to 32 are zero and ignored, as the interface description's command layout states"

# Scan insertion
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after synthesis, and with scan_en low the chains are idle"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_fifo.wr_gray", "g_lane*.u_fifo.rd_gray"]
reason = "record FIFO pointers in Gray code, each into a sync_2ff on the far side"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_fifo.wr_req", "g_lane*.u_fifo.wr_ack", "g_lane*.u_fifo.rd_req", "g_lane*.u_fifo.rd_ack"]
reason = "record FIFO flush handshake, request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_fifo.storage*"]
reason = "records are read on st_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.beats_dropped_gray", "g_lane*.u_lane.codewords_errored_gray", "g_lane*.u_lane.probes_seen_gray", "g_lane*.u_lane.sync_losses_gray", "g_lane*.u_fifo.wr_drops_gray", "u_time_unit.time_loads_gray"]
reason = "free-running event counters held in one Gray-code register each, synchronized bit by bit into st_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.link_req", "u_cfg_sync.link_ack", "u_cfg_sync.want"]
reason = "configuration handshake levels between st_clk and cw_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.word_held"]
reason = "configuration word held while the request is up and loaded on cw_clk after its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_unit.time_gray", "u_time_unit.time_guard"]
reason = "tick count in Gray code from a register that holds while the guard is high, and the guard level"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_link.load_req", "u_time_unit.load_ack"]
reason = "timestamp load handshake levels between cw_clk and ts_clk"

[[crossing]]
scheme = "qualified"
from = ["u_time_link.load_time"]
reason = "timestamp message held while the request is up and taken on ts_clk after its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_unit.snap_link_req", "u_time_unit.snap_link_ack"]
reason = "time snapshot handshake levels between st_clk and ts_clk"

[[crossing]]
scheme = "qualified"
from = ["u_time_unit.snap_hold"]
reason = "snapshot time held while the acknowledge is up and loaded on st_clk after its synchronizer"

[[crossing]]
scheme = "reset"
from = ["cw_rst_n", "st_rst_n", "ts_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the reset_sync of its domain"

[[crossing]]
scheme = "other"
from = ["cw_rst_n", "st_rst_n", "ts_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives each domain's reset directly and holds it through a pattern"

# Project faults
# Each case builds in a temporary folder of its own. A copy of the checkout
# can reach the shared build area through its build link, and cases that run
# side by side would then elaborate into one folder and judge each other's RTL.
[[fault]]
patch = "tests/faults/clock_ctrl_three_pulses.patch"
command = 'build=$(mktemp -d) && trap "rm -rf $build" EXIT && BUILD_DIR=$build bash tests/clock_ctrl/run.sh'
says = "3 capture pulses, expected 2"

[[fault]]
patch = "tests/faults/reset_x_time_loads_binary.patch"
command = 'build=$(mktemp -d) && trap "rm -rf $build" EXIT && BUILD_DIR=$build sh tests/reset_x/run.sh'
says = "TIME_LOADS is 0000xxxx, expected 00000001"

[[fault]]
patch = "tests/faults/reset_x_lane_lock.patch"
command = 'build=$(mktemp -d) && trap "rm -rf $build" EXIT && BUILD_DIR=$build sh tests/reset_x/run.sh'
says = "LANE_COUNTERS_p3_k2 is 0000xxxx"
