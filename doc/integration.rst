Borkum-TXDFE integration notes
==============================

Borkum-TXDFE takes the 640 MSps baseband of all 16 transmit chains from the modem and hands the DAC interface three
14-bit complex samples per chain in every cycle of a 937.5 ps clock (1.0667 GHz). It is a hard block of two levels.
``txdfe_tile`` processes one chain and is hardened once. ``txdfe_top`` places it 16 times, in two rows of eight, and
adds the port register strips, the APB slave, the NCO registers and two coefficient loaders, each with its own
256x64 SRAM. The chip connects only to ``txdfe_top``. The tile's views are delivered as well, because the top's GDS
and netlist refer to it.

The block is not signed off. The tile passes sign-off, the top is routed clean but fails its sign-off run, and the
misses that a chip team will see are listed under What is open. Every figure below names the run that made it, as
named in the table of runs (runs/runs.csv). Where we read a figure from a database or a report ourselves, the run is
the one whose database we read. The formats, the latency and the behaviour at the ports are those of the
implementation plan and the interface specification, and are not repeated here.

Outline and placement
---------------------

The top is 936.8 x 232.2 um. Its tiles are 99.09 um squares, all in R0, at x = 41.5 + 109.3 c um for column c (0 to
7), with the south row at y = 11.2 um and the north row at y = 122.3 um. Column c holds chain 2c in the north row and
chain 2c + 1 in the south row. Radio 0 owns columns 0 to 3 and radio 1 columns 4 to 7. SRAM 0 sits flush with the west
edge (x = 1.1 to 17.8 um, y = 95.3 to 137.3 um, mirrored), SRAM 1 flush with the east edge at the same height. These
positions were read from the database of 2026-12-21-top-route-6.

The top routes signals on M2 to M7, and M8 and M9 carry its power mesh. Its abstract blocks M1 to M9 over the whole
outline, so the chip routes around the block, not over it. The kit's SRAM has no layout, so the top's GDS holds each
SRAM as an empty cell, and sign-off's DRC and LVS take it as its LEF pins.

Ports
-----

Every top port is registered at the top, and every output comes straight from a flop. Pins are 0.024 x 0.240 um
rectangles at the die edge, on M5 along the north and south edges and on M4 along the west and east edges. The table
gives the places read from the database of 2026-12-21-top-route-6.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - edge, layer
     - place along the edge
   * - modem samples
     - ``mdm_sample[399:0]``, chain c at [25c+24:25c]
     - ``clk``
     - north, M5
     - x = 42.5 to 904.6 um. Chain c spans the west (c even) or east (c odd) half of column c/2 (rounded down),
       lowest bit to the west, so a chain takes 47.5 um at a pitch of 1.98 um.
   * - modem packet control
     - ``mdm_pkt_start[1:0]``, ``mdm_punct_idx[13:0]``, radio r at [7r+6:7r]
     - ``clk``
     - north, M5
     - radio 0 above the west end (x = 5.1 to 37.5 um), radio 1 above the east end (x = 909.6 to 931.7 um), the
       packet start east of the index bits
   * - DAC samples
     - ``dac_sample[1343:0]``, lane l at [84l+83:84l]
     - ``clk``
     - south, M5
     - x = 42.5 to 904.6 um, lane l under the same half column as chain l, lowest bit to the west, pitch 0.57 um
   * - compute clock
     - ``clk``
     - 
     - south, M5
     - x = 473.5 um, in the channel between columns 3 and 4 (5.1 um east of the centre of the edge)
   * - APB requests
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``
     - ``pclk``
     - west, M4
     - y = 141.3 to 229.1 um, above SRAM 0
   * - APB responses
     - ``apb_prdata[31:0]``, ``apb_pslverr``, ``apb_pready``
     - ``pclk``
     - west, M4
     - y = 3.1 to 83.9 um, below SRAM 0
   * - APB clock and resets
     - ``rst_n``, ``presetn``, ``pclk``
     - 
     - west, M4
     - y = 86.4, 88.8 and 91.3 um
   * - test inputs
     - ``scan_in[17:0]``, ``scan_en``
     - ``clk``, ``pclk``
     - east, M4
     - y = 141.3 to 229.1 um, above SRAM 1, ``scan_en`` at the north end
   * - test outputs and mode
     - ``scan_mode``, ``scan_out[17:0]``
     - ``clk``, ``pclk``
     - east, M4
     - y = 3.1 to 91.3 um, below SRAM 1, ``scan_mode`` at the south end
   * - supplies
     - ``VDD``, ``VSS``
     - 
     - M9 straps over the whole core
     - see Power

The DAC interface's lane order is the chain order, so lane l carries chain l. The tile's pins, which the chip does
not connect, follow the same data flow. They are given for the tile's own views.

.. list-table::
   :header-rows: 1

   * - tile ports
     - edge, layer
     - place along the edge (tile of 99.09 um)
   * - ``sample_in[24:0]``
     - north, M5
     - x = 19.8 to 79.3 um, strobe to the east
   * - ``lane_out[83:0]``
     - south, M5
     - x = 6.0 to 93.1 um, oldest sample to the west
   * - ``clk``
     - west, M4
     - y = 49.5 um, the middle of the edge
   * - ``rst_n``, ``cfg_valid``, ``cfg_swap``, ``cfg_swap_nco``, ``cfg_addr``, upper half of ``cfg_data``
     - west, M4
     - y = 53.5 to 93.1 um
   * - lower half of ``cfg_data``, ``chain_index[2:0]``, ``stream_error``
     - west, M4
     - y = 6.0 to 45.6 um
   * - ``scan_in[1:0]``, ``scan_out[1:0]``, ``scan_en``
     - east, M4
     - chain 0 in the north half, chain 1 in the south half, ``scan_en`` in the middle
   * - ``VDD``, ``VSS``
     - M5 straps
     - 18 of each, 0.12 um wide, 5.4 um apart per rail

The width of ``cfg_data`` is given under Figures that follow the RTL. These places come from the tile's database of
2026-12-21-tile-rebuild.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - source
   * - ``clk``
     - 937.5 ps
     - 5 ns
     - the DAC interface's divide-by-3, one third of the DAC clock
   * - ``pclk``
     - 4 ns
     - 5 ns
     - APB, asynchronous to ``clk``

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% OCV on cells and nets. No path between ``clk`` and ``pclk``
is timed as synchronous. Every crossing is a toggle handshake into a two-flop synchronizer with held data, and its
delay is bounded to one period of the faster clock.

Our tree takes the clock from the ``clk`` pin to every flop of both levels. The modem's and the DAC interface's trees
must be built to the same insertion delay as ours at the port registers, because the port budgets below count from
that point. Sign-off measures it as the mean clock arrival at the registers on port paths:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, mean at the port registers
     - ``pclk``, mean at the port registers
   * - SS
     - 522.5 ps
     - 275.7 ps
   * - TT
     - 419.7 ps
     - 209.3 ps
   * - FF
     - 365.3 ps
     - 173.1 ps

These are the figures of 2026-12-21-signoff-txdfe_top-1, counted from our clock pins. The modem's launching
registers and the DAC interface's capturing registers should be clocked as late after the common clock source as our
port registers are, that is the ``clk`` figure of each corner plus the delay from the source to our ``clk`` pin. The
APB master's registers take the ``pclk`` figure in the same way. Note that our two strips are not clocked alike.
Sign-off takes one register near the mean as the reference of the budgets, at FF a DAC strip register at 341.8 ps,
while a modem strip register is clocked at 401.6 ps. At SS two modem registers lie 50.7 ps from the mean against the
46.9 ps (5% of the period) that sign-off allows. Both are open.

Over both levels the insertion from the ``clk`` pin to any flop is 578.0 ps at most at SS and 419.2 ps at FF, with a
skew of 92.3 ps and 80.7 ps, against the specification's 590 ps and 100 ps (own flat timing on 2026-12-21-top-route-6,
with the extracted parasitics of 2026-12-21-signoff-txdfe_top-1).

Port budgets
------------

The budgets of the modem, DAC and APB ports are the specification's, as locked for sign-off. The scan budgets and the
reset bound are the project's own. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF. A maximum
delay is the part of the cycle outside the block, counted from the mean arrival above. The block's share is what is
left of the period after the outside and the 28 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, maximum and minimum
     - block's share
   * - ``mdm_*``
     - ``clk``
     - input 400 ps and 0 ps
     - 509.5 ps
   * - ``dac_*``
     - ``clk``
     - output 420 ps and 0 ps
     - 489.5 ps
   * - ``apb_*``
     - ``pclk``
     - input and output 1.8 ns and 0 ns
     - 2,172 ps
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - ``clk``
     - 2.0 ns and 0 ns in shift (400 ps in func, where they carry no data)
     - 2,972 ps in shift
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``pclk``
     - as the other scan ports
     - 2,972 ps in shift
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous, no hold relation
     - pin to the first synchronizer stage within 937.5 ps in func and 5 ns in shift
   * - ``scan_en``, ``scan_mode``
     - none
     - constant in each mode (0 in func, 1 in shift)
     -

A minimum of 0 means that the modem may change its outputs right at its clock edge and that the DAC interface may
ask for no hold time after its own. In the top's sign-off run (2026-12-21-signoff-txdfe_top-1) every port meets setup,
the modem inputs by +149.2 ps and the DAC outputs by +67.5 ps at SS, and the DAC outputs meet hold by +36.9 ps at FF.
Hold at the modem inputs misses by up to 38.0 ps at SS and 36.6 ps at FF on 63 and 136 port registers, so a chip team
should not yet rely on the minimum of 0 there.

Resets
------

``rst_n`` resets the ``clk`` domain: the tiles, the loaders and the status bits. ``presetn`` resets the ``pclk``
registers. Either may change at any time against either clock, and both reach the logic through two-flop synchronizers,
because ASAP7 scan flops have no asynchronous reset and every flop is reset synchronously. ``rst_n`` therefore acts only
while ``clk`` runs. Each reset must stay low long enough for the synchronizers of both domains to see it:

.. list-table::
   :header-rows: 1

   * - reset
     - least low time
   * - ``rst_n``
     - 16 ``clk`` cycles and 12 ns (3 ``pclk`` periods), with ``clk`` running
   * - ``presetn``
     - 3 ``pclk`` cycles and 16 ``clk`` cycles, with both clocks running

The order is free. Either reset can be given alone, also in mid-traffic, and the interface specification (Resets and
the first cycle after them) states the outcome of each case. At power-up we recommend holding both low together, with
both clocks running, for at least 16 ``clk`` cycles and 3 ``pclk`` cycles, and releasing them in either order. The
number of cycles after the release at which the ports take their first transfer is given under Figures that follow the
RTL. The SRAMs and the staged NCO words are never reset, so software writes them after power-up and before the first
packet.

In test mode (``scan_mode`` at 1) the reset synchronizers are bypassed and the pins drive the resets directly.

Coefficient SRAMs and the packet lead
-------------------------------------

Each radio's notch coefficients come from its own SRAM. Word 2i + s holds section s of the set for puncture index i.
The build has one notch section, so the loader reads only the even words, and software writes word 2i for every index
that the modem can select. A word is written through APB in two transfers, ``SRAMr[w].LO`` and then ``SRAMr[w].HI``.
The LO write is held at the APB side and ends at once, and the HI write crosses to ``clk`` and writes the whole word.
The word's fields, the addresses and the outcome when the loader and APB meet are in the interface specification
(APB register map, Requests that meet). Software must not rewrite a set while a packet start can select it.

A full SRAM of one section is 128 words, or 256 APB transfers. We have not measured how long such a load takes. From
the transfer lengths in the interface specification (one wait state for LO, about four ``pclk`` cycles plus the
SRAM's wait for HI) a word takes about 10 ``pclk`` cycles with back-to-back transfers, so a full SRAM takes about
1,300 ``pclk`` cycles (5 us). This is an estimate.

NCO words are staged in ``NCO_FREQ[c]`` and ``NCO_OFFSET[c]`` and moved to a radio's tiles as one set by a write to
``NCO_APPLY``. The radio's next packet start takes the whole set.

``mdm_pkt_start[r]`` is a one-cycle pulse with the index on ``mdm_punct_idx``. It must come exactly one packet lead
before the packet's first strobe at the modem port. In that time the loader reads the set, derives the squared pole,
broadcasts the set to the radio's eight tiles and issues the swap, which lands on that strobe in all eight tiles. A
strobe that comes earlier than the lead is still filtered with the previous set. A first strobe that comes later is
allowed, and the swap waits for it. A second packet start on the same radio within one lead of the first is ignored and
sets the radio's ``start_overrun`` status bit. The lead and the load's step cycles are given under Figures that follow
the RTL.

Scan
----

Every flop is a scan flop (``SDFH``) and every clock gate takes ``scan_en`` on its test enable. The top has 18
chains on ``scan_in[17:0]`` and ``scan_out[17:0]``. Chain t (0 to 15) runs through the top's own ``clk`` flops near
tile t and then through tile t's two chains, first the tile's chain 0 (2,105 flops) and then its chain 1 (2,104
flops). Chain 16 holds the rest of the top's ``clk`` flops and chain 17 all the ``pclk`` flops. No chain mixes the two
clocks.

``SDFH`` flops have only an inverted output, so each flop inverts the bit that it passes on, and the inverters that
synthesis placed between flops add their own. Whether a chain delivers a bit inverted therefore depends on the netlist
and is given in the table. A tester must compare each chain against its own polarity.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - top's own flops
     - flops in all
     - inverts
   * - 0
     - ``clk``
     - 269
     - 4,478
     - no
   * - 1
     - ``clk``
     - 314
     - 4,523
     - yes
   * - 2
     - ``clk``
     - 80
     - 4,289
     - yes
   * - 3
     - ``clk``
     - 171
     - 4,380
     - no
   * - 4
     - ``clk``
     - 134
     - 4,343
     - yes
   * - 5
     - ``clk``
     - 229
     - 4,438
     - no
   * - 6
     - ``clk``
     - 169
     - 4,378
     - no
   * - 7
     - ``clk``
     - 380
     - 4,589
     - yes
   * - 8
     - ``clk``
     - 137
     - 4,346
     - no
   * - 9
     - ``clk``
     - 129
     - 4,338
     - no
   * - 10
     - ``clk``
     - 123
     - 4,332
     - no
   * - 11
     - ``clk``
     - 141
     - 4,350
     - no
   * - 12
     - ``clk``
     - 86
     - 4,295
     - yes
   * - 13
     - ``clk``
     - 133
     - 4,342
     - no
   * - 14
     - ``clk``
     - 100
     - 4,309
     - yes
   * - 15
     - ``clk``
     - 123
     - 4,332
     - no
   * - 16
     - ``clk``
     - 320
     - 320
     - no
   * - 17
     - ``pclk``
     - 943
     - 943
     - yes

The chains hold 71,325 flops in all. Lengths and polarities come from the scan shift check on the database of
2026-12-21-top-route-6, which shifted random data through all 18 chains for 9,242 cycles with no error. Within a tile,
chain 0 inverts and chain 1 does not (read from the tile's netlist of 2026-12-21-tile-rebuild). The chains are
stitched by location after placement, so a new placement gives new lengths and polarities, and the scan shift check of
that build must be read again.

To shift, the tester sets ``scan_mode`` and ``scan_en`` to 1, holds ``rst_n`` and ``presetn`` high, and runs ``clk``
and ``pclk`` at the shift period of 5 ns (200 MHz). The longest chain needs 4,589 shift cycles, about 23 us. For
capture ``scan_en`` goes to 0 with ``scan_mode`` kept at 1. Note that no timing mode covers the capture cycle. The func
mode times ``scan_en`` at 0 with ``scan_mode`` at 0 and the synchronizers in place, and the shift mode holds ``scan_en``
at 1, so a capture with ``scan_mode`` at 1, where the reset pins reach the logic directly, has not been timed. We
recommend capture at the shift period with both resets held high until that mode exists.

Power
-----

The top's supply pins are its M9 straps, 37 for each rail, 1.6 um wide and running the height of the core (y = 1.1 to
231.1 um). VSS straps sit at x = 14.4 + 25k um and VDD straps at x = 22.4 + 25k um (k = 0 to 36), as read from the
database of 2026-12-21-top-route-6. Below them the top has an M8 mesh, M6 and M7 straps over the channels and the
tiles, and M5 straps and M1 and M2 rails in the strips and the ends. Each tile takes its supply on its own M5 straps
from the top's M6 straps, and each SRAM on its M4 pins.

The bump sites lie on a 50 um grid centred on the die, in five rows (y = 16.1, 66.1, 116.1, 166.1 and 216.1 um) and 19
columns (x = 18.4 + 50k um, k = 0 to 18). A site whose row and column numbers add up to an even number is VDD, the
others VSS, which gives 48 VDD and 47 VSS sites, each a 16 um pad over an M9 strap of its own rail. The top's IR
analysis feeds each rail at three points on the strap under each pad, 144 points for VDD and 141 for VSS.

The specification's 3% of static drop is shared out as 1.0% in the tile and 2.0% in the top, because the two drops add.
It assumes ideal supplies at the bump pads, so the drop in the package and the chip's bumps comes on top.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - static drop (of 0.7 V)
     - run
   * - tile, fed over its M5 pins
     - 1.0%
     - 0.26% (1.8 mV)
     - 2026-12-21-signoff-txdfe_tile-5
   * - top, fed at the bump sites
     - 2.0%
     - 3.36% on VDD (23.5 mV, at tile 9), 3.98% on VSS (27.8 mV, at radio 1's SRAM)
     - 2026-12-21-signoff-txdfe_top-1

The top's analysis counts each tile with the 15.07 mW of the tile's own run on the sustained workload and each SRAM
with the 5 mW that the specification sets. On that workload the whole block draws 273.7 mW
(2026-12-21-signoff-txdfe_top-1), of which the tiles take 241.1 mW.

Views, corners and parasitics
-----------------------------

``make views`` collects each level's hand-off views in build/flow/views, one folder a level:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``<level>.gds``
     - the routed database after fill. The top's GDS holds the tile's GDS and an empty cell for each SRAM.
   * - abstract
     - ``<level>.lef``
     - ``write_abstract_lef`` on the final database, with occupied layers blocked
   * - timing
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - ``write_timing_model``, one corner per tool run, on the final database with its SPEF, propagated clocks and no
       source latency at the clock pins, without port drivers
   * - netlist
     - ``<level>.v``
     - the final database
   * - parasitics
     - ``<level>.spef``
     - OpenRCX with the kit's rules, after fill
   * - constraints
     - ``<level>.sdc``
     - the flow's own reading of the SDC at the end of the flow (see below)

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAM
     - parasitics
     - used for
   * - SS
     - ASAP7 SS, 0.63 V, 100 C
     - typical view, with a 10% derate
     - the one extraction
     - setup, hold
   * - TT
     - ASAP7 TT, 0.70 V, 25 C
     - typical view
     - the one extraction
     - power, IR drop, clock slew
   * - FF
     - ASAP7 FF, 0.77 V, 0 C
     - typical view, with a 10% derate
     - the one extraction
     - hold

The kit has one set of RC rules, so a single extraction serves all three corners. Sign-off extracts its own SPEF for
each corner, and for both levels the three files are identical and equal the flow's SPEF apart from its header (read
for 2026-12-21-signoff-txdfe_top-1 and 2026-12-21-signoff-txdfe_tile-5). The derates of 5% on cells and nets, and 10%
on the SRAM, are set in the SDC, not in the views.

The constraints of each mode are flow/sdc/txdfe_top.sdc and flow/sdc/txdfe_tile.sdc, read with the Tcl or environment
variable ``SIGNOFF_MODE`` set to ``func`` or ``shift`` and with ``SCAN_EN_FREE`` unset. They take the port budgets'
reference point from ``at_mean_arrival`` in the sign-off command's own sdc.tcl, which they source from the command's
installation, so a team without that command needs an equivalent. The SDC in the view folder is not one of these
modes. It is the flow's reading, with ``scan_en`` timed as data so that the flow repairs hold on the scan paths, and
the Liberty views were written from the same reading. In those views ``scan_en`` carries hold arcs only, and
``scan_mode`` has no arc and an input capacitance of 115.5 fF, the unbuffered net listed under What is open
(2026-12-21-top-route-6).

The view folder has not been collected for the databases of record, because ``make views`` runs the top's ECO stage,
which has not finished (2026-12-21-top-eco-1). The same files stand in each level's results folder of
2026-12-21-top-route-6 and 2026-12-21-tile-rebuild.

Figures that rest on the SRAM model
-----------------------------------

The kit's SRAM has one typical Liberty view, used at every corner with a 10% derate, and its power is counted at the
specification's 5 mW. The following figures rest on it and are estimates:

* every path that starts or ends at an SRAM pin, among them the SRAM read data at +34.4 ps of setup slack at SS and
  the SRAM write data at -15.4 ps of hold slack at FF (read from the timing tables of
  2026-12-21-signoff-txdfe_top-1),
* the clock arrival at the SRAMs' clock pins, 42.6 ps from the tile flops' mean at SS (own flat timing on
  2026-12-21-top-route-6),
* the top's power and IR drop, which count each SRAM at 5 mW (2026-12-21-signoff-txdfe_top-1).

The tile holds no SRAM, so none of the tile's figures rests on this model.

Figures that follow the RTL
---------------------------

These cycle counts and widths belong to the RTL after its round of column stages and change with it. They are kept in
this one place. The layout figures elsewhere in these notes come from the runs they name, on the RTL of commit b707704,
until the changed RTL has been taken through layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - first port cycle in which a strobe or packet start is taken after ``rst_n`` rises
     - t_r + 3, t_r being the first cycle with ``rst_n`` high at the pin
   * - DAC lanes zero after ``rst_n`` falls
     - from the sixth ``clk`` cycle
   * - first ``pclk`` cycle after ``rst_n`` rises from which every access to a ``clk`` register completes normally
     - the fourth
   * - packet lead, and the least spacing of two packet starts of one radio
     - 16 ``clk`` cycles
   * - swap after a packet start in port cycle P
     - at the tile ports in P + 16, registered on the tile's entry, and acting in P + 17 with the strobe of port
       cycle P + 16. The steps between are in the implementation plan (Load timing and the packet lead).
   * - tile ``cfg_data``
     - 48 bits
   * - APB access of a coefficient SRAM
     - 5 ``clk`` cycles from the access pulse to ``access_done``, 6 while the loader holds the SRAM
   * - latency, strobe at the modem port to the first DAC sample that it affects
     - 14 to 17 cycles by strobe phase, equal on every chain (the bench measured 17 at most, spread 0, in
       2026-12-21-signoff-txdfe_top-1)

What is open
------------

The block is not signed off. The misses that matter at the block's boundary come first.

* Hold at the modem inputs: -38.0 ps at SS and -36.6 ps at FF on 63 and 136 port registers, and two port registers
  50.7 ps from the mean clock arrival against 46.9 ps (2026-12-21-signoff-txdfe_top-1).
* ``scan_mode`` is driven from its pin without a buffer and reaches 1.93 ns of slew at SS against 0.32 ns
  (2026-12-21-signoff-txdfe_top-1).
* Static drop at the top of 3.36% on VDD and 3.98% on VSS against its 2.0% share, whose cause in the grid has not
  been traced (2026-12-21-signoff-txdfe_top-1).
* Radio 1's coefficient write data is a two-cycle path in the top SDC (section RADIO SRAM ACCESS REGISTERS), from
  ``u_cross.command_held`` to the access registers beside SRAM 1. A chip-level timing run must read the top SDC, or
  carry the same multicycle, or it times the path in one cycle and reports a miss (-19.0 ps at SS on the global
  route of 2026-12-22-top-route-7, where two cycles give the path its slack).
* Setup of -75.4 ps at SS on radio 1's SRAM write-data register, and clock slew of 79.9 ps against 60 ps at TT on four
  clock pins of radio 0's loader (2026-12-21-signoff-txdfe_top-1).
* The top's tree as routed. Its taps spread over 51.9 ps between tiles against 20 ps, the tile trees reach 254.7 ps
  against their 230 ps share, and the port strips, loaders and SRAMs sit 39 to 45 ps from the tile flops' mean
  against 30 ps, although insertion and skew over both levels meet their limits (own flat timing on
  2026-12-21-top-route-6).
* Over both levels, flat setup misses by 10.0 ps on the reset to tile 15, and hold by 2.7 ps at FF from tile 14 to
  the DAC strip (own flat timing on 2026-12-21-top-route-6).
* The ECO on the routed top was stopped before it finished (2026-12-21-top-eco-1), and the top has no recorded sign-off
  figures yet.
* Leakage recovery to the Vt mix has not been run on the closed databases.
* In the routed top of commit b707704 the APB slave, the NCO registers and the loaders lie along the middle channel
  over columns 0 to 3, not in the west and east ends as planned. The flow now holds them in regions at the ends, and
  each column's stage at its column.
* The RTL now has a register stage per column for reset, configuration and swap, a register on the swap at the
  tile's entry and on the SRAM write path, and a tile ``cfg_data`` of 48 bits. The figures above that follow the RTL
  are those of the changed RTL, while the layout figures in these notes still come from runs on commit b707704.
