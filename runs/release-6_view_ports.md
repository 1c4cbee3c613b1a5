release-6 port timing of the views: make views on the final database, build/flow/views/checks/ports.md

SS, mean register clock arrival: cw_clk 240.4 ps, st_clk 262.6 ps, ts_clk 143.3 ps

| Port group | Ports timed | Clocks in model | Setup block | Setup model | Hold block | Hold model | Setup error | Hold error | Largest pessimism |
|---|---|---|---|---|---|---|---|---|---|
| PHY inputs | 320 of 320 | cw_clk | 35.5 | 35.5 | 54.3 | 54.3 | -0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host inputs | 67 of 131 | st_clk | 47.6 | 47.6 | 51.6 | 51.6 | +0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host outputs | 131 of 131 | st_clk | 34.3 | 34.3 | 125.6 | 125.5 | -0.0 to +0.2 | -0.1 to +0.0 | 0.1 (host_tx_tvalid hold) |
| Lane reset | 1 of 1 | cw_clk | 902.6 | 873.0 | - | - | -29.6 to -29.6 | - | 29.6 (cw_rst_n setup) |
| Statistics reset | 1 of 1 | st_clk | 1155.7 | 1115.3 | - | - | -40.4 to -40.4 | - | 40.4 (st_rst_n setup) |
| Time unit reset | 1 of 1 | ts_clk | 4850.2 | 4843.7 | - | - | -6.5 to -6.5 | - | 6.5 (ts_rst_n setup) |
| Scan outputs | 16 of 16 | cw_clk, st_clk, ts_clk | 4536.2 | 4240.6 | - | - | -317.4 to -161.5 | - | 317.4 (scan_out[13] setup) |
| Test inputs | 0 of 20 | - | - | - | - | - | - | - | - |

FF, mean register clock arrival: cw_clk 162.8 ps, st_clk 185.2 ps, ts_clk 100.2 ps

| Port group | Ports timed | Clocks in model | Setup block | Setup model | Hold block | Hold model | Setup error | Hold error | Largest pessimism |
|---|---|---|---|---|---|---|---|---|---|
| PHY inputs | 320 of 320 | cw_clk | 267.1 | 267.1 | 15.9 | 15.9 | -0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host inputs | 67 of 131 | st_clk | 253.5 | 253.5 | 19.6 | 19.6 | +0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host outputs | 131 of 131 | st_clk | 199.4 | 199.4 | 58.7 | 58.6 | +0.0 to +0.1 | -0.1 to +0.0 | 0.1 (host_tx_tvalid hold) |
| Lane reset | 1 of 1 | cw_clk | 928.5 | 908.2 | - | - | -20.2 to -20.2 | - | 20.2 (cw_rst_n setup) |
| Statistics reset | 1 of 1 | st_clk | 1176.2 | 1144.5 | - | - | -31.7 to -31.7 | - | 31.7 (st_rst_n setup) |
| Time unit reset | 1 of 1 | ts_clk | 4856.2 | 4855.2 | - | - | -1.0 to -1.0 | - | 1.0 (ts_rst_n setup) |
| Scan outputs | 16 of 16 | cw_clk, st_clk, ts_clk | 4735.6 | 4520.7 | - | - | -231.0 to -108.5 | - | 231.0 (scan_out[14] setup) |
| Test inputs | 0 of 20 | - | - | - | - | - | - | - | - |

Slacks are the worst of each group in ps with the block's OCV, and an error is the model's slack less
the block's, so a positive error reads optimistic. The largest pessimism is the most negative error.
