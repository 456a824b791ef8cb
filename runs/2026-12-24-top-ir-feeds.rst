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

What was not run
----------------

* The signed-off top (eco-route-13, txdfe_top-8) has not been analysed with the new feeds. On top-route-13 the old
  feeds give the figures of txdfe_top-8 to the digit (1.22% at tile 3, 1.46% at radio 1's SRAM), so the five ECO
  rounds did not move the drop at that resolution, but this is a comparison of two databases, not a measurement of
  the signed-off one. The top's sign-off with the new feeds needs the rebuilt top's five ECO rounds (about 1.5 h
  each on 11 to 14 threads) and then its run. The rebuild's first round repeats eco-route-8 (3,023 / 664 / 575 /
  9 / 0 violations, 633,894 um, 1 h 23 min on 11 threads); the second was stopped in its repair, before it wrote a
  database.
* No full sign-off run of the top was made here. The ir check's items pass in both runs, which report SIGNOFF
  PARTIAL because ``--only`` leaves the other checks out.
