release-2 port timing of the views: make views on the final database, build/flow/views/checks/ports.md

SS, mean register clock arrival: cw_clk 258.4 ps, st_clk 274.6 ps, ts_clk 166.7 ps

| Port group | Ports timed | Clocks in model | Setup block | Setup model | Hold block | Hold model | Setup error | Hold error | Largest pessimism |
|---|---|---|---|---|---|---|---|---|---|
| PHY inputs | 320 of 320 | cw_clk | 57.6 | 57.6 | 45.0 | 45.0 | -0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host inputs | 67 of 131 | st_clk | 78.2 | 78.2 | 55.1 | 55.1 | +0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host outputs | 131 of 131 | st_clk | 79.4 | 79.4 | 125.2 | 125.1 | -0.0 to +0.2 | -0.1 to +0.0 | 0.1 (host_rx_tready hold) |
| Lane reset | 1 of 1 | cw_clk | 919.5 | 893.3 | - | - | -26.2 to -26.2 | - | 26.2 (cw_rst_n setup) |
| Statistics reset | 1 of 1 | st_clk | 1105.6 | 1084.2 | - | - | -21.4 to -21.4 | - | 21.4 (st_rst_n setup) |
| Time unit reset | 1 of 1 | ts_clk | 4818.4 | 4801.3 | - | - | -17.1 to -17.1 | - | 17.1 (ts_rst_n setup) |
| Scan outputs | 16 of 16 | cw_clk, st_clk, ts_clk | 4501.3 | 4210.1 | - | - | -305.6 to -189.2 | - | 305.6 (scan_out[10] setup) |
| Test inputs | 0 of 20 | - | - | - | - | - | - | - | - |

FF, mean register clock arrival: cw_clk 172.3 ps, st_clk 189.6 ps, ts_clk 112.4 ps

| Port group | Ports timed | Clocks in model | Setup block | Setup model | Hold block | Hold model | Setup error | Hold error | Largest pessimism |
|---|---|---|---|---|---|---|---|---|---|
| PHY inputs | 320 of 320 | cw_clk | 302.1 | 302.1 | 16.3 | 16.3 | -0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host inputs | 67 of 131 | st_clk | 298.7 | 298.7 | 9.6 | 9.6 | +0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host outputs | 131 of 131 | st_clk | 253.8 | 253.8 | 58.7 | 58.7 | -0.0 to +0.1 | -0.1 to +0.0 | 0.1 (host_tx_tdata[109] hold) |
| Lane reset | 1 of 1 | cw_clk | 943.0 | 924.3 | - | - | -18.7 to -18.7 | - | 18.7 (cw_rst_n setup) |
| Statistics reset | 1 of 1 | st_clk | 1153.9 | 1141.1 | - | - | -12.8 to -12.8 | - | 12.8 (st_rst_n setup) |
| Time unit reset | 1 of 1 | ts_clk | 4831.8 | 4821.8 | - | - | -9.9 to -9.9 | - | 9.9 (ts_rst_n setup) |
| Scan outputs | 16 of 16 | cw_clk, st_clk, ts_clk | 4713.1 | 4514.7 | - | - | -212.3 to -127.7 | - | 212.3 (scan_out[10] setup) |
| Test inputs | 0 of 20 | - | - | - | - | - | - | - | - |

Slacks are the worst of each group in ps with the block's OCV, and an error is the model's slack less
the block's, so a positive error reads optimistic. The largest pessimism is the most negative error.
