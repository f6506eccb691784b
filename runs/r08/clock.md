| Figure | SS | FF |
|---|---|---|
| clk sinks | 28331 flops, 48 memories | 28331 flops, 48 memories |
| clk insertion, latest (ps) | 493.6 (u_trk2/g_bank[0].u_ingress.entry[219]$_DFF_P_/CLK) | 345.7 (u_trk2/g_bank[0].u_ingress.entry[219]$_DFF_P_/CLK) |
| clk insertion, earliest (ps) | 266.7 (u_merge.read_pointer[1][3]$_SDFFCE_PN0P_/CLK) | 178.2 (u_merge.read_pointer[1][3]$_SDFFCE_PN0P_/CLK) |
| clk skew (ps) | 181.5 late, 155.7 early | 137.5 late, 117.9 early |
| clk memory clock pins, latest / earliest (ps) | 400.1 / 292.9 | 277.2 / 187.5 |
| clk in top, latest / earliest (ps) | 417.2 / 266.7 | 277.2 / 178.2 |
| clk in u_trk0, latest / earliest (ps) | 491.3 / 277.6 | 343.3 / 180.6 |
| clk in u_trk1, latest / earliest (ps) | 491.3 / 277.6 | 343.3 / 180.6 |
| clk in u_trk2, latest / earliest (ps) | 493.6 / 279.3 | 345.7 / 182.4 |
| clk in u_trk3, latest / earliest (ps) | 493.5 / 279.2 | 345.6 / 182.4 |
| pclk sinks | 48 flops, 0 memories | 48 flops, 0 memories |
| pclk insertion, latest (ps) | 139.5 (apb_prdata[3]$_SDFF_PP0_/CLK) | 83.2 (apb_prdata[3]$_SDFF_PP0_/CLK) |
| pclk insertion, earliest (ps) | 74.7 (u_apb.state[2]$_DFF_P_/CLK) | 44.2 (u_apb.state[2]$_DFF_P_/CLK) |
| pclk skew (ps) | 51.1 late, 42.7 early | 31.5 late, 26.7 early |
| pclk memory clock pins, latest / earliest (ps) | none | none |
| pclk in top, latest / earliest (ps) | 139.5 / 74.7 | 83.2 / 44.2 |
| Tap htree_tap_0/Y, latest / earliest (ps) | 130.7 / 111.3 | 89.8 / 76.8 |
| Tap htree_tap_1/Y, latest / earliest (ps) | 130.8 / 111.3 | 89.9 / 76.8 |
| Tap htree_tap_2/Y, latest / earliest (ps) | 133.3 / 113.1 | 92.4 / 78.8 |
| Tap htree_tap_3/Y, latest / earliest (ps) | 133.3 / 113.1 | 92.4 / 78.8 |
| Tap htree_tap_4/Y, latest / earliest (ps) | 126.0 / 107.2 | 87.9 / 75.1 |
| Tap htree_tap_5/Y, latest / earliest (ps) | 128.5 / 109.0 | 90.4 / 77.0 |
| Tap spread (ps) | 7.3 late, 6.0 early | 4.5 late, 3.7 early |
| u_trk0/clk first loads, latest / earliest (ps) | 139.7 / 118.3 | 99.0 / 83.9 |
| u_trk1/clk first loads, latest / earliest (ps) | 139.7 / 118.3 | 99.0 / 83.9 |
| u_trk2/clk first loads, latest / earliest (ps) | 142.1 / 120.0 | 101.4 / 85.8 |
| u_trk3/clk first loads, latest / earliest (ps) | 142.1 / 120.0 | 101.4 / 85.7 |
