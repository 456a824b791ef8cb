Release build: make signoff from a clean checkout
=================================================

The release build is one ``make signoff`` in a fresh clone of commit 04b6ead with an empty build folder, on a
replaced build machine (no earlier results):

.. code-block:: text

   make signoff NUM_CORES=11 TILE_NUM_CORES=8 SIGNOFF_CORES=7 TILE_SIGNOFF_CORES=4 SIGNOFF_FLAGS=--release

Commits cf1aeb1 and 04b6ead changed only the order of the runs and the thread counts, not the flow: the tile is built
and recovered first, its two sign-off runs then go beside the top's flow, and the top's two runs beside each other
once the top is closed and recovered. The tile keeps its own 8 threads (``TILE_NUM_CORES``), on which the signed-off
tile was routed, and the top's flow takes 11.

The first start (20:54 UTC) ran with ``--release --record``. signoff refuses that pair ("CI and releases compare
figures with the record; write it in a run of your own"), so both tile runs ended at once with SIGNOFF ERROR; the
build was stopped in the top's global route and started again at 22:25 with ``--release`` alone, from its finished
stages. Its first tile runs found no locked limits beside the clone and marked the lock check not applicable; with
the locked limits placed beside the clone, both tile runs were made again on the same databases
(``make signoff-run-txdfe_tile`` and ``signoff-run-txdfe_tile_leakage`` with ``SIGNOFF_FLAGS=--release``), and the
top's runs of the build compare them too.

Tile (release)
--------------

Synthesis to the ECO stage repeats tile-route-4 exactly on 8 threads: detailed routing 10,959 / 1,296 / 836 / 23 /
3 / 3 / 0 violations in 26 min, 143,957 um of wire; the ECO stage found no violation and no net to route again. The
leakage recovery makes the same swaps as tile-leakage-r3 (5,379 cells changed, 355 taken back in its check).

.. code-block:: text

   SIGNOFF PASS txdfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: synth_cells=38473 die_area_um2=9712.1 cell_area_um2=5617.3 wire_length_um=1.4396e+05 power_mw=14.976
            setup_slack_ns=0.006246 hold_slack_ns=0.009871

.. code-block:: text

   SIGNOFF PASS txdfe_tile_leakage: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   figures: power_mw=14.722 setup_slack_ns=0.006246 hold_slack_ns=0.009871 (frozen, goals and lock among the passed)

Both runs took 23 to 25 minutes each on 4 threads beside the top's detailed route.

The resumed build (below) ran both tile sign-offs again itself, with the locked limits beside the clone, since its
second phase runs them each time: txdfe_tile SIGNOFF PASS with 28 checks in 29 min and txdfe_tile_leakage SIGNOFF
PASS with 29 checks in 32 min, on 4 threads each beside the top's second ECO round (03:07 to 04:05 UTC), every figure
as above and the lock and record checks passing. The tile's figures of the release build are these runs'.

Both tile runs' mutation item passes with one survivor among the 30 mutants over all modules: mutant 22 compares the
stream's age with 3 instead of 7 in ``u_stream.missing``. The bench had no strobe missing inside a stream that then
ended, so no run told the two apart. The bench's stream run since commit e7d2d61 holds such streams on alternate
chains in all ten patterns, and fails on that mutant (status 0 against 5555 and aaaa); a tile run of bench and
mutants at commit eec9497 (tile-mutants-eec9497, 4 min on 2 threads) catches all 30 and all 20 control mutants. The
release build's bench is that of 04b6ead, with the survivor.

Every tile figure equals the record of txdfe_tile-8 and txdfe_tile_leakage-3, and the record check passes at the
release bars (17 of 17 items).

Top (release, in progress)
--------------------------

Synthesis through global routing and the hold sessions took 31 minutes. The detailed route repeats top-route-12
exactly on 11 threads (8,305 / 1,586 / 1,129 / 267 / 93 / 9 / 2 violations, then 2 to pass 64, 633,125 um of wire),
in 2 h 8 min beside the tile's sign-off runs.

The first ECO round (7_eco) starts from the same database as eco-route-8, and its edit with the committed scripts
has eco-route-8's counts (compared by count, not cell by cell): 60 clock pins over 56 ps at TT and 21 repeaters, 18
tile-tap delay buffers (taps 27.0 to 17.6 ps apart on the session's timing), 33 slew buffers, 9 resizes, one Vt swap
for setup and 287 hold buffers, 1,019 nets to route again. Its route left 3,023 / 664 / 575 / 9 / 0 violations, as
eco-route-8, and 633,894 um of wire, 1 h 28 min after the round's start (00:57 to 02:25 UTC); its report, GDS and
done file followed at about 02:35, and the second round was running at this record.

The machine stopped at about 02:52 UTC, in the second round's detailed route. The round had not written
6_1_fill.odb (02:22:49, before round 1's done file at 02:27:24), so the build was started again at 03:07 with
the same command but ``NUM_CORES=14``, since the tile no longer shared the machine. The detailed router repeated
top-route-12, which was routed on 14 threads, exactly on 11, so the count is expected to change only the time.

The second round (03:07 to 04:52 UTC, 1 h 38 min to the end of its route, the first hour beside the tile runs) made
eco-route-9's edit by count: one clock pin over the limit at TT and its repeater, three DAC registers late in the port
window and their clock driver resized, the taps (19.6 ps apart) left alone, one resize and two buffers for 13 slew
violations, 52 hold buffers and 295 nets to route again. Its route left 1,363 / 374 / 356 / 0 violations, as
eco-route-9, and 633,902 um of wire. The third round (04:52 to 06:21) made eco-route-10's: 11 tile-tap delay buffers
(taps 20.8 to 13.0 ps apart on the session's timing), three Vt swaps for setup, three hold buffers and 68 nets, routed
in 541 / 283 / 265 / 2 / 2 / 0 passes to 633,922 um, and the flow's final report reads a worst setup slack of
+9.88 ps.

The fourth round (06:21 to 08:04) made eco-route-11's: the tap trim took out 16 delay buffers (latest tap 371.6 ps,
aim 352.5 ps), 23 hold buffers and 455 nets, routed in 946 / 402 / 361 / 74 / 19 / 9 / 3 / 3 / 0 passes to
634,847 um, with a worst setup slack of +9.80 ps in the flow's final report. The fifth round started at 08:04 and
found eco-route-11's two detoured nets (436.6 and 449.8 um over half-perimeters of 37.0 and 36.7 um) and one clock
pin over the limit at TT, as eco-route-13 did. Its route left 480 / 284 / 263 / 15 / 15 / 0 violations, eco-route-13's
passes (9 nets, 634,065 um); its done file was written at 09:11 UTC. The top's recovery changed 6,803 cells and took
15 back, as top-leakage-r7j.

The top's release run (txdfe_top, about 09:18 to 10:05 on 7 threads) says SIGNOFF FAIL: 28 checks pass, among them
slack (setup +10.0 ps, hold +6.6 ps), clocks, electrical, ir, drc, lvs, equiv, goals and lock; two fail:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail txdfe_tile: no run of its own has judged this GDS
   FAIL  record       18 of 19 items passed
           fail power_mw: 32.386, recorded as 272 (within 5.44)

Both have one cause in the build, not in the design. Each time make walks the tile's stages, the flow streams the
tile's GDS again (its make log holds 20 runs of the tile's GDS merge, the last at 10:03), and a new stream has a new
checksum. The tile's release runs judged an earlier stream than the one the top's run read, so levels found no tile
run on it, and the tile copies' power (16 x 14.98 mW) was left out of the top's figure. The recorded top
txdfe_top-8 passed levels because its tile runs came after the tile's last stream. The fix is to stream the tile's
GDS once per database (a make rule on the database's content, not a walk of the flow's stages), then the build's
top runs again. Neither has been done yet.

The recovered top's release run (txdfe_top_leakage, 09:18 to about 10:40) says SIGNOFF PASS with 31 checks, levels,
frozen, goals, record, lock, DRC and LVS among them: setup +10.0 ps, hold +10.2 ps and power 267.85 mW, every figure
equal to txdfe_top_leakage-2. It reads the recovered tile, whose GDS the build did not stream again after that tile's
run.

The views were collected from the recovered databases, and the own checks ran on them. The build ended at 10:33
UTC with make's status 2: ``signoff-verdicts`` names txdfe_top as not signed off, and the own checks fail only on
the plan's split of the clock tree at SS, with the figures of the record (tile trees up to 246.0 ps against 230 with
40.6 ps of skew, the top's tree 344.9 ps against 330, taps 21.3 ps apart, port strips, loaders and column stages
44.2, 36.5 and 49.1 ps from the tile flops' mean against 30; every budget passes at FF). The scan shift runs pass
on all 18 chains of the top and both of the tile, the four-state reset runs pass, the Vt report passes (tile 15.8%
to 5.7% SLVT, top 9.7% to 3.7%), and every fail case fails as it should.

The build resumed from finished stages. An ECO round writes 6_1_fill.odb before its report, GDS and done file, so a
build stopped in that step would run the round again on its own output. The flow does not detect that case: before
a resumed build, the dates of the last round's 6_1_fill.odb and of the round before's done file are compared by
hand.
