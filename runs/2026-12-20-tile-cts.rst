Tile clock tree
===============

The tile's tree of record is built by the flow's tree builder on the placed tile (RTL of commit cf0e346, the same tile
RTL as tile placement 2), with clock wires estimated on M5 (``set_wire_rc -clock -layer M5``), routed on M4 and M5, and
SLVT buffers. We measured the insertion delay at SS with OCV, from the ``clk`` port through its BUFx2 driver to all
4,209 flops, with placement parasitics, before timing repair.

.. list-table::
   :header-rows: 1

   * - tree
     - buffers
     - mean (ps)
     - min (ps)
     - max (ps)
   * - stock (route trial, earlier tile)
     - RVT, builder's choice
     - 
     - 
     - 441
   * - CTS 1, of record
     - BUFx4, BUFx8, BUFx12f SLVT
     - 298.4
     - 273.2
     - 314.9
   * - CTS 2
     - BUFx12f, BUFx16f, BUFx24 SLVT, clock gates ICGx4 SLVT
     - 295.8
     - 275.0
     - 314.8

These are placement estimates, with the platform's clock wire resistance in the insertion figures. The wire model and
the SLVT buffers took 140 ps off the stock tree, but bigger buffers and faster clock gates gave nothing more, because
the latency is set by the structure and not by the cells. The worst path in CTS 1 runs through
nine stages:

.. code-block:: text

   clk (in)                                       37.0    37.0
   clkbuf_0_clk, clkbuf_1_0__f_clk (BUFx8 SLVT)   63.7   100.7
   delaybuf_8_clk, delaybuf_9_clk (BUFx8 SLVT)    52.7   153.4
   clkbuf_leaf_3_clk (BUFx8 SLVT)                 32.9   186.3
   u_rate_fifo.g_group[3].u_gate.u_icg            28.8   215.1
   two levels behind the gate                     85.2   300.4

Of the tile's 4,209 flops, 2,803 sit behind its 21 clock gates, and one gate (``u_interp.sum_gclk``) drives 1,260
of them. The builder balances every gated branch against the deepest one by putting delay buffers ahead of the smaller
gates, so all flops arrive near the large gate's latency. On these estimates the tile missed its 230 ps share of the
clock budget by about 65 ps.

The routed tile of CTS 1 (run tile-route-1) measures less, from its extracted parasitics at SS with OCV and without a
driver at the clock pin, as the top sees it: a mean of 237.4 ps, 216.1 to 255.4 ps over the 4,209 flops, so the
slowest flop is 25 ps over the tile's share and the spread (39 ps) is within its 40 ps. We kept CTS 1.

Cloning the large clock gates by location, so that no gate drives more than about 150 flops, would shorten the deepest
gated branch by one level. It was not run.
