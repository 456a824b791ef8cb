Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the specification and
the plan. Each finding below was shown with a concrete failing case, and the plan was then fixed. Findings R13 to R16
come from a second reading of the fixed plan. The last column names the testbench run or flow run that covers each
finding; bench runs are named by their ``+test`` argument and the model's vector cases by their name. R6, R10 and R13
rest on runs after the clock tree and routing, which have not been made yet.

Findings R17 to R21 come from a reading of the change after the RTL freeze (a register stage per column for reset,
beats and swap, the swap registered at the tile's entry, the SRAM's write path registered beside it, and the tile's
``cfg_data`` narrowed to 48 bits) by a reader who had no part in it, given the specification and the change. It worked
packet starts at every strobe phase on both radios, NCO applies against swaps, resets of the least low time around a
packet, the packet lead and SRAM accesses racing the loader cycle by cycle, and found no functional fault. The directed
runs of tests/config_timing_tb.sv (``make config-timing``: ``packets``, ``reset``, ``nco``, ``nco_pending``, ``sram``)
check those cases at the tile ports, and each failed on a copy of the RTL with one fault put in: the old swap step,
column 7's reset a cycle late, a loader that keeps the pending bit through a new apply, and an SRAM grant that ignores
the loader.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Stages that load on the strobe cost a strobe interval each, so two notch sections take 26 to 28 cycles against
       the limit of 24, and a packet's last samples stay in the pipeline when the strobes stop.
     - serious
     - Every pipeline register advances every cycle with a valid bit; only state loads on the valid.
     - ``patterns`` (all ten strobe patterns, latency of each), ``workload`` (latency figures)
   * - R2
     - With the packet start registered beside the first sample, the new set is active three to seven cycles after the
       first sample has passed the first notch, and a swap on live signal breaks the look-ahead identity.
     - serious
     - The packet start leads the first strobe by 16 cycles, derived from the load time, and the swap lands on that
       strobe in every tile of the radio.
     - ``packets`` (both radios switching index, checked from the first sample, a start inside the lead)
   * - R3
     - NCO words written one APB transfer at a time reach the tiles over about 150 cycles, so a packet can start with
       half the chains retuned.
     - serious
     - Words are staged on ``pclk`` and moved as one set per radio by ``NCO_APPLY``; the next swap takes the whole set.
     - ``retune``
   * - R4
     - Resetting one end of a toggle handshake alone makes the other end see a false request, writing zero or
       repeating the last write.
     - serious
     - Both ends are held in reset while either domain is, through synchronized copies of the other reset.
     - ``reset_clk`` and ``reset_apb`` (each reset alone after odd and even transfer counts, first access after each reset)
   * - R5
     - A rate converter aligned to reset gives a latency that depends on when the stream starts, and a stream with
       four strobes in five cycles has no stated outcome.
     - serious
     - The converter starts a fixed time after the stream's first strobe, flushes and re-arms after idle, and sets a
       sticky error on overflow or underflow.
     - ``stream`` (staggered starts, idle gap, overflow, underflow, strobes in the gap, a strobe missing inside a
       stream that then ends), ``patterns``
   * - R6
     - Port budgets measured from the ``clk`` pin fail by the whole insertion delay once the tree is built.
     - serious
     - Port budgets count from the mean clock arrival at the port registers (``at_mean_arrival``).
     - sign-off timing of the top after the clock tree, both corners
   * - R7
     - The kit's SRAM model ORs each write into the old word and gives X while ``ce_in`` is low.
     - minor
     - The project's own model with a plain write, and a wrapper that holds read data.
     - ``apb`` (write and read-back of both SRAMs, accesses while both loaders read)
   * - R8
     - ``rst_n`` cannot take effect with ``clk`` stopped, since the synchronizer is made of synchronous flops.
     - minor
     - The least low time of ``rst_n`` is given with ``clk`` running, and the APB side sees the reset from the pin.
     - ``reset_clk`` (clk-register accesses refused while the APB side sees ``rst_n`` low)
   * - R9
     - The notch loop has about 725 ps per stage at SS after the flop, uncertainty and OCV, not 800 ps, and a mux
       enable would cost another 55 ps.
     - minor
     - Both loop stages are sized to 725 ps and enabled by a clock gate.
     - placed timing of the tile at SS
   * - R10
     - The clock budget split did not add up: the top needs about 300 ps across 475 um, and the leaves' centre lies
       about 38 um west of the trunk.
     - minor
     - 330 ps in the top and 230 ps in the tile, with the trunk jogging to the leaves' centre.
     - the project's insertion-delay and skew script over both levels
   * - R11
     - The tile was undersized for its 4,000 to 4,500 scan flops.
     - minor
     - Plan on an 82 um tile until the first synthesis fixes it.
     - cell count and area of the first synthesis
   * - R12
     - z, p and a full-precision p^2 take 68 bits per section, more than one 64-bit beat.
     - minor
     - Two beats per section, counted in the load time and the packet lead.
     - ``packets``
   * - R13
     - The top's IR analysis loads the shared M6 to M9 mesh with the top's own cells and 10 mW of SRAM, while the 16
       tiles, most of the cells, draw nothing, so both levels can pass while the real drop is many times larger.
     - serious
     - Each tile instance counts with the power of its own sign-off run on the sustained workload in the top's IR
       analysis, and a tile without a power figure fails the run.
     - sign-off IR analysis of the top
   * - R14
     - With strobe pattern 10011, idle is known only after three empty cycles, by which time the rate converter has
       run empty, so the output has a hole of at least five samples before the filter tail and the error bit is set on a
       legal stream.
     - serious
     - The last sample is marked at the tile input while it is still in the notch sections, and the interpolator takes
       the five flush zeros on the next five cycles. A stream gap of 16 cycles lets the old stream drain first.
     - ``stream`` (pattern 10011 with lengths 31, 32, 29 and 1, gaps of exactly 16), the model's ``flush`` vectors on the tile
   * - R15
     - A swap that clears every section in one cycle lets old samples still in the notch pipeline enter the cleared
       loop with the new coefficients, so the new packet does not start from rest.
     - serious
     - The first sample carries a marker, and each stage changes its coefficients and discards its history and feedback
       when the marker reaches it.
     - ``packets`` (strobes continuous across the packet boundary), the model's ``swap`` vectors on the tile
   * - R16
     - A ``rst_n`` pulse of four ``clk`` cycles (3.75 ns) can fall between two ``pclk`` edges, so only the ``clk`` end
       of a crossing is reset, and a write is lost or repeated.
     - serious
     - The least low time of each reset is given in both clocks (``rst_n`` at least 16 ``clk`` cycles and 12 ns).
     - ``reset_min`` (least low time at four phases of the other clock, both toggle values)
   * - R17
     - Both misses that the change was made for keep a one-cycle path across the die: radio 1's write data from
       ``u_cross.command_held`` to ``g_radio[1].u_coef_ram.access_data_q`` at the east edge, and the synchronised reset
       to column 7's stage. Only the gate at the end of the -75.4 ps path is gone, so the change does not by itself
       show that either closes.
     - minor
     - Both paths are now register to register with no logic. They are judged on the changed top's timing after
       placement and global routing, before the change is counted as their fix.
     - the changed top at global route (run top-route-7): the reset to column 7's stage meets (+13.4 ps before the
       hold sessions), radio 1's write data misses by 19.0 ps at SS as a one-cycle wire. The held command is stable
       for three cycles before the access registers load (loaded with ``command_valid``, access pulse registered in
       ``u_command`` and again as ``access_q``), so the top's SDC gives these paths two cycles of setup in func, with
       its reason beside it. ``make config-timing`` checks the claim at every load of either radio's access
       registers, and ``make multicycle-claim-fails`` shows a claim of four failing. On top-route-7's database the
       worst setup slack at SS then reads -1.1 ps, on a scan-in path of the flow's reading.
   * - R18
     - The swap is registered on entry, but the strobe (``sample_in[24]``), ``cfg_valid`` and ``cfg_addr`` still
       reach clock-gate enables in the tile in their arrival cycle, so the rule that every tile input is registered on
       entry still did not hold.
     - minor
     - The interface specification names the three inputs and keeps them within the tile's 400 ps input budget.
       Registering the strobe would add a cycle to every chain's latency.
     - the tile's sign-off timing on these ports (txdfe_tile-6, SIGNOFF PASS)
   * - R19
     - The plan puts each column's stage in the middle channel at its column, but nothing in the flow placed it there.
     - minor
     - flow/scripts/top_regions.tcl holds each stage in a region at the mouth of the channel west of its column, and
       the ends' logic in regions of the west and east ends.
     - the changed top's placement (run top-route-7), with each column's 56 cells in its region
   * - R20
     - With ``rst_n`` high at a tile's ports from cycle u, a swap in cycle u is lost while the strobe in u + 1 is
       accepted with the old set. Before the change a packet could start on the first strobe after reset. No vector
       case shows it, because the model's ``cadence`` case moved its swap to the second strobe.
     - minor
     - The interface specification states that the first strobe a tile accepts after reset cannot start a packet.
       At the top the case cannot arise, since every swap follows its packet start by the packet lead. A vector case
       with the lost swap is not written.
     - ``reset`` of tests/config_timing_tb.sv (at the top)
   * - R21
     - The integration notes still gave the tile's ``cfg_data`` as 64 bits and the swap at the tile ports in P + 17,
       and the model's note did not list the tile's swap register.
     - minor
     - Both notes follow the changed RTL: 48 bits, the swap at the ports in P + 16 acting in P + 17, and an APB access
       of the SRAM taking 5 cycles to ``access_done`` (6 while the loader holds the SRAM).
     - none, documents only
