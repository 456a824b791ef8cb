Tile placement 1
================

First placement of ``txdfe_tile`` with the RTL as of 17:05 (one notch section), frozen
for the run under build/flow/rtl_1705. Synthesis ran at 937.5 ps at the slow corner
with LVT, RVT and SLVT (RVT first), no adder map and ``-noabc``. Scan flops were swapped
in after floorplan and two chains stitched after global placement.

.. code-block:: text

   tile_size: 5250.4 um2 of cells (4199 flops as SDFH), core 96.12 um square, die 98.28 um
   scan_swap: 4199 flops swapped to SDFH
   scan_stitch: chain  0:  2100 elements
   scan_stitch: chain  1:  2099 elements
   check_place: slow_setup_wns        8.4 ps
   check_place: fast_hold_wns         0.8 ps

Timing is with ideal clocks, placement parasitics, 5% OCV on cells and nets and 28 ps of
setup uncertainty, in the flow's reading of the SDC (``scan_en`` timed as data). The
worst setup paths run from the mixer output registers into the interpolator's constant
products: 23 cells after the register, half of them MAJ and XNOR cells of the carry-save
and carry chains, ending 8.4 ps inside the cycle.

Two faults were found and fixed on the way:

* The flow's pin placer (``place_pins`` in step 3_2) moved every pin, because the
  floorplan's pins were PLACED and the footprint script is no longer set in that step.
  Pins are now FIXED.
* The check script read ``mode`` back from the SDC, which sets a variable of that name
  at global level, and so checked func twice. The loop variable was renamed.

.. list-table::
   :header-rows: 1

   * - figure
     - floorplan
     - placed
   * - cells (no taps)
     - 37,162
     - 35,877
   * - cell area (um2)
     - 5,250
     - 5,194
   * - utilisation
     - 56.8%
     - 56.2%
   * - Vt mix R / L / SL
     - 79.4 / 1.8 / 18.8%
     - 81.6 / 5.7 / 12.7%
   * - setup WNS / TNS at SS (ps)
     - 
     - +8.4 / 0
   * - hold WNS at FF / SS (ps)
     - 
     - +0.8 / +8.2

``signoff run signoff/txdfe_tile.toml --early`` on this database: lock, placement (taps),
exceptions, constrained and sdc passed in both modes (SIGNOFF PARTIAL).
``scripts/check_floorplan.py`` passed.

The side was rounded up to a 1.08 um grid, which left the start at 56.8% instead of 58%.
The grid is now 0.27 um (one row), which gives 57.8% for the same netlist. Global
placement took 627 s of the 19 minutes, most of it in timing-driven repair.
Not checked here: clock tree, routing, and the shift mode's timing, which OpenSTA cannot
give with the clock gates' test enables held at 1.
