Top placement 3
===============

The top at commit cf0e346, with the tile's views from tile placement 2 (commit 902b6d1, whose tile RTL is unchanged
since). The only change from top placement 2 is in the RTL: the DAC strip has no reset of its own.

Top placement 2 missed the target by 32 ps. Every path below -47 ps began at one register:

.. code-block:: text

   g_radio[1].u_loader.rst_q -> INVx4, 9 buffers in a row, AND2x2 -> u_port_out.dac_sample[*]/D
   slow_setup_wns  -79.0 ps   slow_setup_tns  -4424.9 ps

Synthesis had merged the loader's reset register with the DAC strip's, since both registered the tiles' reset, and the
merged register drove the reset of all 1,344 DAC registers along the south edge. A ``keep`` on the register would not
stop the merge (Yosys merges the cells, not the wires), and hierarchical synthesis left the same structure at -21 ps.
The DAC strip needs no reset at all, because the tiles' lane registers are reset and the strip only copies them, so we
removed it. The lanes now reach zero one cycle later, in the sixth cycle after ``rst_n`` falls; the plan and the bench
follow, and the bench passes all ten runs.

.. code-block:: text

   check_place: slow_setup_wns      -40.9 ps
   check_place: slow_setup_tns      -55.0 ps
   check_place: slow_hold_wns        16.8 ps
   check_place: fast_hold_wns         0.5 ps
   check_place: PASS

Two endpoints still miss, both DAC output ports. The worst, ``dac_sample[20]``, starts at a DAC register that is placed
away from its pin: the register's own output drives 19.8 fF with a 315 ps slew, then an ``INVx1`` and the port buffer.
The placer puts the strip's registers where their fan-in is, not against the south edge, because the strips have no
region yet. The timing is with ideal clocks; the port budgets count from the mean clock arrival once the tree is built.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 2 (902b6d1)
     - placement 3 (cf0e346)
   * - setup WNS / TNS at SS (ps)
     - -79.0 / -4,425
     - -40.9 / -55
   * - hold WNS at FF (ps)
     - -0.3
     - +0.5
   * - standard cells without taps, endcaps and fill
     -
     - 16,310
   * - standard cell area (um2)
     -
     - 2,558
   * - Vt mix R / L / SL
     -
     - 62.2 / 29.4 / 8.4%

The Vt mix and cell figures of placement 3 were counted on its database with a short OpenROAD script; placement 2's
record counts in a different way, so only the timing is compared. The picture is
2026-12-20-top-place-3.png. Not checked here: the clock tree, routing, the shift mode's timing and
``signoff run --early`` on this database.
