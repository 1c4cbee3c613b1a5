release-9 port timing of the views: make views inside make signoff NUM_CORES=8 from a clean clone of 58828a3, build/flow/views/checks/ports.md

SS, mean register clock arrival: cw_clk 244.7 ps, st_clk 254.7 ps, ts_clk 151.1 ps

| Port group | Ports timed | Clocks in model | Setup block | Setup model | Hold block | Hold model | Setup error | Hold error | Largest pessimism |
|---|---|---|---|---|---|---|---|---|---|
| PHY inputs | 320 of 320 | cw_clk | 45.7 | 45.7 | 41.6 | 41.6 | +0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host inputs | 67 of 131 | st_clk | 107.4 | 107.4 | 31.9 | 31.9 | +0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host outputs | 131 of 131 | st_clk | 60.8 | 60.8 | 116.5 | 116.5 | -0.0 to +0.1 | -0.1 to +0.0 | 0.1 (host_tx_tvalid hold) |
| Lane reset | 1 of 1 | cw_clk | 960.5 | 939.8 | - | - | -20.7 to -20.7 | - | 20.7 (cw_rst_n setup) |
| Statistics reset | 1 of 1 | st_clk | 1128.4 | 1102.4 | - | - | -26.0 to -26.0 | - | 26.0 (st_rst_n setup) |
| Time unit reset | 1 of 1 | ts_clk | 4862.7 | 4850.3 | - | - | -12.4 to -12.4 | - | 12.4 (ts_rst_n setup) |
| Scan outputs | 16 of 16 | cw_clk, st_clk, ts_clk | 4524.6 | 4239.7 | - | - | -297.8 to -169.5 | - | 297.8 (scan_out[10] setup) |
| Test inputs | 0 of 20 | - | - | - | - | - | - | - | - |

FF, mean register clock arrival: cw_clk 167.3 ps, st_clk 176.3 ps, ts_clk 108.3 ps

| Port group | Ports timed | Clocks in model | Setup block | Setup model | Hold block | Hold model | Setup error | Hold error | Largest pessimism |
|---|---|---|---|---|---|---|---|---|---|
| PHY inputs | 320 of 320 | cw_clk | 281.2 | 281.2 | 6.6 | 6.6 | -0.0 to +0.0 | -0.0 to +0.0 | 0.0 |
| Host inputs | 67 of 131 | st_clk | 294.4 | 294.4 | 7.1 | 7.1 | +0.0 to +0.0 | +0.0 to +0.0 | 0.0 |
| Host outputs | 131 of 131 | st_clk | 231.6 | 231.6 | 59.7 | 59.7 | -0.0 to +0.1 | -0.1 to +0.0 | 0.1 (host_tx_tdata[122] hold) |
| Lane reset | 1 of 1 | cw_clk | 962.7 | 946.6 | - | - | -16.1 to -16.1 | - | 16.1 (cw_rst_n setup) |
| Statistics reset | 1 of 1 | st_clk | 1161.0 | 1145.6 | - | - | -15.5 to -15.5 | - | 15.5 (st_rst_n setup) |
| Time unit reset | 1 of 1 | ts_clk | 4865.1 | 4857.7 | - | - | -7.4 to -7.4 | - | 7.4 (ts_rst_n setup) |
| Scan outputs | 16 of 16 | cw_clk, st_clk, ts_clk | 4730.8 | 4535.7 | - | - | -212.2 to -122.9 | - | 212.2 (scan_out[10] setup) |
| Test inputs | 0 of 20 | - | - | - | - | - | - | - | - |

Slacks are the worst of each group in ps with the block's OCV, and an error is the model's slack less
the block's, so a positive error reads optimistic. The largest pessimism is the most negative error.
