The top's ECO over the whole die
================================

top-route-12 (variant r7, flow of cbbff9e) is routed to GDS with two M3 spacing markers on one net, and its full
sign-off before any ECO (txdfe_top-2) left open: setup -7.5 ps at SS on one path, hold -17.0 ps at FF on 157 scan and
modem inputs into the port-in strip, 8 data pins at 0.34 ns of slew against 0.32 ns, and 23 clock pins over the
60 ps clock-pin slew limit at TT. The bounded ECO, which routes only the changed nets with all other wiring held,
failed its check on it twice (eco-route-5, eco-route-6). This record reads the causes of each miss on the routed
database, changes the ECO stage, and routes its edits with the detailed router free over the whole die. All runs
work on copies of top-route-12's finished database and on the tile of tile-route-4 (variant r3). The tile's ECO stage
ran again on it when its script changed (897f790: no net to route again; its views were written again), and the tile's sign-off on
that database (txdfe_tile-9, not recorded) says SIGNOFF PASS with 28 checks and txdfe_tile-8's figures.

Causes, read on top-route-12
----------------------------

**Hold at the port-in strip.** The flow's hold sessions after global routing read +13.6 ps at FF on the worst
endpoint of sign-off, ``scan_in[15]`` into ``u_port_in.sample[384]/SI``, and sign-off reads -17.0 ps on the routed
database. Both sessions load FF alone, and the same port budgets. The difference is in the wires: on global-route
estimates the path from the pin to the flop took 85.1 ps, as extracted 58.9 ps; the nets of that path carried 13.4
and 10.4 fF estimated against 7.3 and 5.6 fF extracted, about 1.8 times as much. The reference register moved 8 ps
earlier and the strip's flop 7.6 ps earlier. So the margin of the hold sessions (10 ps) cannot cover the estimate's
pessimism on short data paths, and hold at the port strips has to be repaired on the extracted parasitics, which the
ECO does.

**Clock-pin slew.** Sign-off's 23 pins over 60 ps at TT were three DAC-strip registers (120.9 ps) that the tree
builder hung on a column stage's leaf net in the middle channel, 106 to 113 um from its BUFx12f; ten tile ``clk``
pins (63.6 to 86.0 ps), which lie on the tile's west edge at mid-height, 55 um or more from their H-tree leaf in the
middle channel; and NCO registers at the far ends of gated leaf nets that span up to 77 um of the west end (60 to
65 ps). The slew is the wire's. On the long wires SS read 1.02 to 1.07 times TT, but on short gated nets up to 1.36
times (``u_port_in.puncture_index[13]``: 68.1 ps at SS, 52.1 ps at TT), so no SS threshold stands for the TT limit.

**Data slew.** The 8 pins at 0.34 ns sit on the port-in strip's data nets, which repair at global route sized on
estimates; repair on the extraction mends them (below).

Changes to the ECO stage
------------------------

* flow/scripts/eco.tcl reads the database and the flow's SDC once. Reading the SDC over the flow's written copy,
  which holds input delays with reference pins, replaced those delays, and OpenSTA's threaded arrival search then
  crashed (eco-route-6's first try on 14 threads, and this record's first try on 12).
* Fill comes out and the incremental global route starts before any edit. With ``TOP_ECO_ROUTE = whole`` the edited
  nets lose their wires and the detailed router runs over the whole die, free to move other wires; the routed
  database is replaced only when the router leaves no marker.
* flow/scripts/top_clock_slew_list.tcl lists, in a session of TT alone on the routed parasitics, each clock pin
  over 56 ps; flow/scripts/top_clock_slew.tcl gives each group of listed pins on a net a repeater halfway between the
  net's driver and the group.
* The ECO bars the platform's barred cells, except the HB4xp67 delay cell that the hold sessions already use.
* flow/scripts/top_port_window.tcl resizes the clock driver of a port register whose late arrival lies more than
  42 ps after the mean.
* The stage runs twice: the second round works on the first one's extraction and repairs hold with 15 ps of margin.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (variant)
     - what changed
     - route
     - sign-off's timing items (``--only timing``)
   * - eco-route-7 (r7e, 12 threads)
     - slew repeaters at 55 ps at SS (54 repeaters), tap balance (17 buffers), repair with 8 ps of hold margin
       (33 slew buffers, 288 hold buffers), no barred cells; 1,092 nets routed again
     - clean: 3,529, 689, 599, 25, 7, 7, 0 markers, 54 min
     - txdfe_top-3p: setup -71.2 ps (SRAM 1's read data: its clock behind a new repeater, 48 ps later, and HB1xp67
       wire buffers at 512 ps of slew); hold -5.7 ps at FF on one modem input; one clock pin at 62.4 ps; 12 data
       pins over the slew limit
   * - eco-route-8 (r7f, 11 threads)
     - TT list (60 pins, 21 repeaters), tap balance (18 buffers, 27.0 to 17.6 ps on the session's timing), barred
       cells barred, 8 ps of hold margin (33 slew buffers, 287 hold buffers); 1,019 nets routed again
     - clean: 3,023, 664, 575, 9, 0 markers, 59 min
     - txdfe_top-4p: setup +1.1 ps; hold -5.4, -4.2, -6.6 ps at SS, TT, FF on ``mdm_sample[349]``; clock-pin slew
       passes; electrical passes; port skew 47.0 ps at SS against 46.9 on three DAC registers behind their BUFx8
       repeater
   * - eco-route-9 (r7f, second round, 14 threads)
     - on eco-route-8's extraction: TT list (1 pin, 1 repeater), the DAC repeater resized to BUFx12f
       (top_port_window.tcl: three registers 48.9 to 49.2 ps late against the mean late arrival), taps at 19.6 ps
       left alone, 15 ps of hold margin (2 slew buffers, 1 resize, 52 hold buffers); 295 nets routed again
     - clean: 1,363, 374, 356, 0 markers, 45 min
     - txdfe_top-5p: hold +6.4 ps, clock-pin slew, port skew and electrical pass; setup -9.7 ps on two endpoints,
       radio 1's ``read_data[20]`` into ``u_cross.answer[20]``, behind a HB4xp67 hold buffer of 142 ps that hold
       repair put at the flop's output for its scan load

Every whole-die route converged to no marker, in 45 to 59 minutes, where the bounded route had failed its check on the
same database. The first pass of each covers the whole die (about 20 minutes), whatever the number of changed nets.
eco.tcl was edited while eco-route-8 ran: the session wrote the routed database and then stopped on the edited
script's last lines, so the stage's report and GDS steps were run on that database by hand (``make top-run
STEPS="do-6_report do-gds"``).

.. image:: 2026-12-23-top-eco-routing.png

The routed top after eco-route-9. Its clock nets:

.. image:: 2026-12-23-top-eco-clocks.png

Full sign-off after the second round
------------------------------------

``signoff run signoff/txdfe_top.toml -D top=<eco-route-9 results> -D tile=<tile-route-4 results> -j 8`` (run
txdfe_top-5, without ``--record``, beside eco-route-10 on 7 threads, about 55 min), with the electrical and clocks rows
gone from signoff/pending and the slack row holding the setup miss:

.. code-block:: text

   SIGNOFF OPEN txdfe_top (not signed off): 28 passed; open: slack, record; not applicable: frozen, antenna,
   rebuilt, faults
   figures: synth_cells=12905 die_area_um2=2.147e+05 core_area_um2=2.122e+05 cell_area_um2=3446.7
   wire_length_um=6.339e+05 power_mw=271.96 setup_slack_ns=-0.00972 hold_slack_ns=0.00635 timed_endpoints=23134

.. list-table:: Before and after the ECO, sign-off's figures
   :header-rows: 1

   * - item
     - top-route-12 (txdfe_top-2)
     - after eco-route-9 (txdfe_top-5)
   * - routing
     - 2 M3 spacing markers
     - none, 0 of 24,424 nets open
   * - setup at SS
     - -7.5 ps, 1 endpoint
     - -9.7 ps, 2 endpoints
   * - hold, worst corner
     - -17.0 ps at FF, 157 endpoints
     - +6.4 ps
   * - clock-pin slew at TT
     - 120.9 ps, 23 pins over 60
     - 54.7 ps
   * - port skew at SS (clk)
     - 28.2 ps
     - 38.2 ps (limit 46.9)
   * - data slew at SS
     - 0.340 ns, 8 pins over 0.32
     - 0.309 ns
   * - IR drop
     - 1.22% VDD, 1.46% VSS
     - 1.22% VDD, 1.46% VSS
   * - power (workload, TT)
     - 271.77 mW
     - 271.96 mW
   * - cell area
     - 3,403.2 um2
     - 3,446.7 um2

A third round
-------------

The setup miss of eco-route-9 comes from the hold repair itself: with the HB4xp67 delay cell free, one cell gave the
scan load its 15 ps of margin and cost the functional load 142 ps at SS, and the session's estimate of the new net
did not show the miss. A third round on eco-route-9's extraction (``7_eco_3.done``, run eco-route-10 on a copy,
variant r7g, 7 threads beside the sign-off of eco-route-9 and CI) bars that cell for new hold buffers:

* the TT list was empty; the tile taps, 20.8 ps apart on eco-route-9's extraction, got 11 delay buffers and read
  13.0 ps on the session's timing;
* setup repair took the path from -9.7 to +8.1 ps on the session's timing by three Vt swaps on it (the HB4xp67 stays);
  hold repair added 3 buffers; 68 nets were routed again;
* the detailed route left 541, 283, 265, 2, 2 and 0 markers in 1 h 40 min.

Sign-off's timing items on it (txdfe_top-6p, ``--only timing``): setup +9.9 ps at SS, hold +6.3 ps, clock-pin slew
54.7 ps at TT, port skew 38.2 ps at SS, electrical passing; only the pending slack row, with nothing left to cover,
failed, and it left signoff/pending with the record row before the full run.

Full sign-off after the third round
-----------------------------------

``signoff run signoff/txdfe_top.toml -D top=<eco-route-10 results> -D tile=<tile-route-4 results> -j 14 --record``
(run txdfe_top-6, 31 min), with the slack and record rows gone from signoff/pending:

.. code-block:: text

   SIGNOFF PASS txdfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=12905 die_area_um2=2.147e+05 core_area_um2=2.122e+05 cell_area_um2=3448.2
   wire_length_um=6.3392e+05 power_mw=272 setup_slack_ns=0.009875 hold_slack_ns=0.006337 timed_endpoints=23134

Its figures are in runs/signoff.csv. DRC, LVS (metal and vias traced to the cells' pins; the kit has no LVS deck),
equivalence, the RTL match, routing (0 of 24,438 nets open, no marker), IR drop (1.22% VDD at tile 3, 1.46% VSS at
SRAM 1), clocks, electrical, slack in both modes at SS, TT and FF, power and the goals pass. The database was made by
three ECO rounds run one by one on a copy of top-route-12, with the scripts of 7664b45 (round 1), 9fe24aa (round 2)
and cfe1675 (round 3); the Makefile's ``top-final`` now runs the same three rounds, but has not been run from a clean
checkout.

Flat timing on the signed-off top (``make -k flat-timing`` with txdfe_top-6's extraction and the tile of
txdfe_tile-8 in all 16 copies): setup +6.2 ps at SS, hold +39.2 ps at SS and +10.4 ps at FF, but the clock part
fails: insertion 591.2 ps at SS against 590 (it read 586.6 ps after the second round), the top's tree 348.8 ps
against its 330 ps share with the taps 10.3 ps apart, and the port strips, loaders and column stages up to 56.2,
48.3 and 61.1 ps from the tile flops' mean at SS against the plan's 30 ps. The third round's tap padding (11
buffers) and the slew repeaters in front of the tile clk pins moved the taps later, and the top's registers were
not moved with them. Scan shift and the four-state reset check were not run on this top.
