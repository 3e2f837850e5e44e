Hummock-HIST design review
==========================

The plan was read against the requirements, and concrete cases were worked through it by hand from
the kit's Liberty and LEF figures. No simulation or layout was run for
the review. A second reading of the plan added cases R14 to R19, and a review of the landed layout and scripts added R20 to R25, the area recovery of release 1.1 added R26 to R30, the review of release 1.2's clock gating plan added R31 to R35, the review of release 1.3's metal-only ECO added R36 to R39 (whose make targets are those of release 1.3's commit
8068f31), the review of release 2.0's 111 MHz grade added R40 to R43, the review of the changes after the 9.0 ns trial
added R44 to R47 (review cases 27 to 30), a reading of the specification's section Release 2.0 timing
changes against the RTL added R48 to R56, a reading of release 2.0's testbench against the requirements' reset
cases added R57 and R58, a reading of release 2.1's interface against the outcomes that its testbench accepts
added R59, and a reading of release 2.2's RTL for registers that read another reset's registers added R60. Each row gives the failing case, its
severity, the change made, and the testbench run or flow step that shows it. Runs are named as the
testbench's ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 5 pF of board load against 2.10 pF (16 mA pad) maximum capacitance and a 1.2 ns default
       transition at the slow corner: the electrical check fails on all 12 outputs.
     - high
     - The board load stays. The output pads' outside pins are listed as macro pins with that
       reason and held to the pad tables' range (16 mA pad: 3.4 ns, about 2.1 ns transition).
     - sign-off ``electrical`` in every mode; the reason under the macro pin entry of the sign-off
       configuration
   * - R2
     - ``ret_ready`` round trip: ret_clk pad 3.4 ns, 4.0 ns input delay, input pad 0.76 ns, OCV,
       uncertainty and setup leave 0.2 to 0.3 ns, while a gate after the pad needs 0.5 to 0.7 ns.
     - high
     - ``ret_ready`` goes straight into a flop. A byte moves two edges after ready is shown, and
       the receiver keeps room for two bytes.
     - ``retport`` run (random ready, every byte and the two-byte allowance checked); sign-off
       ``slack`` on ``ret_ready`` at the slow corner
   * - R3
     - Floorplan at 53%: core 1,878 um, east column 350 + 4 x 336.46 + 2 x 90 = 1,875.8 um; at
       0.60 mm2 of cells it overlaps by 7.5 um.
     - high
     - Channels derived from the core side, pair channel at least 70 um; below about 0.56 mm2 of
       cells the floorplan is redesigned before placement.
     - floorplan check in CI (utilization, keep-out, pair channels); the first placed run's record.
       The cells came to 0.86 mm2 with scan, so the core grew to 1,993 um and the pair channel to
       144 um
   * - R4
     - Link FIFO sides reset apart: a datapath reset with both pointers at 100 sets the read pointer
       to 0 and replays 100 entries; a link reset alone reads 28 stale entries; Gray pointers jump
       several bits.
     - high
     - One reset unit: either reset clears both sides, each side leaves reset after seeing the
       other's pointer at zero, and writes are dropped and counted while the datapath is in reset
       or clearing.
     - ``resets`` run (each reset alone in mid-traffic, at its minimum length); event conservation
       check in every run
   * - R5
     - BIST started while filling: functional accesses stop for 34,816 cycles, up to 14,848 events
       vanish and the drain reads March data; afterwards the facet table holds March data.
     - high
     - A start is accepted only with the link, datapath and return port held in reset. Memory
       enables stay low a cycle around every ``A_BIST_EN`` change. BIST clears ``TABLE_LOADED``,
       and events are dropped and counted until the table is written again.
     - ``bist`` run (start refused under traffic, full pass, traffic after BIST)
   * - R6
     - Return back-pressure: with 8-shot pixels and ``ret_ready`` low the return FIFO is full after
       three pixels, and the drain either stalls past 2,400 cycles or sends a pixel with missing
       columns.
     - high
     - The readout checks for 33 free returns before a drain; without them it drains and clears on
       time, sends nothing and counts the pixel lost.
     - ``retport`` run, back-pressure part (``drain_cycles`` within 2,400, lost pixels counted, no
       partial pixel)
   * - R7
     - A facet cache miss costs a 33-cycle reload: the first facet after a reset, or one out of
       sequence, followed by a 128-event single-bank shot, writes its last increment near cycle 303.
     - medium
     - Demand lookup in the table SRAM at one event a cycle while the cache fills.
     - ``pixels`` run (the first facet after a reset, an out-of-sequence facet); ``worst`` run
       (``shot_cycles`` at most 300, 128 events in each bank)
   * - R8
     - In-flight merge without the buffer tag: the last operation of pixel n on word W is in flight
       when the first event of pixel n + 1 hits W, and the event is added into pixel n's buffer.
     - high
     - In-flight operations match on tag and word.
     - bank pipeline Murphi model (and its word-only variant, which fails); ``pixels`` run with a
       stationary target across pixel boundaries
   * - R9
     - SPI write lost when chip select rises 20 ns after the last edge, which resets the write
       request before the core's synchronizer samples it at 21.7 to 31.7 ns.
     - high
     - Completed-write flops are not reset by chip select and are taken by a toggle handshake. A
       write takes effect within 12 ``clk`` cycles of the last edge.
     - ``spi`` run (chip select at its earliest rise in every phase of ``clk``, then read back)
   * - R10
     - Return-port reset after byte 3 of a return: the FIFO loses four returns, the host sees
       ``ret_last`` on the 11th byte and columns under the wrong header.
     - high
     - The reset takes effect at a return boundary, and after it the readout skips to the next
       pixel, so the first return out is a header. Every column return carries its elevation.
     - ``resets`` run (return reset in mid-traffic, framing and headers checked after release)
   * - R11
     - The IR workload understates the peak: 128-event shots keep the filling SRAMs busy 64 of 300
       cycles, about 49 mW of SRAM power against 81 mW at the true peak.
     - high
     - The power window keeps the link at two events a cycle over all banks while the other buffer
       drains.
     - ``workload`` run as the power workload (two events a cycle, one per bank every two cycles,
       while the previous pixel drains); sign-off ``power`` and ``ir``
   * - R12
     - SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner on about 150 inputs per bank;
       read data is timed from ``A_CLK`` only, so with ``A_CLK`` stopped in BIST the 640 read-data
       registers would be untimed.
     - medium
     - One delay cell per SRAM input budgeted; ``A_CLK`` and ``A_BIST_CLK`` on the same gated
       clock in every mode.
     - sign-off ``slack`` hold at both corners; ``constrained`` in the ``bist`` mode
   * - R13
     - Pin position formula: ``A_DOUT[63]`` lies at 773.6 um, not 718.7 um.
     - low
     - The upper half lies 55 um further out; the floorplan reads pin positions from the LEF.
     - floorplan script
   * - R14
     - The two return-port rules contradict each other. With ``ret_ready`` registered, bytes still
       arrive for two edges after the receiver lowers it, and a receiver built to "a byte moves
       where valid and ready are both high" would ignore them.
     - high
     - A transfer is every ``ret_clk`` edge with ``ret_valid`` high, whatever ``ret_ready`` shows;
       ``ret_ready`` is a permission that takes effect two edges later.
     - ``retport`` run (the receiver takes every byte with valid high and checks the two-edge
       bound)
   * - R15
     - A full link FIFO or a link reset loses the facet strobe, so a whole facet is corrected with
       the previous facet's table; a lost shot strobe puts an extra shot into a pixel.
     - high
     - With fewer than four free entries only the events of a cycle are dropped. Three entries are
       kept for strobes, so a strobe at least 300 ``clk`` cycles after the one before it still
       enters the FIFO, and closer strobes may be lost while the FIFO is short of room. After a link
       or datapath reset, events are dropped and counted until the next facet strobe.
     - ``saturate`` run (FIFO overrun with strobes, the pixel boundaries still seen); ``resets``
       run
   * - R16
     - "Two largest three-bin peaks" is undefined where windows overlap: bins 99 to 103 of 10, 60,
       100, 60, 10 and a second target of 20, 40, 20 at 300 return 220 and 170 (one echo); a
       one-pass picker with two registers loses the 50 of bins 10 to 16 (25, 0, 25, 0, 35, 0, 35).
     - high
     - The second peak is the largest window sharing no bin with the first, lowest start bin on a
       tie. The picker keeps the best window, the best disjoint one and a running maximum three
       bins behind.
     - ``peaks`` run (both cases, ties)
   * - R17
     - A facet that starts in mid-pixel finds no free buffer: with 8-shot pixels and 100-shot facets
       the new facet's first pixel is dropped every time.
     - high
     - Each facet has a pixel count; shots after its last full pixel are dropped and counted, so
       the next facet starts in a free buffer. An early facet start closes the open pixel short.
     - ``pixels`` run (two facets of 100 shots with twelve pixels of eight, no pixel lost busy)
   * - R18
     - The return-port reset never takes effect when the receiver has stopped in mid-return with
       ``ret_ready`` low, so it has no finite minimum length and BIST cannot start.
     - high
     - The wait for a return boundary is bounded at 32 cycles, after which ``ret_valid`` falls and
       the partial return is discarded by both sides. The next byte starts a header.
     - ``resets`` run (return reset with ``ret_ready`` held low in mid-return)
   * - R19
     - March C- passes an SRAM with a missing address decode whose sense amplifier keeps the last
       value read, since in every element the previous address read the expected value.
     - high
     - The second element is extended to (r0, w1, r1), so the previous read always differs from
       the next expected value.
     - BIST fault simulation (``make bist-faults``) with a missing address that holds the last
       output, and its self-test, in which the plain element lets exactly that fault escape
   * - R20
     - The scan capture cycle is timed in no mode. ``shift`` holds ``scan_en`` at 1 and drops hold at
       every functional D pin, and ``func`` and ``bist`` hold ``test_mode`` at 0. A hold miss between
       the ``link_clk`` and ``clk`` trees, both fed from the ``clk`` pad in test mode (the link FIFO's
       Gray pointer into its first synchronizer stage), would corrupt every pattern that captures into
       it.
     - high
     - ``shift`` leaves ``scan_en`` free, so shift and capture are both timed at 40 ns, and hold is
       checked at every D pin but those reached from the eight scan-in pins. On the old layout this
       showed 479 ``SCE`` pins at -0.69 ns (fast) from the ``scan_en`` tree, which no mode had timed; the
       capture paths between trees held +0.06 ns or more. The tree stage's shift hold sessions repair
       them.
     - sign-off slack in ``shift`` at every corner; run record "Port timing against sign-off, and the
       capture cycle"
   * - R21
     - The clock trees are the builder's defaults: no cell choice, no rule on the trunks that cross the
       2 mm core, and the SRAM clock pins' place in the trees not written down.
     - medium
     - The plan's section Clock trees gives the cells, a double-spacing rule on every clock net spanning
       more than 400 um (49 nets), and the SRAM clock gates on the register tree. The routed skew of
       ``clk`` rose from 0.137 to 0.160 ns at the slow corner, with insertion delay unchanged.
     - clock check (``make check-clocks``) and sign-off clocks; run record "Clock tree cells and trunk
       rule"
   * - R22
     - Mutants survive in the bank queue count, the drain-maximum compare, an unreset facet read flag,
       a test-mode reset mux input and the facet cache's column compare.
     - medium
     - Bench cases kill the bank queue count ("a pixel boundary then 6 beats on one word"), the facet
       cache compare (facets 0 to 2 in turn, every pixel scored) and the test-mode reset input (a
       ``test_mode`` window at the end of the ``spi`` run). The drain-maximum mutant is equivalent,
       since every drain lasts exactly 2,048 cycles, so the maximum only holds 0 or 2,048, for which
       bit 1 never decides the compare. The unreset ``read_pending`` can only add one capture into the
       read data register at the first edge in reset, and every user of that register takes it two
       cycles after a read of its own.
     - sign-off mutants (28 of 30 and 20 of 20); ``worst`` and ``spi`` runs
   * - R23
     - Run records show no routed worst path, so the reader cannot see what limits each mode.
     - low
     - The whole run's record gives the worst setup path at the slow corner in each mode and the worst
       hold path at the fast corner, with a diagnosis and the next step for each.
     - record of the closing whole run
   * - R24
     - The README's layout picture is from an earlier run and shows mostly the TopMetal grid.
     - low
     - The picture is drawn with the supply grid and signal wires hidden, so macros, channels, cell
       density, clock nets and the keep-out can be read, and the README names its run.
     - ``make picture``
   * - R25
     - The kit's SRAM fast Liberty is characterized at -55 C, while the fast corner is -40 C.
     - low
     - The plan's corner table says so, and the SRAM hold figures at the fast corner are marked as
       resting on that view.
     - the plan, section Corners
   * - R26
     - Timing-driven placement timed ``scan_en``, the resets and the tie net before they had buffers, and
       strung repair chains along them: 10,035 repair buffers in release 1.0, 1,139 of them on a tie net.
     - medium
     - Ties of at most eight nearby pins and placed buffer trees on every net of 24 loads or more are built
       from a wire-length placement; the placement is timed only after that.
     - ``make check-cells`` (bounds on repair cells, SRAM ties and tie-net diodes); run record "Area
       recovery on the frozen RTL"
   * - R27
     - A run record took the first path group's report in a flow log for the worst path, and compared a
       recovery path at +2.14 ns in the flow with +2.25 ns at sign-off as if it were +0.137 ns.
     - low
     - The flow's ``TIMING`` lines name the endpoint of the worst setup and hold path beside the slack.
     - ``flow/eco.tcl``, ``flow/timing.tcl``; run record, section Reset recovery
   * - R28
     - ``func`` and ``bist`` time the scan inputs into the chain heads' ``SCD`` pins, because the scan flop's
       Liberty gives ``SCD`` no ``SCE`` condition; the worst ``func`` path of release 1.0 was one of them.
     - low
     - In ``func`` and ``bist`` the paths into the eight chain heads' ``SCD`` pins keep only the 40 ns bound
       of the shift period and no hold check.
     - equivalence of the placed, stitched netlist with the RTL under ``scan_en`` = 0 (``make
       equivalence``); ``shift`` still times them
   * - R29
     - Timing-driven placement leaves inverter pairs on flop outputs, and the floorplan check's chain
       trace, which passed buffers only, lost the chains.
     - low
     - The trace passes pairs of inverters and fails a chain that reaches a scan input inverted.
     - ``check-floorplan-selftest``, case ``scan_inverted``
   * - R30
     - An ECO setup round with no path to repair still reroutes every net whose pins changed, and once took
       0.17 ns from the worst path.
     - low
     - The ECO's last setup round runs only where setup misses its margin.
     - ``flow/eco.tcl``, ``Makefile.layout``
   * - R31
     - Register file gates that open only on an SPI write or a clear leave ``EVENTS_IN`` and the drop and
       pixel counters at 0, store every ``TABLE_DATA`` word at address 0, and keep ``TABLE_LOADED`` set
       after BIST.
     - high
     - Every gate's enable is the whole load condition of its registers: SPI write, increment,
       auto-increment, clear by BIST or by reset control. ``EVENTS_IN`` counts in nearly every cycle and
       stays on the free clock.
     - the testbench's runs on the RTL (sign-off bench) and on the synthesized and final netlists
       (sign-off gatesim); proof of both netlists against release 1.1's RTL (``make
       equivalence-frozen``). With the auto-increment left out of ``TABLE_ADDR``'s enable, all twelve
       runs fail.
   * - R32
     - A peak picker gate that follows "drain in progress" closes after the zero write of word 1023, one
       cycle before the picker takes that word's read data, so bins 506 to 509 of elevations 28 to 31 are
       lost in every pixel.
     - high
     - The picker's gates open on the registers' own loads, which follow the read data's valid bit to the
       column hand-off. The BIST collars keep their compare stage on the free clock, so the last compare
       always reaches the fail flags.
     - the peak checks of every drain in the testbench, on the RTL and both netlists; the ``bist``
       run on the final netlist; ``make equivalence-frozen``
   * - R33
     - Fewer cells on the frozen outline fail the floorplan check: removing the hold multiplexers takes
       the utilization from 52.3% toward 48.6%, below its floor of 51%.
     - medium
     - The outline stays at what 53% gave release 1.0's netlist. The check passes 46.6% to 55% and prints
       the reason, and no cell is added.
     - ``make check-floorplan`` in CI; self-test cases ``utilization_low`` and ``utilization_high``
   * - R34
     - A gate on the SPI frame logic saves nothing and loses the first edge: ``spi_sclk`` runs only in a
       frame, and a frame-in-progress flag set by the first edge gates that edge off, so every frame
       shifts 31 bits.
     - medium
     - The SPI frame logic stays on the free ``spi_sclk``.
     - the ``spi`` run on the RTL and both netlists; ``make check-gated`` lists the SPI target with no
       gated register
   * - R35
     - Facet cache gates that open only on a fill and a swap miss the host's table writes: with the
       sensor running and ``TABLE_LOADED`` clear, the next facet's line keeps the old entry, and that
       facet is corrected with it once ``TABLE_LOADED`` is set.
     - medium
     - A cache line's enable includes a table write to its facet and column.
     - the table rewrite phase of the testbench's ``spi`` run, which rewrites the table of the current and
       the next facet while events flow with ``TABLE_LOADED`` clear and scores every pixel against the
       model, on the RTL and both netlists. An RTL copy whose caches miss the table write fails 11 of the
       12 runs.
   * - R36
     - The room condition may not exist as a net. Synthesis keeps register names only, and the room
       condition is a combinational node with two uses that the mapper can fold. A net taken from the
       lost-pixel cone carries the drain start and no room, which is 1 for one cycle, so with ``CONTROL`` =
       0x0004 and no buffer closing, ``STATUS`` would read 0x0004 instead of 0x0084.
     - medium
     - The ECO builds the bit from named registers: the eight ``free`` flops of the return FIFO and the two
       state flops of the serializer, whose HOLD state is the return port in reset. It takes 19 spare
       gates and one spare buffer, found by query.
     - sign-off ``equiv`` and ``rtl`` of the ECO's configuration against the resynthesized patched RTL;
       ``make eco-equivalence``; the patched testbench's reads of ``STATUS`` with the return port held and
       with ``ret_ready`` low at 33 and at 32 free entries
   * - R37
     - An OR into the D input of ``read_data[7]`` without the read request changes the table-read load:
       ``read_data`` loads the table's read data on a table read with no direct read, and with the held
       address 0x02 and ``free`` at 0 the ECO would load 1 where the patched RTL loads table bit 7.
     - medium
     - The term is ANDed with the read request and the decode of address 0x02, which implies a direct
       read, before the OR. The clock gate of ``read_data`` and its enable are unchanged.
     - sign-off ``equiv`` and ``rtl`` of the ECO's configuration; the table read-back of the testbench's
       ``spi`` run on the patched RTL
   * - R38
     - The incremental reroute moves neighbouring nets and clock trunks, and no hold cell can be added.
       The new nets run up the central channel where the ``clk`` trunk enters, and release 1.2's hold slack
       is +0.047 ns, so a subtree moved by 50 ps fails hold.
     - medium
     - Only the changed nets are routed, in a scratch copy where every other net is a special net with its
       own shapes, and their wires are spliced into the patched layout. Spares whose pins lie under held
       Metal2 are passed over.
     - the ECO stage's net-by-net wiring comparison with release 1.2, clock nets first, and its self-test
       with a moved clock wire (``make eco-wiring-selftest``); sign-off hold slack at both corners; the
       clock skew check
   * - R39
     - The spare check cannot fail after the ECO: it counted every instance named as a spare, used or not,
       so it would still report 2.43% and 123 um. The spare groups also hold no MUX2.
     - low
     - A spare counts only while every input sits on a net that a tie cell drives. The check lists the
       spares in use with their places, and the logic is mapped onto NAND2, NOR2, AOI21, OAI21 and
       inverters, an AOI21 or OAI21 with two inputs joined serving as a NOR2 or NAND2.
     - ``make check-spares`` on the ECO's layout; the spare check's self-test case ``bad_used_spare``,
       which holds a used spare
   * - R40
     - A queue gate enable computed a cycle early misses a merge. Increment A allocates entry E in cycle
       k-1 and increment B to the same tag and word arrives in cycle k. An enable compared against the queue
       of cycle k-1 keeps E's gate shut, so B's count is lost, or B takes a second entry and two operations
       on one word are in flight.
     - high
     - The gate's enable is to become a superset known a cycle ahead (an increment for this bank in the stage
       before the queue), while the exact allocate and merge select stay on the registers' data inputs. Release
       2.0 makes it with the pop and the close token in the enable too (R45).
     - the back-to-back phase of the testbench's ``pixels`` run at 10 ns and 9.0 ns (two events to one word in
       consecutive beats, both lane orders, behind 0 to 12 fillers and across pixel boundaries), which catches
       the planted fault ``queue_gate_late`` (``make bench-faults-selftest``); the bank pipeline Murphi model and
       equivalence with the RTL once the enable changes
   * - R41
     - A bench with the link clock tied to the core clock cannot test the grade. At 10:9 a ``clk`` edge falls
       anywhere in a link period and every tenth link period holds two ``clk`` edges. A reset length given in
       ``clk`` cycles (8 at 9.0 ns is 72 ns) is 7.2 link periods, and the sign-off bench check fails because
       the runs apply 9.0 ns to ``link_clk``.
     - high
     - The testbench takes the link period as a setting of its own (``+link_period_ns``). The reset and
       crossing cases run again at 10:9 from start offsets across the 9.0 ns period. The interface states each
       reset's minimum length against the slowest clock that it clears.
     - sign-off ``bench`` of both configurations; the reset phases added to the ``resets`` and ``powerup`` runs
       (each ``CONTROL`` reset, all three, chip select cuts, ``rst_n`` alone and over a write frame, at every
       stage of a link FIFO transfer, from start offsets in ninths of the ``clk`` period), which catch the
       planted fault ``facet_seen_clearing``; the two faults that escaped these phases are R57 and R58
   * - R42
     - "The same limits" and the power goals disagree. Release 1.2's 110 mW goal would fail at the grade's
       expected 114.3 mW if it were a locked limit, and the 106 mW and 118 mW goals were in no file.
     - low
     - Power is a goal of each grade's configuration (106 mW at 100 MHz, 118 mW at 111 MHz), and the two
       locked limits files differ only in ``clk``.
     - sign-off ``goals`` of both configurations (101.96 mW and 103.46 mW in release 2.0's record run);
       ``signoff lock`` in CI compares both limits files
   * - R43
     - The delayed ``ret_ready`` register meets the skew script and the scan path. Its clock is at least
       0.74 ns late at the slow corner, the project's clock skew check counts that as skew, and in ``shift``
       its scan input loses the same hold margin.
     - low
     - The skew check is to read the list of registers clocked apart for pin timing and report that register
       against its own window, and hold repair holds its scan input. Release 2.0 makes both (R47). The window
       was first measured in the trial at 9.0 ns (run record "Trial placement at 9.0 ns").
     - the clock check, which reads ``[[timing.offset]]``; sign-off ``slack`` hold in ``shift`` at both corners
       (+0.048 ns fast, +0.203 ns slow in release 2.0's record run)
   * - R44
     - A register after the buffer and word select misses most of the failing ``peak_pick`` paths. The routed
       failures start at ``value_a``, ``half`` and ``back2``. ``back2 > early_sum``, the ``early_b_sum``
       select and ``back1 > early_b_sum`` are two 18-bit compares in series inside the running state's loop,
       which takes a pair every cycle, and ``half`` through the term select into the adders lies after the
       planned register.
     - high
     - The register stage sits after the term select (``middle`` and the terms, the pair flags one cycle
       later). In the loop, ``back1 > back2`` is registered beside ``back1`` and ``back2`` and ``b_over_a``
       beside the sums, so no two 18-bit compares are in series.
     - the peak scoring of every testbench run against the model at both grades, the ``peaks`` run among them; the
       ``peak_pick`` group's routed slack at 9.0 ns (run record "Release 2.0 layout at 9.0 ns")
   * - R45
     - The planned queue gate superset leaves out the pop and the close token. Bank 0 holds W5 and W9 with no
       push and ``pop`` high: the gates stay shut, ``valid`` shifts to 001 while entry 0 still holds W5, so W5
       issues twice and W9's counts are lost. A close beat has no increment, so its token never enters the
       queue and the buffer is never closed.
     - high
     - The enable is a superset of every load: an increment or a token in the beat register, or a pop that the
       issue state allows (valid head, phase 0 or 1). The exact selects stay on the data inputs.
     - ``make check-queue-gates``, which proves ``gate_superset`` and ``pop_in_may`` for every state, and its
       self-test; the planted faults ``queue_gate_no_pop`` and ``queue_near_short`` (``pixels``) and
       ``queue_gate_late`` (``worst``) in ``make bench-faults-selftest``; every run's buffer closes
   * - R46
     - The fallback "hit compare moved ahead, exact select kept" either keeps the failing path or breaks the
       merge. The -0.500 ns path is the exact select itself (``b_word``, hit compare, select, count add). Hits
       computed a cycle early point at the wrong entry after a pop, miss an entry allocated that cycle, and
       pass a fit test that a merge in the cycle between makes wrap (14 + 1 + 1 = 16 in 4 bits).
     - medium
     - The early hit vector is to shift with a pop, the beat register's words are compared for a same-cycle
       allocation, and the fit test allows for both lanes, all modelled in the bank pipeline model before any
       RTL. The change is made only if a routed layout still fails on the queue entries' data paths.
     - not made: the layout built at 9.0 ns meets the queue entries' data paths (run record "Release 2.0 layout at
       9.0 ns"), so the change and its model were not needed
   * - R47
     - The 0.92 ns floor on the ready register's delay keeps less than 0.2 ns. The capture clock is derated
       0.95 early, so d ns of delay buys 0.95 d: at 0.92 ns the slack is -0.714 + 0.874 = +0.160 ns, and
       0.74 ns gives -0.011 ns.
     - low
     - The floor is (0.714 + 0.2) / 0.95 = 0.962 ns, rounded up to 0.97 ns, and the window is worked with the
       delay cells derated.
     - the ready register's window on the routed layout with extracted wires at 9.0 ns and 10 ns (run record
       "Release 2.0 layout at 9.0 ns"); sign-off ``slack`` and ``clocks`` of both configurations; ``make
       check-clocks``
   * - R48
     - The first form of ``take_back1`` in the specification's peak picker change left out ``have_back``. On
       the first pair of a column (``pair_fresh`` high) with a stale ``back1`` of 7 and ``early_sum`` of 6,
       release 1.3 keeps ``early_sum`` while that form loads 7 and a start of 511. No column result changes,
       because ``early_valid`` is low there, but the registers differ in 448 of 2,048 cases of a small model.
     - medium
     - ``take_back1 = have_back & (take_back2 ? back_over : back1 > early_sum)``.
     - the peak scoring of every testbench run against the model at both grades, the ``peaks`` run among them; the
       ``peak_pick`` group's routed slack at 9.0 ns (run record "Release 2.0 layout at 9.0 ns")
   * - R49
     - The peak picker change moves returns by up to a cycle at the pins, so the proof against release 1.3's
       function can no longer pass, and the specification named no other proof.
     - medium
     - The specification says that the frozen proof no longer holds for ``peak_pick``. The testbench's peak
       runs score every column against the model at both grades, and the netlists are proved equal to the
       release 2.0 RTL.
     - ``make equivalence`` (the netlists against the release 2.0 RTL, in CI); the peak scoring of every
       testbench run at both grades
   * - R50
     - The queue gate change breaks the planted fault ``queue_gate_late``, whose edit matches the old enable's
       text, and the plan's fault without the pop term stood in no list.
     - medium
     - ``queue_gate_late`` plants the late merge on the new enable (``near`` from the cycle before's
       ``valid``), and the faults without the pop term and without ``valid[i-2]`` are added.
     - ``make bench-faults-selftest`` (five faults, in CI)
   * - R51
     - No power estimate was given for the added flip-flops and the higher gate duty, about 1.5 to 2 mW
       against 3.7 mW of room under the 111 MHz grade's 118 mW goal.
     - medium
     - The collars' check registers take a clock gate on ``bist.en``. Power is measured at the workload in
       both grades' sign-off runs.
     - sign-off ``goals`` of both configurations (power at the workload)
   * - R52
     - The specification said that the drain grows by the peak picker's latency. The buffer is freed at the
       drain's end whatever ``done`` does, so the drain does not grow, and only the returns and the next take
       come up to one cycle later.
     - low
     - The text was corrected.
     - the ``drain_cycles`` figure of both grades' bench runs
   * - R53
     - The specification left out the peak picker's gate split and what clears ``start_a``. Taken literally,
       ``start_a`` would add 2 to 510 on a column's first pair instead of clearing.
     - low
     - The sums, ``b_over_a`` and ``start_a`` load through a new gate on today's ``pair_valid``, ``start_a``
       clears on today's ``pair_fresh``, and the pair flags take one more register each.
     - the peak scoring of every testbench run against the model at both grades, the ``peaks`` run among them; the
       ``peak_pick`` group's routed slack at 9.0 ns (run record "Release 2.0 layout at 9.0 ns")
   * - R54
     - The ready register's floor was given as 0.97 ns where the arithmetic gives 0.962 ns, and nothing bounded
       the delay from above although everything that ``ready_q`` drives launches that much later.
     - low
     - The floor is 0.962 ns rounded up to 0.97 ns, and the outgoing paths' slack bounds the delay from above.
     - the ready register's window on the routed layout with extracted wires at 9.0 ns and 10 ns (run record
       "Release 2.0 layout at 9.0 ns"); sign-off ``slack`` and ``clocks`` of both configurations; ``make
       check-clocks``
   * - R55
     - The formal claim for the queue gates could not be tested as written: the project had no formal target,
       and ``gate_superset`` fails in ``bank_queue`` alone because ``pop`` is a free input there.
     - low
     - ``gate_superset`` is proved with ``pop`` implying ``pop_may`` assumed, and ``pop_in_may`` in
       ``hist_bank`` discharges it.
     - ``make check-queue-gates`` and ``make check-queue-gates-selftest`` (in CI)
   * - R56
     - Wording: ``push_token`` is one bit shared by all banks, the collars add 144 flip-flops net rather than
       160, area recovery is not a failing group, and the -0.242 ns belongs to ``facet_correct`` alone.
     - low
     - The text was corrected.
     - -
   * - R57
     - No return port reset met a return under way. None of the twelve ``CONTROL[2]`` writes of the
       ``resets`` run landed while a return was being sent, so a reset that cuts the return at once
       (planted fault ``return_cut_at_once``) passed every run, and neither branch of the 32-cycle wait had run.
     - medium
     - The testbench lands the reset after the first, a middle and the last byte of a return with
       ``ret_ready`` high, and once with ``ret_ready`` held low past the 32 cycles. No RTL change was needed.
     - ``resets`` run, phase "return port reset in mid-return", at both grades; ``make
       bench-faults-selftest`` (in CI), where ``return_cut_at_once`` fails the ``resets`` run
   * - R58
     - Nothing tested the link FIFO's accepting flag at the end of a buffer clear. A FIFO that takes beats
       during the clear (planted fault ``link_accept_clearing``) passed every run, although a facet strobe
       taken in the clear's last link cycles would cross into the core after the clear and start a facet that
       must be dropped.
     - medium
     - The testbench sends a facet strobe and events in each link cycle from the earliest end of the clear to
       past the latest time that the link may see it, behind strobes in the three link cycles before it, and
       the model gives each strobe's fate. The interface gave no time for the clear's end to reach the link,
       so the bench took the link crossing's 7 cycles for it and accepted either fate in a window of 19 ``clk``
       cycles, until R59 stated and narrowed it. No RTL change was needed.
     - ``resets`` run, phase "facet strobes at the end of a buffer clear", at both grades; ``make
       bench-faults-selftest`` (in CI), where ``link_accept_clearing`` fails the ``resets`` run at its first
       case
   * - R59
     - The interface left a meeting of requests without its outcome: a facet strobe at the pins near the end of
       the buffer clear after a datapath reset. The testbench accepted either fate in a window of 19 ``clk``
       cycles whose bounds came from the model alone, so a chip that took strobes several cycles early, or
       dropped them several cycles late, would have passed.
     - medium
     - The specification derives both bounds from the design (the write's request synchronizer, the clear of
       1,024 words, ``dp_accepting`` and its synchronizer into ``link_clk``), with the two crossings' delays
       measured on the routed layout. The interface states them, from the write's 32nd rising ``spi_sclk``
       edge to the strobe's ``link_clk`` edge: dropped before 1030T + T\ :sub:`link` - 1.0 ns, taken from
       1031T + T\ :sub:`link` + 2.0 ns, and a free order between. The model takes those bounds, which narrows
       the window to 13 ns at 100 MHz and 12 ns at 111 MHz. No RTL change was needed.
     - ``resets`` run, phase "facet strobes at the end of a buffer clear", at both grades; ``make
       check-clear-end`` and its self-test (in ``make signoff``), which hold the layout's crossing delays to
       the interface's margins
   * - R60
     - The lane drop counters run on ``rst_n`` alone, but their next value was made from ``facet_seen``,
       ``accept`` and ``room``, which a link or datapath reset clears from a ``clk`` register at any phase of
       ``link_clk``. A clear in the setup and hold window of an edge with an event on a lane can store a mix of
       the old and new count, up to 32,768 off in ``DROP_RESET`` or ``DROP_FULL`` until ``rst_n``. A run
       without delays never shows it.
     - high
     - The drop decision passes three registers of the counters' reset before their adders, so each lane's
       counter gains one or nothing at every edge, a link cycle later than before. ``facet_seen`` takes the
       FIFO write side's reset, which clears ``accept`` and ``room``. The other registers that read another
       reset's registers were read for the same fault: in ``clk`` every reset but ``rst_n`` asserts from a
       ``clk`` register, the FIFO's write side and its synchronizers share one reset, the FIFO's entries are
       read only after a later write, and the SPI frame logic's reset is ``spi_cs_n``, which the interface
       times against ``spi_sclk`` like the data.
     - a checker bound into the RTL runs (``make bench-checks``, in CI): the counters' next values may move
       only at an edge of the receiver's clock, and ``accept`` only there or under the write reset with
       ``facet_seen``; ``resets`` and ``powerup`` runs at both grades. The planted faults
       ``drop_decision_unregistered`` and ``facet_seen_chip_reset`` fail the ``resets`` run at both grades
