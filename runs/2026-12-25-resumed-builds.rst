Resumed builds: saved start states and stage stamps
===================================================

A full build takes longer than one working stretch of the build machine, and the release build was stopped and
resumed (runs/2026-12-23-release-build.rst). Two faults in the flow made a resumed build unsafe or slow. This record
gives the causes, the changes (commits 08a48fd, c05883c, ce2973f and 89b2c42) and the tile builds that show them.

Causes
------

Stages that rewrite their inputs in place
   The top's hold sessions rewrite 5_1_grt.odb, and each ECO round of either level rewrites 6_1_fill.odb,
   6_1_fill.sdc and, through its report, 6_final.spef. A round writes 6_1_fill.odb before its report, GDS and done
   file, so a build stopped in that step ran the round again on its own output. The same happened to a round run
   again after a change to one of its scripts.

Stage stamps that tagged nothing
   flow/scripts/stage_stamps.py tags each output that a build wrote with the digest of the flow's inputs, so that a
   new checkout with the same inputs (whose files all carry the checkout's date) takes the build folder as current.
   Only ``make tile``, ``make top`` and ``ci-flow`` recorded, never a full build, and the build's start time was a
   recursive variable (``STAMP_SINCE ?= $(shell date +%s)``) read again at each expansion, so a record in a recipe
   that ran after its prerequisites counted from that recipe's start. A new checkout therefore found none of a full
   build's outputs tagged ("120 of 120 outputs not built from these inputs" on the build folder of txdfe_top-9) and
   would have built it again from synthesis.

Changes
-------

* flow/scripts/stage_state.py saves the files that a stage rewrites the first time it starts (``begin``) and puts
  them back each later time. The saved copy stands only while it is newer than each output of the stages before
  that the stage does not rewrite (5_route.odb for the first round, the previous round's done file, the global
  route's log for the hold sessions); once one of them is written again, the files are taken as they are and saved
  anew. With no saved copy and the stage's done file newer than all of those, the files are the stage's own output
  (a build folder made before 08a48fd), and the stage stops and names the stage before it.
* tests/stage_state_test.py checks it on small files in 9 cases, and ``make stage-state-check-fails`` runs it on a
  copy of the script that never puts the files back, which must fail; both are in ``make ci``. Each case was seen
  to fail on a copy of the script without the part it checks: without the put-back 2 of 9 cases fail, without the
  date test 2, without the missing-file checks 2, without the done-file check 2.
* The build's start time is set once, at the first make, and passed to the sub-makes (c05883c). Every stage target
  records at its end (ce2973f), and the in-place stages also once their start state is saved (89b2c42). The stamp
  file is written under a temporary name and renamed, so records of stages that run side by side leave no torn
  file.

Tile stopped in its ECO and resumed
-----------------------------------

Each build ran in a clone of its commit with an empty build folder of its own, ``make tile-abstract NUM_CORES=8
TILE_NUM_CORES=8``. A watcher stopped the make (SIGTERM to its process group) two seconds after the ECO had written
6_1_fill.odb and the report after it had started, and the same command then ran again.

08a48fd
   The watcher waited for the report's final log, which the flow writes only when the step ends, and stopped the
   make at 07:12:01 UTC, after the round's done file: the stop fell outside the window, and the watcher was changed
   to wait for the report's temporary log. This build served the first stamp test below (80 of 123 untagged).

ce2973f
   Stopped at 07:56:32 UTC after 40.6 min, in the ECO's report. The ECO had written 6_1_fill.odb (a06632f5…) over
   the saved one (4341e779…). The resumed make (3 min 56 s) found every stage up to the route current, ran the
   flow's finish (its merge only), then ``stage_state: 7_eco: 3 files put back as the stage first found them``, the
   ECO, the report and the GDS. Its 6_1_fill.odb (a06632f5…), 6_final.def (e1c9adfc…) and 6_final.v (3381795f…)
   equal those of tile-route-6, which ran without a stop, and its 6_final.spef differs from that one only in its
   ``*DATE`` line. A new clone of the same commit on that build folder still found 6 of 123 outputs untagged, all
   written only by the stopped make: the 3 saved files, the fill step's log and metrics, and 6_final.sdc. 89b2c42
   records once the start state is saved.

89b2c42
   Stopped at 08:42:37 UTC after 36.5 min, again in the ECO's report, with the ECO's 6_1_fill.odb (a06632f5…) over
   the saved one (4341e779…). The resumed make (4 min 8 s) put the 3 files back as above, and its 6_1_fill.odb,
   6_final.def and 6_final.v again equal tile-route-6's. Then:

   * A new clone of 89b2c42 on the same build folder: ``make -n tile-abstract`` reports ``stage_stamps: txdfe_tile:
     123 outputs built from these inputs, inputs dated back``, every project rule is up to date, and each flow
     target that it calls has nothing to be done. The same test on the tile built at 08a48fd, before c05883c, found 80
     of 123 outputs untagged.
   * A comment line added to flow/scripts/eco.tcl in the first clone, as a change to the round's script: the digest
     no longer matches (123 of 123 outputs untagged), so make goes by dates and runs the ECO stage alone (3 min
     13 s). It puts the 3 files back as the stage first found them, and its 6_1_fill.odb, 6_final.def and 6_final.v
     equal tile-route-6's once more. Before the change the round would have started from its own output. The
     comment was then taken out.

Not run
-------

The top was not built with these changes. Its hold sessions and its five ECO rounds use the same two calls as the
tile's ECO, and the 9 cases of the test cover the saved state's rules; no top stage was stopped and resumed. The
build folder of the signed-off top was made before 08a48fd and has no saved start states: a round run again there
stops and names the stage before it.
