release-4 port timing of the views: make views on the final database, build/flow/views/checks/ports.md

SS, mean register clock arrival: cw_clk 240.7 ps, st_clk 275.7 ps, ts_clk 144.7 ps

| Port group | Ports timed | Clocks in model | Setup block | Setup model | Hold block | Hold model | Setup error | Hold error | Largest pessimism |
|---|---|---|---|---|---|---|---|---|---|
| PHY inputs | 320 of 320 | cw_clk | 41.6 | 41.6 | 41.4 | 41.4 | -0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host inputs | 67 of 131 | st_clk | 48.6 | 48.6 | 65.7 | 65.7 | -0.0 to +0.0 | -0.0 to +0.0 | 0.0 |
| Host outputs | 131 of 131 | st_clk | 41.9 | 41.9 | 102.5 | 102.5 | -0.0 to +0.2 | -0.2 to +0.0 | 0.2 (host_tx_tlast hold) |
| Lane reset | 1 of 1 | cw_clk | 902.2 | 872.9 | - | - | -29.3 to -29.3 | - | 29.3 (cw_rst_n setup) |
| Statistics reset | 1 of 1 | st_clk | 1152.6 | 1114.0 | - | - | -38.6 to -38.6 | - | 38.6 (st_rst_n setup) |
| Time unit reset | 1 of 1 | ts_clk | 4851.1 | 4843.9 | - | - | -7.2 to -7.2 | - | 7.2 (ts_rst_n setup) |
| Scan outputs | 16 of 16 | cw_clk, st_clk, ts_clk | 4537.6 | 4234.2 | - | - | -329.1 to -164.2 | - | 329.1 (scan_out[13] setup) |
| Test inputs | 0 of 20 | - | - | - | - | - | - | - | - |

FF, mean register clock arrival: cw_clk 162.9 ps, st_clk 197.8 ps, ts_clk 101.0 ps

| Port group | Ports timed | Clocks in model | Setup block | Setup model | Hold block | Hold model | Setup error | Hold error | Largest pessimism |
|---|---|---|---|---|---|---|---|---|---|
| PHY inputs | 320 of 320 | cw_clk | 278.5 | 278.5 | 14.6 | 14.6 | -0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host inputs | 67 of 131 | st_clk | 266.1 | 266.1 | 26.5 | 26.5 | +0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host outputs | 131 of 131 | st_clk | 189.0 | 189.0 | 50.8 | 50.8 | +0.0 to +0.1 | -0.1 to +0.0 | 0.1 (host_tx_tvalid hold) |
| Lane reset | 1 of 1 | cw_clk | 930.1 | 910.0 | - | - | -20.1 to -20.1 | - | 20.1 (cw_rst_n setup) |
| Statistics reset | 1 of 1 | st_clk | 1173.6 | 1143.4 | - | - | -30.2 to -30.2 | - | 30.2 (st_rst_n setup) |
| Time unit reset | 1 of 1 | ts_clk | 4856.9 | 4855.2 | - | - | -1.7 to -1.7 | - | 1.7 (ts_rst_n setup) |
| Scan outputs | 16 of 16 | cw_clk, st_clk, ts_clk | 4736.6 | 4512.6 | - | - | -243.0 to -110.7 | - | 243.0 (scan_out[14] setup) |
| Test inputs | 0 of 20 | - | - | - | - | - | - | - | - |

Slacks are the worst of each group in ps with the block's OCV, and an error is the model's slack less
the block's, so a positive error reads optimistic. The largest pessimism is the most negative error.
