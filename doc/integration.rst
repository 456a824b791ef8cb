Borkum-TXDFE integration notes
==============================

Borkum-TXDFE takes the 640 MSps baseband of all 16 transmit chains from the modem and hands the DAC interface three
14-bit complex samples per chain in every cycle of a 937.5 ps clock (1.0667 GHz). It is a hard block of two levels.
``txdfe_tile`` processes one chain and is hardened once. ``txdfe_top`` places it 16 times, in two rows of eight, and
adds the port register strips, the APB slave, the NCO registers and two coefficient loaders, each with its own
256x64 SRAM. The chip connects only to ``txdfe_top``. The tile's views are delivered as well, because the top's GDS
and netlist refer to it.

Both levels say SIGNOFF PASS, each on its own database. The tile is signed off as txdfe_tile-8 on the database of
tile-route-4, and the top as txdfe_top-8 on eco-route-13, the fifth round of the top's ECO on top-route-12, with that
tile in all 16 places. Both levels are recovered to their Vt mix and signed off as recovered (txdfe_tile_leakage-3 and
txdfe_top_leakage-2), and the hand-off views are built from the recovered databases. Where a figure below names
txdfe_top-6 or eco-route-10, it was read on the third round's top, before the fourth round's tap trim and the fifth
round's reroute of two nets; pins, outline, grid and scan chains are the same in both, and clock figures differ by a
few picoseconds. What a chip team will still see as
open is listed under What is open. Every figure below names the run that made it, as named in the table of runs
(runs/runs.csv). Where we read a figure from a database or a report ourselves, the run is the one whose database we
read. The formats, the latency and the behaviour at the ports are those of the implementation plan and the interface
specification, and are not repeated here.

Outline and placement
---------------------

The top is 933.3 x 230.0 um. Its tiles are 98.55 um squares, all in R0, at x = 41.5 + 108.9c um for column c (0 to
7), with the south row at y = 11.2 um and the north row at y = 121.4 um. This leaves channels of 10.3 um between the
columns and 11.6 um between the rows. Column c holds chain 2c in the north row and chain 2c + 1 in the south row.
Radio 0 owns columns 0 to 3 and radio 1 columns 4 to 7. SRAM 0 sits flush with the west edge of the core (x = 1.1 to
17.8 um, y = 94.6 to 136.6 um, mirrored), and SRAM 1 flush with the east edge (x = 915.5 to 932.3 um) at the same
height.

The APB slave, the NCO registers, the clock-domain crossing and loader 0 with its SRAM wrapper lie in the west end
beside SRAM 0. Each column's register stage sits in the middle channel at the west edge of its column. Loader 1 and
most of the logic of radio 1's SRAM wrapper lie near the centre of the die, in the middle channel and the channel
between columns 3 and 4, while SRAM 1 itself stays at the east end. Not every port register is in its edge strip. The
modem registers of the north row's chains are in the north strip, but 186 of the 200 registers of the south row's
chains lie in the middle channel, and so do 521 of the 672 DAC registers of the north row's lanes. The wires from
those pins cross a tile row before they reach their register. The positions in this section were read from the
database of eco-route-10.

The top routes signals on M2 to M7, with no signal wire on M1, M8 or M9 (txdfe_top-6). M8 and M9 carry its power mesh,
and with the M1 and M2 rails its layout occupies every layer from M1 to M9. The abstract is written with every
occupied layer blocked, so the chip routes around the block, not over it. The kit's SRAM has no layout, so the top's
GDS holds each SRAM as an empty cell, and sign-off's DRC and LVS take it as its LEF pins (txdfe_top-6).

Ports
-----

Every top port is registered at the top, and every output comes straight from a flop. Pins are rectangles 0.024 um
wide that reach 0.24 um into the die from its edge, on M5 along the north and south edges and on M4 along the west
and east edges. The table gives the pin centres read from the database of eco-route-10.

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
     - x = 42.5 to 901.1 um. Chain c spans the west (c even) or east (c odd) half of column c/2 (rounded down),
       lowest bit to the west, so a chain takes 47.2 to 47.3 um at a pitch of about 1.97 um.
   * - modem packet control
     - ``mdm_pkt_start[1:0]``, ``mdm_punct_idx[13:0]``, radio r at [7r+6:7r]
     - ``clk``
     - north, M5
     - radio 0 above the west end (x = 5.1 to 37.5 um), radio 1 above the east end (x = 906.1 to 928.2 um), the
       packet start east of the index bits
   * - DAC samples
     - ``dac_sample[1343:0]``, lane l at [84l+83:84l]
     - ``clk``
     - south, M5
     - x = 42.5 to 901.1 um, lane l under the same half column as chain l, lowest bit to the west, pitch 0.53 to
       0.58 um
   * - compute clock
     - ``clk``
     - 
     - south, M5
     - x = 471.8 um, in the channel between columns 3 and 4 (5.1 um east of the centre of the edge)
   * - APB requests
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``
     - ``pclk``
     - west, M4
     - y = 140.6 to 227.0 um, above SRAM 0
   * - APB responses
     - ``apb_prdata[31:0]``, ``apb_pslverr``, ``apb_pready``
     - ``pclk``
     - west, M4
     - y = 3.1 to 83.3 um, below SRAM 0
   * - APB clock and resets
     - ``rst_n``, ``presetn``, ``pclk``
     - 
     - west, M4
     - y = 85.7, 88.1 and 90.5 um
   * - test inputs
     - ``scan_in[17:0]``, ``scan_en``
     - ``clk``, ``pclk``
     - east, M4
     - y = 140.6 to 227.0 um, above SRAM 1, ``scan_en`` at the north end
   * - test outputs and mode
     - ``scan_mode``, ``scan_out[17:0]``
     - ``clk``, ``pclk``
     - east, M4
     - y = 3.1 to 90.5 um, below SRAM 1, ``scan_mode`` at the south end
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
     - place along the edge (tile of 98.55 um)
   * - ``sample_in[24:0]``
     - north, M5
     - x = 19.7 to 78.8 um, strobe to the east
   * - ``lane_out[83:0]``
     - south, M5
     - x = 5.9 to 92.7 um, oldest sample to the west
   * - ``clk``
     - west, M4
     - y = 49.3 um, the middle of the edge
   * - ``rst_n``, ``cfg_valid``, ``cfg_swap``, ``cfg_swap_nco``, ``cfg_addr``, ``cfg_data[47:32]``
     - west, M4
     - y = 53.2 to 92.7 um, ``rst_n`` at the north end
   * - ``cfg_data[31:0]``, ``chain_index[2:0]``, ``stream_error``
     - west, M4
     - y = 5.9 to 45.3 um, ``stream_error`` at the south end
   * - ``scan_in[1:0]``, ``scan_out[1:0]``, ``scan_en``
     - east, M4
     - chain 0 in the north half (y = 69.0 and 78.8 um), chain 1 in the south half (y = 29.6 and 19.7 um),
       ``scan_en`` in the middle (y = 49.3 um)
   * - ``VDD``, ``VSS``
     - M5 straps
     - 18 of each, 0.12 um wide, 5.4 um apart per rail, VSS at x = 2.58 + 5.4k um and each VDD strap 0.19 um east of
       a VSS strap

The width of ``cfg_data`` is given under Figures that follow the RTL. These places were read from the tile's database
of tile-route-4.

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
that point. Sign-off takes the mean clock arrival over the top's own registers of each clock, midway between early and
late, and times every port budget on that clock from the register nearest that mean. The port registers lie around
the same mean:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, mean over the top's registers
     - ``clk``, the 1,760 port registers, earliest to latest
     - run
   * - SS
     - 540.2 ps
     - 513.8 to 578.4 ps (mean 539.0 ps)
     - flat-timing-txdfe_top-6
   * - FF
     - 385.6 ps
     - 368.4 to 412.8 ps (mean 387.4 ps)
     - flat-timing-txdfe_top-6

Sign-off of the same database reads the ``clk`` mean at 540.2, 438.4 and 385.6 ps and the ``pclk`` mean at 220.8,
165.5 and 135.7 ps at SS, TT and FF (txdfe_top-6), and on the fifth round's top at 540, 438.2 and 385.4 ps and 220.8,
165.5 and 135.7 ps (txdfe_top-8).

These figures are counted from our clock pins. The modem's launching registers and the DAC interface's capturing
registers should be clocked as late after the common clock source as our reference register is, that is the ``clk``
figure of each corner plus the delay from the source to our ``clk`` pin. The APB master's registers take the ``pclk``
figure in the same way. Sign-off allows each port register to lie at most 5% of its clock's period from the mean
(46.9 ps on ``clk``, 200 ps on ``pclk``). The farthest ``clk`` port register lies 38.5 ps from it at SS, 30.6 ps at TT
and 27.2 ps at FF, and the farthest ``pclk`` port register 21.9 ps at SS (txdfe_top-8; 38.2, 30.3 and 27.1 ps in
txdfe_top-6).

Over both levels the insertion from the ``clk`` pin to any flop is 589.9 ps at most at SS and 416.4 ps at FF, with a
skew of 81.0 ps and 61.1 ps, against the specification's 590 ps and 100 ps (flat-timing-txdfe_top-8). The insertion
at SS is 0.1 ps inside its limit; the latest sink is in tile 0, whose clock pin has a slew repeater of the fifth ECO
round. On the third round's top it was 591.2 ps (flat-timing-txdfe_top-6).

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
ask for no hold time after its own. In the top's sign-off run (txdfe_top-6) every port meets setup and hold in both
modes at SS, TT and FF. The least slack of each group, read from the timing tables of that run, is:

.. list-table::
   :header-rows: 1

   * - ports
     - setup, at SS
     - hold, at FF (the worst corner)
   * - ``mdm_*``
     - +100.8 ps (``mdm_punct_idx[13]``)
     - +6.3 ps (``mdm_sample[130]``)
   * - ``dac_*``
     - +107.2 ps
     - +47.5 ps
   * - ``apb_*`` inputs
     - +1,797.2 ps
     - +31.5 ps
   * - ``apb_*`` outputs
     - +1,923.9 ps
     - +67.3 ps
   * - ``scan_in``
     - +2,080.2 ps in shift
     - +16.1 ps
   * - ``scan_out``
     - +1,928.2 ps in shift
     - +104.9 ps
   * - ``rst_n``, ``presetn``
     - +845.1 ps and +854.4 ps against the 937.5 ps bound
     - not timed

The hold margin at the modem inputs is the least in the block.

Resets
------

``rst_n`` resets the ``clk`` domain: the tiles, the loaders, the status bits and the ``clk`` end of the crossing.
``presetn`` resets the ``pclk`` registers. Either may change at any time against either clock, and both reach the
logic through two-flop synchronizers, because ASAP7 scan flops have no asynchronous reset and every flop is reset
synchronously. ``rst_n`` therefore acts only while ``clk`` runs. Each reset must stay low long enough for the
synchronizers of both domains to see it:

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

The four-state reset check on the database of eco-route-10, with the tile of tile-route-4 in every copy, held
``rst_n`` low for 40 ``clk`` cycles and ``presetn`` for 10 ``pclk`` cycles. It found the DAC lanes zero from the cycle
given under Figures that follow the RTL, and the APB outputs known from the third ``pclk`` cycle after ``presetn``
fell, with no DAC or APB output unknown after that.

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
allowed, and the swap waits for it, but a packet's first strobe must come no more than two cycles after its radio's next
accepted packet start. The samples of a packet whose first strobe comes later are not specified. A second packet start
on the same radio within one lead of the first is ignored and sets the radio's ``start_overrun`` status bit. The lead
and the load's step cycles are given under Figures that follow the RTL.

Scan
----

Every flop is a scan flop (``SDFH``) and every clock gate takes ``scan_en`` on its test enable. The top has 18
chains on ``scan_in[17:0]`` and ``scan_out[17:0]``. Chain t (0 to 15) runs through a group of the top's own ``clk``
flops and then through tile t's two chains, first the tile's chain 0 (2,106 flops) and then its chain 1 (2,105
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
     - 230
     - 4,441
     - yes
   * - 1
     - ``clk``
     - 275
     - 4,486
     - no
   * - 2
     - ``clk``
     - 100
     - 4,311
     - yes
   * - 3
     - ``clk``
     - 182
     - 4,393
     - yes
   * - 4
     - ``clk``
     - 89
     - 4,300
     - no
   * - 5
     - ``clk``
     - 197
     - 4,408
     - no
   * - 6
     - ``clk``
     - 171
     - 4,382
     - no
   * - 7
     - ``clk``
     - 202
     - 4,413
     - yes
   * - 8
     - ``clk``
     - 269
     - 4,480
     - no
   * - 9
     - ``clk``
     - 303
     - 4,514
     - no
   * - 10
     - ``clk``
     - 140
     - 4,351
     - yes
   * - 11
     - ``clk``
     - 167
     - 4,378
     - no
   * - 12
     - ``clk``
     - 129
     - 4,340
     - no
   * - 13
     - ``clk``
     - 168
     - 4,379
     - yes
   * - 14
     - ``clk``
     - 135
     - 4,346
     - no
   * - 15
     - ``clk``
     - 116
     - 4,327
     - yes
   * - 16
     - ``clk``
     - 516
     - 516
     - no
   * - 17
     - ``pclk``
     - 943
     - 943
     - yes

The chains hold 71,708 flops in all, 4,332 of the top's own and 4,211 in each tile. Lengths and polarities come from
the scan shift check on the database of eco-route-10, with the tile of tile-route-4 in every copy, which shifted random
data through all 18 chains for 9,092 cycles with no error. Within a tile, chain 0 does not invert and chain 1 does
(the same check on the tile's database of tile-route-4). The chains are stitched by location after placement, so a new
placement gives new lengths and polarities, and the scan shift check of that build must be read again.

To shift, the tester sets ``scan_mode`` and ``scan_en`` to 1, holds ``rst_n`` and ``presetn`` high, and runs ``clk``
and ``pclk`` at the shift period of 5 ns (200 MHz). The longest chain needs 4,514 shift cycles, about 23 us. For
capture ``scan_en`` goes to 0 with ``scan_mode`` kept at 1. Note that no timing mode covers the capture cycle. The func
mode times ``scan_en`` at 0 with ``scan_mode`` at 0 and the synchronizers in place, and the shift mode holds ``scan_en``
at 1, so a capture with ``scan_mode`` at 1, where the reset pins reach the logic directly, has not been timed. We
recommend capture at the shift period with both resets held high until that mode exists.

Power
-----

The top's supply pins are its M9 straps, 1.6 um wide and running the height of the core (y = 1.1 to 229.0 um). There
are 75 VSS straps, at x = 3.9 + 25k um (k = 0 to 37) and x = 14.4 + 25k um (k = 0 to 36), and 74 VDD straps, at
x = 7.9 + 25k um and x = 22.4 + 25k um (k = 0 to 36), as read from the database of eco-route-10. Below them the top has
an M8 mesh, M6 and M7 straps over the channels and the tiles, and M5 straps and M1 and M2 rails in the strips and the
ends. Each tile takes its supply on its own M5 straps from the top's M6 straps, and each SRAM on its M4 pins.

The bump sites lie on a 50 um grid centred on the die, in five rows (y = 15.0, 65.0, 115.0, 165.0 and 215.0 um) and 19
columns (x = 16.7 + 50k um, k = 0 to 18). A site whose row and column numbers add up to an even number is VDD, the
others VSS, which gives 48 VDD and 47 VSS sites, each a 16 um pad. The top's IR analysis feeds each rail at three
points on every strap of that rail that a pad covers across its width. A pad at column x covers one such strap, the
VDD strap at x + 5.7 um or the VSS strap at x - 2.3 um. This gives 144 feed points for VDD and 141 for VSS
(signoff/txdfe_top.power.toml).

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
     - 0.30% on VDD (2.1 mV), 0.24% on VSS (1.7 mV)
     - txdfe_tile-8
   * - top, fed at the bump sites
     - 2.0%
     - 1.48% on VDD (10.3 mV, at tile 9), 1.46% on VSS (10.2 mV, at radio 1's SRAM)
     - txdfe_top-9, on the signed-off top; 1.45% on both rails recovered (txdfe_top_leakage-3)

Added together, the worst drops of the two levels come to 1.78% on VDD and 1.70% on VSS, within the specification's
3%.

The top's analysis counts each tile with the 14.98 mW of the tile's own run on the sustained workload (txdfe_tile-8).
Each SRAM counts 8.0 mW, the 5 mW that the specification sets plus the 3.0 mW that the kit's typical Liberty view
gives on the workload (read from the per-instance power of txdfe_top-6). On that workload the whole block draws
272.0 mW at TT (txdfe_top-6), of which the tiles take 239.6 mW, the SRAMs 16.0 mW and the top's own cells 16.4 mW.

Views, corners and parasitics
-----------------------------

The views are those of the recovered databases, after leakage recovery, which changes only the Vt flavour of cells
and leaves every wire as routed. ``make views`` writes them to build/flow/views, one folder a level, with the Vt-mix
report of the whole block and a SHA256SUMS file. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``<level>.gds``
     - the recovered database after fill. The top's GDS holds the tile's GDS and an empty cell for each SRAM.
   * - abstract
     - ``<level>.lef``
     - ``write_abstract_lef`` on the recovered database, with occupied layers blocked
   * - timing
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - ``write_timing_model``, one corner per tool run, on the recovered database with its SPEF, propagated clocks and
       no source latency at the clock pins, without port drivers
   * - netlist
     - ``<level>.v``
     - the recovered database
   * - parasitics
     - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - OpenRCX with the kit's rules, after fill. The three files are the same extraction.
   * - constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the SDC of each mode as sign-off reads it, written out by ``write_sdc`` at SS on the routed tree
   * - Vt mix
     - ``vt_report.txt``
     - the Vt mix and TT leakage of each level and of the whole block, before and after recovery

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
each corner, and for both levels its files equal the flow's SPEF apart from the header (compared for txdfe_tile-8 and
txdfe_top-6). The derates of 5% on cells and nets, and 10% on the SRAM, are set in the SDC, not in the views.

The project's constraints are flow/sdc/txdfe_top.sdc and flow/sdc/txdfe_tile.sdc, read with the Tcl or environment
variable ``SIGNOFF_MODE`` set to ``func`` or ``shift`` and with ``SCAN_EN_FREE`` unset. They take the port budgets'
reference register from ``at_mean_arrival`` in the sign-off command's own sdc.tcl, which they source from the
command's installation. The mode SDC files in the view folder carry the register that this chose, at SS on the routed
tree, as the ``-reference_pin`` of each port delay, so they can be read without that command. The Liberty views were
written with ``scan_en`` timed as data, the flow's reading. In them ``scan_en`` carries hold arcs only.

Figures that rest on the SRAM model
-----------------------------------

The kit's SRAM has one typical Liberty view, used at every corner with a 10% derate. The following figures rest on it
and are estimates:

* every path that starts or ends at an SRAM pin, among them the SRAM read data at +103.3 ps of setup slack at SS and
  the SRAM address inputs at +16.2 ps of hold slack at FF (read from the timing tables of txdfe_top-6),
* the clock arrival at the SRAMs' clock pins, 16.2 ps from the tile flops' mean at SS and 11.1 ps at FF
  (flat-timing-txdfe_top-6),
* the top's power and IR drop, which count each SRAM at 8.0 mW, the specification's 5 mW and 3.0 mW from the view
  (txdfe_top-6).

The tile holds no SRAM, so none of the tile's figures rests on this model.

Figures that follow the RTL
---------------------------

These cycle counts and widths belong to the RTL of the column stages and change with it. They are kept in this one
place. The layout figures elsewhere in these notes come from runs on the same RTL, the tile's from tile-route-4 and
the top's from eco-route-10.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - first port cycle in which a strobe or packet start is taken after ``rst_n`` rises
     - t_r + 3, t_r being the first cycle with ``rst_n`` high at the pin
   * - DAC lanes zero after ``rst_n`` falls
     - from port cycle f + 6, f being the first cycle with ``rst_n`` low
   * - first ``pclk`` cycle after ``rst_n`` rises from which every access to a ``clk`` register completes normally
     - the fourth, counted as in the interface specification (Resets and the first cycle after them)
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
       txdfe_top-6)

What is open
------------

The block is not yet signed off as a whole. The items that matter at the block's boundary come first.

* Insertion delay over both levels is 589.9 ps at SS on the signed-off top against the specification's 590 ps (own
  flat timing on txdfe_top-8), a margin of 0.1 ps. The fourth ECO round's tap trim had brought it to 580.9 ps
  (txdfe_top-7), and the fifth round's slew repeater on tile 0's clock pin took 9 ps of that back. The port table of
  the section Clocks is read on txdfe_top-6.
* The plan's split of the tree between the levels is missed at SS. On eco-route-13 the top's tree reads 344.9 ps
  against its 330 ps share with the taps 21.3 ps apart against 20, the tile trees up to 246.0 ps against 230 ps, and
  the port strips, loaders and column stages lie up to 44.2, 36.5 and 49.1 ps from the tile flops' mean against
  30 ps. Every one of these passes at FF. The specification's own limits (insertion and skew) pass on eco-route-13.
* Radio 1's coefficient write data is a two-cycle path in the top SDC (section RADIO SRAM ACCESS REGISTERS), from
  ``u_cross.command_held`` to the access registers beside SRAM 1. A chip-level timing run must read the top SDC, or
  carry the same multicycle, or it times the path in one cycle.
* Sign-off counts each SRAM at 8.0 mW in power and IR drop, its own 5 mW plus 3.0 mW from the Liberty view, which is
  pessimistic against the specification's 5 mW.
* Of the port registers, 186 of the 200 modem registers of the south row's chains and 521 of the 672 DAC registers of
  the north row's lanes lie in the middle channel rather than in their edge strips. Their port budgets pass.
* ``make signoff`` from a clean checkout has not signed off every level: the release build of commit 04b6ead signed
  off the tile, the recovered tile and the recovered top at the release bars with the figures of record, but its
  closed top's run failed levels and record, because make streamed the tile's GDS again after the tile's runs had
  judged it. Since commit 25c1cdf the flow streams each level's GDS once per routed database; a release build of
  that commit has not been run.
