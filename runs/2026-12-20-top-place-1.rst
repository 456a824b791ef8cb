Top placement 1
===============

First placement of ``txdfe_top`` with the RTL as of 17:05, frozen under build/flow/rtl_1705,
and the tile's views cut from its placed database (tile placement 1, ``ABSTRACT_SOURCE``
3_place, ideal clocks), so the tile's arcs carry no insertion delay yet. The outline
follows from the tile's 98.28 um side: 929.88 x 230.04 um, eight columns at a pitch of
108.432 um (channels of 10.15 um), a middle channel of 11.88 um, SRAM 0 mirrored against
the west core edge and SRAM 1 against the east core edge.

.. code-block:: text

   top_floorplan: die 929.880 x 230.040 um
   scan_swap: 3891 flops swapped to SDFH
   scan_stitch: chain 16:    61 elements
   scan_stitch: chain 17:   943 elements
   check_place: slow_setup_wns      -45.2 ps
   check_place: slow_setup_tns    -1915.3 ps
   check_place: fast_hold_wns        -3.4 ps

Three attempts were needed.

* Synthesis stopped in slang: with ``--blackboxed-module txdfe_tile`` it gave the black
  box the tile's generate variable as a parameter (``does not have a parameter named
  's'``). The top now leaves rtl/txdfe_tile.sv out and takes the tile from its Liberty
  view alone.
* The stitch stopped on ``u_cross.u_request_sync.stage1``: it looked for the second stage
  on the first stage's own output net, but DFFHQN gives only QN, so an inverter sits
  between the stages. The search now passes buffers and inverters. The next attempt found
  ``u_reset.u_preset_clk_sync`` split over two chains by location, so both stages of every
  synchroniser now go to chain 16.
* The first timing report showed the scan ports as the worst paths (-480 ps): in the
  flow's reading the chains are timed at the func period, and a chain's port on the east
  edge and its tile at the west end lie 800 um apart. The flow's reading now leaves the
  setup of ``scan_en`` and ``scan_in`` to shift, and func gives ``scan_out`` a second
  cycle, since nothing samples it there. Hold stays checked.

The worst remaining setup paths, all in the ``clk`` group at SS:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - cells
   * - ``g_radio[1].u_loader.rst_q``
     - ``u_port_out.dac_sample[1339]`` (D)
     - -45.2
     - INV, 9 buffers (BUFx6f, 8 x BUFx24 in a row), AND2
   * - same
     - ``u_port_out.dac_sample[1336..1342]``
     - -44.8 to -44.2
     - same

Synthesis merged the loader's reset register with the DAC strip's, since both load
``tile_rst_n`` the same way, so one flop at the east end resets all 1,344 DAC registers
across the die through a daisy chain of buffers. Keeping the two registers apart (a
``keep`` on them, or hierarchical synthesis of the top) should remove these paths.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
   * - standard cells (no taps)
     - 17,993
   * - standard cell area (um2)
     - 2,695
   * - Vt mix R / L / SL
     - 67.3 / 26.6 / 6.1%
   * - setup WNS / TNS at SS (ps)
     - -45.2 / -1,915
   * - hold WNS at FF / SS (ps)
     - -3.4 / +17.8

``scripts/check_floorplan.py`` passed on this database (18 chains, tiles, SRAMs, pins).
``signoff run signoff/txdfe_top.toml --early`` on the synthesised netlist passed lock,
sdc, constrained and exceptions after the scan port changes (SIGNOFF PARTIAL). Not checked
here: clock tree, the hold misses at the SRAM address pins (before any repair), routing
and the shift mode's timing.
