Top placement with hierarchical synthesis
=========================================

Top placement 1 ended at -45.2 ps on paths from one reset register to all 1,344 DAC
registers, because flat synthesis had merged the loader's and the DAC strip's reset
registers. We placed the same RTL (17:05) and the same tile views once more with
``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``, as a flow variant of its own.

.. code-block:: text

   check_place: slow_setup_wns      -21.3 ps
   check_place: slow_setup_tns     -254.2 ps
   check_place: fast_hold_wns        -6.1 ps

.. list-table::
   :header-rows: 1

   * - synthesis
     - flops
     - cells
     - WNS / TNS at SS (ps)
     - worst path
     - Vt R / L / SL
   * - flat (top placement 1)
     - 3,891
     - 17,993
     - -45.2 / -1,915
     - ``g_radio[1].u_loader.rst_q`` to the DAC registers
     - 67.3 / 26.6 / 6.1%
   * - hierarchical
     - 4,045
     - 18,124
     - -21.3 / -254
     - ``u_port_out/rst_q`` to the DAC registers
     - 54.1 / 23.2 / 22.7%

Flat synthesis had merged 154 registers across modules. With the hierarchy kept, the
DAC strip's own reset register is the worst start point: one register still resets all
sixteen lanes across the 930 um die.

We keep flat synthesis. OpenROAD names the cells of a hierarchical netlist with ``/``
(``u_port_out/rst_q``), which the sign-off configuration's register names and the power
check's activity file do not expect, and flat synthesis already meets the placement
target of -47 ps. A ``keep`` on each unit's reset register in the RTL would give the
same separation. The scan stitch now matches synchroniser stages with either separator.
