Borkum-TXDFE interface specification
====================================

This note gives what is seen at the ports and in the registers of ``txdfe_top`` and ``txdfe_tile``, with the outcome of
every case in which two requests meet. Formats, latency and stream rules are those of the implementation plan.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south, centre
     - compute clock, 937.5 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - ``clk`` domain reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - west
     - APB clock, 4 ns
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - west
     - APB reset, active low
   * - ``mdm_sample``
     - in
     - 400
     - ``clk``
     - north
     - chain c at [25c+24:25c]: strobe, Q[11:0], I[11:0]
   * - ``mdm_pkt_start``
     - in
     - 2
     - ``clk``
     - north
     - packet start of radio r, one cycle
   * - ``mdm_punct_idx``
     - in
     - 14
     - ``clk``
     - north
     - puncture index of radio r at [7r+6:7r], with the packet start
   * - ``dac_sample``
     - out
     - 1344
     - ``clk``
     - south
     - lane l at [84l+83:84l], lane l carries chain l
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - west
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - west
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - west
     - read data, zero outside a completing read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - west
     - transfer end and error
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - east
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     - ``clk``, ``pclk``
     - east
     - scan chains 0 to 17

Every input is registered at the top before use and every output comes straight from a flop.

Chain c of ``mdm_sample`` holds the strobe in bit 25c+24, Q in bits 25c+23 to 25c+12 and I in bits 25c+11 to 25c. I and Q
are Q1.11. A lane holds three complex samples, sample j (j = 0 the oldest) with I in bits 84l+28j+13 to 84l+28j and Q in
bits 84l+28j+27 to 84l+28j+14, both Q1.13.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west, middle
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low, registered on entry
   * - ``sample_in``
     - in
     - 25
     - north
     - strobe, Q, I of the chain, packed as in ``mdm_sample``
   * - ``lane_out``
     - out
     - 84
     - south
     - the chain's DAC lane, packed as in ``dac_sample``
   * - ``cfg_valid``
     - in
     - 1
     - west
     - configuration beat
   * - ``cfg_addr``
     - in
     - 4
     - west
     - beat address
   * - ``cfg_data``
     - in
     - 48
     - west
     - beat data
   * - ``cfg_swap``
     - in
     - 1
     - west
     - apply the shadow notch set at the next strobe accepted from the following cycle on
   * - ``cfg_swap_nco``
     - in
     - 1
     - west
     - with ``cfg_swap``, also apply the shadow NCO words
   * - ``chain_index``
     - in
     - 3
     - west
     - the tile's chain within its radio, tied at the top
   * - ``stream_error``
     - out
     - 1
     - west
     - one-cycle pulse for each stream error
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - east
     - scan chains

Every tile output comes from a flop, and every input is registered on entry except three that also enable clock gates
in their arrival cycle: the strobe (``sample_in[24]``), ``cfg_valid`` and ``cfg_addr``. They reach those enables within
the tile's 400 ps input budget, which the tile's own timing holds like any other input path. A strobe, a beat or a
swap at the tile ports in cycle t is taken only if ``rst_n`` was high at the tile port in cycle t - 1, and a swap at the
ports in that first cycle is lost, because the swap register leaves reset with the rest of the tile. The first strobe
that a tile accepts after reset therefore cannot start a packet. At the top this cannot arise, because the loaders
leave reset with the tiles and every swap follows its packet start by the packet lead. ``stream_error`` pulses in cycle
t + 2 for an ignored or extra strobe at ``sample_in`` in cycle t, in cycle t + 4 for a missing strobe due in cycle t,
and in the cycle after a buffer overflow or underflow. Causes in one cycle give one pulse. A single extra or missing
strobe gives two pulses, because the cadence rule then also sees the strobe five cycles later as missing or extra. The
configuration bus of a radio reaches its eight tiles in the same cycle, through one register stage for each column of
two tiles.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - ``cfg_data``
     - taken by
   * - 2s (s = 0, 1)
     - z.re [9:0], z.im [19:10], p.re [27:20], p.im [35:28]
     - every tile, section s shadow
   * - 2s + 1
     - q.re [15:0], q.im [31:16]
     - every tile, section s shadow
   * - 8 + k (k = 0 to 7)
     - frequency [23:0], offset [47:24]
     - the tile whose ``chain_index`` is k, NCO shadow

Bits not listed are zero. Beats for a section that the build does not have are ignored. The tile registers ``cfg_swap``
and ``cfg_swap_nco`` on entry, so a swap at the ports in cycle t sets a pending flag in the tile from cycle t + 1 on,
and the first strobe that the tile accepts while the flag is set becomes the first sample of a packet (see the plan,
Packets and swaps). A swap meant for the strobe at the ports in cycle s must therefore reach the ports by cycle s - 1.
The strobe takes the shadow registers as they stand after every beat that reached the tile's ports before its own cycle.
A second swap before that strobe leaves one swap pending, with the shadow set as it is then, and the NCO words are taken
if either swap carried ``cfg_swap_nco``. Swaps that a tile applies must be at least 4 ``NOTCH_SECTIONS`` cycles apart.
The packet lead of 16 cycles ensures this, given that a packet's first strobe must come no more than two cycles after
its radio's next accepted packet start. The samples of a packet whose first strobe comes later are not specified.

APB register map
----------------

The APB slave follows AMBA APB with wait states and error responses, without ``PSTRB`` or ``PPROT``. Addresses are byte
addresses, and every register is 32 bits wide. An access whose address is not listed, or whose two low bits are not
zero, ends with ``apb_pslverr`` after one wait state, writes nothing, and reads zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - function
   * - 0x0000
     - ``CONFIG``
     - RO
     - ``pclk``
     - [3:0] notch sections, [8:4] chains (16)
   * - 0x0004
     - ``STATUS``
     - RO
     - ``clk``
     - [15:0] sticky stream error of chain c, [17:16] sticky start overrun of radio r, [19:18] NCO words pending of
       radio r
   * - 0x0008
     - ``STATUS_CLEAR``
     - WO
     - ``clk``
     - each bit written 1 clears that bit of ``STATUS`` [17:0]; reads zero
   * - 0x000C
     - ``NCO_APPLY``
     - WO
     - ``clk``
     - write 1 to bit r to move radio r's staged NCO words to its tiles; reads zero
   * - 0x0100 + 8c
     - ``NCO_FREQ[c]``
     - RW
     - ``pclk``
     - [23:0] staged frequency word of chain c
   * - 0x0104 + 8c
     - ``NCO_OFFSET[c]``
     - RW
     - ``pclk``
     - [23:0] staged phase offset of chain c
   * - 0x1000 + 8w
     - ``SRAM0[w].LO``
     - RW
     - ``pclk`` write, ``clk`` read
     - bits [31:0] of word w (0 to 255) of radio 0's SRAM
   * - 0x1004 + 8w
     - ``SRAM0[w].HI``
     - RW
     - ``clk``
     - bits [63:32] of word w of radio 0's SRAM
   * - 0x2000 + 8w
     - ``SRAM1[w].LO``
     - RW
     - ``pclk`` write, ``clk`` read
     - as ``SRAM0``, radio 1
   * - 0x2004 + 8w
     - ``SRAM1[w].HI``
     - RW
     - ``clk``
     - as ``SRAM0``, radio 1

Unused register bits read zero and ignore writes. Writes to ``CONFIG``, and to ``STATUS`` while the APB side sees
``rst_n`` high, are ignored and end without an error. ``presetn`` clears the ``pclk`` registers; ``rst_n`` clears the
status bits and the tiles' notch and NCO registers, so a tile out of reset runs with z = p = 0, frequency 0 and offset 0.
The SRAMs are never reset, and software writes every set that a packet start can select before it uses them.

SRAM words
~~~~~~~~~~

Word 2i + s of a radio's SRAM holds the notch set of section s for puncture index i:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - z.re, Q2.8
   * - [19:10]
     - z.im, Q2.8
   * - [27:20]
     - p.re, Q1.7
   * - [35:28]
     - p.im, Q1.7
   * - [63:36]
     - stored and read back, not used

A write to ``LO`` of either SRAM is held in one ``pclk`` register, shared by both SRAMs and every word, and ends at
once. The held value is data and is not reset by ``presetn``. A write to ``HI`` writes the whole addressed word, ``HI`` with the held ``LO``, so software writes ``LO`` first. A read of either half reads the whole word from the SRAM and returns that
half.

Transfers
~~~~~~~~~

Registers in the ``pclk`` domain answer with one wait state, because every APB input and output is registered at the
port: ``apb_pready`` is low in the first cycle of the access phase and high in the second. An access to a ``clk``
register crosses to the ``clk`` domain through one request and acknowledge handshake and holds ``apb_pready`` low until
the answer returns, which takes about four ``pclk`` cycles plus the wait for the SRAM. ``NCO_APPLY`` ends when all the radio's words have been sent to its tiles.

Resets and the first cycle after them
-------------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB access while ``presetn`` is low
     - ``apb_pready`` stays low and nothing is written
   * - APB access held when ``presetn`` rises, or set up in the first ``pclk`` cycle after it
     - taken in the second or third ``pclk`` cycle after the rise, and then ends as normal
   * - APB access to a ``clk`` register or to either half of an SRAM word while ``rst_n`` is low, or while the APB
       side still sees it low
     - ends with ``apb_pslverr`` after one wait state, nothing is written, read data zero
   * - ``rst_n`` falls while such an access waits
     - the access ends with ``apb_pslverr``, unless its answer reaches the APB side before the APB side sees ``rst_n``
       low. A dropped request may or may not have acted on the ``clk`` side
   * - APB access to a ``pclk`` register other than an SRAM word's ``LO`` while ``rst_n`` is low
     - completes normally
   * - APB access to a ``clk`` register or to either half of an SRAM word in the first ``pclk`` cycle after ``rst_n``
       rises
     - either ends with ``apb_pslverr`` and no effect, or completes normally, by the phase of ``pclk`` against the
       release. The registered request is judged against the ``rst_n`` synchronizer on the APB side, which follows
       the pin by two or three ``pclk`` edges. From the fourth ``pclk`` cycle after the release every access completes
       normally. The ``pclk`` cycle that begins at the first ``pclk`` edge after the rise counts as the first, and an
       access counts by the cycle of its setup phase
   * - strobe or packet start while ``rst_n`` is low, or before port cycle t_r + 3
     - ignored without ``stream_error`` (t_r is the first cycle with ``rst_n`` high). The first accepted strobe
       starts a stream
   * - ``presetn`` alone, in mid-traffic
     - the ``clk`` domain keeps running; a waiting request is dropped, and the ``clk`` end of the crossing is held in
       reset until ``presetn`` has been high for two ``clk`` cycles after its synchronizer
   * - ``rst_n`` alone, in mid-traffic
     - the tiles, loaders and status are reset and the lanes go to zero; staged NCO words and the SRAMs keep their
       contents

Each reset has a least low time, given in the plan (Clocks, resets and modes). Shorter pulses are outside this
specification.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB and the loader want the same SRAM in the same cycle
     - the loader goes first; the APB access takes the next cycle that the loader leaves free
   * - APB writes the word that the loader reads, in the same cycle
     - the loader reads the old word; the write follows in a later cycle
   * - APB writes a set while a packet start can select it
     - the loader may see the old or the new word of each section, each word whole; software avoids this
   * - two packet starts of a radio less than 16 cycles apart
     - the second is ignored and sets ``start_overrun``; the first load and swap complete unchanged
   * - packet starts of both radios in one cycle
     - independent, each radio has its own loader, SRAM and bus
   * - ``NCO_APPLY`` and a swap in the same cycle
     - the swap does not take the new words; the pending bit is set after the last word is sent, and the next swap
       takes the whole set and clears it
   * - ``NCO_APPLY`` while the radio's previous words are pending
     - the pending bit clears while the new words are sent and is set again after the last one, so a swap takes
       either no new set or the whole newest one
   * - NCO words and loader beats for the same radio in one cycle
     - the loader's beat goes first; the NCO word follows in the next free cycle
   * - strobes closer than three-in-five, or a missing strobe inside a stream
     - ``stream_error`` by the cadence rules of the plan (Stream control and rate converter), which also gives the
       cycles in which the chain's samples are not specified
   * - a stream that goes idle
     - the filter tail is flushed and read out, then the lane is zero
   * - a strobe less than 16 cycles after the previous stream's last strobe
     - ignored, with ``stream_error``, unless it lies inside that stream (a gap of two cycles or less). An ignored
       strobe counts for no cadence rule, and the previous stream's samples stay as specified
   * - a swap that reaches a tile with no strobe at the packet's first cycle
     - the swap stays pending and applies to the tile's next accepted strobe, with the shadow registers as they are
       then. A later ``NCO_APPLY`` can change them only if the first strobe is later than the packet lead allows
   * - write to ``STATUS_CLEAR`` in the cycle a sticky bit is set
     - the bit stays set
