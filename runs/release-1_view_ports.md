release-1 port timing of the views: make views on the final database, build/flow/views/checks/ports.md

SS, mean register clock arrival: cw_clk 258.4 ps, st_clk 274.6 ps, ts_clk 166.7 ps

| Port group | Ports timed | Clocks in model | Setup block | Setup model | Hold block | Hold model | Setup error | Hold error | Without derates |
|---|---|---|---|---|---|---|---|---|---|
| PHY inputs | 320 of 320 | cw_clk | 57.6 | 91.7 | 45.0 | 62.6 | +18.3 to +34.0 | +17.6 to +21.7 | +0.0 to +0.1 |
| Host inputs | 67 of 131 | st_clk | 78.2 | 109.9 | 55.1 | 76.0 | +20.8 to +31.7 | +20.4 to +23.9 | +0.3 to +0.3 |
| Host outputs | 131 of 131 | st_clk | 79.4 | 79.7 | 125.2 | 236.7 | +0.2 to +1.4 | +111.6 to +233.4 | -0.0 to +245.4 |
| Lane reset | 1 of 1 | cw_clk | 919.5 | 910.4 | - | - | -9.1 to -9.1 | - | -14.0 to -14.0 |
| Statistics reset | 1 of 1 | st_clk | 1105.6 | 1105.5 | - | - | -0.1 to -0.1 | - | -8.1 to -8.1 |
| Time unit reset | 1 of 1 | ts_clk | 4818.4 | 4813.4 | - | - | -5.0 to -5.0 | - | -9.2 to -9.2 |
| Scan outputs | 16 of 16 | cw_clk, st_clk, ts_clk | 4501.3 | 4210.4 | - | - | -305.4 to -188.9 | - | -290.8 to -180.0 |
| Test inputs | 0 of 20 | - | - | - | - | - | - | - | - |

FF, mean register clock arrival: cw_clk 172.3 ps, st_clk 189.6 ps, ts_clk 112.4 ps

| Port group | Ports timed | Clocks in model | Setup block | Setup model | Hold block | Hold model | Setup error | Hold error | Without derates |
|---|---|---|---|---|---|---|---|---|---|
| PHY inputs | 320 of 320 | cw_clk | 302.1 | 321.5 | 16.3 | 28.0 | +10.8 to +19.4 | +10.9 to +12.8 | -0.1 to -0.1 |
| Host inputs | 67 of 131 | st_clk | 298.7 | 317.3 | 9.6 | 22.6 | +12.9 to +18.6 | +13.0 to +14.4 | +0.4 to +0.4 |
| Host outputs | 131 of 131 | st_clk | 253.8 | 254.2 | 58.7 | 113.9 | +0.2 to +1.2 | +55.2 to +162.4 | -0.2 to +170.6 |
| Lane reset | 1 of 1 | cw_clk | 943.0 | 935.8 | - | - | -7.2 to -7.2 | - | -10.6 to -10.6 |
| Statistics reset | 1 of 1 | st_clk | 1153.9 | 1155.6 | - | - | +1.7 to +1.7 | - | -3.5 to -3.5 |
| Time unit reset | 1 of 1 | ts_clk | 4831.8 | 4830.3 | - | - | -1.5 to -1.5 | - | -4.6 to -4.6 |
| Scan outputs | 16 of 16 | cw_clk, st_clk, ts_clk | 4713.1 | 4514.9 | - | - | -212.1 to -127.4 | - | -202.0 to -121.3 |
| Test inputs | 0 of 20 | - | - | - | - | - | - | - | - |

Slacks are the worst of each group in ps with OCV, and an error is the model's slack less the block's,
so a positive error reads optimistic.
Not judged: SS: PHY inputs reads up to +34.0 ps optimistic in the model with OCV, which it does not carry inside the block
Not judged: SS: Host inputs reads up to +31.7 ps optimistic in the model with OCV, which it does not carry inside the block
Not judged: SS: Host outputs hold reads up to +245.4 ps optimistic in the model, whose clock-to-output arcs carry the longest path
Not judged: FF: PHY inputs reads up to +19.4 ps optimistic in the model with OCV, which it does not carry inside the block
Not judged: FF: Host inputs reads up to +18.6 ps optimistic in the model with OCV, which it does not carry inside the block
Not judged: FF: Host outputs hold reads up to +170.6 ps optimistic in the model, whose clock-to-output arcs carry the longest path
