The top's fifth ECO round: detoured nets routed inside their pins' box
=====================================================================

The fourth round (eco-route-11, variant r7h) put the insertion delay over both levels at 580.9 ps, but its sign-off
(txdfe_top-7) failed on electrical alone: two short nets at the west end of the middle channel, net8424
(``place8425/Y`` to ``_14378_/A1``) and net8434 (``place8435/Y`` to ``_14400_/A1``), reached their far ends with 0.92
and 0.82 ns of slew against 0.32 ns. A repair of their drivers on placement estimates (eco-route-12) left them as they
were. This record finds the cause in the ECO's global route, adds a round that routes such nets again inside their
own box, and signs off the result and its leakage recovery. All runs work on a copy of eco-route-11 (variant r7j) and
on the tile of tile-route-4 (variant r3).

Cause
-----

Both nets run from a BUFx2 at x = 41 um to an OA21x2 at x = 77 um, 0.5 um apart in y, in the middle channel just east
of the west end. In eco-route-10 they were routed in 41.8 and 55.8 um. The fourth round's legaliser moved both drivers
by one row (y 117.72 and 117.45 to 117.18 um), so the round routed their nets again. The ECO's global route is a fresh
route of every net at the top's 18% derating, and at the mouth of the middle channel, where all of the west end's nets
to the rest of the die pass, that model was full. It guided both nets north round tile 0 on M2 and M3, and the detailed
router followed: 449.8 and 436.6 um of wire for a half-perimeter of 36.7 and 37.0 um, reaching y = 222 um and
x = 145 um. At SS the driver's output slew was 215 ps and the far end's about 0.9 ns, which is the wire's resistance;
no driver size mends that, and the repair on placement estimates saw a 37 um wire.

Measured over all routed signal nets with flow/scripts/top_detour.tcl (routed length against the half-perimeter of
the pins):

.. list-table::
   :header-rows: 1

   * - database
     - nets over 3 x half-perimeter + 100 um
     - largest excess of any other net
   * - eco-route-10 (txdfe_top-6)
     - 0 of 23,546
     - 109.4 um (``cfg_data[36]``, 266.9 over 157.5 um)
   * - eco-route-11 (txdfe_top-7)
     - 2 of 23,766: net8424, net8434
     - 109.4 um (the same net)

Pictures of the two nets as routed, with tile 0 and radio 0's SRAM in grey (scripts/net_route_svg.py):
2026-12-23-top-eco-round5-before.svg (eco-route-11) and 2026-12-23-top-eco-round5-after.svg (eco-route-13).

Change
------

* flow/scripts/top_detour.tcl lists the signal nets whose routed length exceeds three times the half-perimeter of their
  pins plus 100 um, takes their wires away, and after the ECO's global route replaces their guides by the box of their
  pins grown by three routing cells (1.71 um) on each side, on M2 to M5. After the detailed route it measures each
  listed net again, and the session fails, keeping the routed database as it was, if one is still detoured or open.
* eco.tcl sources it when TOP_DETOUR = 1, and the Makefile runs it as the fifth round (7_eco_5) with no repair
  (ECO_REPAIR = 0). As in every round, the clock pins over the flow's slew limit at TT are listed first and get a
  repeater. ``top-final`` now ends with the fifth round (f488be6).
* tests/cases/top_detour_fails.tcl runs the check on a routed top three ways: a net whose wires are taken away and a
  routed net under a rule with no allowance both fail it, and a direct net passes it. On eco-route-10 all three came
  out as expected. On eco-route-11 the check fails on the two listed nets (``2 of 2 nets detoured or open after the
  route``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - eco-route-13 (variant r7j, f488be6, 8 threads, 1 h 41 min with the final report and GDS)
     - 2 of 23,766 nets detoured (net8424, net8434). One clock pin over 56 ps at TT: tile 0's clk pin, which had
       lost its delay buffer in the fourth round, got a repeater at (41.2, 144.9) um. 9 nets routed again; detailed
       route 480, 284, 263, 15, 15, 0 violations; net8424 and net8434 now 46.6 and 41.6 um.
   * - txdfe_top-8 on eco-route-13 (-j6, 60 min, --record)
     - SIGNOFF PASS with 29 checks. Setup +10.0 ps (func, SS), hold +6.6 ps (FF), power 272.00 mW, top leakage
       0.312 mW; worst slew 0.310 ns at SS against 0.32 ns; clock-pin slew 54.8 ps at TT against 60; port skew
       38.5 ps at SS against 46.9; IR drop 1.22% on VDD and 1.46% on VSS; DRC, LVS, routing, levels and goals pass.
   * - flat-timing on txdfe_top-8 with txdfe_tile-8 (6 threads, 11 min)
     - setup +6.2 ps at SS and +250.7 ps at FF; hold +37.2 ps at SS and +9.9 ps at FF. Insertion 589.9 ps and skew
       81.0 ps at SS (416.4 and 61.1 ps at FF). The check fails on the plan's split at SS, below.
   * - top-leakage-r7j (4 threads, 5 min)
     - on the recovered tile's views: 6,803 cells changed, 15 taken back in the check.
   * - txdfe_top_leakage-2 on top-leakage-r7j (-j6, 67 min, --record)
     - SIGNOFF PASS with 30 checks, frozen, goals and levels among them: power 267.85 mW against 272.00, the top's
       leakage 0.291 mW against 0.3120, setup +10.0 ps and hold +10.2 ps against +9.9 and +6.5 ps.
   * - vt-report-r7j, views-r7j, scan-shift-r7j, x-check-r7j
     - Vt report PASS (below); views of both levels written; the tile's 2 chains and the top's 18 chains of 71,708
       flops shift every bit; four-state reset passes at both levels and each check fails on its bad input.

Clock tree over both levels, own flat timing at SS with the signed-off tile:

.. list-table::
   :header-rows: 1

   * - figure
     - limit or budget
     - eco-route-10 (txdfe_top-6)
     - eco-route-11 (txdfe_top-7)
     - eco-route-13 (txdfe_top-8)
   * - insertion, clk pin to any flop
     - 590 ps
     - 591.2 ps (fail)
     - 580.9 ps
     - 589.9 ps
   * - skew over both levels
     - 100 ps
     - 82.3 ps
     - 72.1 ps
     - 81.0 ps
   * - top tree to the tile clk pins
     - 330 ps, 20 ps between tiles
     - 348.8 ps, 10.3 ps
     - 334.5 ps, 10.9 ps
     - 344.9 ps, 21.3 ps
   * - tile trees
     - 230 ps, 40 ps skew
     - 242.4 ps, 40.4 ps
     - 250.3 ps, 40.6 ps
     - 246.0 ps, 40.6 ps
   * - port strips, loaders, column stages from the tile flops' mean
     - 30 ps
     - 56.2, 48.3, 61.1 ps
     - 43.7, 36.0, 48.6 ps
     - 44.2, 36.5, 49.1 ps

The latest sink is now in tile 0 (``lane_out[71]``): the repeater that the fifth round put on tile 0's clk pin for its
slew made that tap the latest, 10.4 ps later than the fourth round's latest tap, and the taps 21.3 ps apart. The
specification's insertion limit passes by 0.1 ps. At FF every clock figure is within its budget (insertion 416.4 ps,
top tree 254.2 ps with 17.8 ps between tiles, tile trees 162.8 ps, groups 23.0 to 27.7 ps from the mean). The cause
lies in the fourth round's tap trim: it removed tile 0's only delay buffer on an estimate that ignores the slower edge
a longer wire leaves at the pin, so the pin went over the flow's 56 ps slew limit at TT. A trim that keeps each pin
within that limit, or a sixth round that trims the other taps round tile 0's repeater, is the next step; neither was
run.

Leakage recovery
----------------

The recovery of eco-route-13 (top-leakage-r7j) reads the recovered tile's views (tile-leakage-r3)::

    leakage: 14 endpoints under 10.0 ps and 0 pins over a limit before the swaps
    leakage: 8272 swaps timed, 6818 cells changed
    leakage: 6803 cells changed, 15 taken back in the check

The goals of signoff/txdfe_top_leakage.toml now come from txdfe_top-8: power at most 272.00 mW and the top's leakage
at most 0.3120 mW, below the closed top's 272.003 and 0.3121 mW, and setup and hold no worse than +9.9 and +6.5 ps
(txdfe_top-8's +10.0 and +6.6 ps, each taken 0.1 ps down). Its recorded sign-off (txdfe_top_leakage-2) passes every
goal, so the full hierarchy of the recovered tile and the recovered fifth-round top signs off from one set of
databases.

Vt mix and TT leakage (make vt-report on tile-route-4 and eco-route-13, before and after):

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
     - 9.7%
     - 3.7%
     - 95.0%
     - 304.81 to 287.09 uW
   * - whole block (16 tiles and the top)
     - 15.6%
     - 5.6%
     - 88.3%
     - 1.650 to 1.026 mW

What is open
------------

* The plan's split of the tree at SS (top tree 344.9 against 330 ps with 21.3 ps between taps against 20, tile trees,
  matched groups), listed in signoff/pending, and the 0.1 ps left on the specification's insertion limit.
* ``make signoff`` from a clean checkout at eeb3ccf (the flow of this record, with ``SIGNOFF_FLAGS=--release``)
  was started; it takes longer than one working day on 8 threads, and its result is not in this record.
