GDS streamed once per routed database
=====================================

In the release build (runs/2026-12-23-release-build.rst) the closed top's run failed levels and record because
make streamed the tile's GDS again each time it walked the tile's stages: the top's run read a tile GDS that no tile
run had judged. This record gives the cause, the change to the Makefile (commit 25c1cdf) and the runs that show it.

Cause
-----

The flow's rule for the merged GDS has a phony prerequisite (``check-klayout``), so every call of the flow's
``finish`` target merges the layout again and copies it onto 6_final.gds, even when every other output is current.
A new stream has a new checksum. ``tile-final`` and ``top-final`` called ``finish`` on every walk, and
``tile-abstract``, ``top-synth``, ``tile-leakage``, ``views`` and ``make signoff`` all walk them. In ``make signoff``
the tile's sign-off runs go beside ``top-final``, whose walk of the tile's stages streamed the tile's GDS again while
or after those runs read it.

Change
------

``finish`` now runs at the head of the recipe of the tile's 7_eco.done and of the top's 7_eco.done (the first ECO
round), in the same order as before: finish, then the ECO, then the report and GDS again. A level's GDS is therefore
streamed only when its routed database or its ECO script changes. The recovered levels were not affected: their GDS
is written only in their own 7_leakage.done rule.

Dry run on the build folder of txdfe_top-9
------------------------------------------

Two clones of the checkout, one at 997ce1b (before the change) and one with the change, were pointed at the build
folder that txdfe_top-9 and txdfe_top_leakage-3 judged. Their flow inputs were dated back to 2000, as
flow/scripts/stage_stamps.py does when it finds the outputs current, and ``make -n top-final NUM_CORES=8`` was run in
each:

* Before the change, the walk issues the flow's ``finish`` twice, on the tile and on the top. The flow's own
  ``make -n finish`` on the tile, with everything else current, lists the KLayout merge (``do-gds-merged``) and
  ``cp 6_1_merged.gds 6_final.gds``.
* With the change, the walk issues no ``finish``. Run with ``-n``, each flow target that it calls (synth, floorplan,
  place, cts and route on the tile; synth, floorplan, place, cts, grt and route on the top) says "Nothing to be done",
  and the project's own rules (7_eco.done, 5_1_hold.done, 7_eco_5.done, the tile's views) are up to date.

Tile built from an empty folder (tile-route-6)
----------------------------------------------

A clone with the change and an empty build folder of its own ran ``make tile-final NUM_CORES=8 TILE_NUM_CORES=8``
(05:13 to 06:01 UTC, 47.6 min). The flow's finish ran inside the 7_eco.done rule before the ECO, and the build
streamed the tile's GDS twice, once in finish and once after the ECO, as before the change. Detailed routing repeats
tile-route-4 exactly:

.. code-block:: text

   Number of violations = 10959 / 1296 / 836 / 23 / 3 / 3 / 0
   Total wire length = 143957 um.
   eco: 0 net sources of detailed-route markers
   eco: 0 nets to route again

The GDS written at 06:01:51 has the checksum e7da3593aa18…. Then, at the same time:

* ``make signoff-run-txdfe_tile SIGNOFF_CORES=6`` (txdfe_tile-11, 15 min) says SIGNOFF PASS with 27 checks, with
  every figure of txdfe_tile-8 (setup +6.2 ps, hold +9.9 ps, 14.976 mW, 143,957 um). The clone has no locked limits
  beside it, so its lock check is marked not applicable; txdfe_tile-10 in the main checkout passed 28 with lock among
  them.
* ``make tile-abstract tile-leakage`` (19 min) walked the tile's stages again. Every flow target said "Nothing to be
  done", 7_eco.done was up to date, and the only GDS merge in its log is the recovered tile's own, in its
  7_leakage.done rule (5,379 cells changed and 355 taken back, as tile-leakage-r3).

Afterwards the tile's 6_final.gds still carries the checksum and date of 06:01:51, and it is the checksum that
txdfe_tile-11's report lists among its inputs. A later ``make -n tile-abstract tile-leakage`` finds every project
rule up to date, and each flow target that it calls has nothing to be done.

Not run
-------

The top was not built with the change: its first ECO rule runs the same three steps in the same order as before, and
the dry run above shows its walk. No release build of commit 25c1cdf has been run, so the closed top's run at the
release bars is still to be made again, and release 1.0 is not declared.
