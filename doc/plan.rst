Borkum-TXDFE implementation plan
================================

Borkum-TXDFE shapes the transmit baseband of all 16 chains of the access point's two 6 GHz radios. Each chain takes
640 MSps of 12-bit complex samples from the modem, nulls punctured 20 MHz subchannels with cascaded complex notch
sections, shifts the signal with its own NCO, interpolates by 5 with a 30-tap linear-phase filter and hands the DAC
interface three 14-bit complex samples every cycle (3.2 GS/s). The block runs at 1.0667 GHz (937.5 ps) on ASAP7 and is
built in two levels: ``txdfe_tile``, hardened once and placed 16 times, and ``txdfe_top`` with the port registers, the
APB slave, the NCO registers, two coefficient loaders and their SRAMs. Chains 0 to 7 belong to radio 0 and chains 8 to 15
to radio 1.

Ports and registers are specified in the interface notes (Borkum-TXDFE interface specification). This plan fixes the
formats, the timing of every stage and the budgets that the implementation is held to.

Number formats
--------------

Qm.f is a two's complement number with m integer bits (sign included) and f fraction bits. Every requantization rounds
half up, that is ``floor(v + 1/2)`` at the new resolution, and then saturates to the new width. No other step rounds or
saturates. Complex products are formed exactly before the rounding that follows them.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - format
     - notes
   * - modem I, Q
     - 12
     - Q1.11
     - extended to Q2.14 at the first section by three zero bits
   * - notch zero z (re, im)
     - 10
     - Q2.8
     - from the SRAM
   * - notch pole p (re, im)
     - 8
     - Q1.7
     - from the SRAM, software keeps abs(p) below 1
   * - squared pole q = p^2 (re, im)
     - 16
     - Q2.14
     - formed by the loader, exact for abs(p) below 1, saturated otherwise
   * - notch u and w
     - 18
     - Q4.14
     - rounded and saturated
   * - notch output and state y
     - 16
     - Q2.14
     - rounded and saturated
   * - NCO phase and frequency word
     - 24
     - unsigned, 2^24 is one turn
     -
   * - NCO cosine and sine
     - 12
     - Q1.11
     - table values, range -2047 to 2047
   * - mixer output
     - 16
     - Q2.14
     - rounded and saturated
   * - interpolator taps
     - 14
     - Q2.12
     - constants, 15 distinct values
   * - DAC I, Q
     - 14
     - Q1.13
     - rounded and saturated

Tile data path
--------------

Every pipeline register advances every cycle and carries a valid bit beside the data. Only state loads on the valid:
the notch history, the two notch loop registers, the interpolator's partial sums and the rate converter's buffer. State
registers are enabled by clock gates (``txdfe_clock_gate``), never by a multiplexer in the loop. Each tile processes one
chain. In the equations below, n counts the valid samples of a packet or stream and x[-1], u[-1], y[-1] and y[-2] are
zero at its first sample.

Notch section
~~~~~~~~~~~~~

A section computes y[n] = p y[n-1] + x[n] - z x[n-1] in look-ahead form, so that its feedback spans two registers:

.. code-block:: text

   u[n] = sat18( round( x[n] * 2^8  - z * x[n-1], 8 ) )              Q4.14
   w[n] = sat18( round( u[n] * 2^7  + p * u[n-1], 7 ) )              Q4.14
   y[n] = sat16( round( w[n] * 2^14 + q * y[n-2], 14 ) )             Q2.14

round(v, k) divides the exact integer v by 2^k and rounds half up. Products are complex, for example
``re(z * x) = z.re x.re - z.im x.im`` and ``im(z * x) = z.re x.im + z.im x.re``, and the real and imaginary parts are
rounded and saturated separately. The output of one section is the input x of the next. A section whose set has z = 0
and p = 0 passes its input unchanged, so a bypassed section keeps its latency.

The section has four registers in the forward path:

.. list-table::
   :header-rows: 1

   * - register
     - loads
   * - u
     - every cycle, from x and the history x[n-1]
   * - w
     - every cycle, from u and the history u[n-1]
   * - loop
     - y[n] on the valid, from w and the carry-save partial products of q y[n-2]
   * - section output
     - every cycle, a copy of y with its valid

The loop is two registers loaded on the same valid. The first holds the partial products of q times the newest y,
the second holds y. Each holds one sample's term between strobes, so the loop closes in one cycle per register
whatever the spacing of the strobes. The swap clears the loop and the history (see Packets and swaps), which keeps the
look-ahead form exact, because q is then constant over every pair of samples that it joins.

NCO and mixer
~~~~~~~~~~~~~

The NCO keeps a 24-bit phase per chain. At the first sample of a packet or stream the phase is the chain's offset
word, and each later valid sample adds the frequency word, modulo 2^24. The phase is rounded half up to 10 bits,
``a = ((phase + 2^13) >> 14) mod 1024``, and the table gives

.. code-block:: text

   cos = floor( 2047 cos(2 pi a / 1024) + 1/2 )
   sin = floor( 2047 sin(2 pi a / 1024) + 1/2 )
   m   = sat16( round( y * (cos + j sin), 11 ) )                       Q2.14

The table is stored as one quarter wave of 257 entries, and the other quadrants follow by symmetry. This is exact for
the formula above, because 2047 sin never lies exactly halfway between two integers except at zero. The NCO runs beside
the notch sections, so its two pipeline stages add no latency.

Interpolator
~~~~~~~~~~~~

The 30 taps h[0] to h[29] are symmetric (h[k] = h[29 - k]), so there are 15 distinct values. Input sample i gives the
five output samples 5i to 5i + 4:

.. code-block:: text

   o[5i + p] = sat14( round( sum over m = 0..5 of h[p + 5m] * x[i - m], 13 ) )     p = 0..4

with x[i - m] = 0 before the stream's first sample. This is the full convolution of the zero-stuffed input with h, rounded
to Q1.13. The filter is built in transposed form. Each valid input is multiplied by the 15 distinct taps once, and the
products update the 25 partial sums of each component, so every strobe yields all five phases. The partial sums keep
full precision and are only rounded at the output.

The taps are fitted to the IEEE Std 802.11be-2024 320 MHz transmit spectral mask (EHT PHY, transmit spectral mask) by the
project's generator, which also checks the mask margin of the quantized set. Filter figures are in the section
Interpolator fit.

Interpolator fit
~~~~~~~~~~~~~~~~

The taps are fitted to the transmit spectral mask of a 320 MHz PPDU in IEEE Std 802.11be-2024, clause 36 (EHT PHY
specification), subclause "Transmit spectral mask": 0 dBr to 159.5 MHz from the centre, -20 dBr at 160.5 MHz, -28 dBr at
320 MHz and -40 dBr at 480 MHz and beyond, linear in dB between. ``model/fit_interp.py`` fits, quantizes and checks the
set and writes ``rtl/txdfe_interp_pkg.sv``. It needs only NumPy.

We fit a weighted minimax response by iteratively reweighted least squares, with the passband from 0 to 160 MHz at
weight 1 and the stopband from 480 to 1600 MHz at weight 2. The sum of each polyphase branch is held at exactly one,
which also puts a zero of the response at every multiple of 640 MHz. The set is then rounded to Q2.12 with every branch
kept at 4096 and improved by a search over pairs of taps of one branch, moved in opposite directions, while the weighted
error falls. The search gains 0.7 dB of stopband over plain rounding.

The check treats the 640 MSps input as if it lay exactly on the mask, so the images of the occupied band at 640k
+- 160 MHz are at 0 dBr and the images of the modem's own out-of-band emission are at up to -20 dBr. Every output
component above 320 MHz is such an image, and its level, the filter's gain plus the input level at its alias, is held
against the mask at the output frequency.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit in the check
   * - passband ripple, 0 to 160 MHz
     - 0.042 dB peak to peak
     - 0.1 dB
   * - stopband, 480 to 1600 MHz
     - -57.8 dBr at most
     -
   * - margin to the mask, images of the occupied band
     - 17.8 dB
     -
   * - margin to the mask, all images
     - 6.7 dB at 337 MHz
     - 3 dB
   * - gain of each polyphase branch
     - exactly 1 (sum 4096)
     - exactly 1
   * - largest sum of absolute taps in one branch
     - 1.51 (branch 2)
     -

The smallest margin lies in the transition band, where the image of the modem's emission at -303 MHz meets the mask
at 337 MHz. The sum of absolute taps exceeds one in every branch, so a full-scale mixer output can saturate the DAC
samples. The committed taps, TAP[0] to TAP[14] with h[j] = h[29 - j], are:

.. code-block:: text

   29 71 101 103 24 -137 -356 -522 -516 -202 456 1406 2469 3388 3926

``python3 model/fit_interp.py --check rtl/txdfe_interp_pkg.sv`` checks the committed set and exits non-zero on any
fault. ``tests/cases/interp_taps_bad.txt`` holds the same set with two taps of branch 0 exchanged, which keeps the branch
gains but lifts the image at 480 MHz to 9.7 dB above the mask, so the check must fail on it.

Stream control and rate converter
---------------------------------

The modem sends each chain's samples with a strobe in three of every five cycles, in any of the ten patterns of three
strobes in five cycles, repeated. A stream starts with the first accepted strobe after reset or idle. Three cycles
without a strobe end it, since a legal stream never has more than two.

The tile detects idle at its input. The last strobe of a stream is known three cycles after it arrives, while the sample
is still inside the notch sections, so the tile marks that sample as last before it reaches the interpolator. After the
last sample, the interpolator takes five zero inputs on the next five cycles. These push out the filter tail, which
ends with output sample 5N + 24 for a stream of N samples. The zeros never pass the notch or the mixer.

The rate converter holds 30 samples. Each interpolator output writes 5 of them and each cycle reads 3. Reading starts a
fixed time after the stream's first write, not after reset, so every stream has the same alignment whatever its start.
Output sample k of a stream whose first strobe was at the modem port in cycle F appears at the DAC port in cycle

.. code-block:: text

   F + L0 + floor(k / 3),   in slot k mod 3 of the lane,   L0 = 12 + 4 NOTCH_SECTIONS

for k = 0 to 5N + 24. The last cycle of a stream is padded with zeros when 5N + 25 is not a multiple of three, and the
lane is zero whenever no stream is being read out. For a legal stream the buffer never holds more than 28 samples and
never runs empty.

The next stream's first strobe must come at least 16 cycles after the last strobe of the previous one (the stream gap).
This lets the flush and the drain of the old stream finish before the new one is written, with one cycle to spare.
The gap counts from the last accepted strobe, and ignored strobes do not restart it.

The tile checks the cadence of every stream at its input, because the buffer's slack would absorb a single extra or
missing strobe and shift the rest of the stream without an overflow. With F the tile input cycle of the stream's first
strobe, each of these raises ``stream_error``:

* a fourth strobe in cycles F to F + 4,
* from cycle F + 5 on, a strobe in cycle t when cycle t - 5 had none,
* from cycle F + 5 on, no strobe in cycle t when cycle t - 5 had one, if a strobe that is not ignored follows in cycle
  t + 1 or t + 2 (a missing strobe inside the stream; with no strobe in t to t + 2 the stream has simply ended),
* a strobe after idle is declared but within the stream gap, which is also ignored,
* a buffer overflow (a write that finds no free slot) or underflow (a read of a slot not yet written before the
  stream's last sample).

A stream error does not end the stream. Its samples are still written and read as they come, but the chain's DAC samples
are not specified from the DAC cycle equal to the port cycle of the stream's first error until the next stream's readout
starts or port cycle L + L0 + 24, whichever comes first, L being the port cycle of the stream's last accepted strobe.
The lane is zero after that, and the next stream after the gap is correct again.

Packets and swaps
-----------------

``mdm_pkt_start`` and ``mdm_punct_idx`` lead a packet's first strobe by the packet lead of 16 cycles. In the cycle after
a packet start the loader reads the selected set from its radio's SRAM, derives q = p^2 for each section, sends the set
to the shadow registers of the radio's eight tiles in two beats per section, and issues the swap so that it acts in every
tile exactly when the strobe of port cycle P + 16 arrives there, P being the port cycle of the packet start. A tile
applies a swap to the first strobe it accepts at or after that point. At that sample:

* the notch set (z, p, q) of every section changes to the shadow set,
* the NCO frequency and offset change to the shadow words if the swap carries them (see NCO words),
* every notch section discards its history and loop state, and the NCO phase restarts at the offset.

Each of these happens in a stage when the packet's first sample reaches that stage. Samples of the previous packet
that are still in the pipeline finish with the previous set and the previous state. The first sample of every stream
starts from rest in the same way, with the coefficients in effect.

Load timing and the packet lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beats and swaps pass the same three registers on their way to the tiles: the loader's output register, the radio's
bus register (``txdfe_cfg_pipe``) and the register stage of each column (``txdfe_column_stage``). A beat that leaves
the loader in cycle n is at the tile ports in cycle n + 2. The tile registers the swap once more on entry, like every
other input, so the loader issues it one cycle ahead of the strobe that it is meant for.

.. list-table::
   :header-rows: 1

   * - step
     - cycle, counted from port cycle P
   * - packet start taken by the loader
     - P + 1
   * - SRAM read of section 0, of section 1
     - P + 2, P + 4
   * - q = p^2, four pipeline stages (Booth digits, carry-save rows, split final add)
     - from the read data
   * - beats at the tile ports: z and p of sections 0 and 1, then q of sections 0 and 1
     - P + 7, P + 9, P + 11, P + 13 (one section: P + 7 and P + 11)
   * - swap leaves the loader
     - P + 14
   * - swap at the tile ports
     - P + 16
   * - swap acts in the tiles, with the strobe of port cycle P + 16
     - P + 17

The strobe of port cycle P + 16 passes the modem port register and reaches the tile ports in cycle P + 17, the cycle
in which the tile's swap register acts. With two sections the last beat reaches the tile ports four cycles before
that, and all eight tiles of the radio see the swap in the same cycle. We fix the lead at 16 cycles. Beats and NCO
words share the bus, one NCO word in each cycle that the beats leave free. A packet start that comes less than 16
cycles after the previous accepted one on the same radio is ignored and sets that radio's ``start_overrun`` status
bit. The running load finishes unchanged.

Latency
-------

The latency of a strobe is counted from the cycle in which the strobe is at the modem port to the cycle in which the DAC
port carries the first output sample that it affects (sample 5i for input i, since h[0] is not zero).

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - top modem register, tile input register
     - 2
   * - notch, per section
     - 4
   * - mixer
     - 2
   * - interpolator
     - 3
   * - rate converter
     - 1 to 4, by strobe phase (3 for a stream's first strobe)
   * - tile output register, top DAC register
     - 2
   * - total, one section
     - 14 to 17
   * - total, two sections
     - 18 to 21

The converter's read schedule is fixed by the stream's first strobe, so a later strobe's delay in the converter
depends on where it falls in the pattern. It is 4 cycles for the third strobe of each period of pattern 11100, whose
samples arrive ahead of the cycles that read them, and 1 cycle for the second strobe of pattern 10011. The other
patterns lie between. The figure is the same on every chain for the same strobe timing, since every path is a fixed
pipeline. The specification's limit of 24 cycles is met with either section count.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - source
   * - ``clk``
     - 937.5 ps
     - 5 ns
     - DAC interface divider, pin at the centre of the south edge
   * - ``pclk``
     - 4 ns
     - 5 ns
     - APB, asynchronous to ``clk``

Uncertainty is 28 ps for setup and 8 ps for hold in both modes, with 5% OCV on cells and nets. In ``shift`` the case
analysis holds ``scan_en`` and ``scan_mode`` at 1, in ``func`` at 0.

ASAP7 scan flops have no asynchronous reset, so every flop is reset synchronously or, where the data path flushes
itself, not at all. Each reset pin passes a two-flop ``txdfe_sync`` before use. In test mode (``scan_mode`` at 1) the
synchronizers are bypassed, so the resets can be controlled from the pins.

``rst_n`` resets the ``clk`` domain. From the synchronizer's output it reaches the tiles through the register stage of
their column and the tile's own reset register, and the loaders, the status bits and the ``clk`` end of the crossing
through one distribution register at the top and their own, so both paths take the same two cycles. The first strobe
and packet start that the block accepts after ``rst_n`` rises are those in port cycle t_r + 3, where t_r is the first
cycle in which ``rst_n`` is high. A few cycles after ``rst_n`` falls the DAC lanes go to zero, and they stay zero until
a new stream is read out (the cycle is given in Borkum-TXDFE integration notes, Figures that follow the RTL). The DAC
strip has no reset of its own and follows the tiles' lane registers, which are reset, one cycle later.

``presetn`` resets the ``pclk`` domain. Both ends of every crossing are held in reset while either domain is in reset,
because each side takes the other's reset through its own synchronizer. Requests in flight are dropped, and held data is
never reset. The APB side learns that the ``clk`` domain is in reset from the ``rst_n`` pin through a ``pclk``
synchronizer, so it answers with an error even when ``clk`` is stopped.

A reset must be long enough for both synchronizers to see it, or one end of a crossing is reset without the other:

.. list-table::
   :header-rows: 1

   * - reset
     - least low time
   * - ``rst_n``
     - 16 ``clk`` cycles and 3 ``pclk`` periods (12 ns), with ``clk`` running
   * - ``presetn``
     - 3 ``pclk`` cycles and 16 ``clk`` cycles, with both clocks running

A shorter ``rst_n`` can fall between two ``pclk`` edges (four ``clk`` cycles last 3.75 ns), and the APB side would then
keep a request toggle that the ``clk`` side has cleared. The bench drives each reset at its least low time at several
phases of the other clock, with both toggle values.

Floorplan
---------

A tile holds 4,211 flops, of which the interpolator's 50 partial sums take about 1,500 bits. Synthesis with one notch
section gives 5,380.7 um2 of cells once the flops are scan flops (5,441 um2 before the configuration port lost its
16 unread bits). At the starting utilization of 58% the core is a square of 96.39 um, and with the 1.08 um ring for
the rails the tile is 98.55 um square. The flow derives the side from the synthesized area before floorplan, so the
figure follows the RTL.

The top places the tiles in two rows of eight, all in R0. Column c holds chain 2c in the north row and chain 2c + 1 in
the south row, so a column's modem pins lie above it and its DAC lanes below it. Radio 0 takes columns 0 to 3 and radio 1
columns 4 to 7.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - north strip
     - full width x 8
     - modem port registers
   * - tile rows
     - 2 x tile side
     - 16 tiles, vertical channels 10 um, middle channel 12 um
   * - south strip
     - full width x 10
     - DAC port registers
   * - west end
     - 40 x full height, logic within 120 about the middle channel
     - APB slave, NCO registers, SRAM 0 (mirrored so that its pins face east), loader 0; the status bits are free
   * - east end
     - 30 x full height
     - SRAM 1 (pins face west); loader 1 and its SRAM wrapper are placed freely until their answers to the APB
       crossing and the NCO words into the loader are registered at that end

With 98.55 um tiles, channels of 10.3 um between columns and 11.6 um between the rows, the die is 933.3 x 230.0 um,
4.06 to 1, and 214,706 um2 against the outline's limit of 217,600 um2. Each SRAM sits flush with the core edge, because short
rows beside a macro get no taps. The register stage of column c (``g_column[c].u_column_stage``, 56 flops) is
placed in the middle channel at the west edge of its column, next to the reset and configuration pins of both its
tiles, so the long wires of the reset and the configuration bus end at a register in the channel rather than inside a
tile. The flow holds the end logic and the column stages in placement regions, made before global placement, and
adds to a region, before each legalisation, every cell that lands inside it and every repair buffer over the tiles
next to the west end. Cells on legal sites outside a region stay outside it: taken in as well, they packed the west
end's region to full bins, and detailed routing did not converge there. The west end's region is 120 um tall about
the middle channel rather than the full height, so that loader 0's gated trees stay short. The status block's sticky
bits are placed freely, each between its tile and the APB read mux, since the pulse from the far east column does not
cross the die in one cycle. The column stages' regions are made after global placement and bind only legalisation. The
tile's pins follow the data flow: samples on the north edge, the DAC lane on the
south edge, the clock at the middle of the west edge, configuration, reset and status on the west edge and scan on the
east edge, all on M4 and M5. The tile routes on M1 to M5. The top routes to M7. A north tile's lane crosses the south
tile on M7 to the DAC strip, and a south tile's samples cross the north tile on M7, with M6 left for the horizontal buses
in the channels. M8 and M9 carry only power.

Clock tree
----------

The specification allows 590 ps from the ``clk`` pin to any flop, with 100 ps of skew over both levels.

.. list-table::
   :header-rows: 1

   * - segment
     - budget
   * - ``clk`` pin to each tile's clock pin (top tree)
     - 330 ps, 20 ps skew between tiles
   * - tile clock pin to its flops, through clock gates
     - 230 ps, 40 ps skew
   * - ``clk`` pin to the port register strips, loaders and SRAMs
     - the tile flops' mean within 30 ps
   * - margin
     - 30 ps

The top tree is a hand-placed trunk from the south-centre pin up the channel between columns 3 and 4 to the middle
channel, then an H-tree along the middle channel with a tap in each vertical channel at the mid-height of both rows.
The tile clock pins are on the west edges, so the trunk jogs to the leaves' centre before the first split. The trunk uses
wide M6 and M7 wires. SRAM clock pins hang on the register tree, not on a separate macro tree. A second H-tree just
above the first feeds the registers: each tap drives the heads of its column's branches, and a branch whose sinks lie
more than 40 um away (the ends, a far clock gate) gets a repeated wire to their centre. Each clock gate is moved among
its registers before the tree is built. The tree is balanced on placement estimates after it is built. Hold is
repaired once more after global routing, once per corner, each corner in a session of its own, because the port
budgets count from the register nearest the mean arrival, and sign-off chooses that register at each corner alone.
The modem's and the DAC interface's trees are built to the same insertion delay as ours, so port budgets count from the
mean clock arrival at the port registers.

Power
-----

The tile's grid runs M1 and M2 rails with M4 and M5 straps, and its M5 straps are its power pins. The top adds M6 and M7
straps in the channels and over the tiles, and an M8 and M9 mesh fed at bump points. The specification's 3% of static
drop is shared out as 1.0% in the tile and 2.0% in the top, because the two drops add. Each SRAM counts 5 mW, and each
tile counts the power of its own run on the sustained workload, so the top's analysis carries the whole block's current.

The bumps sit on a 50 um grid centred on the die, in five rows and 19 columns. On the 933.3 x 230.0 um die that is
y = 15.0 + 50j um (j = 0 to 4) and x = 16.7 + 50k um (k = 0 to 18). VDD takes the sites whose row and column numbers
add up to an even number and VSS the others, so each rail has a bump every 70.7 um on the diagonals and no point of the
die lies more than 50 um from one. The top's IR analysis feeds each rail at its bump sites, on the M9 straps that each
bump's 16 um pad covers across their width, rather than over every strap. The M9 straps come in pairs at a pitch of
25 um, so that every pad covers a strap of its own rail. Their offsets were set for the earlier 936.8 um die, with the
pairs 4 um either side of each bump column, and were not moved when the die shrank. On the present die each column has
its VSS strap 2.3 um west and its VDD strap 5.7 um east of the bump centre, both under the pad. A second set of pairs
lies between the columns, so each rail has an M9 strap every 12.5 um on average. M8 carries a pair every 5.4 um. Over
the tiles the top's M6 straps run at half their pitch, 2.7 um, onto the tiles' M5 pins, and each SRAM has M5 to M7
straps of its own at twice the top's density. The feed points are generated from the floorplan database.

Test
----

Every flop is scanned. Synthesis maps flops to ``DFFHQN`` cells, which an odb script swaps for ``SDFH`` cells after
floorplan, because ``scan_replace`` fails on ASAP7. Chains are stitched by location after global placement. A tile has
two chains on its own scan ports. The top has 18 chains: chain t (0 to 15) passes the top's own ``clk`` flops near tile
t and then tile t's two chains, chain 16 holds the rest of the top's ``clk`` flops and chain 17 the ``pclk`` flops.
Chains never mix ``clk`` and ``pclk``, and none ends on a synchronizer's first stage. At the top the flops of each
clock net follow one another in a chain, so that a chain crosses between gated branches, which the tree builder does
not balance against each other, once a group rather than at almost every flop. Clock gates take ``scan_en`` on their
test enable.

Vt mix and leakage
------------------

At each level SLVT is at most 28% of cells and RVT at least 30%. Synthesis uses LVT, RVT and SLVT, with SLVT kept to
the paths that need it. After timing closes, a recovery step swaps cells with slack to a higher Vt on the closed
database, with no new violation at either corner, and records each level's Vt mix and TT leakage before and after.

The three flavours of a cell share its footprint, so a swap moves no cell and no wire. The recovery
(``flow/scripts/leakage_recovery.tcl``, ``make tile-leakage``) therefore works on the routed database with sign-off's
own parasitics of it, and the flow then writes the final report and GDS of a variant ``leak`` as after an ECO:

* Candidates are the SLVT and LVT cells with a signal output. The clock tree's cells and every register keep their
  flavour, because they set the tile's insertion delay and skew, which the top's tree is built to match.
* A first pass swaps SLVT to LVT and a second LVT to RVT, each over the candidates in order of slack, largest first.
  In the kit's TT Liberty an SLVT cell leaks about ten times its LVT twin and a hundred times its RVT twin, so the
  first step takes nine tenths of the saving for the smaller step in delay.
* Each swap is timed at once in ``func`` at SS and FF, and taken back if a path through the cell, or through the
  drivers of its inputs, falls under the guard.
* All six scenes (``func`` and ``shift`` at SS, TT and FF) are then timed afresh. Any endpoint under the guard that
  was above it, or worse than it was, takes back the changed cells on the nets of its path, or where there are none,
  those on the inputs of the cells that drive them, because a cell passes on the slowest edge of all its inputs. A pin
  newly or further over a slew or capacitance limit does the same for its net.

The guard is 10 ps of setup and hold slack. Sign-off reads the same wires and Liberty, so it times the swaps as the
recovery does. The guard is kept for the tile in the top, where flat timing put the tile's own tree up to 5.0 ps later
than the tile alone (254.7 against 249.7 ps at SS, flat timing on top-route-6 and clock-tile on txdfe_tile-4), and a
path whose launch and capture move apart by that much in either direction needs twice it. Paths under the guard before
the recovery keep their slack or gain.

The recovered level has its own sign-off configuration (``signoff/txdfe_tile_leakage.toml``, and
``signoff/txdfe_top_leakage.toml`` for the top) with the same limits and a ``[frozen]`` table that holds logic,
placement, pins, outline, the clock tree and the wires of every routing layer to the closed database. ``make
vt-report`` gives the cells of each flavour, the mix and the TT leakage of each level and of the whole block (16 tiles
and the top) before and after.

Sizing
------

``NOTCH_SECTIONS`` is set in ``txdfe_pkg`` and never overridden at instantiation. We synthesize the tile with one and
with two sections and keep the value nearer 28,000 cells per tile. The first synthesis gave 39,057 cells with one
section and 53,523 with two (run notch-sizing), so the tile has one section and a latency of 14 to 17 cycles.

RTL freeze
----------

The RTL is frozen from the first full pass to GDS on. After the freeze an RTL change needs a reason from a report, a
review finding or a failing test, and the run record that gives the reason. The setup misses of the routed top (run
top-route-6) gave the reason for the changes since then, on which both levels are to be rebuilt:

* a register stage per tile column for the reset, the beats and the swap, in place of the bus's second stage and the
  top's reset register for the tiles, so no cycle count changes,
* a swap register at the tile's entry, with the loader issuing the swap one cycle earlier,
* entry registers for APB accesses in the SRAM wrapper, which add one cycle to an APB access of the SRAM,
* the tile's configuration port narrowed to the 48 bits that it reads.

The tile shrinks to 98.55 um and the top's outline to 933.3 x 230.0 um, both within their outline goals.

Verification
------------

The Python reference model follows this plan bit for bit. The self-checking testbench drives all 16 chains and checks
every DAC sample of every chain. Its sustained workload prints ``FIGURE chain_output_msps`` (the lowest checked output
rate of any chain), ``FIGURE latency_cycles`` (the longest strobe-to-DAC latency seen) and
``FIGURE latency_spread_cycles`` (the largest difference between chains for the same strobe timing).

Sign-off is the ``signoff`` command at each level, the tile first. Our own checks cover what it does not measure:

* a scan shift simulation through every chain of both levels, with the tile's netlist in every copy at the top,
* a four-state simulation in Icarus of the gate-level top, in which no control output is unknown after reset,
* flat timing across both levels, with each tile copy's parasitics, at the slow and fast corners,
* insertion delay and skew from the ``clk`` pin to every flop over both levels,
* the Vt mix and TT leakage, and the utilization of each level.
