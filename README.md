# Borkum-TXDFE

Borkum-TXDFE is the Wi-Fi 7 transmit shaper for all 16 chains of an access-point chip. Each chain takes 640 MSps of
12-bit complex baseband from the modem, nulls punctured 20 MHz subchannels with a look-ahead complex notch, shifts it
with its own NCO, interpolates by 5 with a 30-tap filter fitted to the 320 MHz transmit mask, and hands the DAC
interface three 14-bit complex samples every cycle (3.2 GS/s per chain). It is built on ASAP7 at 1.0667 GHz
(937.5 ps) in two levels: `txdfe_tile`, hardened once and placed 16 times, and `txdfe_top` with the port register
strips, the APB slave, the NCO registers and two coefficient loaders with their SRAMs.

![Routed top after its fourth ECO round (eco-route-11): 16 tiles in two rows, the SRAMs at the ends, the port strips along the long edges](runs/2026-12-23-top-eco-round4-routing.png)

## Status

Both levels say SIGNOFF PASS, each on its own database, and both are recovered to their Vt mix and signed off as
recovered, the top on the recovered tile's views: the tile as txdfe_tile-8 and txdfe_tile_leakage-3 on tile-route-4,
the top as txdfe_top-8 and txdfe_top_leakage-2 on eco-route-13, the fifth round of its ECO (records in runs/signoff.csv
and runs/2026-12-23-top-eco-round5.rst). The hand-off views build from the recovered databases. Rebuilt from a clean
build folder, the closed top repeats eco-route-13 and says SIGNOFF PASS again with each bump feeding only the M9
straps that its pad covers (txdfe_top-9), and so does the recovered top (txdfe_top_leakage-3)
(runs/2026-12-24-top-ir-feeds.rst).

Release 1.0 is not yet declared. Its build is one `make signoff` from a clean checkout of commit 04b6ead with the
release bars (runs/2026-12-23-release-build.rst). It has signed off the tile and the recovered tile at those bars
(release-txdfe_tile-2 and release-txdfe_tile_leakage-2, every figure equal to the record), and rebuilt the top through
its detailed route and its first four ECO rounds, each with the counts and router passes of the record's round
(top-route-12, eco-route-8 to eco-route-11), and its fifth round and recovery as eco-route-13 and top-leakage-r7j. Its
top run (signoff-release-txdfe_top) says SIGNOFF FAIL on two checks with one cause in the build: make streamed the
tile's GDS again each time it walked the tile's stages, so the top's run read a tile GDS that no tile run had judged
(levels) and left the tiles' power out of its figure (record, 32.4 against 272 mW). Its other 28 checks pass, with setup
+10.0 ps and hold +6.6 ps. The recovered top's run (signoff-release-txdfe_top_leakage) says SIGNOFF PASS with 31 checks,
levels and record among them, with every figure equal to txdfe_top_leakage-2. Since commit 25c1cdf the flow streams each
level's GDS once per routed database, and a walk of finished stages streams nothing
(runs/2026-12-25-gds-stream-once.rst); no release build of that commit has been run, so the closed top's release run is
still to be made again. The build's own checks fail only on the plan's split of the clock tree between the levels, with
the record's figures, which signoff/pending lists, so the design is not signed off as a whole.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with 5% OCV, 28 ps of
setup uncertainty, scan flops and clock gates, on sign-off's extracted parasitics. The tile's figures are the release
build's; the top's are the record's until the release build's top runs are in.

| target (specification) | limit | tile | top | run (commit) |
|---|---|---|---|---|
| setup at SS, 937.5 ps | >= 0 | +6.2 ps | +10.0 ps | tile release-txdfe_tile-2 (04b6ead); top txdfe_top-8 (f488be6) |
| hold, every corner | >= 0 | +9.9 ps (FF) | +6.6 ps (FF); +10.2 ps recovered | the same; txdfe_top_leakage-2 |
| clock-pin slew at TT | <= 60 ps | 22.9 ps | 54.8 ps | the same |
| port skew | <= 46.9 ps | 16.3 ps at SS | 38.5 ps at SS | the same |
| output rate per chain | >= 3,200 MS/s | 3,200.0 MS/s | 3,200.0 MS/s | bench `workload` in the same runs |
| latency, strobe to DAC | <= 24 cycles, equal on all chains | 17 cycles, spread 0 | 17 cycles, spread 0 | bench `workload`, `patterns` |
| Vt mix after recovery | SLVT <= 28%, RVT >= 30% | 15.8% to 5.7% SLVT, 88.1% RVT | 9.7% to 3.7% SLVT, 95.0% RVT; block 15.6% to 5.6% | vt-report-r7j (eeb3ccf) |
| TT leakage before and after recovery | lower after | 84.05 to 46.17 uW | 304.81 to 287.09 uW; block 1.650 to 1.026 mW | vt-report-r7j |
| power on the sustained workload, TT | below the closed database's | 14.976 to 14.722 mW | 272.00 to 267.85 mW | release-txdfe_tile-2 and -leakage-2; txdfe_top-8 and txdfe_top_leakage-2 |
| insertion and skew over both levels | <= 590 ps, <= 100 ps | | 589.9 ps, 81.0 ps at SS (416.4 and 61.1 ps at FF) | flat-timing-txdfe_top-8 |
| static IR drop | 1.0% tile, 2.0% top | 0.30% VDD, 0.24% VSS | 1.48% VDD, 1.46% VSS; 1.45% and 1.45% recovered | release-txdfe_tile-2; txdfe_top-9 and txdfe_top_leakage-3 (d4fe7bf) |
| size | about 28,000 cells (tile), 13,000 (top) | 38,473 cells at synthesis | 12,905 cells, 16 tiles and 2 SRAMs | release-txdfe_tile-2; txdfe_top-8 |
| outline | <= 9,820 um2 (tile), 217,600 um2 (top) | 9,712.1 um2 | 933.3 x 230.0 um, 214,706 um2 | the same |
| DRC, LVS, equivalence, routing | clean | pass | pass | the same |

## Results by run

The figures of earlier runs, by target, each naming its run.

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV, 28 ps of setup
uncertainty, scan flops and clock gates. Routed figures are sign-off's, from extracted parasitics.

| target (specification) | limit | measured | run (commit) |
|---|---|---|---|
| clock, setup at SS | 937.5 ps, WNS >= 0 | tile +6.2 ps (signed off) | txdfe_tile-6 (tile RTL of 92336ca); the same figures from clean rebuilds in txdfe_tile-7 (5211a3f) and txdfe_tile-8 (290dba0), and at the release bars in the release build (04b6ead) |
| | | top after global routing and the hold sessions, flow's estimate: +3.7 ps at SS | top-route-12 (cbbff9e) |
| | | top after three rounds of its ECO: +9.9 ps at SS (signed off) | txdfe_top-6 on eco-route-10 (cfe1675) |
| | | top after a fifth round that routes two detoured nets again: +10.0 ps at SS (signed off) | txdfe_top-8 on eco-route-13 (f488be6) |
| | | top after a fourth round that trims the tile taps: +9.8 ps at SS; that run fails electrical on two pins | txdfe_top-7 on eco-route-11 (0e58437) |
| | | top after two rounds of its ECO: -9.7 ps at SS on two endpoints (radio 1's `read_data[20]` into `u_cross.answer[20]`, behind a hold buffer); +1.1 ps after the first round | txdfe_top-5 on eco-route-9 (9fe24aa); txdfe_top-4p on eco-route-8 |
| | | top as routed, before its ECO: -7.5 ps at SS on one endpoint (radio 1's SRAM read data into `u_cross.answer[7]`) | txdfe_top-2 on top-route-12 |
| | | before it: -19.0 ps at SS on radio 1's write data read in one cycle, -1.06 ps with the two-cycle path of the top SDC (checked by the configuration-timing bench at every load) | top-route-7 (RTL of 7f93cc9); its database with the SDC of 24a9dbd |
| | | top as routed on the RTL before the column stages: -75.4 ps on 4 endpoints (radio 1's write data); flat -75.4 ps and -10.0 ps on the reset to tile 15 | txdfe_top-1, flat-timing on top-route-6 (b707704) |
| hold at SS and FF | >= 0 | tile +9.9 ps (signed off) | txdfe_tile-6 |
| | | top after global routing, each corner in a session of its own: +10.3 ps at SS, +10.0 ps at TT, +10.1 ps at FF (margin 10 ps) | top-route-12 |
| | | top after three rounds of its ECO: +6.3 ps, the worst corner's (signed off) | txdfe_top-6 on eco-route-10 |
| | | top after the fifth round: +6.6 ps, the worst corner's (FF; signed off) | txdfe_top-8 on eco-route-13 |
| | | top after the fourth round: +6.2 ps, the worst corner's | txdfe_top-7 on eco-route-11 |
| | | top after two rounds of its ECO: +6.4 ps, the worst corner's | txdfe_top-5 on eco-route-9 |
| | | top as routed, before its ECO: -0.4 ps at SS, -10.0 ps at TT, -17.0 ps at FF (157 endpoints, scan and modem inputs into the port-in strip) | txdfe_top-2 on top-route-12 |
| | | top as routed before: -38.0 ps at SS, -36.6 ps at FF on modem input registers | txdfe_top-1 (b707704) |
| clock-pin slew at TT, port skew | 60 ps; 46.9 ps (5% of the period) | top after five ECO rounds: 54.8 ps; port skew 38.5 ps at SS | txdfe_top-8 on eco-route-13 |
| | | top after its ECO: 54.7 ps; port skew 38.2 ps at SS; before it 120.9 ps on 23 pins | txdfe_top-6 on eco-route-10, txdfe_top-5 on eco-route-9; txdfe_top-2 |
| output rate per chain | 3,200 MS/s | 3,200.0 MS/s, checked by the bench itself in every CI run | bench `workload` in txdfe_tile-6 |
| latency, strobe to DAC | <= 24 cycles, equal on all chains | 17 cycles at most, spread 0 (14 to 17 by strobe phase) | bench `workload`, `patterns` in txdfe_tile-6 |
| Vt mix, each level | SLVT <= 28%, RVT >= 30% | tile 15.8% SLVT, 79.4% RVT of 39,977 cells, 84.05 uW at TT | vt-leakage on txdfe_tile-6 |
| | | top after five ECO rounds and leakage recovery: 9.7% to 3.7% SLVT, 95.0% RVT of 22,936 cells, TT leakage 304.81 to 287.09 uW, power 272.00 to 267.85 mW; whole block 15.6% to 5.6% SLVT and 1.650 to 1.026 mW (signed off) | txdfe_top_leakage-2 and vt-report on the recovered eco-route-13 (top-leakage-r7j), recovered tile of tile-route-4 (txdfe_tile_leakage-3) |
| | | rebuilt tile after leakage recovery: 15.8% to 5.7% SLVT, 88.1% RVT, TT leakage 84.05 to 46.17 uW, power 14.98 to 14.72 mW (signed off) | txdfe_tile_leakage-2 (tile RTL of 92336ca) |
| | | tile of b707704 after leakage recovery: 19.5% to 4.3% SLVT, TT leakage 98.2 to 41.3 uW (signed off) | txdfe_tile_leakage-1 (b707704 with ab8676c's scripts) |
| | | top after leakage recovery: 9.8% to 3.8% SLVT, 94.9% RVT of 22,731 cells, TT leakage 304.97 to 287.23 uW, power 272.00 to 267.84 mW; whole block 15.6% to 5.6% SLVT and 1.650 to 1.026 mW (signed off) | txdfe_top_leakage-1 and vt-report on the recovered eco-route-10 (5f1789d), recovered tile of tile-route-4 (txdfe_tile_leakage-3) |
| insertion delay and skew | <= 590 ps, <= 100 ps over both levels | 589.9 ps, skew 81.0 ps at SS on the signed-off top with its signed-off tile (416.4 and 61.1 ps at FF); tile 0's tap is the latest after the fifth round's slew repeater | flat-timing on txdfe_top-8 (eco-route-13) |
| | | 580.9 ps, skew 72.1 ps at SS after the fourth round's tap trim (414.2 and 58.8 ps at FF) | flat-timing on txdfe_top-7 (eco-route-11) |
| | | 591.2 ps, skew 82.3 ps at SS on the third round's top with the signed-off tile (416.6 and 62.7 ps at FF) | flat-timing on txdfe_top-6 (eco-route-10) |
| | | 586.6 ps, skew 77.7 ps at SS (the top after two ECO rounds with its signed-off tile) | flat-timing on txdfe_top-5 (eco-route-9) |
| | | 578.0 ps, skew 92.3 ps at SS (routed top of b707704 with its signed-off tile) | flat-timing on top-route-6 |
| tile's share of the tree | 230 ps, 40 ps skew (the plan's split) | 207.9 to 248.6 ps, mean 232.2 ps, skew 40.7 ps at SS (34.2 ps at FF) | clock-tile on txdfe_tile-6 |
| top's share of the tree | 330 ps, 20 ps between tiles | 344.9 ps, 21.3 ps between tiles on the signed-off top; tile trees there to 246.0 ps | flat-timing on txdfe_top-8 (eco-route-13) |
| | | 334.5 ps, 10.9 ps between tiles after the tap trim; tile trees there to 250.3 ps | flat-timing on txdfe_top-7 (eco-route-11) |
| | | 348.8 ps, 10.3 ps between tiles on the third round's top | flat-timing on txdfe_top-6 (eco-route-10) |
| | | 344.3 ps, 19.7 ps between tiles, after the ECO's tap balance and slew repeaters | flat-timing on txdfe_top-5 (eco-route-9) |
| | | 326.3 ps, 51.9 ps between tiles as routed; 14.7 ps at global route on the same tree | flat-timing on top-route-6; top-grt-balance-trial |
| static IR drop | <= 3% (1.0% tile, 2.0% top) | tile 0.23% VDD, 0.26% VSS | txdfe_tile-ir (tile of b707704); ir passes in txdfe_tile-6 |
| | | top 1.48% VDD, 1.46% VSS on the signed-off top with each pad feeding only the straps that it covers across their width; 1.22% and 1.46% with VDD also fed on the straps at the pads' edges; the same figures on the routed top before its ECO rounds | txdfe_top-9 (d4fe7bf) and txdfe_top-8 on eco-route-13; txdfe_top-ir-5 and txdfe_top-ir-4 on top-route-13 (6121aff) |
| | | top 1.22% VDD, 1.46% VSS on the routed top of the column-stage RTL with the present grid and the edge feeds (3.36% and 3.98% on b707704 with the old grid) | txdfe_top-2p on top-route-12; txdfe_top-1 |
| tile size | about 28,000 cells | 38,473 cells at synthesis, 5,617 um2 of cells in a 98.55 um square | txdfe_tile-6 |
| top's own logic | about 13,000 cells | 12,905 cells at synthesis, 16 tiles and 2 SRAMs | txdfe_top-2 on top-route-12 |
| outline | at most 9,820 um2 (tile), 217,600 um2 (top) | tile 9,712.1 um2 (goal passes); top 933.3 x 230.0 um, 214,706 um2 as floorplanned | txdfe_tile-6; top-route-7 and top-route-12 |

The tile's full run txdfe_tile-6 says SIGNOFF PASS: 27 checks pass in both modes at every corner, among them
equivalence, LVS, DRC, routing, IR, goals, power (14.98 mW on the sustained workload), gate-level simulation, coverage
and mutants. It took 39 minutes with 6 jobs beside other runs, and its figures are in runs/signoff.csv. The bench's
ten runs all pass, and the five directed configuration-timing runs (tests/config_timing_tb.sv) pass on the same RTL.

Our own checks (`make own-checks`), each also shown failing on a bad input:

| check | database | result |
|---|---|---|
| scan shift, tile | recovered tile of tile-route-4 (tile-leakage-r3) with the chains of tile-route-4 | pass: chains of 2,106 and 2,105 flops, 4,276 shift cycles (scan-checks-r7j) |
| scan shift, top | recovered top of eco-route-13 (top-leakage-r7j), recovered tile in every copy | pass: 18 chains, 71,708 flops through all 16 tiles, 9,092 shift cycles (scan-checks-r7j) |
| four-state reset, both levels | the same recovered databases | pass: `lane_out` and `stream_error` known and zero; DAC lanes zero from the 6th cycle, APB outputs known from the 3rd `pclk` cycle (scan-checks-r7j) |
| flat timing | signed-off tile (txdfe_tile-8) in all 16 copies, the signed-off top after five ECO rounds (txdfe_top-8, eco-route-13) with its extraction | setup +6.2 ps at SS and +250.7 ps at FF, hold +37.2 ps at SS and +9.9 ps at FF; fails on its clock part (next row) |
| insertion and skew | same | pass on the specification's limits: 589.9 ps and 81.0 ps at SS (416.4 and 61.1 ps at FF); fail on the plan's split at SS: top tree 344.9 ps against 330 with 21.3 ps between tiles against 20, tile trees up to 246.0 ps against 230 with 40.6 ps of skew, port strips 44.2 ps, loaders 36.5 ps and column stages 49.1 ps from the tile flops' mean against 30; every budget passes at FF |
| Vt mix and TT leakage before and after recovery | tile of tile-route-4 and its recovery (tile-leakage-r3); eco-route-13 and its recovery (top-leakage-r7j) | pass: tile 15.8% to 5.7% SLVT, 84.05 to 46.17 uW; top 9.7% to 3.7% SLVT, 304.81 to 287.09 uW; whole block 15.6% to 5.6% SLVT, 1.650 to 1.026 mW (vt-report-r7j) |
| detour check of the fifth ECO round | eco-route-10; eco-route-11 | tests/cases/top_detour_fails.tcl on eco-route-10: an open net and a net under a rule with no allowance fail, a direct net passes; on eco-route-11 the check fails on its two detoured nets |
| scan shift, tile | tile of tile-route-4 (txdfe_tile-8) | pass: chains of 2,106 and 2,105 flops, every bit at its cycle and polarity, 4,276 shift cycles (scan-checks-r7g) |
| scan shift, top | third round's top (eco-route-10, txdfe_top-6), tile of tile-route-4 in every copy | pass: 18 chains of 516 to 4,514 flops (tiles included) through all 16 tiles, 71,708 flops, 9,092 shift cycles (scan-checks-r7g) |
| four-state reset, tile | tile of tile-route-4 | pass: `lane_out` and `stream_error` known and zero (scan-checks-r7g) |
| four-state reset, top | third round's top (eco-route-10), tile netlist in every copy | pass: DAC lanes zero from the 6th cycle after `rst_n` falls, APB outputs known from the 3rd `pclk` cycle (scan-checks-r7g) |
| flat timing | signed-off tile (txdfe_tile-8) in all 16 copies, the top after the fourth ECO round (txdfe_top-7, eco-route-11) with its extraction | setup +6.2 ps at SS, hold +35.1 ps at SS and +8.0 ps at FF; fails on its clock part (next row) |
| insertion and skew | same | pass on the specification's limits: 580.9 ps and 72.1 ps at SS (414.2 and 58.8 ps at FF); fail on the plan's split at SS: top tree 334.5 ps against 330 with 10.9 ps between tiles, tile trees up to 250.3 ps against 230 with 40.6 ps of skew, port strips 43.7 ps, loaders 36.0 ps and column stages 48.6 ps from the tile flops' mean against 30; every budget passes at FF |
| flat timing | signed-off tile (txdfe_tile-8) in all 16 copies, the signed-off top (txdfe_top-6, after three ECO rounds) with its extraction | setup +6.2 ps at SS and +250.4 ps at FF, hold +39.2 ps at SS and +10.4 ps at FF (the FF minimum across a tile boundary); fails on its clock part (next row) |
| insertion and skew | same | fail: 591.2 ps at SS against 590 (416.6 ps at FF), skew 82.3 ps against 100; top tree 348.8 ps against 330 with 10.3 ps between tiles (within 20); tile trees up to 242.4 ps against 230 with 40.4 ps of skew against 40; port strips 56.2 ps, loaders 48.3 ps and column stages 61.1 ps from the tile flops' mean at SS against 30 (27.6, 33.6 and 31.7 ps at FF) |
| flat timing | signed-off tile (txdfe_tile-5) in all 16 copies, routed top (top-route-6) with the extracted parasitics of txdfe_top-1 | fail: setup -75.4 ps at SS (radio 1's write data), the reset to tile 15 -10.0 ps; hold -28.5 ps at SS and -25.6 ps at FF (modem inputs into the port-in strip; at FF also -20.0 ps inside `u_cross.answer`), -2.7 ps across a tile boundary at FF; setup at FF +174.3 ps |
| insertion and skew | same | fail: 578.0 ps and 92.3 ps at SS against 590 and 100 (419.2 and 80.7 ps at FF); tile trees up to 254.7 ps against 230; top tree 326.3 ps with 51.9 ps between tiles against 20; port strips 44.8 ps, loaders 39.4 ps and SRAMs 42.6 ps from the tile flops' mean against 30 |
| Vt mix and TT leakage | rebuilt tile (txdfe_tile-6); routed top of b707704 (txdfe_top-1) | tile 15.8% SLVT, 79.4% RVT of 39,977 cells, 84.05 uW; top 11.4% SLVT, 62.8% RVT of 20,574 cells, 305.6 uW |
| clock tree of the tile | rebuilt tile (txdfe_tile-6) | fail at SS: tree 207.9 to 248.6 ps against the 230 ps share, skew 40.7 ps against 40; pass at FF (127.6 to 161.8 ps, 34.2 ps) |
| Vt mix and TT leakage before and after recovery | tile of tile-route-4 and its recovery (tile-leakage-r3); eco-route-10 and its recovery (top-leakage-r7g) | pass: tile 15.8% to 5.7% SLVT, 84.05 to 46.17 uW; top 9.8% to 3.8% SLVT, 304.97 to 287.23 uW; whole block 15.6% to 5.6% SLVT, 1.650 to 1.026 mW (vt-report-r7g) |
| utilization | signed-off tile, routed top (txdfe_top-1) | tile 60.2%, top 5.4% of the core less macros (3,056 um2 of cells) |

## What is closed and what is open

Closed:

* The specification with formats, rounding points, latency, stream rules, packet lead and budgets (doc/plan.rst), the
  interface (doc/interface.rst) and the review table (doc/design_review.rst).
* The interpolator's taps, fitted to the IEEE Std 802.11be 320 MHz mask with 6.7 dB of margin, and the bit-accurate
  reference model with its own checks and golden vectors, which the tile's RTL matches on every lane digit.
* The RTL of both levels at full size, one notch section, frozen.
* The testbench, written from the specification: ten runs, every DAC sample of all 16 chains checked.
* The tile from RTL to GDS and signed off on the RTL of the column stages (txdfe_tile-6): clock tree, routing, an
  ECO stage on the routed database, and its LEF and Liberty views at SS, TT and FF, each written in a session of one
  corner. Its leakage recovery, as an ECO on the closed database with its own sign-off configuration, passed on the
  tile of b707704 (txdfe_tile_leakage-1).
* The top's hand-placed clock tree (trunk, tile H-tree and register H-tree, balanced to the tile flops' mean), now with
  every clock gate among its registers and repeated feeds to far branches.
* Leakage recovery at both levels as an ECO on the closed database, with its own sign-off configuration, and the
  hand-off views built from the recovered databases (runs/2026-12-23-top-eco-round4.rst).
* The top's floorplan: the west end's logic held in a placement region, each column's stage at its column, and a
  power grid that reads 1.50% and 1.58% of static drop against the top's 2.0% (on the top of b707704 with the grid
  rebuilt, txdfe_top-ir-2).
* The top of b707704 from RTL to GDS, routed clean (top-route-6), with its `signoff run` in full (txdfe_top-1).
* The top on the RTL of the column stages, signed off: SIGNOFF PASS with 29 checks in both modes at every corner
  (txdfe_top-8, recorded), after five rounds of its ECO over the whole die: setup +10.0 ps at SS, hold +6.6 ps,
  clock-pin slew 54.8 ps at TT, port skew 38.5 ps at SS, power 272.00 mW, no routing marker
  (runs/2026-12-23-top-eco-round5.rst). The third round's top signed off before (txdfe_top-6). Rebuilt from a
  clean build folder, the same database says SIGNOFF PASS again with each bump feeding only the M9 straps that its
  pad covers: static drop 1.48% on VDD and 1.46% on VSS against the top's 2.0% (txdfe_top-9, recorded,
  runs/2026-12-24-top-ir-feeds.rst). The recovered top, rebuilt on the rebuilt recovered tile
  (txdfe_tile_leakage-4), says SIGNOFF PASS with 30 checks and reads 1.45% on both rails (txdfe_top_leakage-3,
  recorded), with every other figure of txdfe_top_leakage-2.
* Our own checks: scan shift simulation of every chain, the four-state reset check in Icarus, flat timing, insertion
  delay and skew, Vt mix and leakage before and after recovery, and utilization, each shown failing on a bad input.
* The integration notes (doc/integration.rst) and the model's hand-off note (model/README.rst).

Open (signoff/pending lists each miss with its figure):

* The top's ECO runs five rounds over the whole die, and the signed-off database was made round by round on one
  copy of top-route-12 as the scripts changed (the records name each round's commit). The fourth round
  (flow/scripts/top_tap_trim.tcl) takes out the tap padding that the later rounds' slew repeaters made needless, and
  brought the insertion over both levels from 591.2 to 580.9 ps, but its route sent two short west-end nets round
  tile 0 (449.8 and 436.6 um for 37 um), whose far ends then saw 0.92 and 0.82 ns of slew (txdfe_top-7). The fifth
  round (flow/scripts/top_detour.tcl) routes such nets again inside their pins' box (46.6 and 41.6 um on
  eco-route-13), and as every round it put a repeater on the clock pins over the flow's slew limit at TT. The one it
  found was tile 0's clk pin, which had lost its only delay buffer to the tap trim; the repeater made that tap the
  latest, and the insertion reads 589.9 ps, 0.1 ps inside the limit. A tap trim that keeps each pin within the slew
  limit, or a sixth round that trims the other taps round tile 0, was not run. The release build
  (`make signoff` at 04b6ead, runs/2026-12-23-release-build.rst) repeats tile-route-4 and top-route-12 exactly
  (143,957 and 633,125 um of wire), and its two tile runs say SIGNOFF PASS at the release bars. Its top rounds run
  the committed scripts at once, whereas the signed-off top was made round by round as the scripts changed. All
  five rounds made the record's edits by count and routed with the record's passes. Its recovered top says SIGNOFF
  PASS; its closed top fails levels and record because make streamed the tile's GDS again after the tile's runs.
  Since commit 25c1cdf the flow's finish runs only inside each level's first ECO rule, so the GDS is streamed once
  per routed database (tile-route-6 and txdfe_tile-11, runs/2026-12-25-gds-stream-once.rst); the release build has
  not been run again.
* The top's detailed route on the region floorplan did not converge (top-route-8: 210 violations after ten passes in
  3 h 47 min). Its markers lie where the west end's logic is legalised, not over the new grid's M6 straps: every
  legalisation took the 3,229 cells round the region into it and packed its edges to full 5 um bins. With the region
  taking only its own cells, top-route-12's first two passes left 8,305 and 1,586 violations against top-route-9's
  13,096 and 3,853 on the old rule (runs/2026-12-22-top-route-12.rst).
* Radio 1's coefficient write data crosses the die from `u_cross.command_held` to the register beside SRAM 1, now
  with no logic on the way, and the top SDC gives it two cycles of setup: the access registers load three cycles
  after the held command, which the configuration-timing bench checks at every load of either radio (a claim of four
  fails there). Read so, the worst setup on top-route-7's global route is -1.06 ps at SS (-19.0 ps in one cycle). Holding radio
  1's loader and SRAM wrapper in the east end, as the plan wants, needs a register stage on their answers to the APB
  crossing and on the NCO words into the loader: with them in the east end those paths missed by up to 173 ps at
  placement (runs/2026-12-22-top-regions-trial.rst).
* The top's ECO routes its edits with the detailed router free over the whole die (``TOP_ECO_ROUTE = whole``) and
  replaces the routed database only when the router leaves no marker. Each of its three runs on top-route-12 did so in
  45 to 59 minutes on 11 to 14 threads, where the bounded route, which holds all other wiring, had failed its check
  (eco-route-5 and eco-route-6). It now runs in rounds on the previous round's extraction: clock-pin slew from a TT
  session (flow/scripts/top_clock_slew_list.tcl, flow/scripts/top_clock_slew.tcl), the port window
  (flow/scripts/top_port_window.tcl), the tile taps, then repair. The flow's hold sessions at global route read the
  port strip's short data paths about 26 ps slower than extracted (the nets' capacitance 1.8 times as much), which is
  why hold there is repaired on the extraction.
* The top's clock tree as routed. On eco-route-13 the taps lie 21.3 ps apart against 20 and the top's tree reads
  344.9 ps at SS against its 330 ps share; the port strips, loaders and column stages lie up to 44.2, 36.5 and
  49.1 ps from the tile flops' mean against 30. Every one of these budgets passes at FF. After the tap trim alone
  (eco-route-11) the taps were 10.9 ps apart and the tree 334.5 ps; before it the third round's tap padding and the
  slew repeaters had moved the taps to 348.8 ps (eco-route-10).
* The tile's own tree at SS: 248.6 ps against its 230 ps share and 40.7 ps of skew against 40 (txdfe_tile-6).
  The tile rebuilt from a clean build folder (tile-route-3) repeats tile-route-2's routing pass for pass, and its
  abstract's slow session reads the tree at 211.5 to 254.3 ps, mean 238.0 ps.
* Leakage recovery runs on the closed databases as an ECO stage of its own at each level (`make tile-leakage`,
  `make top-leakage`), with its own sign-off configuration. Both recovered levels are signed off on the tile of
  tile-route-4 and the top of eco-route-13 (txdfe_tile_leakage-3, txdfe_top_leakage-2), and before on the top of
  eco-route-10 (txdfe_top_leakage-1). txdfe_tile_leakage-3 is not recorded; its figures equal the recorded
  txdfe_tile_leakage-2.

## RTL freeze

The RTL is frozen as it stands at commit cf0e346, its last change (the DAC strip without a reset), and the freeze is
declared with this first pass to GDS. From now on an RTL change needs a reason from a report, a review finding or a
failing test, given in a run record.

Changes after the freeze, each with its reason:

* The coefficient SRAM's write-data register (``txdfe_coef_ram``) now loads only in its radio's grant cycle, the one
  cycle whose data the SRAM writes. Before, both radios' registers held the same APB data every cycle, synthesis
  merged them into one set, and that set drove the SRAMs at both ends of the die: flat timing missed setup by
  143.8 ps on ``g_radio[1].u_coef_ram.ram_write_data`` to radio 0's SRAM (runs/2026-12-21-top-route-4.rst, section
  Checks on this database). The top's function checks (lock, design, bench, coverage, mutants and goals) pass on the
  changed RTL. The tile's RTL is unchanged.
* For the misses of the routed top (runs/2026-12-21-top-route-6.rst, sections Flat timing on the routed top and What
  is left), both levels changed:

  * Each of the eight tile columns has its own register stage (``g_column[c].u_column_stage``) for the synchronised
    reset, the configuration beats and the swap of its two tiles, to be placed in the middle channel at its column.
    It replaces the second stage of each radio's bus (``u_cfg_pipe``) and, for the tiles, the reset register
    ``u_reset.tile_rst_n``, which is now ``u_reset.clk_rst_n`` for the loaders, status and crossing alone. No cycle
    count changes. The copies have the same inputs as each other, and their reset registers the same as
    ``u_reset.clk_rst_n``, so these registers carry a keep attribute, without which synthesis merges them back into
    one.
  * The tile registers ``cfg_swap`` and ``cfg_swap_nco`` on entry, as the interface requires of every input, and the
    loader issues the swap one cycle earlier, so it still acts with the strobe of port cycle P + 16.
  * The SRAM wrapper registers an APB access (pulse, address and write data) on entry before any logic, on its
    radio's own gated clock, and the write-data register drives the macro. An APB access of the SRAM takes one
    cycle more.
  * The tile's ``cfg_data`` is 48 bits, the widest beat, and the ``[[allow]]`` entry for its unread bits is gone.
    The SRAM stays 64 bits wide.

  The model's checks, the golden vectors on the tile and the top's function checks (lock, design, bench, coverage and
  mutants) pass on the changed RTL, with the bench's figures unchanged (3,200 MS/s, latency 17 cycles, spread 0). A
  reader who had no part in the change worked its cases through and found no functional fault (doc/design_review.rst,
  R17 to R21). The tile is signed off on it (txdfe_tile-6), and the top is routed on it
  (top-route-12).
* The loaders' and the status block's reset registers carry a keep attribute. Synthesis had merged the three into one
  flop, and with radio 1's loader held at the east end in a placement trial, that flop reset radio 0's loader across
  the die, arriving at 1,713.7 ps at SS (runs/2026-12-22-top-regions-trial.rst).

## Tools

The project needs these installed tools, used where they lie:

* `signoff` (1.6d), the project's sign-off command. Only its verdict SIGNOFF PASS counts as signed off.
* OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA and Yosys with its slang front end.
* Verilator 5 for the testbench, the vector replay and the scan shift simulation, and Icarus Verilog for the
  four-state reset check.
* Python 3 with NumPy for the reference model and the filter generator.

## Test command

```
make ci
```

`make ci` is what continuous integration runs (`.ci/run` installs the packages first). It runs the model's own checks
and the filter's mask check (and shows both failing on a bad input), replays the model's golden vectors on the tile's
RTL, runs `signoff run --only lock,design,bench` at both levels and coverage and mutants at the top, shows the bench
failing on each of its three goal checks (`make bench-limits-fail`), runs the five directed configuration-timing runs
(`make config-timing`), checks the saved start state of the stages that rewrite their inputs on small files and shows
that check failing on a copy of the script that never puts them back (`make stage-state-check stage-state-check-fails`),
takes the tile through global placement in its CI variant, holds it to the floorplan and scan targets, and runs `signoff
run --early` on the placed tile and on the top's synthesized netlist. The goals item is left to the full sign-off run:
the locked limits bound each level's die area, which only a run on the final database measures, and `--only goals`
without it is an error. In CI the bench holds its three goals itself (rate at least 3,200 MS/s on every chain, latency
at most 24 cycles, spread 0), and fails the bench item when one is missed.

On a clean clone with an empty HOME, `.ci/run` passed in 22 minutes 21 seconds at commit 9f3efad (8 cores for the flow
and 6 for signoff, side by side), in 68 minutes at commit b707704, which changed the top's RTL, run at the lowest
priority beside a 14-thread routing run, in 16 minutes 50 seconds at commit 03dd34c, and in 23 minutes 6 seconds at
commit ab8676c (the RTL of the column stages, the top's new flow scripts and the leakage recovery), on a machine that
other runs kept at a load of 13 to 20; later commits change documents, run records and the leakage configuration's
targets, which CI does not read. At commit 89b2c42 (saved start states and stage stamps in the flow) it passed in 8
minutes 30 seconds beside an 8-thread tile build.

Other targets:

* `make` builds both levels to GDS, closes them with their ECO stages, recovers their leakage, and collects the
  hand-off views of the recovered levels in build/flow/views (`make views`): GDS, LEF, Liberty at SS, TT and FF, the
  netlist, the SPEF under each corner's name, the SDC of each mode, the Vt report and a SHA256SUMS file.
  `make views-collect` writes the folder from recovered databases that already exist.
* `make signoff` rebuilds both levels from the checkout to GDS, runs `signoff run` on the closed and the recovered
  tile and then on the closed and the recovered top (signoff/txdfe_tile.toml, txdfe_tile_leakage.toml,
  txdfe_top.toml, txdfe_top_leakage.toml), in every mode and corner, then our own checks on the recovered databases
  (`make own-checks`), and fails unless all four runs say SIGNOFF PASS and every check passes. The tile is built and
  recovered first; its two runs then go beside the top's flow (`TILE_SIGNOFF_CORES` each), and the top's two runs
  beside each other (`SIGNOFF_CORES` each). It takes about ten hours with the top's flow on 11 cores, most of it in
  the top's five ECO rounds; `TILE_NUM_CORES` sets the tile's own count, since a route repeats exactly only at a
  fixed count and the signed-off tile was built on 8. `make -k` shows every result. `make signoff SIGNOFF_FLAGS=--release` applies the release bars to every
  run; a release run compares its figures with runs/signoff.csv and cannot write them (`--record` with `--release`
  is refused), so the record is written by a run of its own.
* A build stopped part way resumes with the same target. Each stage target tags what the build wrote with the
  digest of the flow's inputs (flow/scripts/stage_stamps.py), so a new checkout of the same inputs takes the build
  folder as current. The stages that rewrite their inputs in place, the top's hold sessions and each ECO round, save
  those files when they first start and put them back when they run again (flow/scripts/stage_state.py), so a round
  stopped part way, or run again after a change to its scripts, starts from the files it first found; in a build
  folder made before commit 08a48fd such a stage stops instead, since its files are its own output. The flow's
  finish runs only inside each level's first ECO rule, so each GDS is streamed once per routed database
  (runs/2026-12-25-gds-stream-once.rst, runs/2026-12-25-resumed-builds.rst).
* `make tile-leakage` recovers leakage on the closed tile (variant `leak`, from `LEAK_SOURCE`; each corner's
  parasitics link to the flow's own extraction, which equals sign-off's), `make top-leakage` does the same at the top
  on the recovered tile, and `make vt-report` gives each level's and the whole block's Vt mix and TT leakage before
  and after.
* `make tile` and `make top` (each level through placement), `make tile-sizing` (the notch section count),
  `make model-check`, `make tile-vectors`, `make scan-checks`, `make sta-checks`.

## Documents

* doc/plan.rst: the implementation plan, which is the specification with its formats, latency, floorplan, clocking
  and budgets.
* doc/interface.rst: ports, configuration bus, register map and the outcome of every case where requests meet.
* doc/design_review.rst: the review findings and what covers each.
* doc/integration.rst: integration notes for the chip, with pin places, clock insertion at the ports, port budgets,
  resets, coefficient loading, scan chains, supplies and bumps, the views and their corners, and what is open.
* model/README.rst: the reference model, how to run it and how to replay its golden vectors on the tile.
* runs/: the table of runs (runs.csv), a record of each run that decided something, and layout pictures.
