The top's tap trim, and leakage recovery at both levels
======================================================

The signed-off top (txdfe_top-6, eco-route-10, variant r7g) put the insertion delay over both levels at 591.2 ps at
SS against the specification's 590 ps, in our own flat timing with the signed-off tile. The latest sink sits in
tile 5, whose clock pin was reached at 348.8 ps, and the top's tree read 348.8 ps against its 330 ps share. This
record finds the cause in the tap padding, adds a fourth round to the top's ECO that takes the needless padding out,
and runs the leakage recovery of both levels with its sign-off. All top runs work on copies of eco-route-10 and on the
tile of tile-route-4 (variant r3).

Cause
-----

Each tile's clk pin was fed through one to three ``clk_tap_delay`` buffers (BUFx4f, SLVT), which the first ECO round
put in to balance the taps, and the later rounds then added a clock-slew repeater in front of ten tile pins. The
trace of tile 5's clock at SS (late arrival, signed-off extraction) shows both::

    clk_htree_0_1_0             BUFx12f_ASAP7_75t_SL  out 314.1
    clk_slew_repeater_8_14774   BUFx8_ASAP7_75t_SL    out 343.7
    clk_tap_delay_815188        BUFx4f_ASAP7_75t_SL   out 370.7

Without their delay buffers the taps would lie at 313.8 to 346.8 ps (late), with tile 5 the latest. Every tile had
padding, so every tap was 18 to 27 ps per buffer later than it needed to be. The trunk and H-tree cells are SLVT
already, so a Vt swap on the tree has nothing left to give.

Change
------

flow/scripts/top_tap_trim.tcl measures each tile's chain of delay buffers on the routed parasitics, picks the lowest
aim for the latest tap that keeps the taps within 16 ps (4 ps under the plan's 20 ps, for the change of load that a
removed buffer leaves), and takes out the buffers nearest the tree in each chain. A window of 14 ps kept every buffer,
since one buffer adds more than the window. On eco-route-10 it removed 16 of 30 buffers and put the latest tap's
estimate at 352.5 ps against 371.6 ps (late, SS). The Makefile runs it as the fourth ECO round (7_eco_4), with hold
repaired at 15 ps of margin as in the third round, and eco.tcl adds the nets that lost a buffer to those it routes
again.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - eco-route-11, first try (86d75d0)
     - stopped in the first hold iteration on GRT-0232 (routing congestion too high) in the incremental global
       route's update, after the tap trim and before any route. eco.tcl now starts the incremental route with
       ``-allow_congestion`` (0e58437), so repair's updates no longer stop the session and the detailed router judges
       the overflow.
   * - eco-route-11 (variant r7h, 0e58437, 8 threads)
     - 16 delay buffers removed, 197 endpoints within the 15 ps hold margin and 23 hold buffers inserted, 455 nets
       routed again. Detailed route 946, 402, 361, 74, 19, 9, 3, 3, 0 violations, 1 h 44 min in all with the final
       report and GDS.
   * - txdfe_top-7 on eco-route-11 (-j10, 33 min, not recorded)
     - SIGNOFF FAIL on electrical alone, 28 checks pass: setup +9.8 ps, hold +6.2 ps, power 271.99 mW. Two pins
       (``_14378_/A1``, ``_14400_/A1``) see 0.92 and 0.82 ns of slew at SS against 0.32 ns. Each is a net of about
       9 um from a BUFx2 in the west end, which the detailed router took round a detour of 46.9 fF.
   * - flat-timing on txdfe_top-7 with txdfe_tile-8 (6 threads, 9 min)
     - setup +6.2 ps at SS, hold +35.1 ps at SS and +8.0 ps at FF. Insertion 580.9 ps at SS (414.2 ps at FF), skew
       72.1 ps.
   * - eco-route-12 (variant r7i, b3f6f6d, 8 threads, 1 h 14 min)
     - the fifth round, a repair on eco-route-11's extraction: 13 slew violations found and one driver resized
       (``place8425``, BUFx2 LVT to BUFx3 RVT), 11 nets routed again, detailed route 515, 265, 252, 10, 0 violations.
   * - txdfe_top-8p on eco-route-12 (``--only electrical,slack``, -j6)
     - slack passes, electrical fails on the same two pins at 0.95 and 0.82 ns. The two nets still carry 47.2 and
       42.0 fF of wire. At SS the driver's output slew is 215 ps and the far end's 948 ps, so the slew is the
       detour's resistance, which no driver size mends. Repair judged the nets it resized on placement estimates of
       a 9 um wire and took them as mended. The round (7_eco_5 at b3f6f6d) was taken out of the Makefile again,
       since it costs a whole-die route and does not mend what it was added for.

Clock tree over both levels, own flat timing at SS with the signed-off tile:

.. list-table::
   :header-rows: 1

   * - figure
     - limit or budget
     - eco-route-10 (txdfe_top-6)
     - eco-route-11 (txdfe_top-7)
   * - insertion, clk pin to any flop
     - 590 ps
     - 591.2 ps (fail)
     - 580.9 ps
   * - skew over both levels
     - 100 ps
     - 82.3 ps
     - 72.1 ps
   * - top tree to the tile clk pins
     - 330 ps, 20 ps between tiles
     - 348.8 ps, 10.3 ps
     - 334.5 ps, 10.9 ps
   * - tile trees
     - 230 ps, 40 ps skew
     - 242.4 ps, 40.4 ps
     - 250.3 ps, 40.6 ps
   * - port strips, loaders, column stages from the tile flops' mean
     - 30 ps
     - 56.2, 48.3, 61.1 ps
     - 43.7, 36.0, 48.6 ps

At FF every clock figure of eco-route-11 is within its budget (insertion 414.2 ps, top tree 249.1 ps with 12.7 ps
between tiles, tile trees 165.8 ps, groups 23.1 to 27.6 ps from the mean). At SS the specification's insertion and
skew pass, and the plan's split between the levels still fails. The tile trees read later than before (250.3 against
242.4 ps), since a tile pin that lost its delay buffer is now driven over the longer wire from a repeater or an
H-tree leaf, and its slower edge reaches into the tile's own tree.

Leakage recovery
----------------

The tile's recovery ran again on tile-route-4 (tile-leakage-r3, 4 threads, 18 min): 5,379 cells changed and 355 taken
back in the check, the same as on the tile of tile-route-2. Its sign-off (txdfe_tile_leakage-3, -j6, 13 min, not
recorded) says SIGNOFF PASS with 29 checks, with the recorded figures of txdfe_tile_leakage-2 (power 14.72 mW, setup
+6.2 ps, hold +9.9 ps).

The top's recovery on eco-route-10 (top-leakage-r7g, 4 threads, 9 min) reads the recovered tile's views and changed
6,809 cells, 8 taken back in the check::

    scene           setup                  hold
                   before      after     before      after
    func_SS          9.88       9.88      20.65      39.17
    func_FF        250.43     227.52       5.82       9.16
    shift_FF      2322.52    2322.52        7.0      10.34

Its sign-off without a record (txdfe_top_leakage on leak_r7g, -j6) passed 30 checks, among them frozen, goals and
levels, and failed only on the missing record row. The recorded run (txdfe_top_leakage-1, -j6, 55 min) then says
SIGNOFF PASS with 30 checks, with goals set from txdfe_top-6: power 267.84 mW against 272.00 mW, 0.291 mW of the
top's own leakage against 0.312 mW, setup +9.9 ps and hold +9.7 ps against +9.9 and +6.3 ps. The full hierarchy of
the recovered tile and the recovered top is thus signed off from one set of databases.

Vt mix and TT leakage (make vt-report on tile-route-4 and eco-route-10, before and after):

.. list-table::
   :header-rows: 1

   * - level
     - SLVT before
     - SLVT after
     - RVT after
     - leakage at TT
   * - txdfe_tile
     - 15.8%
     - 5.7%
     - 88.1%
     - 84.05 to 46.17 uW
   * - txdfe_top
     - 9.8%
     - 3.8%
     - 94.9%
     - 304.97 to 287.23 uW
   * - whole block (16 tiles and the top)
     - 15.6%
     - 5.6%
     - 88.3%
     - 1.650 to 1.026 mW

The recovery of eco-route-11 (top-leakage-r7h) also ran, but its database fails electrical as routed, so it was not
signed off. ``make views-collect`` on the recovered tile and the recovered top of eco-route-10 wrote both levels'
views (GDS, LEF, Liberty at three corners, netlist, SPEF, mode SDC) and the Vt report in 2 minutes.

Other checks on eco-route-10
----------------------------

``make -k scan-checks`` (11 min): the tile's two chains of 2,106 and 2,105 flops and the top's 18 chains of 71,708
flops through all 16 tiles shift every bit at its cycle and polarity. The four-state check passes at both levels
(DAC lanes zero from the 6th cycle, APB outputs known from the 3rd ``pclk`` cycle), and each check fails on its bad
input.

What is open
------------

* The two detoured nets of the west end. The next step is an ECO that removes their wires and moves or shields their
  sinks so that the router cannot take the detour again, judged on the extraction, then sign-off of that database,
  its recovery and the recovered run. Until then the signed-off top stays eco-route-10 (txdfe_top-6), with the
  insertion of 591.2 ps.
* The plan's split of the tree at SS (top tree, tile trees, matched groups), listed in signoff/pending.
* ``make signoff`` from a clean checkout. A start at 379295f was stopped after 10 minutes in the tile's synthesis,
  to free cores for this record's runs and because the Makefile then gained the fourth round.
