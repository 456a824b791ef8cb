Top ECO with a bounded route
============================

The top's ECO (top-eco-1) stopped because its detailed route would not end. After the repair had added 57 slew
buffers, 69 hold buffers and 2 Vt swaps to the routed top (top-route-6), 275 nets had lost their wires, and the
router stood at 10% of its first pass after 41 minutes on 3 threads:

.. code-block:: text

   eco: 275 nets to route again
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 482 violations.
       elapsed time = 00:41:05, memory = 16020.32 (MB).

Cause
-----

With wiring present, the router takes the run as incremental and makes its first three passes over every worker
region of the die in an incremental rip-up mode. A region is skipped only when it holds no routed net, and on the
top every one of its 13,800 regions holds some, so each is loaded in full (grid graph, rule checker, all wiring) for
a few hundred open nets. At the stopped run's pace its first pass alone would have taken about 7 hours on 3
threads, against 158 minutes for the whole top's route on 14 threads.

Method
------

The top's ECO now stops at the edited database (7_1_eco_edit.odb), and flow/scripts/eco_route.py routes the open
nets in copies of it (``ECO_ROUTE = bounded`` in the top's config; the tile keeps the plain route). The script is
Python on OpenROAD's odb API, because the splice and the checks compare wires and markers between databases, which
a Tcl session cannot hold side by side. It runs as two steps under the flow's ``run`` target:

* Route. In a copy, every net that still has wires becomes a special net, each of its shapes (segments with their
  extensions and widths, patches, every via) a special box, and its pins special, so the router neither routes nor
  rips it up and sees its metal as fixed. The copy gets a global route of the open nets alone and at most 6
  detailed passes. The new wiring is copied into the real database with odb's wire decoder and encoder, and every
  copy must equal the router's wire word for word.
* Rounds. The spliced database is then checked with the router's checker (``drt::check_drc``) in 60 um windows over
  the routed nets, because the router checks no corner spacing against special metal. A changed net named in a
  marker is routed again in the next round. A held net that the router itself named there (metal over a new cell's
  pin, in practice) is released and routed again too, and other held nets named by the check stay ordinary routed
  nets in that copy, so that the router sees all their rules and moves them only where it must. Clock, power and
  non-default-rule nets are always held. A held net that comes back changed is copied and listed as released. The
  rounds end after 4, or when a round leaves no fewer markers than the last.
* Check. Fill goes back (``filler_placement`` with the platform's cells, ``global_connect``, ``check_placement``).
  Every held net is compared word for word with the edited database, every changed or released net is traced from
  pin to pin through its own shapes, and the router's checker runs in the same windows on this database and on the
  stage's input (6_1_fill.odb). A marker found in both was there before. A new marker fails the stage when its kind
  and layer have no marker in the input's windows, so that the ECO adds no class of marker that the routed top does
  not already have there. The top has no short in them, so any short fails. 6_1_fill.odb is replaced only when
  every check passes, and a check that cannot run ends the stage with status 2.

Every route and every check runs in a session of its own, because in one session the router's checker missed a
corner spacing after the copy's nets had been made routed nets again, which a fresh session found. Two faults of
the tools needed a workaround: access points left in the database by the first route crash the router when it
writes its own back (``free(): invalid pointer`` in ``odb::dbITerm::setAccessPoint``), so the copy starts without
any, and ``evalTclString`` returns a Tcl error as its result instead of raising it, so every command goes through
``catch``.

Test
----

On copies of top-route-6's 6_final.odb, the ECO's own repair (``make top-run STEPS=run VARIANT=eco
RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco ECO_ROUTE=bounded``, 1 min 35 s) gave the same edit as
top-eco-1: 57 slew buffers, 2 Vt swaps and 69 hold buffers, 275 nets to route. The route and check steps then ran
on that edit four times, as the round rule changed (eco-route-1 to eco-route-4 below), on 8 threads, on a machine
of 15 cores that other work kept at a load of 7 to 29, so the times are long.

The run of record is eco-route-4 (variant ``eco_final``, the script as it stands in flow/scripts). Its route step
took 51 minutes in 3 rounds and its check 12 minutes:

.. code-block:: text

   eco_route: [    6.6 s] round 1: 275 nets to route, 0 routed neighbours, 22165 nets held
   [INFO DRT-0199]   Number of violations = 852.     (pass 0, 7 min 27 s)
   [INFO DRT-0199]   Number of violations = 44.      (pass 1, 7 min 30 s)
   [INFO DRT-0199]   Number of violations = 8.       (pass 6)
   eco_route: [ 1593.5 s] round 1: 68 violations on changed nets in 46 boxes
   eco_route: [ 1602.9 s] round 2: 48 nets to route, 47 routed neighbours, 22345 nets held
   eco_route: [ 2470.8 s] round 2: 9 violations in the copy
   eco_route: [ 2699.0 s] round 2: 22 violations on changed nets in 29 boxes
   eco_route: [ 2961.3 s] round 3: 0 violations in the copy
   eco_route: [ 3067.1 s] round 3: 25 violations on changed nets in 12 boxes
   eco_route: [  737.1 s] PASS: 0 held nets altered, 0 unrouted, 0 open, 25 new violations (0 of a
              class the input has none of), placement legal True, every net routed True

In the first round the router's count in the copy fell to 8 shorts, each a new cell's pin covered by held M2 in the
middle channel (y = 111 to 121 um). The check after the splice found 60 more markers, mostly corner spacing between
a changed net and held metal. Round 2 routed 48 nets again, the changed nets named in markers and the held nets
over their pins, and kept 47 held nets as routed nets, of which the router moved 9. Round 3 ended with no violation
in the copy and 25 markers after the splice, more than the 22 of round 2, so the rounds stopped there.

The rule for held nets in a violation was settled over four runs on the same edit:

.. list-table::
   :header-rows: 1

   * - figure
     - top-eco-1
     - eco-route-1
     - eco-route-2
     - eco-route-3
     - eco-route-4
   * - held nets in a violation
     - plain route
     - kept routed
     - blockers of pins released, others kept routed
     - as eco-route-2, clock and rule nets held
     - as eco-route-3, stop without progress
   * - route step
     - 10% of pass 0 after 41 min (3 threads), stopped
     - 85 min, 4 rounds
     - 83 min, 4 rounds
     - 61 min, 4 rounds
     - 51 min, 3 rounds
   * - router's violations in the copy at the end
     - 482 at 10% of pass 0
     - 3 shorts
     - 0
     - 0
     - 0
   * - held nets released (clock nets)
     -
     - 23 (5)
     - 26 (5)
     - 20 (0)
     - 18 (0)
   * - held nets compared, altered
     -
     - 22,142, 0
     - 22,139, 0
     - 22,145, 0
     - 22,147, 0
   * - changed nets, unrouted, open
     -
     - 298, 0, 0
     - 301, 0, 0
     - 295, 0, 0
     - 293, 0, 0
   * - new markers after fill (of a class the input lacks)
     -
     - 23 (3 shorts)
     - 21 (0)
     - 29 (0)
     - 25 (0)
   * - check step
     -
     - FAIL, 14 min
     - PASS, 10 min
     - PASS, 15 min
     - PASS, 12 min

eco-route-1 showed that held metal over a new cell's pin stays where it is while it is kept routed, so eco-route-2
released such nets. eco-route-2 moved five clock nets of the hand-built tree, so eco-route-3 holds clock and
non-default-rule nets in every round. eco-route-4 adds the stop rule and checks the rounds in 60 um windows, as the
check step of eco-route-3 and eco-route-4 does. eco-route-1 and eco-route-2 checked in two boxes over most of the
die, which took 15 GB in one session and was killed once for memory beside another run; on eco-route-2's database
the windows gave the same 21 new markers. eco-route-2 to eco-route-4 ran partly side by side. A version before
eco-route-1, which released every held net named in a marker and routed it anew, needed 100 nets in its second
round (5 of them clock nets) and was stopped.

The 25 new markers of eco-route-4 are 21 corner spacings on M2 and M3, 3 end-of-line keep-outs and 1 same-net
spacing on M3, all on changed or released nets. The same checker finds 182 markers in the same windows of the top
as routed (top-route-6), whose last pass counted none.

On the final database the 22,147 nets that the stage did not change equal top-route-6's 6_final.odb word for word,
and so do the power grid's special wires. Against top-route-6 the top has 126 new cells (57 slew and 69 hold
buffers) and 14 moved or resized (2 Vt swaps, 12 moved in legalisation).

The checks were seen to fail: ``make top-eco-check-fails VARIANT=eco_v4`` (eco-route-3's database, with the check
step as it stands) cut a changed net after its first path, gave another a copy of a held neighbour's M2 segment,
and cut a held net after its first path. The check stage ended as it must:

.. code-block:: text

   open: _00042_
   short: _00121_ over _00116_
   altered: _00000_
   eco_route: [  947.5 s] FAIL: 1 held nets altered, 0 unrouted, 1 open, 7 new violations (1 of a
              class the input has none of), placement legal True, every net routed True

What was not checked
--------------------

* Antennas were not checked on the changed nets, and the stage repairs none.
* The checker ran only in the windows over the changed nets. Fill elsewhere is checked for placement only.
* Timing after the ECO (extraction of the new wiring) was not run, nor the flow's report and GDS steps that follow
  the stage in ``make``. The hook was run step by step (``make top-run``), not as ``make top-final``.
* The router does not clear every corner spacing, end-of-line keep-out or same-net spacing marker that its checker
  reports, in the copy or in a full route: the routed top has 182 such markers in the checked windows, although
  its last pass counted none. The ECO's new markers of those classes are listed in 7_eco_check_drc.rpt, not
  judged, and a strict count would fail the stage on them.
* The copies take all held metal as fixed. A rule between held shapes alone is never checked again, which is right
  for untouched nets and leaves markers of theirs as they were.
* The stop rule keeps the last round's wiring even when it is worse than the round before (25 markers against 22).
* The 18 released nets were routed again, so their delays changed as well as those of the 275 changed nets
  (7_2_eco_route_released.txt lists them).
* The time was not measured on 14 threads or on an idle machine. Passes 0 and 1 of the first round took 15 of the
  51 minutes, the checks between rounds 12. The router's session peaked at 9.1 GB.
