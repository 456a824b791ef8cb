Notch section sizing
====================

The plan keeps the value of ``NOTCH_SECTIONS`` that brings the tile nearer 28,000 cells. We synthesized the tile at
commit bd01104 with one and with two sections (``make tile-sizing``), each from a copy of rtl/ whose package differs
only in that constant, with the tile's own synthesis settings (937.5 ps, slow corner, LVT, RVT and SLVT, no adder
map).

.. code-block:: text

   NOTCH_SECTIONS=1     39057 5.13E+03 cells
   NOTCH_SECTIONS=2     53523 6.84E+03 cells

.. list-table::
   :header-rows: 1

   * - sections
     - cells
     - cell area (um2)
     - flops
   * - 1
     - 39,057
     - 5,134
     - 4,209
   * - 2
     - 53,523
     - 6,839
     - 4,892

A second section adds about 14,500 cells: its three complex products and two more loop registers, with their
carry-save rows. One section is 11,057 cells above the estimate of 28,000 and two are 25,523 above it, so we keep one
section. In a scratch synthesis with the units kept apart, the interpolator took about 17,000 cells (15 constant products and
50 partial sums at full precision) and the notch section about 15,000. The plan's estimate of 28,000 assumed smaller
multipliers than the carry-save forms that the 725 ps loop stage needs.

The latency with one section is 14 to 17 cycles, against the specification's limit of 24.
