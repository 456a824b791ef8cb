Top IR drop with feeds only on the straps a pad covers
======================================================

The top's IR analysis feeds each rail at three points on the M9 straps under each bump's 16 um pad. The feed-point
generator (scripts/bump_sources.py) took every strap of the rail whose box overlapped the pad at all. On the
933.3 um die the first VDD bump is at x = 16.65 um, so its pad spans x = 8.65 to 24.65 um, and the VDD straps near it
lie at x = 7.1 to 8.7 um and x = 21.6 to 23.2 um. The first strap overlaps the pad by 0.05 um at its edge and was
taken, so every VDD bump was fed on two straps (288 points) and every VSS bump on one (141 points). A pad cannot land
vias on such a sliver. The M9 offsets were set for the 936.8 um die, and when the die shrank the second strap came
under the pads' edges, which doubled VDD's feeds with no change to the grid or the bumps.

Fix
---

The generator takes a strap only where the pad covers it across the strap's whole width (commit 6121aff). Run on the
floorplan database of the rebuild below, the old rule gives the committed feed file byte for byte, and the new rule
gives:

.. code-block:: text

   bump_sources: VDD 48 bumps, 144 points; VSS 47 bumps, 141 points

Every VDD pad now feeds its strap at x + 5.7 um and every VSS pad its strap at x - 2.3 um of the bump column.

Database
--------

The build folder had no routed top, so both levels were built again from a clean folder at commit 2b48e01's flow
(``make top-route NUM_CORES=14 TILE_NUM_CORES=8``, then the flow's ``finish`` on the top). The tile (tile-route-5)
repeats tile-route-4 exactly (10,959 / 1,296 / 836 / 23 / 3 / 3 / 0 violations, 143,957 um). Its sign-off run
txdfe_tile-10 (``make signoff-run-txdfe_tile``, -j4, 23 min) says SIGNOFF PASS with 28 checks, with every figure of
txdfe_tile-8 (setup +6.2 ps, hold +9.9 ps, 14.976 mW, IR 0.30% and 0.24%); its mutants item catches 30 of 30 and 20
of 20. That run is what the top's analysis reads for each tile's power. The top's detailed route repeats
top-route-12 exactly on 14 threads in 1 h 17 min (8,305 / 1,586 / 1,129 / 267 / 93 / 9 / 2 violations, then 2 until
its last pass, 633,125 um), and is called top-route-13 here. Its ECO rounds were not part of this analysis.

Both analyses ran with ``signoff run ... --only ir -D top=<copy of top-route-13's final results> -j 2``, which runs
the power check's simulation and extraction too (272 mW in total, each tile at its own run's 14.98 mW). The run with
the old feeds used a configuration that differs from signoff/txdfe_top.toml only in the feed file it includes, kept
outside the repository.

.. code-block:: text

   txdfe_top-ir-4 (old feeds)
   drop/VDD 1.2226 % (at most 2), 8.56 mV at g_chain[3].u_tile (199.008, 60.514)
   drop/VSS 1.4553 % (at most 2), 10.2 mV at g_radio[1].u_coef_ram.u_sram (923.896, 115.344)
   note: static, with ideal supplies: VDD at the 288 points of power.sources; VSS at the 141 points of power.sources

   txdfe_top-ir-5 (feeds on covered straps)
   drop/VDD 1.4771 % (at most 2), 10.3 mV at g_chain[9].u_tile (525.6, 60.514)
   drop/VSS 1.4553 % (at most 2), 10.2 mV at g_radio[1].u_coef_ram.u_sram (923.896, 115.344)
   note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 141 points of power.sources

.. list-table:: Static drop of the top on top-route-13
   :header-rows: 1

   * - rail
     - feed points, before
     - drop, before (txdfe_top-ir-4)
     - feed points, after
     - drop, after (txdfe_top-ir-5)
     - top's share
   * - VDD
     - 288
     - 1.22% (8.6 mV, tile 3)
     - 144
     - 1.48% (10.3 mV, tile 9)
     - 2.0%
   * - VSS
     - 141
     - 1.46% (10.2 mV, radio 1's SRAM)
     - 141
     - 1.46% (10.2 mV, radio 1's SRAM)
     - 2.0%

VDD now drops about as much as VSS, whose feeds did not change, and both stay within the top's 2.0% share. With the
tile's 0.30% and 0.24% (txdfe_tile-10) the two levels add up to 1.78% on VDD and 1.70% on VSS, within the
specification's 3%. The grid is not changed.

runs/2026-12-24-top-ir-feeds-vdd.png shows the VDD drop at every cell and macro in both runs on one scale, drawn with
scripts/drop_map.py from each run's ir/VDD.voltage.csv. The white marks in both panels are the 144 feed points of the
new file. With one strap fed per pad the south row of tiles drops most.

Signed-off top
--------------

The rebuilt top then ran its five ECO rounds with ``make <top results>/7_eco_5.done`` (the first on 11 threads, the
others on 14, about 1 h to 1 h 35 min each with the flow's report and GDS). Each round made the record's edits by
count and routed with the record's passes: eco-route-8 to eco-route-11, and the fifth round 480 / 284 / 263 / 15 /
15 / 0 violations and 634,065 um, as eco-route-13. The database so rebuilt is eco-route-13 again, and its sign-off
run txdfe_top-9 (``make signoff-run-txdfe_top SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, 03:21 to 04:08 UTC) reads
the feed file of 6121aff:

.. code-block:: text

   signoff 1.6d: txdfe_top (block, asap7)
   PASS  ir           2 of 2 items passed, 512 s
           note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 141 points of power.sources
   PASS  drc          3 of 3 items passed, 2861 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=272 period_ns=0.9375 setup_slack_ns=0.009999 hold_slack_ns=0.006565 ...
   SIGNOFF PASS txdfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Static drop of the signed-off top (eco-route-13)
   :header-rows: 1

   * - rail
     - feed points, before
     - drop, before (txdfe_top-8)
     - feed points, after
     - drop, after (txdfe_top-9)
     - top's share
   * - VDD
     - 288
     - 1.22% (8.6 mV, tile 3)
     - 144
     - 1.48% (10.3 mV, tile 9)
     - 2.0%
   * - VSS
     - 141
     - 1.46% (10.2 mV, radio 1's SRAM)
     - 141
     - 1.46% (10.2 mV, radio 1's SRAM)
     - 2.0%

The worst points, from each rail's ir/VDD.voltage.csv and ir/VSS.voltage.csv of txdfe_top-9, are 10.34 mV (1.4773%)
at tile 9 on VDD and 10.19 mV (1.4554%) at radio 1's SRAM on VSS, against 1.4771% and 1.4553% on top-route-13: the
five ECO rounds move the drop by less than 0.001 points. With the tile's 0.30% and 0.24% the two levels add up to
1.78% on VDD and 1.70% on VSS, within the specification's 3%.

Every other figure of txdfe_top-8 is repeated (setup +10.0 ps, hold +6.6 ps, 272.00 mW, 634,065 um of wire), so the
run wrote runs/signoff.csv with no change. Its levels item reads the tile's GDS that txdfe_tile-10 judged.

Recovered top
-------------

The recovered tile and top were built again on these databases (tile-leakage-rebuild: 5,379 cells changed and 355
taken back; top-leakage-rebuild: 6,803 changed and 15 taken back; as tile-leakage-r3 and top-leakage-r7j). The
recovered tile's run txdfe_tile_leakage-4 says SIGNOFF PASS with 29 checks at 14.722 mW, and the recovered top's
run txdfe_top_leakage-3 (``make signoff-run-txdfe_top_leakage SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``, 03:30 to
04:25 UTC, beside txdfe_top-9) says SIGNOFF PASS with 30 checks, levels and goals among them, on the same 144 and
141 feed points: VDD 10.17 mV (1.4524%) at tile 9, VSS 10.16 mV (1.4517%) at radio 1's SRAM. Each tile counts
there with its recovered run's 14.72 mW. Setup +10.0 ps, hold +10.2 ps and 267.85 mW repeat txdfe_top_leakage-2,
and runs/signoff.csv did not change.

What was not run
----------------

* The analyses on top-route-13 above ran with ``--only ir``, and report SIGNOFF PARTIAL because the other checks are
  left out; txdfe_top-9 is the full run.
