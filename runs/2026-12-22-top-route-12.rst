Where the top's detailed router spends its passes
==================================================

The detailed route of the region floorplan (top-route-8) had not converged after ten passes, and the record of it
left open whether the new grid's M6 straps over the tiles or the west region held the violations. This record builds
the top again on the same RTL and tile, reads where the router's markers lie after its second pass, finds the cause
in the west region's legalisation, and builds the top with the fix (top-route-12).

All runs are on the tile of tile-route-4 (variant r3, rebuilt on a replaced build machine: detailed routing
10959/1296/836/23/3/3/0 in 23 min on 8 threads, mean clock insertion 238.0 ps from 211.5 to 254.3 ps, the figures of
tile-route-3; its sign-off txdfe_tile-8 says SIGNOFF PASS with the figures of txdfe_tile-6). Each top build runs
``make`` through synthesis, floorplan, placement, the clock tree, global routing and the hold sessions by corner, then
the flow's detailed router with a DRC report after every pass (``DETAILED_ROUTE_ARGS="-droute_end_iter 64 -verbose 1
-drc_report_iter_step 1"``). ``scripts/drc_zones.py`` counts a report's markers by zone of the floorplan.

.. list-table:: Builds
   :header-rows: 1

   * - run (variant)
     - change against the one before
     - threads
   * - top-route-9 (r3)
     - none: the committed flow of 290dba0
     - 7, detailed route 8
   * - top-route-10 (r3n)
     - no end region (``TOP_END_REGIONS=0``), column stages held as before
     - 7, detailed route 6
   * - top-route-11 (r4)
     - top-route-9 with the status block's sticky bits free
     - 6
   * - top-trial-pins (r5)
     - top-route-11 with the APB pins within 56 um of the middle channel (``TOP_APB_PIN_REACH=56``)
     - 4, stopped after the tree
   * - top-trial-tall (r6)
     - top-route-11 with the west region at the full height of the west end (``TOP_WEST_HALF_HEIGHT=200``)
     - 4, stopped after the tree
   * - top-route-12 (r7)
     - top-route-11 with a region taking only the cells inside it or over the tiles near it
     - 8, detailed route 14

Where the markers lie
---------------------

.. list-table:: Markers after the router's second pass (pass 1), by zone
   :header-rows: 1

   * - zone
     - top-route-9 (west region)
     - top-route-10 (no end region)
   * - west end
     - 3,042 (M2 997, M3 942, M4 647)
     - 36
   * - middle channel
     - 280
     - 3,455 (M2 1,209, M3 874, M4 996)
   * - north and south strips
     - 388 and 127
     - 231 and 144
   * - column channels
     - 6
     - 61
   * - over the tiles
     - 4
     - 12
   * - near the SRAMs
     - 5
     - 12
   * - all (pass 0 before it)
     - 3,853 (13,096)
     - 3,952 (15,846)

The markers follow the west end's logic: with the region they lie in the west end, without it in the middle channel
over columns 0 and 1, where global placement then draws that logic. Over the tiles, where the new grid's M6 straps
take about a quarter of the M6 tracks, lie 4 and 12 of them. The grid is not the cause. top-route-9's first two
passes (13,096 and 3,853) repeat top-route-8's (12,329 and 3,760) within 6%, and top-route-9 was stopped after its
second pass. top-route-10 has 21% more markers after its first pass than top-route-9 and reads the same after the
second. It was stopped there, after 56 min on 6 threads.

Why the west end packs
----------------------

Global placement keeps the region's cells inside it and spread out: at most 0.57 of a 5 um bin in the west end
(top-trial-pins, after global placement). Legalisation then packed them, up to full bins. Every legalisation first
adopted into the region each cell within 20 um of it. That rule was meant for repair buffers over the tiles next to
the end, where the nearest legal sites lie in the region. It also took the cells that global placement had spread
round the region on legal sites of their own: 3,229 cells (326 um2) in top-trial-pins, synthesised glue and buffers,
which legalisation pushed into the region at its north and south edges. The region held 1,634 cells after global
placement and 5,668 after legalisation.

.. list-table:: Cell area in 5 um bins in the west end, after detailed placement
   :header-rows: 1

   * - run
     - fullest bin
     - bins over 0.6
   * - top-route-9
     - 1.01
     - 27
   * - top-route-10 (no end region)
     - 0.51
     - 0
   * - top-route-11
     - 1.04
     - 33
   * - top-trial-pins (APB pins near the middle)
     - 0.93
     - 27
   * - top-trial-tall (region at full height)
     - 0.99
     - 19
   * - top-route-12 (adoption of cells inside only)
     - 0.63
     - 1

Neither moving the APB pins nor a taller region undid the packing, because both kept the adoption rule. The
clock-tree step balanced top-trial-tall's branches within -7.7 ps with 137 delay buffers, so the full height no longer
makes the loaders' trees late as it did before the clock gates were moved among their registers.

Fixes in top-route-12
---------------------

* **Adoption** (flow/scripts/top_regions.tcl): a region takes a cell that lies inside it, which the detailed placer
  could not legalise otherwise, or one over a tile within 20 um of the west region. Cells on legal sites outside a
  region stay where global placement put them.
* **Status bits free**: in top-route-9 the pulse of tile 14's ``stream_error`` crossed the die in one cycle to its
  sticky bit in the west end (1,486.5 ps of arrival at SS, 685 ps of it buffered wire) and missed setup by 65.7 ps
  after the repair on the global route. Left free, each bit sits between its tile and the APB read mux.
* **Global route**: the incremental global route after the repair stopped the step with GRT-0228 (an edge's usage
  wrapped to 65,533 against a limit of 3,300), with setup already met. flow/scripts/top_grt_finish.tcl then routes
  every net again from scratch. This OpenROAD has the fault in its incremental route; the full route repeats the
  step's own global route.

.. list-table:: After global routing and the hold sessions, flow's estimates
   :header-rows: 1

   * - run
     - extra iterations to clear overflow
     - wire
     - setup at SS after the slow session
     - hold at SS, TT, FF
     - delay buffers of the tree, hold buffers
   * - top-route-9
     - 4
     - 651,327 um
     - -66.7 ps (``u_status.sticky[14]``)
     - +10.2, +10.1, +10.1 ps
     - 207, 235
   * - top-route-10
     - 19
     - 665,139 um
     - +6.2 ps
     - +10.6, +10.1, +10.1 ps
     - 162, 346
   * - top-route-11
     - 14
     - 657,703 um
     - +8.9 ps
     - +10.0, +10.1, +10.0 ps
     - 132, 272
   * - top-route-12
     - 27, then a full route after GRT-0228
     - 683,176 um before the repair
     - +3.7 ps
     - +10.3, +10.0, +10.1 ps
     - 131, 287

None of them ended global routing with overflow. top-route-12's register branches lie within +8.3 ps of the tile
flops' mean.

.. image:: 2026-12-22-top-route-12-place.png

Detailed routing of top-route-12
--------------------------------

Run on 14 threads with no other run beside it.

.. list-table:: Markers after each pass
   :header-rows: 1

   * - pass
     - top-route-6 (b707704, 14 threads)
     - top-route-9 (8 threads)
     - top-route-10 (6 threads)
     - top-route-12 (14 threads)
   * - 0
     - 8,620 (48 min)
     - 13,096 (28 min)
     - 15,846 (50 min)
     - 8,305 (20 min)
   * - 1
     - 1,292
     - 3,853
     - 3,952
     - 1,586

After pass 1 of top-route-12, 954 markers lie in the middle channel, 522 in the west end, 54 and 38 in the south and
north strips, 10 over the tiles and 4 near the SRAMs. The later passes left 1,129, 267, 93, 9 and then 2, and the
2 stayed through the remaining passes up to the flow's limit of 64: the router ended after 1 h 6 min with 633,125 um
of wire and two M3 spacing markers, both on net ``_01388_`` against the obstruction of tile 1 along its north edge
(at x = 57.8 and 61.0 um, y = 109.8 um). top-route-6 had needed 2 h 38 min on the same thread count. The ECO stage
now routes again every signal net that the detailed router's report names (flow/scripts/eco.tcl).

The flow's pictures of the routed top after fill (``make top-run STEPS='do-5_3_fillcell do-5_route do-5_route.sdc'``,
then ``do-finish do-gds``). Against top-route-6's map (runs/2026-12-21-top-route-6-congestion.png), where the
middle channel over columns 0 to 3 ran hot under the west end's logic, the middle channel shows no hot spot, and the
west end's logic lies spread round SRAM 0.

.. image:: 2026-12-22-top-route-12-congestion.png

.. image:: 2026-12-22-top-route-12-routing.png

The flow's final report (both corners in one session, the flow's own extraction) reads setup -7.46 ps and hold
+3.25 ps on the routed top, before the ECO.

Sign-off on the routed top before its ECO
-----------------------------------------

A copy of the finished results went through ``signoff run signoff/txdfe_top.toml --only timing,layout -D top=<copy>
-D tile=<tile-route-4 results> -j 4`` (run txdfe_top-2p, 11 min, beside the ECO). The other groups, DRC among them,
were not run on it.

.. code-block:: text

   PASS  placement, grid, parasitics, corners, constrained, exceptions, sdc, macros, power (271.77 mW)
   FAIL  routing   rules/Metal_Spacing/M3: 2, both on _01388_ against g_chain[1].u_tile
   FAIL  ir        drop/VDD 1.2226 % (at most 2), 8.56 mV at g_chain[3].u_tile
                   drop/VSS 1.4553 % (at most 2), 10.2 mV at g_radio[1].u_coef_ram.u_sram
                   pending/*: nothing fails under the pending row txdfe_top:ir: remove the row
   OPEN  slack     setup/func/SS -7.5 ps, g_radio[1].u_coef_ram.read_data[39] to u_cross.answer[7], 1 endpoint
                   hold/func/SS -0.4 ps, TT -10.0 ps, FF -17.0 ps, scan_in[15] to u_port_in.sample[384]/SI,
                   157 endpoints at FF (the same in shift mode)
   OPEN  electrical  slew/SS: 8 pins, worst u_port_in.sample[348]/D 0.3395 ns (at most 0.32)
   OPEN  clocks    slew/TT: 120.86 ps (at most 60) at u_port_out.dac_sample[169]/CLK, 23 of 4,332 pins;
                   port skew 28.2 ps at SS (at most 46.9), passes at every corner

What it decided:

* **Static drop** passes on a routed top with the grid of flow/scripts/top_pdn.tcl: 1.22% on VDD and 1.46% on VSS
  against the top's 2.0% (3.36% and 3.98% in txdfe_top-1 with the old grid). The pending row txdfe_top:ir is removed.
* **Port skew** passes at every corner (it failed at SS in txdfe_top-1), and ``scan_mode`` no longer appears among
  the slew violations.
* The 23 clock pins over the slew limit hang on the tree builder's leaf nets. The worst,
  ``clknet_4_4_0_clk_branch_1_core``, drives 7 DAC-strip registers from a BUFx12f up to 84 um away across the column
  channel (its loads span 147.9 to 177.9 um by 27.9 to 111.6 um). Neither the flow's repair nor the ECO's touches
  clock nets, so this stays open until the tree's leaf clusters are bounded.
* The hold misses start at the scan input ports into the port-in strip, in both modes, and are what the ECO's hold
  repair at each corner is for; the setup miss is one path of radio 1's read data into the APB crossing.

The ECO on the routed top
-------------------------

``make VARIANT=r7 NUM_CORES=10 <results>/7_eco.done`` (run eco-route-5, flow of 11dfd60) on top-route-12's
finished database:

* The tile taps read 311.0 to 339.0 ps at SS on the routed parasitics, a spread of 28.0 ps (top-route-6: 51.9 ps).
  Three rounds of flow/scripts/top_tap_balance.tcl put 35 BUFx4f delay buffers in front of 15 tiles' clk pins and
  brought them to 336.3 to 351.0 ps, 14.6 ps, on the session's own timing (the split nets keep their old parasitics
  or none until they are routed). The first round's buffers added 3.5 ps each on average, the next ones 12.9 and
  14.4 ps.
* Repair added 33 slew buffers and 72 hold buffers and resized one cell; with the two nets of the router's markers,
  407 nets lost their wires.
* The bounded route left 122 violations in its copy after the first round and 439 after the second, 26 minutes in
  all, and stopped because the second round gained nothing. Its check then failed: no held net altered and every net
  routed, but 538 new markers, 242 of classes the routed top has none of (Short 211, end-of-line keep-out 158, corner
  spacing 75). 379 of them lie in the middle channel and 158 in the west end, on the changed nets, where all other
  wiring is held; one lies in a column channel, where the tap buffers are. The stage left 6_1_fill.odb as routed,
  as it should on a failed check, and ``make`` stopped there.

So the bounded route, which passed on top-route-6's edit of 275 nets (eco-route-4), does not find room for this
edit in the two crowded zones. Not tried yet: routing the edit with the router free to move its neighbours (the
unbounded branch of flow/scripts/eco.tcl, one detailed route over the whole die), or fewer edits in those zones
(the hold buffers at the port-in strip and the slew buffers on the configuration buses).

Full sign-off before the ECO
----------------------------

With the ECO's route failed, the finished top of top-route-12 went through the full run, without ``--record``
because the top is not closed (run txdfe_top-2, ``signoff run signoff/txdfe_top.toml -D top=<copy> -D tile=<tile-route-4
results> -j 12``, 44 min, 33 of them in drc):

.. code-block:: text

   SIGNOFF FAIL txdfe_top (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical, record;
   not applicable: frozen, antenna, rebuilt, faults
   figures: synth_cells=12905 die_area_um2=2.147e+05 cell_area_um2=3403.2 wire_length_um=6.3313e+05 power_mw=271.77
   setup_slack_ns=-0.007457 hold_slack_ns=-0.016978 timed_endpoints=23134

Against txdfe_top-1 (b707704), equivalence, the RTL match and IR drop now pass, and DRC, LVS, the goals (die area
214,700 um2 against 217,600) and the function checks pass as before. The failed and open items are those of
txdfe_top-2p above: the two routing markers, one setup path (-7.5 ps), hold at the port-in strip (-17.0 ps at FF),
8 data pins at 0.34 ns of slew and 23 clock pins at up to 120.9 ps at TT. The record check stays open until a closed
top's run is recorded.

A route-only ECO for the two markers
------------------------------------

``ECO_REPAIR=0 TOP_TAP_BALANCE=0`` on a copy of the finished top (run eco-route-6, 10 threads; the first try on 14
threads crashed in OpenSTA's threaded arrival search before any edit) skips the repair and the tap balance, so only
net ``_01388_`` of the two markers lost its wires. The bounded route took two rounds in 4 minutes and released one
held neighbour (``_00922_``); its check failed with 5 new markers, 3 of them of classes the routed top has none of,
and left the database as routed. The net runs along tile 1's north edge in the middle channel, where all other wiring
is held, and the bounded route finds no clean path there either. So the two markers need the router free to move
the wiring round them: the unbounded route of flow/scripts/eco.tcl over the whole die, not yet tried on this top.
