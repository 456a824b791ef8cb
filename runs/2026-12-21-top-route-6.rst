The top routed to GDS and its first full sign-off run
=====================================================

This pass takes the top of commit b707704 from the global route of top-route-5 (runs/2026-12-21-rebuild.rst) through
detailed routing, fill, the flow's final report and GDS (``make top-run NUM_CORES=14 STEPS=finish``, run
top-route-6), and then runs the sign-off command on it in full, in both modes and at every corner (run txdfe_top-1).
The tile is the signed-off one of txdfe_tile-5.

Detailed routing
----------------

On 14 threads the router finished clean in its fifth pass, in 2 h 38 min. It repeated the earlier attempt's counts
to the violation, so the passes are deterministic at a fixed thread count:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8620.    (iteration 0, 48 min)
   [INFO DRT-0199]   Number of violations = 1292.    (iteration 1, 55 min)
   [INFO DRT-0199]   Number of violations = 714.     (iteration 2, 19 min)
   [INFO DRT-0199]   Number of violations = 42.      (iteration 3, 13 min)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 4, 24 min, 16 of them on one worker's region)
   Total wire length = 540351 um.
   Total number of vias = 221058.

Fill, the final report and the GDS merge took 10 minutes more. The flow's final report (both corners in one session,
the flow's own extraction) gives setup -75.45 ps (TNS -141.46 ps) on the coefficient SRAM's write data
(``u_cross.command_held[34]`` to ``g_radio[1].u_coef_ram.ram_write_data[51]``), and the clock period it could reach
as 1,012.95 ps.

The pictures are the flow's own, of the final top: routing (2026-12-21-top-route-6-routing.png), the global-route
congestion map (2026-12-21-top-route-6-congestion.png) and the worst path (2026-12-21-top-route-6-worst_path.png).
Congestion is highest in the middle channel over columns 0 to 3, where the APB slave, the NCO registers and radio 0's
loader lie under the configuration buses and both H-trees; the channel east of column 4 and the vertical channels
carry little.

Sign-off run txdfe_top-1
------------------------

``signoff run signoff/txdfe_top.toml -D top=<copy of the routed results> -j 12``, on a copy of the routed database,
GDS and synthesised netlist, so that the ECO below could rewrite the flow's results beside it. Verdict:
``SIGNOFF FAIL txdfe_top (not signed off): 23 passed; failed: equiv, rtl, ir, slack, clocks, electrical, record; not
applicable: frozen, antenna, rebuilt, faults``, after 78 minutes on 12 jobs, 77 of them in drc.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure and cause
   * - lock, size, structure, placement, design, parasitics, corners, crossings, grid, exceptions, constrained, macros, sdc, routing, levels, goals
     - pass
     - as listed by the run
   * - bench, coverage, mutants, gatesim, power
     - pass
     - bench 14 of 14, coverage 3 of 3, mutants 2 of 2, gatesim 20 of 20; power 273.68 mW on the workload, with each tile at the 15.07 mW of its own run
   * - lvs
     - pass
     - 7 of 7 items; the command traces the GDS's metal and vias to the cells' pins (the kit has no LVS deck), the tiles to their pins and not inside, the SRAMs as their LEF pins
   * - drc
     - pass
     - 3 of 3 items on 452 of the die's 2,256 windows (the command's draw); 230,817 markers in 19 rules that stock blocks break too are not judged
   * - slack
     - fail
     - 29 of 36 items: setup -75.4 ps at SS on 4 endpoints; hold -38.0 ps (SS), -34.2 ps (TT), -36.6 ps (FF) on 63, 83 and 136 endpoints, the same in shift
   * - electrical
     - fail
     - 7 of 13 items: slew over 0.32 ns on 27 pins at SS, 14 at TT, 12 at FF, worst 1.93 ns
   * - clocks
     - fail
     - 13 of 16 items: port skew 50.7 ps against 46.9 ps (2 registers, SS); clock slew 79.9 ps against 60 ps on 4 pins (TT)
   * - ir
     - fail
     - drop 3.36% on VDD and 3.98% on VSS against 2%
   * - equiv, rtl
     - fail
     - 32 of 1,846 macro inputs differ: the tiles' scan_in pins
   * - record
     - error
     - runs/signoff.csv has no row for txdfe_top: this run was made without --record

Causes, as read from the reports:

* **slack, setup.** Four endpoints, all radio 1's write-data register, miss by up to 75.4 ps at SS. The path leaves
  ``u_cross.command_held`` in the west of the middle channel, on a gated branch whose clock arrives at 590 ps, and
  crosses the die through five buffers to a NAND2x1 whose input slew is 355 ps (240 ps of cell delay). The same
  input is on the electrical list below; repairing its slew is the first step of the ECO.
* **slack, hold.** 63 endpoints at SS and 136 at FF, worst -38.0 ps at SS and -36.6 ps at FF, on modem inputs into
  the port registers (``mdm_sample[41]`` to ``u_port_in.sample[41]``). Sign-off sets the port budgets against the
  register nearest the mean clock arrival, which here is a DAC strip register (``u_port_out.dac_sample[964]``,
  341.8 ps at FF), while the port-in register is clocked at 401.6 ps at FF; the 2,332 hold buffers of the tree stage
  were placed against the flow's own reference register, chosen in a session with both corners loaded. The
  difference between the two strips' branches (60 ps at FF) is also what the clocks check reports as port skew.
* **electrical.** 27 pins over the slew limit at SS. The worst three, 1.93 ns, are the gates that ``scan_mode``
  drives straight from its pin: the flow buffers no input that is held by case analysis, and its repair does not see
  a net with a constant on it, while sign-off judges it. The rest are long nets from the NCO registers and the
  command path, 0.32 to 0.43 ns.
* **clocks.** Port skew 50.7 ps against 46.9 ps on two port-in registers (``u_port_in.puncture_index[1]`` at
  573.2 ps, mean 522.5 ps, SS), and clock slew 79.9 ps against 60 ps at TT on four clock pins of radio 0's loader.
* **equiv and rtl.** The 32 scan_in pins of the tiles differ from the synthesised netlist and the RTL, which tie them
  to 0: the stitching drives them from the chains, and the tile reads them only while scan_en is 1. The
  configuration now holds them at 0 under [[inserted]], with that reason, and both checks pass on this database with
  it (``signoff run --only equiv,rtl``, run txdfe_top-1b, 1 minute; gatesim, which reads the same section, passes 20 of 20 with it in run txdfe_top-1c).
* **record.** The run was started without ``--record``, so runs/signoff.csv has no row for the top yet; the
  next full run records its figures.
* **ir.** Static drop of 3.36% on VDD at tile 9 (527.3, 60.8 um) and 3.98% on VSS at radio 1's SRAM (927.4, 116.1 um),
  against the top's 2% share, with the 144 and 141 feed points under the bumps. Every standard cell at the top sees
  at least 6 mV on VSS, so the drop is in the grid above the rows rather than in one spot; its cause has not been
  traced further in this pass.

Flat timing on the routed top
-----------------------------

Our own flat timing (``make flat-timing-slow flat-timing-fast STA_TOP_SIGNOFF=build/signoff/txdfe_top
STA_TILE_SIGNOFF=build/signoff/txdfe_tile``, two threads) reads both netlists and the extracted parasitics of
txdfe_top-1 and txdfe_tile-5, with propagated clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS, TNS
     - -75.4 ps, -152.9 ps
     - +174.3 ps, 0
   * - hold WNS, TNS
     - -28.5 ps, -77.0 ps
     - -25.6 ps, -473.9 ps
   * - across a tile boundary: setup, hold
     - -10.0 ps (reset to tile 15), +26.1 ps
     - +280.3 ps, -2.7 ps (tile 14 to the DAC strip)
   * - insertion, skew (limit 590 ps, 100 ps)
     - 578.0 ps, 92.3 ps
     - 419.2 ps, 80.7 ps
   * - tile trees (share 230 ps, skew 40 ps)
     - up to 254.7 ps, skew 38.6 ps
     - up to 170.2 ps, skew 35.5 ps
   * - top tree (share 330 ps), spread between tiles (limit 20 ps)
     - 326.3 ps, 51.9 ps
     - 250.9 ps, 44.3 ps
   * - port strips, loaders, SRAMs from the tile flops' mean (limit 30 ps)
     - 44.8, 39.4, 42.6 ps
     - 36.2, 33.8, 39.1 ps

With routed wires the reset to the far tiles, which the placement estimate had put at -257.3 ps, misses by 10.0 ps
to tile 15 only: the router took the long net to the upper layers. The insertion delay now meets its 590 ps, but the
tile taps spread over 51.9 ps against 20 ps, and the register strips, loaders and SRAMs sit 39 to 45 ps from the tile
flops' mean against 30 ps: the hand-placed H-trees were balanced on the estimate of one signal layer, and the
routed layers differ between the long trunk segments.

Our other own checks on the routed top: the scan shift simulation (``make scan-shift-top``) passes all 18 chains,
of 320 to 4,589 flops with the tiles' chains included (71,325 flops, 9,242 shift cycles, 577 s); the four-state reset
check (``make x-check-top``) passes, with the DAC lanes known and zero from the 6th clk cycle and the APB outputs known
from the 3rd pclk cycle; Vt mix and TT leakage (``make vt-leakage``) give the top 11.4% SLVT and 62.8% RVT of 20,574
cells and 305.6 uW; utilization (``make utilization``) 5.4% of the core less macros. The top's LEF and its Liberty
views at SS, TT and FF were written from the routed database, one corner a session (flow/scripts/abstract.tcl).

ECO on the routed top
---------------------

The ECO stage (``flow/scripts/eco.tcl``, the same script as the tile's) ran on the routed top beside the sign-off
run, on 3 threads. Its repair, in its own session with both corners and the flow's parasitics:

.. code-block:: text

   eco: before   worst slack max -75.45   worst slack min -23.04   tns max -141.46
   [INFO RSZ-0034] Found 58 slew violations.
   [INFO RSZ-0038] Inserted 57 buffers in 57 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
         final |  0 |  2 |  0 |  0 |  0 |  +0.0% |  6.164 |  0.0 |  0.0 |  0 |
   [INFO RSZ-0046] Found 69 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 69 hold buffers.
   eco: 275 nets to route again

The slew repair took the command path's NAND2x1 input in hand, after which the repair saw setup at +6.2 ps. Its
slew list did not hold the ``scan_mode`` gates, since that net carries a constant in the flow's SDC, and its hold
list (69 endpoints, worst -23.6 ps at radio 1's SRAM write data) was not sign-off's (136 endpoints at FF on the port-in
strip), because the two pick different reference registers for the port budgets. The router then started its first
pass over the whole top for the 275 nets and stood at 10% after 41 minutes with 482 violations; at that rate the pass
alone would have taken about seven hours on 3 threads, so it was stopped. The flow's results were left as routed,
and the sign-off run above is on them. The log is kept with the run's reports in the build folder.

What is left
------------

* A second ECO round on 14 threads, with the case analysis on ``scan_mode`` lifted for the slew repair and the hold
  repair held to sign-off's reference register, then a sign-off run on its result.
* The top's tree balanced on routed or layer-assigned wires: the tile taps spread over 51.9 ps against 20 ps.
* The IR drop at the top: which straps or vias between the M9 feed points and the tiles' M5 pins carry the drop.
* The RTL stage per column for reset and configuration, which would take the last reset miss (-10.0 ps) and the
  swap's unregistered entry into the tile with it.
