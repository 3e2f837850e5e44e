Hummock-HIST specification
==========================

Hummock-HIST is the receive processor of an industrial polygon-mirror lidar. It sits beside a
32-pixel SPAD line sensor, takes its photon timestamps on a two-lane link, builds a range histogram
of every output column for each pixel of the scan, and returns the two strongest peaks of every
column. It is one die in IHP SG13G2 with 77 pads, ten SRAMs and about 36,500 cells. We lay it out
flat as one level named ``hummock`` and sell it in two speed grades from the same layout: 100 MHz and
111 MHz.

What is seen at the pins and in the registers is given in the Hummock-HIST interface. This note is
the plan behind it: units, memories, clocks, modes, floorplan and the budgets that size them.

Data flow
---------

Events arrive on two lanes, cross into the core clock through an asynchronous FIFO, are corrected
for the mirror facet and are steered to four banks by elevation. Each bank merges increments in a
queue and updates one 64-bit word (four 16-bit bins) of its SRAM by read, add and write. Buffer 0
and buffer 1 alternate. While the write side fills one, the readout drains and clears the other and
sends the peaks out through the return FIFO.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - Link receiver
     - ``link_rx``
     - link_clk
     - registers both lanes, the shot strobe and the facet start at the pads, counts link drops
   * - Link FIFO
     - ``link_fifo``
     - link_clk to clk
     - 64 entries of both lanes and the strobes, Gray pointers, one reset unit for both sides
   * - Facet correction
     - ``facet_correct``
     - clk
     - facet table SRAM, caches for the current and the next facet, elevation remap and bin offset
   * - Shot sequencer
     - ``shot_seq``
     - clk
     - counts shots per facet, forms pixels, tags events with their buffer, sends the close token
   * - Write crossbar
     - ``write_xbar``, ``bank_queue``
     - clk
     - routes two events a cycle to four bank queues, merges increments to one word
   * - Histogram bank
     - ``hist_bank``
     - clk
     - read, add and write pipeline of one bank, for both of its SRAMs
   * - Readout
     - ``readout``, ``peak_pick``
     - clk
     - drains and clears the closed buffer, picks two peaks per column, formats returns
   * - Return port
     - ``ret_fifo``, ``ret_tx``
     - clk
     - two-port SRAM FIFO, byte serializer, forwarded clock
   * - Control
     - ``spi_slave``, ``reg_file``
     - spi_sclk, clk
     - SPI mode 0 target and the register file
   * - Memory test
     - ``mbist``, ``bist_collar``
     - clk
     - March sequencer and one collar at each SRAM
   * - Clocks and resets
     - ``clk_rst``
     - all
     - reset synchronizers, test clock muxes

``hummock`` holds the pads and ``hummock_core``. SRAMs, clock gates, clock muxes and synchronizers
stand behind wrappers (``sram_*``, ``cell_clock_gate``, ``cell_clock_mux``, ``cell_sync``).

A bank is ``elevation[1:0]``, a word is ``{elevation[4:2], bin[8:2]}`` and the bin within the word
is ``bin[1:0]``. One buffer is thus 32 elevations of 512 bins, spread over four 1024-word SRAMs.

Throughput budget
-----------------

A single-port SRAM needs a read and a write for each increment, so one bank retires at most one
increment every two cycles. Two operations are kept in flight in the pattern read, read, write,
write. An increment leaves the queue head in cycle 0, is read at the edge that ends it, its data is
registered at the SRAM one edge later, and it is written back at the third edge.

- A shot of 128 events that all fall in one bank at distinct words takes 256 bank cycles. With
  about 10 cycles from the pins to the bank, the last increment is written near cycle 270, against
  the 300-cycle shot period.
- At two events a cycle the 128 events arrive in 64 cycles while the bank retires 32. About 96
  events must wait, so the link FIFO holds 64 entries of both lanes and the bank queue the rest.
- A closed buffer is drained by reading each word and writing zero in the next cycle, all four
  banks at once: 2,048 cycles plus the pipeline, against 2,400.
- A pixel gives one header and 32 column returns of 8 bytes, 264 cycles of the return port. The
  return FIFO holds 128 returns.

The testbench prints these as ``FIGURE shot_cycles``, ``FIGURE drain_cycles`` and ``FIGURE
peak_lost_events``, and the specification's limits bound their maxima at 300, 2,400 and 0.

Buffer ownership
----------------

Each buffer is filling, closing, draining or free. At a pixel boundary the shot sequencer tags
later events with the other buffer and puts a close token behind the last event of the old pixel
into all four queues. The queue never merges across tags or across a close token. When all four
banks have written back everything ahead of the token, the readout takes the buffer. If the other
buffer is not free when a pixel starts, the whole pixel is dropped and counted, and the next pixel
tries again. Before the readout takes a closed buffer it checks for 33 free returns in the return
FIFO. Without them it still drains and clears the buffer in the usual time, sends nothing and counts
the pixel lost, so the drain never waits for the port. After any reset of the datapath, both
buffers are cleared before the first event is accepted.

A new increment whose tag and word match an operation already in flight merges into that operation
until its add cycle. The tag must be part of that match, since the first events of a new pixel
often hit the word that the old pixel's last operation holds. This count merge lies on the critical
path, from the registered read data through lane select, count merge, the four saturating adders
and the write mux into the SRAM's data input.

The queue depth was planned at 8 and set to 4, the floor of its range, after the first synthesis gave
53,323 cells at depth 8. A 128-event shot in one bank still retires in 271 cycles at depth 4, since the
link FIFO holds the backlog.

The ownership messages and the bank pipeline are checked by two Murphi models. They fixed these
rules, which the RTL follows:

- Buffers are filled strictly in turn, and the readout takes them in the same turn. After a reset
  the readout clears both buffers, and the sequencer fills buffer 0 first.
- The close token enters all four queues in one cycle, so a pixel boundary stalls until every queue
  has a free entry. In a boundary cycle the token is queued ahead of both lanes, which carry the new
  tag.
- The readout keeps a closed flag per bank and buffer, and takes a buffer only when all four are
  set. The room for 33 returns is decided once, when the buffer is taken.
- A bank frame is four cycles. Slot A issues in cycle 0 and is written at the end of cycle 2, slot B
  issues in cycle 1 and is written at the end of cycle 3. The close token leaves the head only in an
  issue cycle with no operation in flight, and the bank reports the buffer closed in that cycle.
- An increment is matched first against the operations in flight (tag and word, until the add
  cycle), then against queue entries behind the newest token, and only then takes a new entry. A
  merge stops at the count maximum, and the increment then takes a new entry.
- The head is held out of slot B while its tag and word match slot A. Otherwise a word split over
  two entries by the count maximum is read in slot B before slot A has written it.
- A cycle's input is accepted whole or stalled whole. Two lanes that hit one word merge as if lane A
  came first.

Each model's counterexample for a planted fault is also driven at the pins, in the ``worst`` run:

- The ownership model's counterexample, a buffer taken after the first bank closes, is replayed by
  "128 words of one bank then a pixel boundary". Banks 1 to 3 close about 250 cycles before bank 0,
  and the returned histogram must hold every event.
- The bank pipeline model's two counterexamples are replayed by "a pixel boundary on the word in
  flight", where the new pixel's pair hits the word of the old pixel's operation in flight, and by "a
  pixel boundary then 10 beats on one word", where the new pixel's entry is split at the count
  maximum behind the close token and its second half must be held out of slot B.

Facets and pixels
-----------------

The facet table SRAM (256 x 16) holds for each facet and column a valid bit, a 5-bit elevation and a
signed 10-bit bin offset. The current facet's 32 entries and the next facet's are kept in two
caches. The next facet's cache is loaded in the background during the current facet. When a facet
arrives out of sequence, or first after a reset, each event looks its entry up in the table SRAM at
one a cycle and fills the cache on the way, so that no shot waits for a whole reload of 33 cycles.

Each facet has its own ``SKIP``, ``SHOTS`` and ``PIXELS`` settings, so that the pixels of every
facet cover the same angles. Shots outside the facet's pixels are dropped and counted. Without a
pixel count, a facet that starts in mid-pixel would close a short pixel while the other buffer
still drains, and the first pixel of the new facet would be lost every time.

Size
----

The chip is planned at 36,514 cells, the count that sign-off takes from release 1.2's synthesis at high
effort with the bank queues at depth 4 (45,811 in release 1.1 before the clock gates removed the hold
multiplexers, 47,344 at medium effort in release 1.0). The specification's ceiling of 60,000 cells stands. The first plan
of about 30,000 cells did not allow for the 64-entry link FIFO and the two facet caches being
flip-flops, and the link FIFO and the facet correction alone now take 38% of the cells.

Release 2.0's synthesis at 9.0 ns counts 38,079 cells with 8,226 registers, against 36,309 and 7,866 for
release 1.3's function at the same period. The BIST collars' check registers add 144 registers net and about
960 cells of pattern decode, since each collar now decodes its own expected word where synthesis had shared
one decode. The peak pickers add 216 registers and about 560 cells, and the queue gates about 170 cells.

The breakdown below comes from a second synthesis of release 1.1's RTL, before the clock gates, with the same libraries and
constraints, in which every module is kept and optimized across its borders. It counts 49,810 cells,
5% more than the flat synthesis, so each figure is a unit's share rather than its exact count in the
flat netlist. Its 7,866 flip-flops equal the registers of the flat netlist.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - share
   * - Link receiver
     - 429
     - 163
     - 0.9%
   * - Link FIFO, 64 entries of 35 bits
     - 8,036
     - 2,306
     - 16.1%
   * - Facet correction, with both facet caches (1,094 flip-flops)
     - 11,102
     - 1,331
     - 22.3%
   * - Shot sequencer
     - 628
     - 105
     - 1.3%
   * - Write crossbar
     - 194
     - 45
     - 0.4%
   * - Bank queues, four
     - 5,177
     - 480
     - 10.4%
   * - Histogram banks, four, with SRAM read data registers and BIST collars
     - 7,601
     - 1,016
     - 15.3%
   * - Peak pickers, four
     - 8,088
     - 1,036
     - 16.2%
   * - Readout
     - 918
     - 157
     - 1.8%
   * - Logic between the histogram units
     - 1,532
     - 0
     - 3.1%
   * - Return port
     - 1,292
     - 308
     - 2.6%
   * - SPI target and register file
     - 3,102
     - 765
     - 6.2%
   * - BIST sequencer
     - 294
     - 76
     - 0.6%
   * - Performance monitor
     - 398
     - 66
     - 0.8%
   * - Clocks and resets, scan output multiplexers
     - 34
     - 12
     - 0.1%
   * - Logic between the core's units
     - 985
     - 0
     - 2.0%

Scan and repair are added in the layout. Scan swaps the 7,866 flip-flops for scan flops, which adds about
114,000 um2 but no cells. ``make check-cells`` counts the final layout's cells by origin; release 1.1 holds
these besides its synthesized cells (run record "Area recovery on the frozen RTL"):

.. list-table::
   :header-rows: 1

   * - addition
     - 1.0 cells
     - 1.1 cells
   * - setup and design repair: buffer trees, slew, load and timing buffers, remapped gates
     - 10,858
     - 7,184
   * - hold repair cells
     - 1,659
     - 417
   * - tie cells, for the SRAMs' constant pins and the unreset flops
     - 2,528
     - 1,041
   * - spare groups, ties included
     - 1,920
     - 1,600
   * - clock tree buffers and inverters
     - 1,415
     - 1,421
   * - lockup latches and their ties
     - 18
     - 6
   * - antenna diodes
     - 3,254
     - 1,450

Repair also sizes, removes or rewrites synthesized cells, so the final layout holds 43,300 of them. Sign-off
counts the cells of the synthesized netlist.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - clock to output, slow
   * - ``u_bank{0..3}_buf{0,1}``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.5 x 336.5
     - 7.58 ns
   * - ``u_facet_ram``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.8 x 118.8
     - 5.30 ns
   * - ``u_ret_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - 5.57 ns

Read data leaves an SRAM late in the cycle, so every output is registered in a flop at the macro's
pins, with no logic ahead of it. All pins lie on one long edge on Metal2, with the address and
controls in the middle. At the slow corner the SRAM inputs need 0.85 to 1.05 ns of hold, so we
budget one delay cell for each of the roughly 150 inputs of every bank SRAM. ``A_DLY`` is tied
high. The write masks are all ones in every mode. ``A_CLK`` and ``A_BIST_CLK`` take the same gated
clock in every mode, because the Liberty times read data from ``A_CLK`` only.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``clk``
     - pad ``clk``
     - 10 ns (100 MHz grade) or 9.0 ns (111 MHz grade), 40 ns in shift
     - core, BIST, return
   * - ``link_clk``
     - pad ``link_clk``
     - 10 ns
     - asynchronous to ``clk``
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 40 ns
     - asynchronous, runs only during a frame
   * - ``ret_clk``
     - generated on port ``ret_clk`` from ``clk``
     - as ``clk``
     - forwarded with the return data

The modes are ``func``, ``shift`` and ``bist``, one SDC each over shared files of clocks and
interfaces. In ``shift`` the test muxes clock every domain from ``clk`` at 25 MHz. In ``bist`` the
functional interfaces keep their budgets and the SRAMs run from their BIST ports at the core clock.

``rst_n`` asserts every domain at once and is released through a synchronizer in each domain. The
SPI domain's synchronizer releases on the second ``spi_sclk`` edge of the first frame after ``rst_n``
rises, which is ahead of every register that a frame writes. Control bits give separate resets of the link domain, the datapath and the return port, and
``spi_cs_n`` high resets the SPI frame logic, since ``spi_sclk`` does not run between transfers.
Either the link or the datapath reset resets both sides of the link FIFO, and each side leaves reset
only after it has seen the other's pointer at zero. The effects and minimum lengths of every reset
are in the Hummock-HIST interface, section Resets.

The link receiver's pad registers and lane drop counters run on ``rst_n`` alone, so that they count the events
of a link or datapath reset. Those resets assert from ``clk`` registers, at any phase of ``link_clk``, and clear
``facet_seen``, ``accept`` and ``room``, from which the drop decision is made. The decision therefore passes a
register of the counters' reset before it reaches their adders: each of its bits settles to its value before or
after the clear, with a cycle to resolve, and each lane's counter gains one or nothing at every edge.
``facet_seen`` is cleared with the FIFO's write side, whose registers give ``accept`` and ``room``. Every other
register that reads a register of another reset either shares its clock with that reset's source, or reads it
through a synchronizer, or, as the FIFO's entries, is read only after a later write.

The ``ret_ready`` round trip leaves no room for a same-edge decision at 10 ns. The pad's 3.4 ns into 5 pF,
the 4.0 ns input delay, the input pad and the margins leave 0.2 to 0.3 ns, while a gate after the pad
needs 0.5 to 0.7 ns. ``ret_ready`` therefore goes straight into a flop, and it grants the byte two
edges later.

At 9.0 ns the same round trip is short by about 0.7 ns, because none of the pad, board and receiver
delays shrinks with the period. The 111 MHz grade will delay the ready register's clock on a branch
of its own, by an amount sized from the measured window so that setup at the slow corner and hold at
the fast corner both keep margin. That register is then listed as clocked apart for pin timing, and
the clock skew check reports it against its own window. The grant rule does not change.

End of a buffer clear at the link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a datapath reset the readout clears both buffers, and the link FIFO takes no beat until the clear has
ended. A facet strobe near that end meets it, and its fate depends on two crossings. We count from S, the
releasing write's 32nd rising ``spi_sclk`` edge at the pins, to L, the ``link_clk`` rising edge at the pins that
samples the strobe. T is the ``clk`` period and T\ :sub:`link` the ``link_clk`` period.

- The write toggles ``write_toggle`` at S. The first stage of the SPI request synchronizer takes the toggle at
  the first ``clk`` edge C1 that follows S by more than the crossing's delay d\ :sub:`w`, so C1 lies between
  S + d\ :sub:`w` and S + d\ :sub:`w` + T. Where S falls in a ``clk`` period is free, so this is the only
  phase that spreads the outcome.
- The second stage follows at C1 + T, ``write_req`` at C1 + 2T and ``CONTROL[1]`` clears at C1 + 3T. The
  datapath reset's register releases at C1 + 4T, and the clear starts at the next edge, C1 + 5T.
- The clear writes 1,024 words, one a cycle, and ``clearing`` falls at C1 + 1029T. ``dp_accepting`` is the
  registered inverse, so it rises at C1 + 1030T.
- ``dp_accepting`` crosses into ``link_clk`` through a two-flop synchronizer in the link FIFO, with delay
  d\ :sub:`a`. The strobe's pad register samples it at L, and the FIFO takes it at L + T\ :sub:`link` only if
  the synchronizer's second stage is high after L, that is, if the first stage took ``dp_accepting`` at
  L - T\ :sub:`link`. Otherwise the strobe, and every event up to the next facet strobe, is dropped and counted
  in ``DROP_RESET``.

The strobe is therefore dropped whenever L - S < 1030T + T\ :sub:`link` + d\ :sub:`w` + d\ :sub:`a` at the
crossings' early delays, and taken whenever L - S >= 1031T + T\ :sub:`link` + d\ :sub:`w` + d\ :sub:`a` at their
late delays. Each delay runs from one clock pin to the other: the data's arrival at the first stage's D pin,
against the capturing clock's arrival at that flop, less its hold time for the early figure and plus its setup
time for the late one. ``make check-clear-end`` measures them on the routed layout at the slow and fast
corners. On the release 2.3 layout it gave:

==========  ==================  ==================  ==================
Corner      d\ :sub:`w` ns      d\ :sub:`a` ns      sum ns
==========  ==================  ==================  ==================
slow        -0.620 to 0.036     0.455 to 1.182      -0.164 to 1.218
fast        -0.310 to -0.042    0.177 to 0.474      -0.133 to 0.432
==========  ==================  ==================  ==================

The interface rounds the sums out to -1.0 ns and +2.0 ns, and ``make check-clear-end`` fails a layout whose sums
leave that range. The bounds are then 1030T + T\ :sub:`link` - 1.0 ns and 1031T + T\ :sub:`link` + 2.0 ns,
10,309 and 10,322 ns at 100 MHz, and 9,279 and 9,291 ns at 111 MHz. Between them the window is T + 3.0 ns, 1.3
``clk`` cycles in either grade. Release 2.1's testbench had allowed 19 cycles, because the interface gave no
time for the end of the clear to reach the link.

Speed grades
~~~~~~~~~~~~

The 111 MHz grade is the same die for scanners with a faster mirror. Only ``clk`` changes, and with
it the forwarded ``ret_clk``. The sensor's ``link_clk`` stays at 10 ns, so the two grades run the
link crossing at 1:1 and at 10:9. At 10:9 a ``clk`` edge can fall anywhere in a link period and
every tenth link period holds two ``clk`` edges.

.. list-table::
   :header-rows: 1

   * - item
     - 100 MHz grade
     - 111 MHz grade
   * - ``clk``, ``ret_clk`` in ``func`` and ``bist``
     - 10 ns
     - 9.0 ns
   * - ``link_clk``, ``spi_sclk``, ``shift`` clocks
     - 10, 40, 40 ns
     - 10, 40, 40 ns
   * - OCV, setup and hold uncertainty
     - 5%, 0.3 ns, 0.05 ns
     - 5%, 0.3 ns, 0.05 ns
   * - port budgets
     - as the interface's Pin timing
     - the same, in ns
   * - shot retired, buffer drained
     - 300 and 2,400 cycles (3.0 and 24 us)
     - 300 and 2,400 cycles (2.7 and 21.6 us)
   * - power at the workload
     - 106 mW at most
     - 118 mW at most

The bank frame stays at four cycles in both grades. At link peak the sensor sends two events a link
cycle, which is 1.8 events a core cycle at 111 MHz, and four banks with two increments a frame take
2.0. The plan expected power to scale with the core clock, about 114.3 mW at 111 MHz from release 1.3's
102.85 mW. Release 2.0 measured 103.46 mW at 111 MHz and 101.96 mW at 100 MHz, because the SRAM accesses,
most of the power, follow the link's events, whose rate is the same in both grades.

One layout is signed off twice, under the specification's limits with ``clk`` at 10 ns and under the
grade's with ``clk`` at 9.0 ns. Each grade has its own design description, bench clocks and power
workload, and the constraints take the core period from the grade that reads them.

Release 2.0 timing changes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's routed layout, timed with ``clk`` at 9.0 ns, fails in six groups (run record "Trial placement at
9.0 ns", section Release 1.3's routed layout at 9.0 ns). Release 2.0 makes the changes below, each from one of
those groups, and lays out one die with the 9.0 ns constraints that is signed off under both grades. Hold is
the same in ns in both grades, so the 9.0 ns hold repair serves the 100 MHz grade too. No change alters what
the pins see, apart from the peak picker's fixed latency in the drain (item 3).

1. **Bank queue gates** (queue gates, -0.323 ns gating setup). Today an entry's gate enable is its exact load
   condition, which runs from the crossbar's ``b_word`` through the hit compare. Release 2.0 opens entry ``i``
   on a superset of its loads, built only from registers:

   ``enable[i] = push_token | ((push_a | push_b) & near[i]) | (pop_may & i < DEPTH-1)``

   - ``push_a`` and ``push_b`` are this bank's bits of the crossbar's beat register, which feeds the queues,
     and ``push_token`` is that register's close bit, shared by all four banks. ``push_fire`` is left out of
     the enable.
   - ``near[i] = valid[i] | valid[i-1] | valid[i-2]``, with ``near[0] = near[1] = 1``.
   - ``pop_may = head_valid & ~phase[1]`` comes from the bank pipeline. Every pop (issue in phase 0 or 1, or
     a token taken in phase 0) has a valid head and ``phase[1]`` low, so ``pop`` implies ``pop_may``.

   Every load of entry ``i`` lies inside that enable:

   - a first new entry at ``i`` needs ``valid`` one place below it after the shift, so ``valid[i]`` or
     ``valid[i-1]`` (or ``i = 0``);
   - a second new entry at ``i`` needs the first free place at ``i-1``, so ``valid[i-1]`` or ``valid[i-2]``
     (or ``i = 1``);
   - a merge into ``i`` needs ``valid[i]``;
   - a close token clears the open flag of every entry;
   - a shift on a pop loads entries 0 to ``DEPTH-2``.

   The exact place, merge, token and shift selects stay on the entries' data inputs. When the gate opens
   without a load (a stalled beat, or ``pop_may`` without a pop), the entry loads its own value. The
   implication holds for every state, not only for reachable ones, and each entry's next state is the same
   function as in release 1.3. Two assertions state it: ``gate_superset`` in ``bank_queue`` (each load with
   its gate open, with ``pop`` implying ``pop_may`` assumed there) and ``pop_in_may`` in ``hist_bank``, which
   discharges that assumption. ``make check-queue-gates`` proves both formally. Three planted faults must
   fail: an enable without the pop term (the proof and the testbench), ``near[i]`` without ``valid[i-2]``
   (two new entries into a queue holding one), and ``near[i]`` from the ``valid`` of the cycle before. The
   last no longer plants review case 23's late merge, because ``near[i]`` spans three places and a merge into
   an entry allocated a cycle before finds its gate open. It loses instead a new entry placed the cycle after
   the queue grew by two. Each gate's enable then starts at the beat register and ``valid``, with no
   compare, so the gating check gains the hit compare's depth. The entries now also open on stalled beats
   and on a head that waits for its phase, so their duty rises from release 1.3's 43.5%.
2. **BIST collars** (collar ``mismatch``, -0.437 ns). The sequencer drives the check fields (``check``,
   ``check_addr``, ``check_solid``, ``check_background``, ``check_invert``) one cycle earlier: the bus carries
   what its ``check_stage`` registers hold today, and those registers go. Each collar registers the five
   fields, reset by ``rst_n``, through a clock gate enabled by ``bist.en``. ``bist.en`` stays high for two
   cycles after the last check field has loaded, so zeros reach the registers before the gate closes. The
   collar decodes the expected word from its own registers and compares it with the read data into
   ``mismatch``. ``compare``, ``mismatch``, ``compare_addr``, ``fail`` and ``fail_addr`` load on the same
   edges as in release 1.3, with the same values. The long wires from the sequencer then end at a register
   and no longer feed the 64-bit compare. The collars gain 16 flip-flops each and the sequencer loses its 16
   ``check_stage`` flip-flops, 144 more in all, and they join the scan chains. The BIST simulation of the
   final netlist must still catch every fault class with its address.
3. **Peak picker** (``peak_pick``, -0.365 ns). The failing paths start at ``value_a``, ``half`` and ``back2``.

   - Feed-forward: a register stage after the term select holds ``middle``, ``term_x`` and ``term_u`` and
     keeps today's window gate (``load_a || half``). ``prev2``, ``prev3``, their gate, ``half``, ``first_q``
     and ``last_q`` are unchanged. The window sums ``value_a`` and ``value_b`` are added from the stage, and
     ``b_over_a`` (``value_b > value_a``) is registered beside them. It equals ``term_u > term_x``, since both
     sums share ``middle`` and neither overflows 18 bits. The sums, ``b_over_a`` and ``start_a`` load through
     a new gate enabled by today's ``pair_valid``, and ``start_a`` clears on today's ``pair_fresh``. The pair
     flags (``pair_valid``, ``pair_fresh``, ``pair_last``) take one more register each, which drives the
     state gate, the peak gate and ``done``.
   - Loop: the running state takes a pair of windows each cycle. Its compares against the state
     (``value_a`` and ``value_b`` against ``first_sum`` and ``second_sum``, ``back2`` and ``back1`` against
     ``early_sum``) run side by side. ``back1 > back2`` is ``b_over_a`` registered on the state clock with
     ``back1`` and ``back2`` (``back_over``). ``take_back1`` becomes ``have_back & (take_back2 ? back_over :
     back1 > early_sum)``. With ``have_back`` and not ``take_back2``, ``have_early`` is always set, so this
     equals today's form. ``b_first`` and ``b_second`` select between ``b_over_a`` and their own compare as
     today. No two 18-bit compares sit in series between state registers.
   - Results: every register of the running state takes the same value as in release 1.3, one cycle later,
     so every column's peaks, starts and ties are unchanged. The column's ``done`` comes one cycle later. The
     buffer is freed at the drain's end whatever ``done`` does, so the drain time and the buffer's release
     are unchanged. Each group's returns, and the next take of a buffer, come up to one cycle later. This
     changes the cycles at the pins, so the proof against release 1.3's function (``make
     equivalence-frozen``) no longer holds for ``peak_pick``. The testbench's peak runs score every column
     against the model.
4. **Ready register** (``ret_ready`` into ``ret_tx``'s ``ready_q``, -0.714 ns). The register's clock comes
   through delay cells on a branch of its own. The layout places them after clock tree synthesis, and no
   later step resizes, moves or removes them. The delay is set from the window measured with extracted wires
   at 9.0 ns and at 10 ns, with the cells derated like every other (0.95 early on the capture side). At the
   slow corner it is never below (0.714 + 0.2) / 0.95 = 0.962 ns, rounded up to 0.97 ns. Everything that
   ``ready_q`` drives (``send`` into the return outputs, the serializer and ``bytes_left``, and
   ``head_take`` into the return FIFO) launches that much later, so their slack bounds the delay from above.
   The register is listed under
   ``[[timing.offset]]`` in both configurations, and the project's clock skew check reads the same list and
   reports it against its own window. Hold repair covers its scan input in ``shift``. The capture edge is
   still the same ``clk`` edge, so the grant rule (two edges after ``ret_ready``) does not change.
5. **facet_correct** (-0.242 ns): sizing and placement only. The bank SRAM writes kept +0.129 ns in the
   same timing. The SRAM clock lead is set so that both the reads and the writes into the SRAMs keep at
   least +0.2 ns at 9.0 ns.
6. **Area recovery** after the tree still gives slack above 0.25 ns back for area, but not on the cells of
   the six groups.

The sixth group is the queue entries' data paths (-0.500 ns, from ``b_word`` through the hit compare, the
select and the count add). They are first placed beside the crossbar's output registers. Only if a routed layout still fails there does
the hit compare move a cycle ahead, and then only with its bypasses modelled first in the bank pipeline
model: the early hit vector shifts with a pop, an entry allocated in the cycle before is compared against the
beat register's words, and the fit test allows for both lanes' counts. The link FIFO's clear and the return
port's reset stay as release 1.3 has them, since two planted faults there escape the testbench.

Clock trees
~~~~~~~~~~~

The core clock clk enters on the south pad row and drives one tree over the whole 2 mm core. The tree reaches
5,331 clk registers, the ten SRAM clock pins through their clock gates, and the two test clock muxes, behind
which the link_clk (2,442 registers) and spi_sclk (104 registers) subtrees hang. In functional and memory-test
mode the muxes pass the pad clocks, and in shift mode every domain runs from clk through them, so the builder
balances the subtrees behind the muxes against the clk registers.

Cells
^^^^^

We keep every drive of buffer and inverter in the tree's list. Lists without the small drives gave a shallower
tree and up to 75 ps less insertion delay at placement, but the routed skew at the slow corner rose from
0.16 ns to between 0.19 and 0.28 ns, because the builder then has no fine steps to balance short branches.

=====================  ============================================  =========================================
Role                   Cells                                         Note
=====================  ============================================  =========================================
Tree and root          sg13g2_buf_1 to sg13g2_buf_16,                Root picked by the builder
                       sg13g2_inv_1 to sg13g2_inv_16
Leaf clusters          at most 8 sinks                               Kit fanout limit of 8 on clock nets
Buffer distance        not set                                       200 um took the tree from 17 to 44 levels
Skew bound             0.15 ns                                       Builder's limit, routing reserve included
=====================  ============================================  =========================================

Rules
^^^^^

A clock net whose pins span more than 400 um, a fifth of the core, is treated as a trunk. On the current
placement that gives 49 nets. The builder's own rule is switched off and the trunks get ours.

============  ===================  ======  ==========  ======================================================
Rule          Layers               Width   Spacing     Nets
============  ===================  ======  ==========  ======================================================
clock_trunk   Metal2 to Metal5     1x      2x          Clock nets spanning more than 400 um (49)
============  ===================  ======  ==========  ======================================================

Double width also routed clean, but it is given to the nets after the tree has been balanced for single width.
The routed skew of clk at the slow corner then rose by 50 ps and detailed routing took four times as long, so
we left it out.

SRAMs and test muxes
^^^^^^^^^^^^^^^^^^^^

Each SRAM clock pin is driven by its own latch clock gate, and that gate is a sink of the register tree. We
keep it there rather than on a separate macro tree, so that the SRAM pins stay tied to the registers that
launch into them and capture their read data. The SRAM inputs ask 0.8 to 1.0 ns of hold at the slow corner,
so the tree clocks the SRAMs 0.4 ns ahead of the registers: every SRAM clock pin gets a latency of -0.4 ns
before the tree is built, and the builder turns it into skew (the floorplan settings hold the lead). On the
release 1.1 layout the SRAM clock pins arrive 0.29 to 0.46 ns before the registers' mean at the slow corner.
The hold cells on nets into the SRAMs fell from 945 to 106; the write paths lose the lead and the read paths
gain it, and neither binds (run record "Area recovery on the frozen RTL", section SRAM hold and clock
arrival). The test clock muxes sit at the head of the link and SPI subtrees, and their clk input is one sink
of the clk tree.

Results
^^^^^^^

The figures are from the routed database (route stage) built from commit 7c91bf1, before and after the new
tree script, with extracted wires at each corner. Skew is the spread of the register and SRAM
clock pin arrivals, and insertion delay is the mean arrival counted from the core side of the clock pad. The
memory-test mode gives the same figures as the functional mode.

==========  ======  ======  ==============  ==============  ==================  ==================
Clock       Mode    Corner  Skew before ns  Skew after ns   Insertion before    Insertion after
==========  ======  ======  ==============  ==============  ==================  ==================
clk         func    slow    0.137           0.160           1.905               1.904
clk         func    fast    0.068           0.075           0.783               0.783
link_clk    func    slow    0.097           0.096           1.583               1.578
link_clk    func    fast    0.042           0.041           0.666               0.664
spi_sclk    func    slow    0.042           0.042           1.051               1.042
spi_sclk    func    fast    0.012           0.012           0.447               0.444
all (clk)   shift   slow    0.223           0.246           1.881               1.882
all (clk)   shift   fast    0.081           0.084           0.779               0.779
==========  ======  ======  ==============  ==============  ==================  ==================

Those figures count the ten SRAM clock pins among the sinks. The clock check now leaves the SRAMs out, and on
the final layout of the closing whole run it gives these figures for the registers alone:

==========  ======  ========  ==============  ==============
Clock       Mode    Corner    Skew ns         Insertion ns
==========  ======  ========  ==============  ==============
clk         func    slow      0.139           1.981
clk         func    fast      0.066           0.868
link_clk    func    slow      0.099           1.667
link_clk    func    fast      0.045           0.751
spi_sclk    func    slow      0.038           1.081
spi_sclk    func    fast      0.016           0.492
==========  ======  ========  ==============  ==============

The tree itself is unchanged by the script, and the differences come from routing the 49 trunks at double
spacing. Every figure stays well inside the limits of the clock check, which are 10% of the period for skew and
40% for insertion delay.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

From release 1.2 most registers that load in few cycles take their clock through a latch clock gate of the
kit (``sg13g2_slgcp_1``), instantiated in the RTL through ``cell_clock_gate``. Synthesis's own gate inference
gives no gate on the whole chip (tools notes, Clock gate inference), so each group below has its gate written
out. A gate's enable is the whole load condition of every register behind it, written as the RTL of release
1.1 wrote it, and those registers load on the gated clock with no hold multiplexer. Release 2.0's bank queue
gates open on a superset of their loads instead (section Release 2.0 timing changes). The synthesized and the
placed netlists are proved equal to the RTL with ``scan_en`` and ``test_mode`` at 0 (``make equivalence``, in
CI).

The duty is the share of clock edges that the gates pass in the workload's power window, from the sign-off
power run's activity (``make report-gate-duty``). The workload drains one buffer while it fills the other, so
the peak pickers work through the whole window, and it keeps one facet, so the facet caches never load there.

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - registers
     - clock
     - load condition
     - duty
   * - link FIFO entries
     - 64
     - 2,240
     - ``link_clk``
     - a write to that entry
     - 1.6%
   * - facet cache lines, current and next
     - 64
     - 1,024
     - ``clk``
     - a fill of that line, a table write to its facet and column, or a swap
     - 0
   * - facet tags and present bits; table read data
     - 2
     - 86
     - ``clk``
     - a facet strobe, a fill or a table write; the return of a host table read
     - 0
   * - peak picker window, sums and state, four banks
     - 12
     - 868
     - ``clk``
     - a word of read data arriving (its valid bit, up to the column hand-off), and a cycle later for the
       sums and the state
     - 98.6% (release 1.3)
   * - peak picker previous words and peaks, four banks
     - 8
     - 344
     - ``clk``
     - the second half of a word; the last pair of a column
     - 49.5%; 0.3%
   * - bank queue entries, 4 x 4
     - 16
     - 464
     - ``clk``
     - a superset of the entry's loads from registers: an increment for the bank within two places of a
       valid entry, a close bit, or a pop that the bank's phase allows
     - 43.5% (release 1.3, exact loads)
   * - bank pipeline slots, 4 x 2
     - 16
     - 216
     - ``clk``
     - the slot's issue; for the counts, its issue or a merge
     - 24.8%
   * - readout descriptors and return word
     - 3
     - 98
     - ``clk``
     - a descriptor of that buffer; a return word
     - 0; 1.4%
   * - register file words and counters
     - 23
     - 388
     - ``clk``
     - each word's own loads: SPI write, auto-increment of ``TABLE_ADDR``, counter increment or clear, BIST
       clear, reset control
     - 0
   * - BIST sequencer and collar result flags
     - 11
     - 134
     - ``clk``
     - the sequencer running or starting; a clear or a first mismatch
     - 0
   * - BIST collar check fields
     - 10
     - 160
     - ``clk``
     - the BIST ports selected (``bist.en``)
     - 0
   * - SRAM read data (from release 1.0)
     - 10
     - 560
     - ``clk``
     - a read two edges earlier
     - 49.6% in the banks, 2.8% in the return FIFO, 0 in the facet table

The ten SRAM clock pins keep their own gates, opened by each access. In release 2.0, 6,582 of the 8,226
registers (80.0%) are clocked through one of 249 gates (``make check-gated``, which fails below 60%). Release
1.3 had 6,218 of 7,866 (79%). The duty column is release 1.3's where a row changed, until ``make
report-gate-duty`` reads release 2.0's power run.

These stay on the free clock: the link receiver, the shot sequencer, the write crossbar and the return
serializer, which load in most cycles; ``EVENTS_IN`` and the drop totals, which count in nearly every cycle;
the facet correction's pipeline stages and the bank pipeline's write data, which load whenever the stage is
free; the SPI frame logic, because ``spi_sclk`` runs only during a frame and a gate opened by the frame would
lose its first edge; the synchronizers, the Gray pointers, the reset synchronizers and the ``ret_ready`` flop;
the BIST bus and the collars' compare stage, so that the last compare always reaches the fail flags; and
groups of fewer than about eight registers, whose gate costs more than it saves.

Every gate takes ``scan_en`` on its test enable, so in ``shift`` every register shifts; the floorplan check
fails a gate whose ``SCE`` does not come from the ``scan_en`` pad through buffers and inverter pairs. In
``bist`` ``scan_en`` is 0 and the BIST registers load by their own enables. A gate is a sink of its clock's
tree, placed by the placer among the registers it drives, and the tree builder balances the branches below it
against the free registers. The gate's enable arrives about a gate insertion earlier than at a register; the
flow reports the worst setup and hold check at the gates' enable pins in every mode and corner (``GATING``
lines of ``make report-ports``), and sign-off times them with the rest.

The outline stays at what 53% gave release 1.0's netlist. Without the hold multiplexers release 1.2's netlist
fills about 48% of it, and the floorplan check passes 46.6% to 55% with that reason. No cell is added.

Ties and wide nets
~~~~~~~~~~~~~~~~~~

Synthesis leaves one tie cell for each constant, wired to every pin it holds: the ``RESET_B`` pins of the
6,042 flops without a reset, and the SRAMs' fixed and unused inputs. After the first placement each constant
is cut into groups of at most eight pins within one 80 um tile, and each group gets one tie cell at its
middle, which repair leaves as it is. A tie's diffusion holds its net, so tied SRAM pins get no antenna diode.

Every other net of 24 loads or more, clock nets aside, gets a placed buffer tree before any repair: its loads
are split in halves along the wider side of their box until each part holds at most eight, each part gets a
buffer at its middle, and the buffers are split the same way up to the driver. That serves ``scan_en`` (7,886
loads, 1,128 buffers in four levels) and the seven reset multiplexers, of 29 to 1,127 loads (262 buffers in
all). Synthesis has already buffered the wide logic nets. Only then is the
placement timed: timed before these nets had buffers, it read slacks of -6.5 ns on them and strung repair
chains along them, which held most of release 1.0's 10,035 repair buffers.

Test
----

Full scan has eight chains of equal length. Chain k enters on ``link_a_data[k]`` and leaves on
``ret_data[k]`` when ``test_mode`` is high. Chains are stitched by placement from west to east. A
lockup latch goes where a chain changes clock tree, and no chain ends on a synchronizer's first
stage. Clock gates take ``scan_en`` on their test enable.

The ``shift`` mode covers the whole scan test: ``test_mode`` is held high and ``scan_en`` is left
free, so the shift cycles and the capture cycle between them are both timed at 40 ns. In capture every
domain runs from ``clk`` through the test muxes, so paths that are crossings in ``func`` (the link
FIFO's Gray pointers into their synchronizers, say) become paths between two trees of one clock, and
their hold is checked and repaired like any other. The tester's budgets count from the ``clk`` pin,
ahead of the registers' clock by the whole insertion delay, so the scan inputs get hold buffers on
their scan branch. The tester changes the functional inputs only while ``scan_en`` is high and holds
them through capture, so they are bounded like asynchronous inputs. For the same reason the scan
inputs' hold is not checked at functional D pins. In ``func`` and ``bist``, where ``scan_en`` is held low, the
paths from the scan inputs into the chain heads' ``SCD`` pins keep only the shift period's 40 ns bound and no
hold check: the scan flop's Liberty gives the ``SCD`` arc no ``SCE`` condition, so the timer would time them
against the functional bound all the same. The equivalence check of the
placed, stitched netlist with the RTL under ``scan_en`` and ``test_mode`` at 0 proves that they change nothing. The scan shift check traces every scan enable back
to the ``scan_en`` pad and shifts all chains with the functional inputs and clocks changing at
random.

The BIST runs an extended March C- with a solid background on every SRAM:
up (w0); up (r0, w1, r1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0). The extra read in the
second element makes an address with a missing decode visible even when the sense amplifier holds
the last value read, because the value read before it then always differs from the one expected.
Then, for each background j in which bit i equals bit j of i, it runs a write, a read and write of
the complement, and a read. The March elements catch wrong, missing and double address decode and
stuck cells. The backgrounds make every pair of data bits differ, so a bridge between two bits or
lines shows as a mismatch. The two-port FIFO is tested through both ports. A central sequencer
broadcasts address, operation and background, and each SRAM's collar makes its data, compares its
output and keeps a fail flag and the first failing address. All ten SRAMs run together over 1,024
addresses, and the small ones ignore the addresses they lack. The 35 operations an address and a few
cycles to enter and leave give the length that the Hummock-HIST interface states (section Memory test).

Floorplan
---------

We size the core so that standard cells, scan flops included, fill 53% of the core area left after
the macros and the keep-out. With about 0.62 mm2 of cells the core is near 1,878 um square and the
die near 2.6 mm. The channels follow from the core side. A pair channel is (side - 350 - 1,346 -
gaps) / 2, about 80 um, and the central one is side - 1,569 - gaps, about 300 um. A pair channel
needs at least 70 um for its 45,000 um2 of cells, so below about 0.56 mm2 of cells this arrangement
no longer fits at 53% and the floorplan is redesigned before placement.

The outline is frozen with the RTL, and the floorplan settings give it as numbers, so a later netlist
change cannot move it. It was derived from release 1.0's synthesis of the frozen RTL; release 1.1's
high-effort synthesis has 734,700 um2 of standard cells and keeps the outline at 52.3% utilization:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells of the synthesized netlist, as the floorplan counts them
     - 744,857 um2
   * - growth from scan flops
     - 114,177 um2
   * - ten SRAMs
     - 2,235,963 um2
   * - keep-out
     - 350 x 350 um
   * - core side at 53%
     - sqrt(859,033 / 0.53 + 2,235,963 + 122,500) = 1,994.8 um
   * - core, on whole sites (0.48 um) and rows (3.78 um)
     - 1,994.88 x 1,995.84 um
   * - margin (pad ring offset 140, pads 180, supply ring space 40, on a 30.24 um step)
     - 362.88 um
   * - die
     - 2,721.6 um square, 7,407,107 um2

The specification's ceiling on the die area is 7,407,200 um2. Pair channels come out at 144 um and
the central channel at 418 um. The cells are well above the break-even area, so the arrangement below
holds with room to spare. The floorplan check still measures the utilization against 53% with a
tolerance of 2 points, so a netlist that outgrows the frozen core is caught before placement.

- The eight banks form four pairs. In a pair the buffer-0 SRAM sits above the buffer-1 SRAM, pins
  facing a channel of about 80 um. That channel holds the bank's pipeline, the read data registers
  of both SRAMs, the peak picker and both BIST collars, so the 64-bit data never leaves it. Only the
  increment commands, about 40 wires, come from the centre.
- Two pairs stand on the west and two on the east, with a vertical channel of about 300 um between
  them for the crossbar, the queues and the readout formatter.
- The 350 um keep-out takes the northeast corner of the core, with no rows, cells, wires or straps.
  It is held for the next revision's process monitor and pushes the upper east pair down against
  the lower one.
- A strip along the north holds the link receiver and FIFO, the facet SRAM and correction, and the
  return FIFO SRAM. SPI and the BIST sequencer sit at the south end of the central channel, and the
  return serializer at the east end of the upper east pair's channel, next to the return pads.

Link pads go on the west and north edges and the return port on the east. SPI, clocks, reset and
test go on the south. There are 57 signal pads, six each of core supply and ground, and four each of
I/O supply and ground.

Power
-----

The core grid runs TopMetal1 vertically and TopMetal2 horizontally from a ring of both around the
core, with Metal1 rails under the cells. Over each SRAM, Metal5 stripes cross its Metal4 supply pins
and join TopMetal1. Signals stay on Metal1 to Metal5.

The requirement limits static drop to 2% per rail at 1.25 times the peak workload. Static drop
scales with current, so this is 1.6% at the workload itself, which is the specification's limit.
The workload keeps the link at two events a cycle over all columns for the whole power window while
the previous pixel drains, so every bank SRAM is accessed in every cycle of the window. A window of
128-event shots would show only about half of that SRAM current. Decap covers at least three
quarters of the empty row area and goes in before detailed routing. Spare groups total 2% of the
instances, and every cell lies within 150 um of one.

Corners
-------

.. list-table::
   :header-rows: 1

   * - corner
     - core supply, I/O supply, temperature
     - SRAM view
   * - ``slow_1p08V_125C``
     - 1.08 V, 3.0 V, 125 C
     - 1.08 V, 125 C
   * - ``typ_1p20V_25C``
     - 1.20 V, 3.3 V, 25 C
     - 1.20 V, 25 C
   * - ``fast_1p32V_m40C``
     - 1.32 V, 3.6 V, -40 C
     - 1.32 V, -55 C

Standard cells and pads are timed at the corner itself. The kit's SRAM views have no -40 C corner, so the
fast corner takes the SRAMs' 1.32 V, -55 C view. Every SRAM hold figure at the fast corner, in repair and
in sign-off, rests on that model. At 0.1 ns of clock and data transition it asks for at most 0.35 ns of
hold at a bank SRAM's inputs.

Sign-off
--------

The sign-off configuration includes the specification's limits: kit, the cell ceiling, clocks and
port budgets by mode, the IR limit, the signal and supply layers, density, and the throughput goals.
The 111 MHz grade has a configuration of its own on the same layout, whose limits differ only in the
``clk`` period, with its own bench clocks and a power goal of 118 mW against 106 mW at 100 MHz.
The project's own scripts measure what the sign-off command does not: utilization, the keep-out,
decap cover, spare reach, clock skew and insertion delay, scan chains and the BIST's fault cover.
