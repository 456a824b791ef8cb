run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit_or_state,note
2026-12-20-tile-floorplan-1,2026-12-20,txdfe_tile,floorplan,,,,,,5250,37162,rtl 17:05 uncommitted,PDN-0179 with 0.12 um M4 straps; one-track M4 straps build
2026-12-20-tile-place-1,2026-12-20,txdfe_tile,3_place,8.4,0.0,0.8,,,5194,35877,rtl 17:05 uncommitted,ideal clocks; RVT first; scan stitched 2 chains
2026-12-20-notch-sizing,2026-12-20,txdfe_tile,1_synth,,,,,,5134,39057,bd01104,NOTCH_SECTIONS 1 kept; 2 gives 53523 cells 6839 um2
2026-12-20-top-place-1,2026-12-20,txdfe_top,3_place,-45.2,-1915.3,-3.4,,,2695,17993,rtl 17:05 uncommitted,tile views from tile 3_place; reset register merged across units
2026-12-20-top-place-hier,2026-12-20,txdfe_top,3_place,-21.3,-254.2,-6.1,,,2740,18124,rtl 17:05 uncommitted,SYNTH_HIERARCHICAL=1 experiment; kept flat
2026-12-20-ci-flow-1,2026-12-20,txdfe_tile,3_place,-78.6,-3966.0,-10.3,,,,,rtl 17:05 uncommitted,ci variant without timing-driven placement; 19 min on 4 cores; all checks pass
2026-12-20-tile-place-2,2026-12-20,txdfe_tile,3_place,54.7,0.0,1.0,,,5345,37311,902b6d1,ideal clocks; scan ports buffered; run of record
2026-12-20-top-place-2,2026-12-20,txdfe_top,3_place,-79.0,-4424.9,-0.3,,,2712,17915,902b6d1,merged reset register drives 1344 DAC resets; misses -47 ps
2026-12-20-top-place-3,2026-12-20,txdfe_top,3_place,-40.9,-55.0,0.5,,,2558,16310,cf0e346,DAC strip without reset; two DAC port paths miss; run of record
2026-12-20-ci-flow-2,2026-12-20,txdfe_tile,3_place,-109.7,,1.9,,,,,cf0e346,ci variant; 16 min on 4 cores; all checks pass incl. top floorplan
2026-12-20-tile-route-trial,2026-12-20,txdfe_tile,5_route,40.0,0.0,-23.6,0,0,,,rtl 17:05 uncommitted,trial of stock CTS and routing; clock insertion 441 ps against 230 ps budget
2026-12-20-top-place-regions,2026-12-20,txdfe_top,3_4_place_resized,,,,,,,,cf0e346,regions over the end blocks: DPL-0036 on 366 cells outside the groups; dropped
2026-12-20-tile-cts-1,2026-12-20,txdfe_tile,4_cts,17.8,0.0,38.6,,,,,cf0e346,SLVT BUFx4-12f tree with M5 wire model; insertion 298 ps mean at placement estimate; kept
2026-12-20-tile-cts-2,2026-12-20,txdfe_tile,4_cts,11.4,0.0,37.0,,,,,cf0e346,BUFx12f-24 SLVT and ICGx4 SLVT; insertion 296 ps mean; no gain; dropped
2026-12-21-tile-route-1,2026-12-21,txdfe_tile,6_final,,,,0,0,5693,,cf0e346,routed in 58 min on 8 cores; signoff txdfe_tile-1 fails slack -9.8 ps and 15 FF slew pins
2026-12-21-top-place-4,2026-12-21,txdfe_top,3_place,-10.9,-23.6,-0.7,,,,,cf0e346,tile views from tile-route-1; ideal clocks
2026-12-21-top-cts-1,2026-12-21,txdfe_top,4_cts,3.7,0.0,14.5,,,,,cf0e346,hand-placed trunk and H-trees; tile pins 332 ps; registers balanced to 570 ps within 8 ps
2026-12-21-top-route-1,2026-12-21,txdfe_top,5_1_grt,,,,5,,,,cf0e346,GRT-0116 after repair_design: 5 gcells overflow 1 in the middle channel; derating 25%
2026-12-21-signoff-txdfe_tile-1,2026-12-21,txdfe_tile,signoff,-9.8,-21.0,10.1,,0,5656,40316,cf0e346,SIGNOFF FAIL: structure (cfg_data 63:48 unread) slack electrical (15 FF slew pins) record; 51 min at -j4
2026-12-21-tile-eco-1,2026-12-21,txdfe_tile,7_eco,,,,,,,,cf0e346,hold margin 15 ps added 172 buffers and 989 nets to reroute; stopped on EST-0005 before writing; dropped
2026-12-21-tile-eco-2,2026-12-21,txdfe_tile,7_eco,,,,,0,,,cf0e346,4 slew buffers fix slew and setup; signoff txdfe_tile-2 fails LVS: 4 new nets open (incremental route started after repair)
2026-12-21-top-route-2,2026-12-21,txdfe_top,5_2_route,,,,0,12362,,,cf0e346,18% derating and no repair after global route; 0 overflow; detailed route left 12362 violations after iteration 0 (100 min) and 8902 at 30% of iteration 1; stopped
2026-12-21-tile-eco-3,2026-12-21,txdfe_tile,7_eco,,,,,0,,,cf0e346,incremental route started before the repair; 4 slew buffers and 76 nets rerouted clean; signoff --only lvs passes; full run txdfe_tile-3 under way
2026-12-21-signoff-txdfe_tile-2,2026-12-21,txdfe_tile,signoff,,,,,,,,cf0e346,on tile-eco-2; FAIL lvs (4 ECO nets open); stopped after lvs
2026-12-21-signoff-txdfe_tile-3,2026-12-21,txdfe_tile,signoff,,,,,,,,cf0e346,on tile-eco-3; slack and electrical pass but fail on their stale pending rows; stopped and run again without them
2026-12-21-signoff-txdfe_tile-4,2026-12-21,txdfe_tile,signoff,6.3,0.0,10.0,,0,5657,40320,cf0e346,SIGNOFF PASS; 26 checks; 38 min at -j6; figures recorded in runs/signoff.csv
2026-12-21-top-route-3,2026-12-21,txdfe_top,5_1_grt,,,,,,,,cf0e346,density 0.35 with location-only chains: 1481 hold buffers after the tree (942 on NCO SI hops); GRT-0116 after repair; dropped
2026-12-21-top-place-5,2026-12-21,txdfe_top,3_place,,,,,,,,cf0e346,density 0.35 and chains grouped by clock net; densest middle-channel bin 0.32 (was 0.71)
2026-12-21-top-cts-2,2026-12-21,txdfe_top,4_cts,14.7,0.0,-60.9,,,,,cf0e346,chains grouped by clock net: 96 hold buffers; hold -60.9 ps on one port register hop left to the ECO
2026-12-21-top-route-4,2026-12-21,txdfe_top,5_2_route,-13.6,-13.6,,0,0,,,cf0e346,own repair after global route (646 buffers); detailed routing clean after 7 iterations in 195 min on 12 threads
2026-12-21-tile-rebuild,2026-12-21,txdfe_tile,6_final,,,,0,0,5657,,b707704 (tile RTL of cf0e346),rebuilt from the checkout on 14 threads: routed in 35 min; ECO the same 4 slew buffers and 76 nets
2026-12-21-signoff-txdfe_tile-5,2026-12-21,txdfe_tile,signoff,6.3,0.0,10.0,,0,5657,40320,b707704 (tile RTL of cf0e346),SIGNOFF PASS; 26 checks; 40 min at -j5 beside the top's flow; every figure equal to txdfe_tile-4
2026-12-21-top-cts-3,2026-12-21,txdfe_top,4_cts,4.5,,15.0,,,,,b707704,write data per radio; 237 delay buffers; 2332 hold buffers on modem port registers (worst -70.5 ps before)
2026-12-21-top-route-5,2026-12-21,txdfe_top,5_2_route,-42.7,-64.4,-33.4,0,,,,b707704,GRT repair 59 buffers (figures on GRT parasitics); flat on estimates setup -257.3 (reset to tile 14) hold +33.3 SS +8.9 FF; DRT 8620/1292/714/42 then 5 at 90% of pass 5 (no final DRC count); no fill or GDS
2026-12-21-top-route-6,2026-12-21,txdfe_top,6_final,-75.5,-141.5,-21.0,0,0,,20574,b707704,detailed routing from top-route-5's global route on 14 threads: clean after 5 passes in 158 min (8620/1292/714/42/0); fill and GDS; figures from the flow's final report
2026-12-21-top-eco-1,2026-12-21,txdfe_top,7_eco,,,,,,,,b707704,repair 57 slew buffers and 2 Vt swaps and 69 hold buffers; 275 nets to reroute; router at 10% of its first pass after 41 min on 3 threads (482 violations); stopped with the routed database unchanged
2026-12-21-signoff-txdfe_top-1,2026-12-21,txdfe_top,signoff,-75.4,,-38.0,,0,3056,20574,b707704,SIGNOFF FAIL: 23 passed; fail slack electrical clocks ir equiv rtl; record in error (run without --record); drc on 452 of 2256 windows; 78 min at -j12
2026-12-21-signoff-txdfe_top-1b,2026-12-21,txdfe_top,signoff,,,,,,,,b707704 with 626a802,--only equiv rtl on the same database with the tiles' scan_in pins under [[inserted]]: both pass
2026-12-21-signoff-txdfe_top-1c,2026-12-21,txdfe_top,signoff,,,,,,,,b707704 with 626a802,--only gatesim on the same database with the same configuration: 20 of 20 pass
2026-12-22-signoff-txdfe_tile-ir,2026-12-22,txdfe_tile,signoff,,,,,,,,b707704 (tile of txdfe_tile-5),--only ir on the signed-off tile: 0.23% on VDD and 0.26% on VSS against 1.0%
2026-12-22-signoff-txdfe_top-ir-1,2026-12-22,txdfe_top,signoff,,,,,,,,top-route-6 (b707704) with its grid rebuilt by top_pdn.tcl,--only ir: not a result; each tile counted 0 mW because no tile run lay in the build folder
2026-12-22-signoff-txdfe_top-ir-2,2026-12-22,txdfe_top,signoff,,,,,,,,top-route-6 (b707704) with its grid rebuilt by top_pdn.tcl,--only ir: 1.50% on VDD at tile 8 and 1.58% on VSS at tile 9 against 2.0%; the pending row's item fails as nothing fails under it
2026-12-22-signoff-txdfe_top-ir-3,2026-12-22,txdfe_top,signoff,,,,,,,,top-route-6 (b707704) with its grid rebuilt by top_pdn.tcl,--only routing grid: grid passes; routing fails on 169 markers between new M6 straps over the tiles and signal wires of 109 nets (not rerouted)
2026-12-22-top-regions-trial,2026-12-22,txdfe_top,4_1_cts,,,,,,,,b707704 with 71a6ea7,end logic and column stages in regions; placement passed after groups/reach/snapping; tree balanced within -7.9 ps (109 delay buffers) once gates stood among their registers; post-tree repair -308.8 ps from a merged loader reset register (keep added in 7f93cc9); stopped
2026-12-22-top-grt-balance-trial,2026-12-22,txdfe_top,5_1_grt,,,,,,,,b707704 (top-route-5 global route),taps 354.4 to 369.1 ps at global route against 51.9 ps spread routed; three padding rounds moved all taps later without closing it; not kept
2026-12-22-top-clock-layers-trial,2026-12-22,txdfe_top,5_1_grt,,,,,,,,b707704 (top-route-5 tree),non-leaf clock nets on M6-M7 only: global route still removing overflow after 14 extra iterations (15 min); stopped
2026-12-22-top-hold-corner-trial,2026-12-22,txdfe_top,5_1_grt,,,-33.4,,,,,b707704 (top-route-5 global route),hold repaired in a fast-only session against sign-off's reference: -33.43 to +9.88 ps with 327 hold buffers
2026-12-22-tile-leakage-2,2026-12-22,txdfe_tile,7_leakage,7.0,0.0,10.0,,0,5657,40320,dcf871b with the leakage recovery uncommitted,7646 Vt swaps on the closed tile of txdfe_tile-5 (SLVT 7860 to 1741 and RVT 30307 to 35287 of 40320); TT leakage 98.2 to 41.3 uW; same swaps as tile-leakage-1; slack from txdfe_tile_leakage-1
2026-12-22-signoff-txdfe_tile_leakage-1,2026-12-22,txdfe_tile,signoff,7.0,,10.0,,0,5657,40320,dcf871b with the leakage recovery uncommitted,SIGNOFF PASS: 28 passed; frozen 7646 cells resized and none moved; power 14.69 mW and leakage 0.044 mW on the workload; 50 min at -j4
2026-12-22-top-leakage-trial,2026-12-22,txdfe_top,7_leakage,-75.4,,-23.9,,,,20574,dcf871b with the leakage recovery uncommitted,trial on the routed top of txdfe_top-1 with the recovered tile's views: 6127 Vt swaps (SLVT 2354 to 967); TT leakage 305.6 to 288.9 uW; slack from the script's own timing; no sign-off run
2026-12-22-tile-route-2,2026-12-22,txdfe_tile,6_final,6.2,0.0,5.6,0,0,5654,,tile RTL of 92336ca,rebuilt on the column-stage RTL: 98.55 um square; detailed routing clean in 6 passes (10959/1296/836/23/3/3/0) in 81 min on 8 threads; ECO found nothing to repair; flow's final report
2026-12-22-signoff-txdfe_tile-6,2026-12-22,txdfe_tile,signoff,6.2,,9.9,,0,5617,38473,tile RTL of 92336ca,SIGNOFF PASS: 27 passed (goals with die area 9712.1 um2 included); power 14.98 mW; recorded; 39 min at -j6
2026-12-22-top-r2early,2026-12-22,txdfe_top,5_1_grt,-739.6,,,0,,,,7f93cc9 (tile views from the tile's tree stage),column stages as global-placement groups held the placer 31 min (stopped); then radio 1's loader and wrapper in the east end: -173 ps at placement on three return paths; trial
2026-12-22-top-route-7,2026-12-22,txdfe_top,5_1_grt,-19.0,,10.0,0,,160491,12905,RTL of 7f93cc9 with flow of 3bc5bc5 and ab8676c,placement with the west region and column stages; tree within +8.0 ps (207 delay buffers); global route 651738 um without overflow; hold by corner slow/typ/fast +38.0/+22.9/+10.0 ps; setup -19.0 ps on radio 1's write data; global-route estimates
2026-12-22-signoff-txdfe_top-early-r2,2026-12-22,txdfe_top,signoff,,,,,,,,top-route-7's global route,--early: lock placement exceptions constrained sdc pass (23134 timed endpoints); --only ir cannot run before detailed routing (extraction found no routed net)
2026-12-22-tile-leakage-r2,2026-12-22,txdfe_tile,7_leakage,6.2,,9.9,,,5617,39977,tile RTL of 92336ca with ab8676c's scripts,recovery on the rebuilt tile (txdfe_tile-6): 5379 cells changed; 355 taken back in the check; 35 min on 4 threads
2026-12-22-signoff-txdfe_tile_leakage-2,2026-12-22,txdfe_tile,signoff,6.2,,9.9,,0,5617,38473,tile RTL of 92336ca with d25a454's targets,SIGNOFF PASS: 28 passed; goals 5 of 5 (power 14.72 mW below 14.97; leakage 0.049 mW below 0.089; setup and hold no worse); Vt 15.8% to 5.7% SLVT and 84.05 to 46.17 uW at TT; recorded; 29 min at -j10
2026-12-22-eco-route-1,2026-12-22,txdfe_top,7_eco,,,,,23,,,4a55472 uncommitted,bounded ECO route of top-eco-1's edit (275 nets) on a copy of top-route-6; held nets in a violation kept routed; 85 min in 4 rounds on 8 threads; 3 shorts left over pins; 23 held nets released (5 clock); check FAIL (23 new checker markers)
2026-12-22-eco-route-2,2026-12-22,txdfe_top,7_eco,,,,,21,,,4a55472 uncommitted,as eco-route-1 with held nets over pins released; 83 min in 4 rounds; 0 router violations; 26 released (5 clock); check PASS (21 new markers of classes the routed top has)
2026-12-22-eco-route-3,2026-12-22,txdfe_top,7_eco,,,,,29,,,4a55472 uncommitted,as eco-route-2 with clock and rule nets always held; 61 min in 4 rounds; 20 released (0 clock); check PASS (29 new markers); its database shows the checks failing on an open a short and an altered net
2026-12-22-eco-route-4,2026-12-22,txdfe_top,7_eco,,,,,25,,,4a55472 uncommitted,script as in flow/scripts: as eco-route-3 with a stop when a round gains nothing; 51 min in 3 rounds on 8 threads at load 7 to 29; 18 released (0 clock); 22147 held nets equal to top-route-6; 0 open; check PASS in 12 min (25 new checker markers: 21 corner spacing; 0 of a new class)
2026-12-22-top-route-8,2026-12-22,txdfe_top,5_2_route,,,,0,210,,,RTL of 7f93cc9 with 24a9dbd's SDC,detailed routing from top-route-7's global route on 12 threads: 12329/3760/3038/842/695/539/411/308/296/210 violations after passes 0 to 9 (3 h 47 min); pass 10 running at the last reading; the build machine was replaced after it and nothing was kept
2026-12-22-tile-route-3,2026-12-22,txdfe_tile,6_final,6.2,0.0,5.6,0,0,,,5211a3f (tile RTL of 92336ca),rebuild of the tile from a clean build folder on a replaced machine (variant r3; 8 threads; no other runs): synthesis to abstracts in 42 min; detailed routing 10959/1296/836/23/3/3/0 in 21 min and 143957 um: the passes and wire of tile-route-2 to the violation and the micron; ECO found nothing; mean clock insertion 238.0 ps (211.5 to 254.3) from the abstract's slow session
2026-12-22-signoff-txdfe_tile-7,2026-12-22,txdfe_tile,signoff,6.2,,9.9,,0,5617,38473,5211a3f (tile of tile-route-3),SIGNOFF PASS: 27 passed on the tile rebuilt from a clean build folder; the 15 recorded figures equal those of txdfe_tile-6 (runs/signoff.csv unchanged); 12 min at -j14
2026-12-22-tile-route-4,2026-12-22,txdfe_tile,6_final,6.2,0.0,5.6,0,0,,,290dba0 (tile RTL of 92336ca),tile rebuilt on a replaced build machine (variant r3; 8 threads; no other runs): synthesis to abstracts in 42 min; detailed routing 10959/1296/836/23/3/3/0 in 23 min; mean clock insertion 238.0 ps (211.5 to 254.3): tile-route-3 repeated
2026-12-22-signoff-txdfe_tile-8,2026-12-22,txdfe_tile,signoff,6.2,,9.9,,0,5617,38473,290dba0 (tile of tile-route-4),SIGNOFF PASS: 27 passed; the 15 recorded figures equal txdfe_tile-6's (runs/signoff.csv unchanged); -j1 beside the top builds
2026-12-22-top-route-9,2026-12-22,txdfe_top,5_2_route,-66.7,,10.1,0,3853,,,290dba0,committed region floorplan rebuilt (variant r3; 7 threads): global route 651327 um after 4 extra iterations; SS setup -66.7 ps on u_status.sticky[14] (tile 14's stream_error across the die); detailed route on 8 threads 13096/3853 after passes 0 and 1 (40 min); 3042 of 3853 markers in the west end; stopped
2026-12-22-top-route-10,2026-12-22,txdfe_top,5_2_route,6.2,,10.1,0,3952,,,290dba0 with TOP_END_REGIONS=0,no end region (variant r3n; 7 threads): global route 665139 um after 19 extra iterations; SS setup +6.2 ps; detailed route on 6 threads 15846/3952 after passes 0 and 1 (56 min); 3455 of 3952 markers in the middle channel; stopped
2026-12-22-top-route-11,2026-12-22,txdfe_top,5_1_grt,8.9,,10.0,0,,,,6dbb0e0,status sticky bits free (variant r4; 6 threads): global route 657703 um after 14 extra iterations; SS setup +8.9 ps; hold +10.0/+10.1/+10.0 ps at SS/TT/FF; west region legalised to full 5 um bins (1.04); not routed
2026-12-22-top-trial-pins,2026-12-22,txdfe_top,4_cts,,,,,,,,6dbb0e0 with TOP_APB_PIN_REACH=56,APB pins within 56 um of the middle channel (variant r5; 4 threads): west end 0.57 of a 5 um bin at most after global placement and 0.93 after legalisation (3229 outside cells adopted); stopped after the tree
2026-12-22-top-trial-tall,2026-12-22,txdfe_top,4_cts,,,,,,,,6dbb0e0 with TOP_WEST_HALF_HEIGHT=200,west region at full height (variant r6; 4 threads): fullest 5 um bin 0.99 after legalisation; tree within -7.7 ps (137 delay buffers); stopped after the tree
2026-12-22-top-route-12,2026-12-22,txdfe_top,6_final,-7.5,-7.5,-17.0,0,2,,12905,cbbff9e (variant r7),region adopting only its own cells; global route 683176 um (27 extra iterations then a full route after GRT-0228); SS setup +3.7 ps and hold +10.0 ps or better by corner at global route; detailed route on 14 threads 8305/1586/1129/267/93/9/2 and 2 to pass 64 in 1 h 6 min; 633125 um; slack figures are sign-off's (txdfe_top-2p)
2026-12-22-signoff-txdfe_top-2p,2026-12-22,txdfe_top,signoff,-7.5,,-17.0,,2,,,top-route-12 before its ECO,--only timing layout at -j4 (11 min): placement grid parasitics corners constrained exceptions sdc macros power pass; IR passes 1.22% VDD 1.46% VSS (row to remove); routing fails on 2 M3 markers; slack electrical clocks open; power 271.77 mW
2026-12-22-eco-route-5,2026-12-22,txdfe_top,7_eco,,,,,538,,,11dfd60 on top-route-12,make 7_eco.done on 10 threads: tile taps 28.0 to 14.6 ps with 35 delay buffers (session estimate); repair 33 slew buffers 72 hold buffers 1 resize; bounded route of 407 nets: 122 then 439 violations in the copy over 2 rounds (26 min); check FAIL in 7 min: 538 new markers (379 middle channel 158 west end); 6_1_fill.odb left as it was
2026-12-22-signoff-txdfe_top-2,2026-12-22,txdfe_top,signoff,-7.5,,-17.0,,2,3403,12905,top-route-12 before its ECO (flow of cbbff9e),full run without --record at -j12 (44 min; drc 33 min): SIGNOFF FAIL: 25 passed (equiv rtl lvs drc ir goals levels among them); failed: routing (2 M3 markers on one net); open: slack clocks electrical record; power 271.77 mW
2026-12-22-eco-route-6,2026-12-22,txdfe_top,7_eco,,,,,5,,,ECO_REPAIR=0 on top-route-12 (flow of 8b46eb1 plus the option),route-only ECO on 10 threads (14 crashed in OpenSTA's threaded arrival search before any edit): net _01388_ of the two markers routed again with all else held; 2 rounds in 4 min releasing _00922_; check FAIL: 5 new markers (3 of a class the input has none of); 6_1_fill.odb left as it was
2026-12-23-tile-eco-r3,2026-12-23,txdfe_tile,7_eco,6.2,,9.9,,0,5617,38473,897f790 on tile-route-4 (variant r3),tile ECO stage rerun after eco.tcl changed: 0 nets to route again; views written again
2026-12-23-signoff-txdfe_tile-9,2026-12-23,txdfe_tile,signoff,6.2,,9.9,,0,5617,38473,tile of tile-eco-r3 (897f790),full run without --record at -j3 beside other runs: SIGNOFF PASS with 28 checks; figures equal txdfe_tile-8
2026-12-23-eco-route-7,2026-12-23,txdfe_top,7_eco,-71.2,,-5.7,,0,,,38b4321 on a copy of top-route-12 (variant r7e),first whole-die ECO on 12 threads: 54 slew repeaters at 55 ps SS; 17 tap buffers; 33 slew and 288 hold buffers with 8 ps margin; 1092 nets routed again; detailed route 3529/689/599/25/7/7/0 in 54 min; timing from txdfe_top-3p
2026-12-23-signoff-txdfe_top-3p,2026-12-23,txdfe_top,signoff,-71.2,,-5.7,,,,,eco-route-7,--only timing at -j4: setup -71.2 ps (SRAM 1 clock repeater and HB1xp67 wire buffers); hold -5.7 ps at FF on one modem input; 1 clock pin at 62.4 ps at TT; 12 data pins over slew
2026-12-23-eco-route-8,2026-12-23,txdfe_top,7_eco,1.1,,-6.6,,0,,,7664b45 on a copy of top-route-12 (variant r7f),whole-die ECO on 11 threads: 60 TT pins over 56 ps and 21 repeaters; 18 tap buffers (27.0 to 17.6 ps session); 33 slew and 287 hold buffers with 8 ps margin; 1019 nets; detailed route 3023/664/575/9/0 in 59 min; flow final report setup +1.11 ps and no violation
2026-12-23-signoff-txdfe_top-4p,2026-12-23,txdfe_top,signoff,1.1,,-6.6,,,,,eco-route-8,--only timing at -j10: setup +1.1 ps; hold -5.4/-4.2/-6.6 ps at SS/TT/FF on mdm_sample[349]; clock-pin slew and electrical pass; port skew 47.0 ps against 46.9 at SS on three DAC registers
2026-12-23-eco-route-9,2026-12-23,txdfe_top,7_eco_2,-9.7,-10.1,6.4,,0,,,9fe24aa second round on eco-route-8 (variant r7f),whole-die ECO on 14 threads: 1 TT pin and 1 repeater; DAC repeater resized to BUFx12f (port window); taps 19.6 ps left alone; 2 slew buffers 1 resize 52 hold buffers with 15 ps margin; 295 nets; detailed route 1363/374/356/0 in 45 min; timing from txdfe_top-5p
2026-12-23-signoff-txdfe_top-5p,2026-12-23,txdfe_top,signoff,-9.7,,6.4,,,,,eco-route-9,--only timing at -j14: setup -9.7 ps on 2 endpoints (radio 1 read_data[20] to u_cross.answer[20] behind a 142 ps HB4xp67 hold buffer); hold +6.4 ps; clocks (clock-pin slew and port skew) and electrical pass
2026-12-23-signoff-txdfe_top-5,2026-12-23,txdfe_top,signoff,-9.7,-10.1,6.4,,0,3447,12905,eco-route-9 (9fe24aa),full run without --record at -j8 beside eco-route-10: SIGNOFF OPEN with 28 passed (routing drc lvs equiv rtl ir clocks electrical power goals among them); open: slack (setup -9.7 ps) and record; IR 1.22% VDD 1.46% VSS; clock-pin slew 54.7 ps at TT; port skew 38.2 ps at SS; power 271.96 mW
2026-12-23-flat-timing-txdfe_top-5,2026-12-23,txdfe_top,flat,-9.7,-10.1,37.8,,,,,txdfe_top-5 (eco-route-9) with txdfe_tile-8,make flat-timing slow session only (15 min on 2 threads): setup -9.7 ps; hold +37.8 ps; insertion 586.6 ps skew 77.7 ps; top tree 344.3 ps with 19.7 ps between tiles; tile trees to 245.9 ps; port strips 46.9 ps loaders 39.0 ps column stages 51.8 ps from the tile flops' mean; FAIL
2026-12-23-eco-route-10,2026-12-23,txdfe_top,7_eco_3,9.9,0,6.3,,0,,,cfe1675 third round on a copy of eco-route-9 (variant r7g),whole-die ECO on 7 threads beside sign-off and CI: HB4xp67 barred; setup repair -9.7 to +8.1 ps (session) with 3 Vt swaps; 3 hold buffers with 15 ps margin; taps 20.8 to 13.0 ps with 11 delay buffers (session); 68 nets; detailed route 541/283/265/2/2/0 in 1 h 40 min; timing from txdfe_top-6p
2026-12-23-signoff-txdfe_top-6p,2026-12-23,txdfe_top,signoff,9.9,,6.3,,,,,eco-route-10,--only timing at -j14: setup +9.9 ps; hold +6.3 ps; clock-pin slew 54.7 ps at TT; port skew 38.2 ps at SS; electrical pass; only the stale pending slack row fails
2026-12-23-signoff-txdfe_top-6,2026-12-23,txdfe_top,signoff,9.9,0,6.3,,0,3448,12905,eco-route-10 (cfe1675),full run with --record at -j14 (31 min): SIGNOFF PASS with 29 checks (drc lvs equiv rtl routing ir clocks electrical slack power goals levels among them); figures written to runs/signoff.csv; IR 1.22% VDD 1.46% VSS; power 272.0 mW
2026-12-23-flat-timing-txdfe_top-6,2026-12-23,txdfe_top,flat,6.2,0,10.4,,,,,txdfe_top-6 (eco-route-10) with txdfe_tile-8,make -k flat-timing on 6 threads (7 min a corner): setup +6.2 ps SS +250.4 ps FF; hold +39.2 ps SS +10.4 ps FF; insertion 591.2 ps against 590 and skew 82.3 ps at SS; top tree 348.8 ps with taps 10.3 ps apart; strips 56.2 loaders 48.3 column stages 61.1 ps from the tile mean at SS; FAIL on the clock budgets
2026-12-23-make-signoff-clean-start,2026-12-23,both,signoff,,,,,,,,379295f,make signoff on a clean clone at 8 threads: stopped after 10 min in the tile's synthesis to free cores and because the Makefile then gained the fourth ECO round; no result
2026-12-23-tile-leakage-r3,2026-12-23,txdfe_tile,7_leakage,6.25,,9.87,,,5617,39977,379295f on tile-route-4 (variant r3),make tile-leakage on 4 threads (18 min) with txdfe_tile-8's parasitics: 5379 cells changed and 355 taken back; SLVT 6302 to 2283; same swaps as tile-leakage-r2
2026-12-23-signoff-txdfe_tile_leakage-3,2026-12-23,txdfe_tile,signoff,6.2,,9.9,,0,5617,38473,tile-leakage-r3,full run at -j6 (13 min) without --record: SIGNOFF PASS with 29 checks (frozen goals record among them); figures equal txdfe_tile_leakage-2's
2026-12-23-scan-checks-r7g,2026-12-23,txdfe_top,scan,,,,,,,,eco-route-10 with tile-route-4,make -k scan-checks (11 min): tile 2 chains and top 18 chains of 71708 flops shift every bit; four-state reset passes at both levels; both fail cases fail as they should
2026-12-23-eco-route-11-try1,2026-12-23,txdfe_top,7_eco_4,,,,,,,,86d75d0 on eco-route-10,fourth ECO round (tap trim): 16 delay buffers removed; stopped in the first hold iteration on GRT-0232 in the incremental global route's update before any route
2026-12-23-eco-route-11,2026-12-23,txdfe_top,7_eco_4,,,,,0,3462,12905,0e58437 on eco-route-10 (variant r7h),fourth ECO round with -allow_congestion on the incremental route at 8 threads (1 h 44 min): 16 tap delay buffers removed; 23 hold buffers; 455 nets routed again; detailed route 946/402/361/74/19/9/3/3/0
2026-12-23-signoff-txdfe_top-7,2026-12-23,txdfe_top,signoff,9.8,,6.2,,0,3462,12905,eco-route-11 (0e58437),full run at -j10 (33 min) not recorded: SIGNOFF FAIL on electrical alone (28 passed): two west-end pins at 0.92 and 0.82 ns of slew after a 47 fF detour of the detailed route; power 271.99 mW
2026-12-23-flat-timing-txdfe_top-7,2026-12-23,txdfe_top,flat,6.2,0,8.0,,,,,txdfe_top-7 (eco-route-11) with txdfe_tile-8,make -k flat-timing on 6 threads (9 min): setup +6.2 ps SS; hold +35.1 ps SS +8.0 ps FF; insertion 580.9 ps and skew 72.1 ps at SS (414.2 and 58.8 at FF); top tree 334.5 ps with taps 10.9 ps apart; tile trees to 250.3 ps; strips 43.7 loaders 36.0 column stages 48.6 ps from the tile mean at SS; every clock budget passes at FF
2026-12-23-top-leakage-r7g,2026-12-23,txdfe_top,7_leakage,9.88,,9.16,,,,22731,5f1789d on eco-route-10 (variant leak_r7g),make top-leakage stage on 4 threads (9 min) on the recovered tile's views: 6809 cells changed and 8 taken back; SLVT 2233 to 860
2026-12-23-signoff-txdfe_top_leakage-r7g,2026-12-23,txdfe_top,signoff,9.9,,9.7,,0,3448,12905,top-leakage-r7g with tile-leakage-r3,full run at -j6 without --record: 30 passed (frozen goals levels lvs drc ir among them); failed only record (no row yet); power 267.84 mW
2026-12-23-vt-report-r7g,2026-12-23,both,vt,,,,,,,,tile-leakage-r3 and top-leakage-r7g,make vt-report: tile SLVT 15.8 to 5.7% and 84.05 to 46.17 uW; top 9.8 to 3.8% and 304.97 to 287.23 uW; block 15.6 to 5.6% and 1.650 to 1.026 mW at TT; PASS
2026-12-23-views-r7g,2026-12-23,both,views,,,,,,,,be10a2f on tile-leakage-r3 and top-leakage-r7g,make views-collect (2 min): GDS LEF Liberty at SS TT FF netlist SPEF and mode SDC of both levels with the Vt report and SHA256SUMS in build/flow/views
2026-12-23-top-leakage-r7h,2026-12-23,txdfe_top,7_leakage,,,,,,,22731,5f1789d on eco-route-11 (variant leak),make top-leakage stage (8 min): 6808 cells changed and 10 taken back; not signed off since eco-route-11 fails electrical
2026-12-23-signoff-txdfe_top_leakage-1,2026-12-23,txdfe_top,signoff,9.9,,9.7,,0,3448,12905,top-leakage-r7g with tile-leakage-r3 (goals of this commit),full run with --record at -j6 (55 min): SIGNOFF PASS with 30 checks (frozen goals levels drc lvs ir among them); goals power 267.84 mW below 271.99 and leakage 0.291 mW below 0.312 with setup and hold no worse than txdfe_top-6; figures written to runs/signoff.csv
2026-12-23-eco-route-12,2026-12-23,txdfe_top,7_eco_5,,,,,0,,12905,b3f6f6d on eco-route-11 (variant r7i),fifth ECO round at 8 threads (1 h 14 min): repair found 13 slew violations and resized one driver; 11 nets routed again; detailed route 515/265/252/10/0; the two detoured nets kept their wires of 42 and 47 fF
2026-12-23-signoff-txdfe_top-8p,2026-12-23,txdfe_top,signoff,,,,,,,,eco-route-12,--only electrical slack at -j6 (1 min): slack passes; electrical fails on the same two pins at 0.95 and 0.82 ns of slew (215 ps at the driver and 948 ps at the far end of a 47 fF wire)
2026-12-23-eco-route-13,2026-12-23,txdfe_top,7_eco_5,10.0,0,6.6,,0,3462,12905,f488be6 fifth round on a copy of eco-route-11 (variant r7j),whole-die ECO on 8 threads (1 h 41 min): 2 of 23766 nets detoured (net8424 449.8 um and net8434 436.6 um) routed again in their pin box to 46.6 and 41.6 um; one repeater on tile 0's clk pin for its slew at TT; 9 nets routed; detailed route 480/284/263/15/15/0
2026-12-23-signoff-txdfe_top-8,2026-12-23,txdfe_top,signoff,10.0,,6.6,,0,3462,12905,eco-route-13 (f488be6),full run with --record at -j6 (60 min): SIGNOFF PASS with 29 checks; worst slew 0.310 ns at SS; clock-pin slew 54.8 ps at TT; port skew 38.5 ps; IR 1.22% VDD 1.46% VSS; power 272.00 mW; figures written to runs/signoff.csv
2026-12-23-flat-timing-txdfe_top-8,2026-12-23,txdfe_top,flat,6.2,0,9.9,,,,,txdfe_top-8 (eco-route-13) with txdfe_tile-8,make -k flat-timing on 6 threads (11 min): setup +6.2 ps SS; hold +37.2 ps SS +9.9 ps FF; insertion 589.9 ps and skew 81.0 ps at SS (416.4 and 61.1 at FF); top tree 344.9 ps with taps 21.3 ps apart (tile 0 latest after its repeater); tile trees to 246.0 ps; strips 44.2 loaders 36.5 column stages 49.1 ps at SS; every clock budget passes at FF
2026-12-23-top-leakage-r7j,2026-12-23,txdfe_top,7_leakage,,,,,,,22936,eeb3ccf on eco-route-13 (variant leak_r7j),make top-leakage stage on 4 threads (5 min) on the recovered tile's views: 6803 cells changed and 15 taken back; SLVT 9.7 to 3.7%
2026-12-23-vt-report-r7j,2026-12-23,both,vt,,,,,,,,tile-leakage-r3 and top-leakage-r7j,make vt-report: tile SLVT 15.8 to 5.7% and 84.05 to 46.17 uW; top 9.7 to 3.7% and 304.81 to 287.09 uW; block 15.6 to 5.6% and 1.650 to 1.026 mW at TT; PASS
2026-12-23-views-r7j,2026-12-23,both,views,,,,,,,,eeb3ccf on tile-leakage-r3 and top-leakage-r7j,make views-collect: both levels' views with the Vt report and SHA256SUMS in build/flow/views
2026-12-23-scan-checks-r7j,2026-12-23,txdfe_top,scan,,,,,,,,top-leakage-r7j with tile-leakage-r3,make scan-shift and x-check: tile 2 chains and top 18 chains of 71708 flops shift every bit; four-state reset passes at both levels; fail cases fail as they should
2026-12-23-signoff-txdfe_top_leakage-2,2026-12-23,txdfe_top,signoff,10.0,,10.2,,0,3462,12905,top-leakage-r7j with tile-leakage-r3 (goals of af0fa59),full run with --record at -j6 (67 min): SIGNOFF PASS with 30 checks (frozen goals levels drc lvs ir among them); power 267.85 mW below 272.00 and top leakage 0.291 mW below 0.3120 with setup +10.0 and hold +10.2 ps no worse than txdfe_top-8; figures written to runs/signoff.csv
2026-12-23-release-tile,2026-12-23,txdfe_tile,6_final,6.2,0.0,9.9,0,0,5617,38473,04b6ead (release build),make signoff from a clean clone on a replaced machine (tile on 8 threads): synthesis to ECO repeats tile-route-4 exactly: detailed routing 10959/1296/836/23/3/3/0 in 26 min and 143957 um; ECO found nothing; leakage recovery 5379 cells changed and 355 taken back as tile-leakage-r3
2026-12-23-signoff-release-txdfe_tile,2026-12-23,txdfe_tile,signoff,6.2,,9.9,,0,5617,38473,04b6ead (release build),signoff run --release at -j4 beside the top's route (24 min) with the locked limits beside the clone: SIGNOFF PASS with 28 checks (lock and record among them); every figure equals txdfe_tile-8; the build's own first run had no lock beside the clone (lock N/A) and also passed
2026-12-23-signoff-release-txdfe_tile_leakage,2026-12-23,txdfe_tile,signoff,6.2,,9.9,,0,5617,38473,04b6ead (release build),signoff run --release at -j4 (25 min) with the lock: SIGNOFF PASS with 29 checks (lock frozen goals record among them); power 14.722 mW; figures equal txdfe_tile_leakage-3
2026-12-23-release-top-route,2026-12-23,txdfe_top,5_route,,,,0,2,,,04b6ead (release build),top synthesis to hold sessions in 31 min on 11 threads; detailed route 8305/1586/1129/267/93/9/2 and 2 to pass 64 in 2 h 8 min beside the tile runs; 633125 um: top-route-12 repeated exactly
2026-12-23-release-top-eco-1,2026-12-23,txdfe_top,7_eco,,,,,0,,,04b6ead (release build),first ECO round on 11 threads (1 h 28 min to the end of its route): 60 TT pins and 21 repeaters; 18 tap buffers; 33 slew buffers 9 resizes 1 Vt swap 287 hold buffers; 1019 nets; detailed route 3023/664/575/9/0 and 633894 um: eco-route-8's edit and passes
2026-12-24-signoff-release-txdfe_tile-2,2026-12-24,txdfe_tile,signoff,6.2,,9.9,,0,5617,38473,04b6ead (release build),signoff run --release at -j4 by the resumed make signoff itself with the lock beside the clone (29 min beside the top's second ECO round): SIGNOFF PASS with 28 checks (lock and record among them); figures equal txdfe_tile-8; mutants pass with survivor 22 (stream age compared with 3)
2026-12-24-signoff-release-txdfe_tile_leakage-2,2026-12-24,txdfe_tile,signoff,6.2,,9.9,,0,5617,38473,04b6ead (release build),signoff run --release at -j4 by the resumed make signoff itself (32 min): SIGNOFF PASS with 29 checks (lock frozen goals record among them); power 14.722 mW; mutants pass with survivor 22
2026-12-24-tile-mutants-eec9497,2026-12-24,txdfe_tile,signoff,,,,,,,,eec9497,signoff run --only bench mutants at -j2 (4 min): bench passes; mutants catch 30 of 30 and 20 of 20 control mutants; survivor 22 is caught by the stream run's missing-strobe case
2026-12-24-release-top-eco-2,2026-12-24,txdfe_top,7_eco_2,,,,,0,,,04b6ead (release build),second ECO round of the resumed build on 14 threads (03:07 to 04:52 UTC with its report; 1 h 38 min to the end of its route beside the tile runs): 1 TT pin and 1 repeater; 3 DAC registers late and 1 clock driver resized; taps 19.6 ps left alone; 13 slew violations with 1 resize and 2 buffers; 52 hold buffers; 295 nets; detailed route 1363/374/356/0 and 633902 um: eco-route-9's counts and passes
2026-12-24-release-top-eco-3,2026-12-24,txdfe_top,7_eco_3,9.9,0,,,0,,,04b6ead (release build),third ECO round on 14 threads (04:52 to 06:21 UTC): taps 20.8 to 13.0 ps with 11 delay buffers (session); 3 Vt swaps for setup; 3 hold buffers; 68 nets; detailed route 541/283/265/2/2/0 and 633922 um: eco-route-10's counts and passes; flow final report worst setup slack +9.88 ps
2026-12-24-release-top-eco-4,2026-12-24,txdfe_top,7_eco_4,9.8,0,,,0,,,04b6ead (release build),fourth ECO round on 14 threads (06:21 to 08:04 UTC): tap trim removes 16 delay buffers (latest tap 371.6 ps aim 352.5 ps); 23 hold buffers; 455 nets; detailed route 946/402/361/74/19/9/3/3/0 and 634847 um: eco-route-11's counts and passes; flow final report worst setup slack +9.80 ps; the fifth round found eco-route-11's two detoured nets (436.6 and 449.8 um) and one TT clock pin
2026-12-24-signoff-release-txdfe_top,2026-12-24,txdfe_top,signoff,10.0,,6.6,,0,3463,12905,04b6ead (release build),signoff run --release at -j7 by make signoff beside the leakage run (47 min): SIGNOFF FAIL with 28 passed; levels fails (no tile run judged the tile GDS that the build streamed again after the tile runs) and record fails on power 32.386 mW against 272 (the 16 tile copies' power left out for the same reason)
2026-12-24-signoff-release-txdfe_top_leakage,2026-12-24,txdfe_top,signoff,10.0,,10.2,,0,3463,12905,04b6ead (release build),signoff run --release at -j7 by make signoff (about 80 min): SIGNOFF PASS with 31 checks (levels frozen goals record lock drc lvs among them); power 267.85 mW; every figure equals txdfe_top_leakage-2; it reads the recovered tile whose GDS the build did not stream again after its run
2026-12-24-tile-route-5,2026-12-24,txdfe_tile,6_final,,,,0,0,,,2b48e01,tile rebuilt from a clean build folder on a replaced machine (8 threads): detailed routing 10959/1296/836/23/3/3/0 and 143957 um as tile-route-4; synthesis to views in 57 min
2026-12-24-signoff-txdfe_tile-10,2026-12-24,txdfe_tile,signoff,6.2,,9.9,,0,5617,38473,8305d8f (tile of tile-route-5),make signoff-run-txdfe_tile at -j4 (23 min): SIGNOFF PASS with 28 checks; every figure equals txdfe_tile-8; mutants 30 of 30 and 20 of 20 caught
2026-12-24-top-route-13,2026-12-24,txdfe_top,6_final,,,,0,2,,12905,2b48e01 with tile-route-5,top rebuilt through the flow's finish on 14 threads: detailed routing 8305/1586/1129/267/93/9/2 then 2 to its last pass and 633125 um as top-route-12 in 1 h 17 min; no ECO round
2026-12-24-signoff-txdfe_top-ir-4,2026-12-24,txdfe_top,signoff,,,,,,,,top-route-13 with the feed file of 2b48e01,--only ir -j2 with 288 VDD and 141 VSS feed points (VDD also on the straps at the pads' edges): 1.22% on VDD at tile 3 and 1.46% on VSS at radio 1's SRAM against 2.0%
2026-12-24-signoff-txdfe_top-ir-5,2026-12-24,txdfe_top,signoff,,,,,,,,top-route-13 with the feed file of 6121aff,--only ir -j2 with 144 VDD and 141 VSS feed points (only straps a pad covers across their width): 1.48% on VDD at tile 9 and 1.46% on VSS at radio 1's SRAM against 2.0%
2026-12-24-top-eco-rebuild-1,2026-12-24,txdfe_top,7_eco,,,,,0,,,flow of 2b48e01 on top-route-13,first ECO round on the rebuilt top (make <results>/7_eco.done chain on 11 threads beside other runs; 20:21 to 21:44 UTC): detailed routing 3023/664/575/9/0 and 633894 um as eco-route-8; the second round was stopped in its repair before it wrote any database
2026-12-24-top-eco-rebuild-2,2026-12-24,txdfe_top,7_eco_2,,,,,0,,,flow of 2b48e01 on top-eco-rebuild-1,second ECO round resumed from the first (make <results>/7_eco_5.done on 14 threads; 22:20 to 23:24 UTC with its report): 52 hold buffers; 295 nets; detailed routing 1363/374/356/0 and 633902 um as eco-route-9
2026-12-24-tile-leakage-rebuild,2026-12-24,txdfe_tile,7_leakage,,,,,,,38473,flow of 2b48e01 on tile-route-5 (variant leak),leakage recovery and the three views on 1 thread beside the top's ECO (22:20 to about 23:00 UTC): 5379 cells changed and 355 taken back as tile-leakage-r3
2026-12-24-signoff-txdfe_tile_leakage-4,2026-12-24,txdfe_tile,signoff,6.2,,9.9,,0,5617,38473,tile-leakage-rebuild (flow of 2b48e01),make signoff-run-txdfe_tile_leakage at -j1 beside the top's ECO (93 min): SIGNOFF PASS with 29 checks; power 14.722 mW; figures equal txdfe_tile_leakage-3
2026-12-25-top-eco-rebuild-3,2026-12-25,txdfe_top,7_eco_3,,,,,0,,,flow of 2b48e01 on top-eco-rebuild-2,third ECO round on 14 threads (23:24 to 00:32 UTC with its report): taps 20.8 ps apart before 11 delay buffers; detailed routing 541/283/265/2/2/0 and 633922 um as eco-route-10
2026-12-25-top-eco-rebuild-4,2026-12-25,txdfe_top,7_eco_4,,,,,0,,,flow of 2b48e01 on top-eco-rebuild-3,fourth ECO round on 14 threads (00:32 to about 02:05 UTC with its report): tap trim removes 16 delay buffers (latest tap 371.6 ps aim 352.5 ps); 23 hold buffers; 455 nets; detailed routing 946/402/361/74/19/9/3/3/0 and 634847 um as eco-route-11; the fifth round finds the same two detoured nets (436.6 and 449.8 um)
2026-12-25-top-eco-rebuild-5,2026-12-25,txdfe_top,7_eco_5,,,,,0,,12905,flow of 2b48e01 on top-eco-rebuild-4,fifth ECO round on 14 threads (about 02:05 to 03:20 UTC with its report and GDS): the two detoured nets routed again in their pin box; one repeater on a clock net; 9 nets; detailed routing 480/284/263/15/15/0 and 634065 um as eco-route-13; no router marker
2026-12-25-top-leakage-rebuild,2026-12-25,txdfe_top,7_leakage,,,,,,,22936,flow of 2b48e01 on top-eco-rebuild-5 (variant leak),make <leak results>/7_leakage.done on 4 threads (03:21 to 03:30 UTC) on the recovered tile of tile-leakage-rebuild: 6803 cells changed and 15 taken back as top-leakage-r7j
2026-12-25-signoff-txdfe_top-9,2026-12-25,txdfe_top,signoff,10.0,,6.6,,0,3463,12905,top-eco-rebuild-5 (d4fe7bf; feed file of 6121aff),make signoff-run-txdfe_top at -j8 with --record beside the top leakage stage and run (48 min): SIGNOFF PASS with 29 checks; IR 1.48% VDD (10.34 mV at tile 9) and 1.46% VSS (10.19 mV at radio 1 SRAM) on 144 and 141 feed points; setup +10.0 hold +6.6 ps; power 272.00 mW; every figure of txdfe_top-8; runs/signoff.csv unchanged
2026-12-25-signoff-txdfe_top_leakage-3,2026-12-25,txdfe_top,signoff,10.0,,10.2,,0,3463,12905,top-leakage-rebuild with tile-leakage-rebuild (d4fe7bf; feed file of 6121aff),make signoff-run-txdfe_top_leakage at -j7 with --record beside txdfe_top-9 (55 min): SIGNOFF PASS with 30 checks (levels goals drc lvs ir among them); IR 1.45% VDD (10.17 mV at tile 9) and 1.45% VSS (10.16 mV at radio 1 SRAM) on 144 and 141 feed points; power 267.85 mW; every figure of txdfe_top_leakage-2; runs/signoff.csv unchanged
2026-12-25-walk-dry-run,2026-12-25,both,walk,,,,,,,,997ce1b and 25c1cdf on the build folder of txdfe_top-9,make -n top-final with the flow inputs dated back: at 997ce1b the walk calls the flow's finish on the tile and on the top and the tile's finish lists the GDS merge; at 25c1cdf no finish and every flow target it calls has nothing to be done
2026-12-25-tile-route-6,2026-12-25,txdfe_tile,6_final,,,,0,0,,,25c1cdf,tile built from an empty build folder of its own with finish inside the 7_eco.done rule (8 threads; 47.6 min): detailed routing 10959/1296/836/23/3/3/0 and 143957 um as tile-route-4; GDS e7da3593 streamed at 06:01:51 and unchanged after a second walk (make tile-abstract tile-leakage; 19 min) beside txdfe_tile-11
2026-12-25-signoff-txdfe_tile-11,2026-12-25,txdfe_tile,signoff,6.2,,9.9,,0,5617,38473,25c1cdf (tile of tile-route-6),make signoff-run-txdfe_tile at -j6 in a clone without locked limits (15 min): SIGNOFF PASS with 27 checks (lock not applicable); every figure equals txdfe_tile-8; mutants 30 of 30 and 20 of 20 caught; its report's GDS checksum is the one the walk left
2026-12-25-tile-resume-1,2026-12-25,txdfe_tile,7_eco,,,,0,0,,,ce2973f,tile from an empty build folder (8 threads) stopped at 07:56 in the ECO's report after 40.6 min and resumed (3 min 56 s): 3 files put back from the saved start state; 6_1_fill.odb 6_final.def and 6_final.v equal tile-route-6; a new clone found 6 of 123 outputs untagged
2026-12-25-tile-resume-2,2026-12-25,txdfe_tile,7_eco,,,,0,0,,,89b2c42,as tile-resume-1 (stopped at 08:42 after 36.5 min; resumed in 4 min 8 s) with the same outputs; a new clone takes all 123 outputs as built from its inputs with nothing to do; a comment added to eco.tcl reran the ECO alone from its saved start state with the same outputs
