Top placement with end regions
==============================

Top placement 3 (commit cf0e346) left the APB slave, the NCO registers and the loaders in the middle
channel over columns 0 to 3, while the plan puts them in the end regions. We tried to hold
them there: before global placement a script made two regions over the full height of
the west and east ends (``odb::dbRegion_create``, type INCLUSIVE) and grouped into them
``u_apb``, ``u_nco_regs``, ``u_cross``, ``u_reset``, ``u_command`` and radio 0's loader and
SRAM wrapper (1,558 cells) in the west, radio 1's loader and SRAM wrapper (403 cells) in
the east. RTL of commit cf0e346, tile views of tile placement 2.

Global placement honoured the regions (814 s), but detailed placement stopped:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 366 instances:
   [ERROR DPL-0036] Detailed placement failed.

None of the 366 cells belonged to a group: 179 buffers and 76 inverters from repair and
111 cells of other modules that global placement had left inside the regions. The
detailed placer treats a region as closed to every cell outside its group, and from the
middle of a 40 um end a cell is more than its 500-site reach from the edge of the region.

We keep the placement without regions. Holding the end logic in place needs either
regions narrower than the ends with room for repair cells around them, or the repair
buffers of the grouped nets added to the groups before each legalisation. Not run.
