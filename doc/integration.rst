Hummock-HIST integration notes
==============================

Hummock-HIST is a complete die with its own pad ring, so it is integrated on a board and driven by host
software. These notes give what the board and host teams need beyond the Hummock-HIST interface, which
defines the ports, formats and registers. Positions are taken from the last full layout. Every timing
figure is a budget of the constraints, counted at the chip's pins.

Outline
-------

Coordinates are in um from the lower-left corner of the die, with north up.

.. list-table::
   :header-rows: 1

   * - item
     - lower left
     - upper right
   * - die
     - 0, 0
     - 2,721.6, 2,721.6
   * - seal ring, outer bounds
     - 32.2, 32.2
     - 2,689.4, 2,689.4
   * - core
     - 362.88, 362.88
     - 2,357.76, 2,358.72
   * - process monitor keep-out
     - 2,007.76, 2,008.72
     - 2,357.76, 2,358.72

The keep-out is the 350 um square in the northeast corner of the core, held for the next revision's
process monitor. It has no rows, cells, wires or supply straps on any layer from Metal1 to TopMetal2. The
density fill of the GDS covers it as it covers the rest of the die.

Pads
----

The ring has 77 pads of the kit's I/O library, 57 for signals and 20 for supplies. Each pad has a 70 x 70
um bond pad just outside it, and the tables give the bond pad centres, which lie 105 um in from the die
edge. Pads are numbered along each side in the direction given. The pitch is 93 um on the west side, 90
um on the north, 113 um on the east and 144 um on the south.

.. csv-table:: West side, from south to north
   :header: "order", "pad", "kind", "x (um)", "y (um)"
   :widths: 4, 22, 16, 10, 10

   1, IOVSS, "I/O ground", "105", "373"
   2, VSS, "core ground", "105", "466"
   3, VDD, "core supply", "105", "559"
   4, IOVDD, "I/O supply", "105", "652"
   5, ``link_clk``, "input", "105", "745"
   6, ``link_a_valid``, "input", "105", "838"
   7, ``link_a_data[0]``, "input", "105", "931"
   8, ``link_a_data[1]``, "input", "105", "1,024"
   9, ``link_a_data[2]``, "input", "105", "1,117"
   10, ``link_a_data[3]``, "input", "105", "1,210"
   11, ``link_a_data[4]``, "input", "105", "1,303"
   12, ``link_a_data[5]``, "input", "105", "1,396"
   13, ``link_a_data[6]``, "input", "105", "1,489"
   14, ``link_a_data[7]``, "input", "105", "1,582"
   15, ``link_a_data[8]``, "input", "105", "1,675"
   16, ``link_a_data[9]``, "input", "105", "1,768"
   17, ``link_a_data[10]``, "input", "105", "1,861"
   18, ``link_a_data[11]``, "input", "105", "1,954"
   19, ``link_a_data[12]``, "input", "105", "2,047"
   20, ``link_a_data[13]``, "input", "105", "2,140"
   21, ``link_a_data[14]``, "input", "105", "2,233"
   22, ``link_a_data[15]``, "input", "105", "2,326"

.. csv-table:: North side, from west to east
   :header: "order", "pad", "kind", "x (um)", "y (um)"
   :widths: 4, 22, 16, 10, 10

   1, ``link_b_data[15]``, "input", "370", "2,616"
   2, ``link_b_data[14]``, "input", "460", "2,616"
   3, ``link_b_data[13]``, "input", "550", "2,616"
   4, ``link_b_data[12]``, "input", "640", "2,616"
   5, ``link_b_data[11]``, "input", "730", "2,616"
   6, ``link_b_data[10]``, "input", "820", "2,616"
   7, ``link_b_data[9]``, "input", "910", "2,616"
   8, ``link_b_data[8]``, "input", "1,000", "2,616"
   9, ``link_b_data[7]``, "input", "1,090", "2,616"
   10, ``link_b_data[6]``, "input", "1,180", "2,616"
   11, ``link_b_data[5]``, "input", "1,270", "2,616"
   12, ``link_b_data[4]``, "input", "1,360", "2,616"
   13, ``link_b_data[3]``, "input", "1,450", "2,616"
   14, ``link_b_data[2]``, "input", "1,540", "2,616"
   15, ``link_b_data[1]``, "input", "1,630", "2,616"
   16, ``link_b_data[0]``, "input", "1,720", "2,616"
   17, ``link_b_valid``, "input", "1,810", "2,616"
   18, ``link_shot``, "input", "1,900", "2,616"
   19, ``link_facet``, "input", "1,990", "2,616"
   20, VDD, "core supply", "2,080", "2,616"
   21, VSS, "core ground", "2,170", "2,616"
   22, IOVDD, "I/O supply", "2,260", "2,616"
   23, IOVSS, "I/O ground", "2,350", "2,616"

.. csv-table:: East side, from south to north
   :header: "order", "pad", "kind", "x (um)", "y (um)"
   :widths: 4, 22, 16, 10, 10

   1, VSS, "core ground", "2,616", "393"
   2, VDD, "core supply", "2,616", "506"
   3, IOVSS, "I/O ground", "2,616", "619"
   4, IOVDD, "I/O supply", "2,616", "732"
   5, ``ret_ready``, "input", "2,616", "845"
   6, ``ret_valid``, "output, 16 mA", "2,616", "958"
   7, ``ret_last``, "output, 16 mA", "2,616", "1,071"
   8, ``ret_data[0]``, "output, 16 mA", "2,616", "1,184"
   9, ``ret_data[1]``, "output, 16 mA", "2,616", "1,297"
   10, ``ret_data[2]``, "output, 16 mA", "2,616", "1,410"
   11, ``ret_data[3]``, "output, 16 mA", "2,616", "1,523"
   12, ``ret_data[4]``, "output, 16 mA", "2,616", "1,636"
   13, ``ret_data[5]``, "output, 16 mA", "2,616", "1,749"
   14, ``ret_data[6]``, "output, 16 mA", "2,616", "1,862"
   15, ``ret_data[7]``, "output, 16 mA", "2,616", "1,975"
   16, ``ret_clk``, "output, 16 mA", "2,616", "2,088"
   17, VSS, "core ground", "2,616", "2,201"
   18, VDD, "core supply", "2,616", "2,314"

.. csv-table:: South side, from west to east
   :header: "order", "pad", "kind", "x (um)", "y (um)"
   :widths: 4, 22, 16, 10, 10

   1, VDD, "core supply", "424", "105"
   2, VSS, "core ground", "568", "105"
   3, IOVDD, "I/O supply", "712", "105"
   4, ``scan_en``, "input", "856", "105"
   5, ``test_mode``, "input", "1,000", "105"
   6, ``spi_sclk``, "input", "1,144", "105"
   7, ``spi_cs_n``, "input", "1,288", "105"
   8, ``spi_mosi``, "input", "1,432", "105"
   9, ``spi_miso``, "output, 16 mA", "1,576", "105"
   10, ``clk``, "input", "1,720", "105"
   11, ``rst_n``, "input", "1,864", "105"
   12, IOVSS, "I/O ground", "2,008", "105"
   13, VSS, "core ground", "2,152", "105"
   14, VDD, "core supply", "2,296", "105"

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - range at the timing corners
     - pads
   * - VDD, VSS
     - 1.2 V
     - 1.08 to 1.32 V
     - six of each: one pair on the west and north sides, two pairs on the east and south sides
   * - IOVDD, IOVSS
     - 3.3 V
     - 3.0 to 3.6 V
     - four of each, one pair on every side

The timing corners span -40 to 125 C.

Board load and drive
--------------------

Timing assumes the following board at every port.

.. list-table::
   :header-rows: 1

   * - ports
     - assumption
   * - every output (``ret_clk``, ``ret_data``, ``ret_valid``, ``ret_last``, ``spi_miso``)
     - 5 pF, receiver input included, on a 16 mA output pad
   * - every input
     - an edge of the strength of the kit's ``sg13g2_buf_4``

At the slow corner the 16 mA pad takes about 3.4 ns into 5 pF, with a transition of about 2.1 ns. This is
beyond the pad Liberty's limits of 2.1 pF and 1.2 ns, but inside its tables, so the sign-off
configuration lists the outside pins of the output pads as exceptions with that reason. A board that puts
more than 5 pF on an output loses that margin and must be timed again. Clock uncertainty is 0.3 ns for
setup and 0.05 ns for hold, with a 5% derate on cells and nets.

Clocks by grade
---------------

Release 2.0 is one layout, sold as two grades that differ only in ``clk``. The grade is chosen on the board by
the ``clk`` that it supplies, and nothing in the chip is set for it.

.. list-table::
   :header-rows: 1

   * - clock
     - 100 MHz grade
     - 111 MHz grade
   * - ``clk``, and ``ret_clk`` forwarded from it
     - 10 ns
     - 9.0 ns
   * - ``link_clk``, from the sensor
     - 10 ns
     - 10 ns
   * - ``spi_sclk``
     - 40 ns at least
     - 40 ns at least
   * - scan shift, ``clk`` and ``link_clk``
     - 40 ns
     - 40 ns

``link_clk`` is asynchronous to ``clk`` in both grades, and at 111 MHz the two run at 10:9. The reset
lengths are given against the slowest clock that each reset must clear (the Hummock-HIST interface, section
Resets), so they are the same in ns in both grades.

Link
----

``link_clk`` and the link data come from the sensor as a source-synchronous bus at 100 MHz, asynchronous
to ``clk``, in both speed grades. Every link input must change no earlier than 1.0 ns and settle no later than 4.5 ns after the
``link_clk`` rising edge. No event is lost for lack of room while the sensor leaves at least 300 ``clk``
cycles between shots and sends at most 128 events a shot (the Hummock-HIST interface, section Link).

Return port
-----------

``ret_clk`` is ``clk`` forwarded through its own output pad, and the receiver samples on its rising edge.
The budgets count from the ``ret_clk`` rising edge at its pin.

.. list-table::
   :header-rows: 1

   * - signal
     - at the chip's pins
     - receiver
   * - ``ret_data``, ``ret_valid``, ``ret_last``
     - settle within 6.0 ns after the edge (5.0 ns at 111 MHz) and change no earlier than the next edge
     - 4.0 ns setup and 0 ns hold, board skew included
   * - ``ret_ready``
     - arrives between 0 and 4.0 ns after the edge
     - its clock to output and both board delays within 4.0 ns

The budgets are the same in ns in both grades, so the 111 MHz grade shortens only what is left of the period.

.. list-table::
   :header-rows: 1

   * - at the receiver
     - 100 MHz grade
     - 111 MHz grade
   * - ``ret_data``, ``ret_valid``, ``ret_last`` valid after the ``ret_clk`` edge
     - 6.0 ns
     - 5.0 ns
   * - setup and hold left to the receiver, board skew included
     - 4.0 ns, 0 ns
     - 4.0 ns, 0 ns
   * - ``ret_ready`` due at the chip after the edge
     - 4.0 ns
     - 4.0 ns

At 111 MHz the receiver must still meet the 4.0 ns ``ret_ready`` budget: its clock to output and both board
delays, although the period is 1.0 ns shorter. The chip keeps its side by taking ``ret_ready`` into a register
whose clock is delayed by about 1.5 ns (never less than 0.97 ns at the slow corner), so it needs nothing more
of the receiver. The grant rule does not change: ``ret_ready`` high at edge n lets ``ret_valid`` rise for edge
n + 2. A receiver built for 100 MHz serves the 111 MHz grade if it meets its own setup at 9.0 ns with the data
valid 5.0 ns after the edge.

The ``ret_ready`` round trip is the tightest budget on the board. ``ret_clk`` and ``ret_ready`` should be
routed short, and the receiver should drive ``ret_ready`` straight from a register. The receiver has
these duties.

.. list-table::
   :header-rows: 1

   * - rule
     - the receiver must
   * - transfer
     - take a byte at every ``ret_clk`` rising edge at which ``ret_valid`` is high, whatever ``ret_ready``
       shows at that edge
   * - two-byte allowance
     - keep room for two more bytes when it lowers ``ret_ready``, since a low ``ret_ready`` at edge n
       stops bytes from edge n + 2 on
   * - framing
     - assemble eight bytes into a return, bits [63:56] first, and end it at the byte with ``ret_last``
       high
   * - return port reset
     - discard a return that ended without ``ret_last``, and expect a header as the next return
   * - datapath reset
     - accept a header followed by fewer than 32 column returns, place each column return by its elevation
       field, and resynchronize on the next header

A header has bits [63:62] at 2'b10 and a column return 2'b01. A return port reset waits up to 32 ``clk``
cycles for the return in progress to end, and then lowers ``ret_valid`` even in mid-return.

Receiver falling behind
~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3, ``STATUS`` bit 7 reads 1 while the return FIFO has fewer than 33 free entries or the
return port is in reset, which is exactly when a pixel whose drain starts would be counted in
``PIXELS_LOST_RETURN`` instead of sent. A pixel needs 33 entries (one header and 32 column returns), and
the FIFO holds 128, so the bit rises once about three pixels wait in the FIFO. Release 1.2 reads 0 there.

We use the bit as follows.

- A host that polls ``STATUS`` and sees bit 7 set with ``STATUS`` [2] clear knows that the receiver is
  holding ``ret_ready`` low or taking bytes more slowly than pixels close, before a pixel is lost. It
  should make the receiver drain, or accept that the next drains may be lost.
- ``PIXELS_LOST_RETURN`` still counts the pixels lost, so a read of bit 7 alone can miss a short stall
  between two polls. A host that needs every loss reads the counter too.
- While the return port is held in reset (``CONTROL`` [2] or a running memory test), the bit reads 1,
  since no pixel can be sent. It reads 0 again from the first access after the reset is released.
- The SPI status byte does not carry the bit, so a host must read ``STATUS`` to see it.

SPI
---

The SPI target works in mode 0 at up to 25 MHz. The chip samples ``spi_mosi`` at the rising edge of
``spi_sclk`` and changes ``spi_miso`` just after the same edge, so the controller samples each
``spi_miso`` bit one period after it was sent. ``clk`` must run for any access, because the registers
live in the core clock domain.

.. list-table::
   :header-rows: 1

   * - item
     - requirement at the chip's pins
   * - ``spi_sclk`` period
     - 40 ns or more
   * - ``spi_mosi``, ``spi_cs_n``
     - change between 0 and 16 ns after the rising edge, which gives 24 ns of setup and 0 ns of hold at
       25 MHz
   * - ``spi_miso``
     - valid within 24 ns after the rising edge and held until the next one, so the controller needs no
       more than 16 ns of setup and 0 ns of hold
   * - ``spi_cs_n`` high between frames
     - one ``spi_sclk`` period or more

A controller that changes ``spi_mosi`` on the falling edge gives only 20 ns, less its own delay, at 25
MHz. Such a controller must run slower, so that half a period less its delay is at least 24 ns.

A frame is 32 bits, most significant first, between the fall and the rise of ``spi_cs_n``.

.. list-table::
   :header-rows: 1

   * - bits
     - ``spi_mosi``
     - ``spi_miso``
   * - [31]
     - 1 read, 0 write
     - 0
   * - [30:24]
     - register address
     - 0
   * - [23:16]
     - ignored
     - status byte
   * - [15:0]
     - write data, ignored in a read
     - read data, 0 in a write

A read returns the register as it stood between the 8th and the 16th rising edge. A write takes effect
within 12 ``clk`` cycles of the 32nd rising edge, and a frame with fewer than 32 rising edges writes
nothing. The status byte always has bit 7 set and bit 6 clear, so a present chip never answers 0x00 or
0xFF. Its other bits are listed in the Hummock-HIST interface, section Status byte.

Resets and bring-up
-------------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - after release
   * - ``rst_n`` low, with ``clk`` and ``link_clk`` running
     - 80 ns (8 cycles of each clock)
     - both histogram buffers are cleared in 1,024 ``clk`` cycles, and events are dropped until the next
       facet strobe
   * - ``CONTROL[0]``, link
     - 64 ``clk`` cycles
     - events are dropped until the next facet strobe
   * - ``CONTROL[1]``, datapath
     - 64 ``clk`` cycles
     - as after ``rst_n``
   * - ``CONTROL[2]``, return port
     - 64 ``clk`` cycles
     - the next return sent is a header
   * - ``spi_cs_n`` high
     - one ``spi_sclk`` period
     - the next frame starts

Two SPI writes are always at least 32 ``spi_sclk`` periods apart, which is 128 ``clk`` cycles at 25 MHz,
so a ``CONTROL`` bit that one write sets and the next clears meets its minimum length. ``spi_sclk`` need
not run during ``rst_n``. The SPI registers leave reset on the second edge of the first frame, ahead of
anything that frame writes. ``scan_en`` and ``test_mode`` are tied low on the board.

We bring the chip up in this order.

1. Hold ``rst_n`` low for at least 80 ns with ``clk`` and ``link_clk`` running, then release it.
2. Read ``ID``, which must return 0x4853.
3. Run the memory test if wanted, as below. It overwrites the facet table, so it comes before step 4.
4. Write ``FACETS``, the ``FACET_SHAPE`` and ``FACET_SHOTS`` registers of every facet, and the facet table
   (``TABLE_ADDR`` once, then 256 writes of ``TABLE_DATA``).
5. Set ``TABLE_LOADED`` in ``TABLE_CTRL``. Events are accepted from the next facet strobe on.

Memory test
-----------

The memory test runs on all ten SRAMs at once and takes about 35,850 ``clk`` cycles from its start (the
Hummock-HIST interface, section Memory test), or 359 us at 100 MHz and 323 us at 111 MHz. That is 35
operations on each of 1,024 addresses and a few cycles to enter and leave. The testbench, polling
``STATUS`` over SPI, sees it done after about 36,036 cycles.

1. Write ``CONTROL`` = 0x0007, so that the link, the datapath and the return port are held in reset.
2. Write ``BIST_CTRL`` = 0x0001. If ``BIST_CTRL[8]`` then reads 1, the start was refused because a part
   was not held in reset, and nothing else changed.
3. Poll ``STATUS`` until bit 5 (done) is set. Bit 4 shows the test running, as does bit 4 of the status
   byte in every frame.
4. Read ``STATUS[3]``, which is set if any SRAM failed, and ``BIST_FAIL`` for the failing SRAMs.
5. For each failing SRAM, write its bit number to ``BIST_SELECT`` and read its first failing address
   from ``BIST_ADDR``.
6. Load the facet table again, set ``TABLE_LOADED``, and write ``CONTROL`` = 0.

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bit
     - SRAM
     - instance
   * - 2b + k (0 to 7)
     - bank b, buffer k, 1024 x 64
     - ``u_bank{b}_buf{k}``
   * - 8
     - facet table, 256 x 16
     - ``u_facet_ram``
   * - 9
     - return FIFO, two-port 256 x 32
     - ``u_ret_ram``

The test clears ``TABLE_LOADED`` and the return FIFO's pointers. Events are dropped and counted in
``DROP_TABLE`` until the table is written again.

Scan test
---------

With ``test_mode`` high, every clock domain runs from ``clk`` through the test clock multiplexers, every
reset comes straight from ``rst_n``, and ``ret_data[k]`` carries the output of chain k. ``scan_en`` high
shifts the chains and ``scan_en`` low captures. Both shift and capture run at 25 MHz on ``clk``, and the
shift mode's constraints time both at the 40 ns test clock period.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - flops
     - lockup latches
   * - 0
     - ``link_a_data[0]``
     - ``ret_data[0]``
     - 984
     - 0
   * - 1
     - ``link_a_data[1]``
     - ``ret_data[1]``
     - 984
     - 0
   * - 2
     - ``link_a_data[2]``
     - ``ret_data[2]``
     - 983
     - 1
   * - 3
     - ``link_a_data[3]``
     - ``ret_data[3]``
     - 983
     - 1
   * - 4
     - ``link_a_data[4]``
     - ``ret_data[4]``
     - 983
     - 1
   * - 5
     - ``link_a_data[5]``
     - ``ret_data[5]``
     - 983
     - 2
   * - 6
     - ``link_a_data[6]``
     - ``ret_data[6]``
     - 983
     - 2
   * - 7
     - ``link_a_data[7]``
     - ``ret_data[7]``
     - 983
     - 2

The chains hold 7,866 flops, so 984 shift cycles load every chain. They are stitched by placement, and
their order follows the last full layout. A lockup latch sits where a chain passes from one clock tree to
the next and adds no shift cycle.

The tester must keep to these rules.

- Every input, ``scan_en`` and ``test_mode`` included, changes between 0 and 10 ns after the ``clk``
  rising edge. The scan outputs are valid within 30 ns after the edge, so they are strobed in the last
  10 ns of the period.
- ``rst_n`` stays high through every shift and capture, since it resets every flop directly in test mode.
- The functional inputs other than the scan inputs change only while ``scan_en`` is high, and hold through
  the capture cycle.
- ``link_clk`` and ``spi_sclk`` are not used in test mode.

Power
-----

The figures below come from release 1.2's record run (run record "Register clock gating (release 1.2)") and
release 2.3's record run at each grade (run record "Release 2.3 sign-off"). Power is taken at the typical
corner in the functional mode, over the 18.0 us window of the sustained workload. That workload keeps the
link at two events a link cycle over all columns while the previous pixel drains, as the Hummock-HIST
specification, section Power, describes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - release 2.3, 100 MHz
     - release 2.3, 111 MHz
   * - total power (goal)
     - 120.7 mW
     - 102.8 mW
     - 102.7 mW (106)
     - 104.3 mW (118)
   * - SRAMs
     - 62.8 mW
     - 62.8 mW
     - 62.8 mW
     - 61.3 mW
   * - registers
     - 31.6 mW
     - 17.2 mW
     - 18.3 mW
     - 19.4 mW
   * - clock trees and clock gates
     - 12.7 mW
     - 9.9 mW
     - 8.7 mW
     - 9.4 mW
   * - pads
     - 8.5 mW
     - 8.5 mW
     - 8.5 mW
     - 9.5 mW
   * - other logic
     - 5.1 mW
     - 4.5 mW
     - 4.4 mW
     - 4.7 mW
   * - static drop, VDD
     - 16.1 mV (1.34%)
     - 13.1 mV (1.09%)
     - 12.9 mV (1.08%)
     - 13.3 mV (1.11%)
   * - static drop, VSS
     - 12.3 mV (1.02%)
     - 10.0 mV (0.83%)
     - 9.8 mV (0.82%)
     - 10.0 mV (0.83%)

The SRAM accesses, which take most of the power, follow the link's events, and the link runs at 10 ns in both
grades. At 111 MHz only the clocked part grows, and the total rises by 1.6 mW.

The specification's limit on static drop is 1.6% per rail at this workload. The drop is computed with
ideal supplies at the six VDD and six VSS pads and leaves out the pads' own current. IOVDD and IOVSS were
not analysed. Activity comes from a simulation without cell delays, so glitch power is not included.
Leakage is 0.05 mW of the total. Most registers take their clock through a gate (the plan, section Register
clock gates), so the power follows the traffic more closely than in release 1.1: with the link idle, the link
FIFO entries and the bank queue entries take no clock edge. Power at other loads was not measured.

Hand-off views
--------------

``make handoff`` (and ``make signoff`` through it) writes the views of the finished die into
``build/hummock/handoff/``, reads each of them back, and runs the scan, reset and memory test
simulations on the final netlist. None of its outputs is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``handoff/``
     - written by
     - read back by
   * - GDS with seal ring and fill
     - ``gds/hummock.gds``, with its SHA-256 in ``gds/hummock.gds.sha256``
     - a copy of the final GDS, every library and structure date written as zero, so that one layout always
       gives the same bytes
     - KLayout: one top cell, outline equal to the die, every pad label on its own bond pad (signal ports on Metal5, supply pads on TopMetal2)
   * - LEF abstract
     - ``lef/hummock.lef``
     - ``write_abstract_lef``, after the supply pins are moved onto their bond pads
     - a strict parser and KLayout: macro name, size, 57 signal pins and 20 supply pads at the DEF's places
   * - Timing models, slow, typ, fast
     - ``lib/hummock_<corner>.lib``
     - ``write_timing_model``, one session a corner, from constraints without the board's driving cell
     - OpenSTA: exactly the netlist's ports and directions, and the ``clk`` to ``ret_clk`` delay falling from slow to fast
   * - Netlist without physical cells
     - ``netlist/hummock.v``
     - the final netlist
     - the simulations below
   * - Netlist with physical cells
     - ``netlist/hummock_physical.v``
     - ``write_verilog`` with every instance
     - counted against the DEF, not read back
   * - Parasitics
     - ``spef/hummock_<corner>.spef``
     - the flow's extraction and corner scaling
     - the timing sessions
   * - Constraints of each mode
     - ``sdc/hummock_<mode>.sdc``
     - ``write_sdc -no_timestamp`` after reading ``constraints/<mode>.sdc``
     - OpenSTA on the final netlist, with no warning and no unmatched object
   * - Timing reports
     - ``timing/hummock_<mode>_<corner>.rpt``
     - ``report_checks`` on the hand-off parasitics
     - not read back
   * - Static IR drop
     - ``ir/ir.rpt``
     - ``analyze_power_grid`` on VDD and VSS at the typical corner
     - not read back
   * - Simulations
     - ``simulation/``
     - ``scan-shift``, ``xprop`` and ``bist-faults-netlist`` on the final netlist
     - their own pass counts

``SHA256SUMS`` in ``handoff/`` lists the SHA-256 of every view that ``handoff-views`` writes, the IR
sources and voltage files included, by path relative to the folder and sorted. It leaves out the logs, the
working copy of the constraints and the simulations, which run later. Two hand-offs of one layout give the
same list, because no view holds a date or anything else of the run. The hand-off stops when a view holds a
date, a time of day, a user and host or an absolute path in its free text, a non-empty SPEF ``*DATE`` or a
Liberty ``date``, or is of a kind that has no rule (``scripts/check_handoff_stamps.py``, with self-test cases
in ``tests/cases/handoff_stamps/``).

Release 2.3's views have these checksums, copied from ``SHA256SUMS`` of its record and release runs, which
wrote the same file. The two grades' timing models are equal, since a model holds no clock period.

::

    b18b8d9e8274f917b4d0d88044053aa204f0e67773664a2ae429759c44a86f3f  gds/hummock.gds
    552d15737db3a2ed41a6df8f5589a65e7bf37136ae768609eca8f815f46d421b  gds/hummock.gds.sha256
    9d5f971b93d5a6258476d81090c04a1ffbadac5f80dee945e085d16e69656beb  grade_100/ir/VDD_sources.txt
    a98258c9e7338bc91f5441996d0195d3ae674fdebc27ced72e1e233ca1fae58c  grade_100/ir/VDD_voltage.csv
    f6ad7e0941b3a4066c728317d18dd3d4ff5d6988a397c30420c7b451cc4345eb  grade_100/ir/VSS_sources.txt
    90dc083324aa76050d6b88e7f760d3b684df75931b2c605ba46dbb7e507b9421  grade_100/ir/VSS_voltage.csv
    b8402eae763f58ecca7e223de36e556e530a6bdc84c90696582c5ae86c4dafc4  grade_100/ir/ir.rpt
    d74152385d8cf387155d674ca062c48ad68b662ea55c05d54078b50939cf9fdf  grade_100/lib/hummock_fast.lib
    485546f48b5727434066c8a22b53d86fd8652c8e449f22c17e253a02501bf04a  grade_100/lib/hummock_slow.lib
    6af61f0804440743fe896657e2cb0e77abbd11bff124e2889fe917892df72b77  grade_100/lib/hummock_typ.lib
    1046d1fd2744ee34850af023d6af269c3ba19f0ac17f24df303c260fcb2b7671  grade_100/sdc/hummock_bist.sdc
    1ac5a9f1e8697d3ece4a549426fac7dc624f69e5ff65b6c1fd2f3ada34b58744  grade_100/sdc/hummock_func.sdc
    b2111d509758beb44272bef72b40e546701aa0357dd6b6a40da2f3727ebcbb8a  grade_100/sdc/hummock_shift.sdc
    fbafee5e018b9c4d0e41971644ac2e012fc50669b18a7da891b306e02416bdb4  grade_100/timing/hummock_bist_fast.rpt
    148e202be37115338158e8e40feb967227320b6473984a7169fa18a3bc1e5c4e  grade_100/timing/hummock_bist_slow.rpt
    a5938fc5e7d4f3e43520a4a793ef318f1d5dcd398aecbaed56c62599f67706e9  grade_100/timing/hummock_bist_typ.rpt
    fbafee5e018b9c4d0e41971644ac2e012fc50669b18a7da891b306e02416bdb4  grade_100/timing/hummock_func_fast.rpt
    148e202be37115338158e8e40feb967227320b6473984a7169fa18a3bc1e5c4e  grade_100/timing/hummock_func_slow.rpt
    a5938fc5e7d4f3e43520a4a793ef318f1d5dcd398aecbaed56c62599f67706e9  grade_100/timing/hummock_func_typ.rpt
    5b21801342c37f7b07c6db76087706261045dc1e48dc3ee2a0ca748da2b16614  grade_100/timing/hummock_shift_fast.rpt
    4b8e6bee0f5e23ad1d4f118d261d4db0cffe00b61c6b181ab98db8ecc15a6d0e  grade_100/timing/hummock_shift_slow.rpt
    4edd8b39b4c5e5d09d642f94eb4ffecb05328b95b7d973474e0b8c3dc43ea4d6  grade_100/timing/hummock_shift_typ.rpt
    9d5f971b93d5a6258476d81090c04a1ffbadac5f80dee945e085d16e69656beb  grade_111/ir/VDD_sources.txt
    822abc1a037dca38c9cb98e2b8830638da06eeeaa7a0fda2f9117de5352a45a8  grade_111/ir/VDD_voltage.csv
    f6ad7e0941b3a4066c728317d18dd3d4ff5d6988a397c30420c7b451cc4345eb  grade_111/ir/VSS_sources.txt
    3465b9d9b19ddbe4d246d4b091edf417392a9346420ccd0f8cc222099abfa10f  grade_111/ir/VSS_voltage.csv
    0dbf6bcf7eba74d62cb6d09948a29e0740862ccc53d9c9bca90acf5d172bf3c3  grade_111/ir/ir.rpt
    d74152385d8cf387155d674ca062c48ad68b662ea55c05d54078b50939cf9fdf  grade_111/lib/hummock_fast.lib
    485546f48b5727434066c8a22b53d86fd8652c8e449f22c17e253a02501bf04a  grade_111/lib/hummock_slow.lib
    6af61f0804440743fe896657e2cb0e77abbd11bff124e2889fe917892df72b77  grade_111/lib/hummock_typ.lib
    bc008f500c36fe7141a06d4919395c0cc7ee85254a907d000cf3224b1733c9e0  grade_111/sdc/hummock_bist.sdc
    c41bb9cefd3de46cbe9c5334abbe61e24cc25098b415f8e7a56aa6e3eef9aa73  grade_111/sdc/hummock_func.sdc
    b2111d509758beb44272bef72b40e546701aa0357dd6b6a40da2f3727ebcbb8a  grade_111/sdc/hummock_shift.sdc
    70eb60ac76817594c3fa63fddce3e729d396fc0a8a51a5acf3a6f7a12ed242e0  grade_111/timing/hummock_bist_fast.rpt
    5214df902514877c5232d9cecb6bab97d5a0a34d77eac15294cea2fef95788cb  grade_111/timing/hummock_bist_slow.rpt
    7883b78a800cb0b141597e1ab12625c0eb964237919d9f320a3084cc7fe43599  grade_111/timing/hummock_bist_typ.rpt
    70eb60ac76817594c3fa63fddce3e729d396fc0a8a51a5acf3a6f7a12ed242e0  grade_111/timing/hummock_func_fast.rpt
    5214df902514877c5232d9cecb6bab97d5a0a34d77eac15294cea2fef95788cb  grade_111/timing/hummock_func_slow.rpt
    7883b78a800cb0b141597e1ab12625c0eb964237919d9f320a3084cc7fe43599  grade_111/timing/hummock_func_typ.rpt
    5b21801342c37f7b07c6db76087706261045dc1e48dc3ee2a0ca748da2b16614  grade_111/timing/hummock_shift_fast.rpt
    4b8e6bee0f5e23ad1d4f118d261d4db0cffe00b61c6b181ab98db8ecc15a6d0e  grade_111/timing/hummock_shift_slow.rpt
    4edd8b39b4c5e5d09d642f94eb4ffecb05328b95b7d973474e0b8c3dc43ea4d6  grade_111/timing/hummock_shift_typ.rpt
    adc77f3455f85f50ea45f6a9caafeb92b507adff7eb995934d61f12cede58d02  lef/hummock.lef
    b29fd07cc86a5c98883565b9977be731449c95aabd7988ca9ec92f782fb685b3  netlist/hummock.v
    0803c164cf81d8e1577b67aae6a3a6fb57ea1a91617ee3c4b9b5b663a6cfbe23  netlist/hummock_physical.v
    9990a77259355e78b869c76e8a9356e02a6d4aa8c4fd6c9ecd40357e3a5f91dc  spef/hummock_fast.spef
    e96efbe5176e718620d5e016507cd9649814eccf4995a7c670cf7fb25ebb0c01  spef/hummock_slow.spef
    73f4586a8faa5746a7ef080fe763021343d56754dca14d65c3a8611eb7a8aea9  spef/hummock_typ.spef

Each read-back stops on a missing file, an unparsed statement or any timer warning, and has
self-test cases in ``tests/cases/handoff/`` that must fail (``handoff-selftest``). The timing models
leave out path exceptions given with ``-through`` or ``-to``, so the crossing bounds of ``func`` are not in
them. The SPEF leaves out the 57 port nets, as the flow's extraction does. The IR report takes the
timer's default activity and one feed point a core supply pad; sign-off's IR figure is the judged one.
