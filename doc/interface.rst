Hummock-HIST interface
======================

Hummock-HIST takes photon events from a 32-pixel SPAD line sensor on a two-lane link, builds a range
histogram of every output column for each pixel of the mirror scan, and returns the two strongest
peaks of every column on an 8-bit return port. A host configures it and reads its counters over SPI.
This note gives what is seen at the pins and in the registers, fully enough to verify the chip from.

Ports
-----

All signal pins go through the kit's I/O pads. Inputs are sampled on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 100 MHz or 111 MHz by speed grade (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``link_clk``
     - in
     -
     - link clock forwarded by the sensor, 100 MHz, asynchronous to ``clk``
   * - ``link_a_data[15:0]``, ``link_a_valid``
     - in
     - ``link_clk``
     - lane A event and its valid
   * - ``link_b_data[15:0]``, ``link_b_valid``
     - in
     - ``link_clk``
     - lane B event and its valid
   * - ``link_shot``
     - in
     - ``link_clk``
     - a new shot starts in this cycle
   * - ``link_facet``
     - in
     - ``link_clk``
     - a new facet starts in this cycle
   * - ``ret_clk``
     - out
     -
     - return clock, ``clk`` forwarded
   * - ``ret_data[7:0]``, ``ret_valid``, ``ret_last``
     - out
     - ``ret_clk``
     - return byte, its valid, last byte of a return
   * - ``ret_ready``
     - in
     - ``ret_clk``
     - receiver permission, takes effect two edges later
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI target, mode 0, 25 MHz at most
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode; both low in use

Pin timing
~~~~~~~~~~

Budgets count at the pins against the interface's clock. They are the same in ns in both speed
grades, so the return port's budgets count against ``ret_clk`` at 10 ns or 9.0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay min, max (ns)
     - output delay min, max (ns)
   * - ``link_*``
     - functional, BIST
     - 1.0, 4.5
     -
   * - ``ret_ready``; ``ret_data``, ``ret_valid``, ``ret_last``
     - functional, BIST
     - 0, 4.0
     - 0, 4.0
   * - ``spi_*``
     - functional, BIST
     - 0, 16
     - 0, 16
   * - every port
     - scan shift
     - 0, 10
     - 0, 10

Outputs are specified into 5 pF of board load. Inputs are specified from a driver of the strength
of the kit's ``sg13g2_buf_4``.

Speed grades
~~~~~~~~~~~~

Both grades come from the same die, pads and pin-out, so a board built for one takes the other.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk``, ``ret_clk``
     - ``link_clk``
     - ``spi_sclk``
     - power at the workload
   * - 100 MHz
     - 10 ns
     - 10 ns
     - 40 ns at least
     - 106 mW at most
   * - 111 MHz
     - 9.0 ns
     - 10 ns
     - 40 ns at least
     - 118 mW at most

The workload is the link at two events a cycle on every column while the previous pixel drains.
Counts given in ``clk`` cycles in this note hold in both grades, so their times scale with the
period: a shot is retired within 300 cycles and a buffer drained within 2,400 (2.7 us and 21.6 us at
111 MHz).

Link
----

Every ``link_clk`` rising edge carries up to two events, one on each lane whose valid is high.
An event word is laid out as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:11]
     - column, 0 to 31
   * - [10:2]
     - range bin, 0 to 511
   * - [1:0]
     - flags, not used by this revision and ignored

``link_shot`` high starts a new shot, and the events of that cycle belong to the new shot.
``link_facet`` high starts a new facet and its first shot. In that cycle lane A carries the facet
number in ``link_a_data[2:0]`` and no event, whatever ``link_a_valid`` shows, and lane B may carry an
event of the new shot. ``link_shot`` is ignored in a facet cycle.

The sensor fires a shot at most every 300 ``clk`` cycles and sends at most 128 events per shot.
Under those conditions no event is lost for lack of room, and every shot is retired (its last
increment written into the histogram) within 300 cycles of its strobe at the pins. The link has no
flow control. When the link FIFO has fewer than four free entries, a cycle with events is dropped
and counted in ``DROP_FULL``, but a shot or facet strobe that comes at least 300 ``clk`` cycles after
the strobe before it still enters the FIFO (without the events of its cycle), so at the sensor's shot
rate the datapath never loses a shot or facet boundary. Closer strobes may be lost while the FIFO is
short of room. Beyond the load above, which cycles find the FIFO short of room depends on the
datapath's progress and is not specified, but every event dropped for it is counted.

Events and their fate
---------------------

Every event seen at the pins while ``rst_n`` is high ends as exactly one bin increment (counted in
``EVENTS_IN``) or one count in exactly one drop counter. The exceptions are a link or datapath
reset, which discards without count the events already inside the link FIFO and the datapath when
it begins, and the first three ``link_clk`` rising edges after ``rst_n`` rises, whose events may be
discarded without count while the link receiver leaves reset. The reasons are taken in this order,
and the first that applies decides the counter.

.. list-table::
   :header-rows: 1

   * - counter
     - the event is dropped because
   * - ``DROP_RESET``
     - the link or the datapath is in reset or is clearing the histograms, or no facet strobe has
       been seen since the last link or datapath reset (or ``rst_n``)
   * - ``DROP_FULL``
     - the link FIFO had fewer than four free entries
   * - ``DROP_TABLE``
     - ``TABLE_LOADED`` is clear
   * - ``DROP_INVALID``
     - the facet table entry for its facet and column has its valid bit clear
   * - ``DROP_RANGE``
     - the corrected bin lies outside 0 to 511
   * - ``DROP_TAIL``
     - its shot lies outside the facet's pixels (before ``SKIP`` or after the last pixel)
   * - ``DROP_BUSY``
     - its pixel found no free buffer and was dropped

Facet correction
~~~~~~~~~~~~~~~~

The facet table holds one 16-bit entry for each facet and column, at address
``{facet[2:0], column[4:0]}``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15]
     - valid
   * - [14:10]
     - elevation (the output column), 0 to 31
   * - [9:0]
     - bin offset, two's complement, -512 to 511

The corrected bin is the event's range bin plus the offset. An event whose corrected bin lies in 0 to
511 increments bin (elevation, corrected bin) of its pixel's histogram.

Facets are expected in the order 0, 1, ... ``FACETS`` - 1, 0, and so on. A facet that arrives out of
that order, or first after a reset, is corrected just as well, only with lookups in the table
instead of the prepared cache, so its first shots take longer. The facet number on the link must be
below ``FACETS``. A facet number at or above ``FACETS`` is taken modulo 8 as given, and the next
expected facet after it is 0.

Pixels
~~~~~~

Shots are numbered from 0 at each facet start. Each facet f has three settings in its registers:
``SKIP`` (shots skipped at the facet start), ``SHOTS`` (shots per pixel, 8 to 32) and ``PIXELS``
(pixels per facet). Shot s belongs to pixel ``(s - SKIP) / SHOTS`` when ``SKIP <= s < SKIP +
PIXELS * SHOTS``. Other shots are dropped (``DROP_TAIL``). A pixel closes at the first shot or facet
strobe after its last shot. A facet strobe that comes before the open pixel has all its shots
closes it early, and its header then gives the shots it received.

A facet's settings are read as its facet strobe reaches the shot sequencer (under the load, within
300 cycles of the strobe at the pins), and a write while the facet runs takes hold from its next
strobe.

Each pixel is built in one of two histogram buffers, alternately. When a pixel starts and the other
buffer is not free, because its drain has not finished, the whole pixel is dropped: its events count
in ``DROP_BUSY``, ``PIXELS_LOST_BUSY`` counts the pixel, and the next pixel tries again.

A histogram holds 32 elevations of 512 bins. Each bin is a 16-bit count that saturates at 65,535.

Returns
-------

When every increment of a closed pixel has been written, the pixel is drained. If a drain is in
progress the closed pixel waits for it, and its own drain starts within 16 cycles of the release of
the buffer being drained. Draining reads and clears the whole buffer in 2,048 to 2,400 cycles,
whatever the return port does. A drained pixel sends one header and then 32 column returns, in
elevation order 0 to 31. If the return FIFO lacks room for all 33 returns when the drain starts,
the pixel is still drained and cleared, but it sends nothing and counts in ``PIXELS_LOST_RETURN``.

A return is 64 bits, sent as eight bytes, bits [63:56] first. ``ret_last`` is high with the eighth.

Header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:62]
     - 2'b10
   * - [61:59]
     - facet
   * - [58:51]
     - pixel number within the facet
   * - [50:45]
     - shots received by the pixel, 1 to 32
   * - [44:37]
     - pixels lost (both reasons) from the drain start of the previous header's pixel to this
       pixel's, saturating at 255. A datapath reset or ``rst_n`` clears the count.
   * - [36]
     - buffer that held the pixel
   * - [35:0]
     - zero

Column return:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:62]
     - 2'b01
   * - [61:57]
     - elevation
   * - [56:48]
     - start bin of the first peak
   * - [47:30]
     - sum of the first peak
   * - [29:21]
     - start bin of the second peak
   * - [20:3]
     - sum of the second peak
   * - [2:0]
     - zero

Peaks
~~~~~

A window is three adjacent bins, named by its start bin s (0 to 509), and its sum is
``h[s] + h[s+1] + h[s+2]``. The first peak is the window with the largest sum. The second peak is
the window with the largest sum among those that share no bin with the first (``|s - s1| >= 3``).
In both, a tie goes to the lowest start bin. A column with no events returns peaks at bins 0 and 3
with sums of zero.

Return port
~~~~~~~~~~~

``ret_data``, ``ret_valid`` and ``ret_last`` are low while ``rst_n`` is low and stay low until the first
byte after it. Whenever ``ret_valid`` is low, ``ret_data`` keeps the last byte sent.

``ret_clk`` is ``clk`` forwarded, so the port sends at most one byte every 10 ns in the 100 MHz grade
and every 9.0 ns in the 111 MHz grade, and the receiver samples and drives ``ret_ready`` at that clock.
``ret_data``, ``ret_valid`` and ``ret_last`` change only just after a ``ret_clk`` rising edge. Every
``ret_clk`` rising edge at which ``ret_valid`` is high transfers one byte, whatever ``ret_ready``
shows at that edge. ``ret_ready`` is a permission: the port raises ``ret_valid`` for edge n + 2 only
if ``ret_ready`` was high at edge n. A receiver that lowers ``ret_ready`` before edge n can
therefore still receive bytes at edges n and n + 1, and must keep room for those two.

Return FIFO
~~~~~~~~~~~

The return FIFO holds 128 returns. It is emptied by the port alone, and a return once queued is
always sent unless the return port is reset.

Return FIFO room (``STATUS`` [7])
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS`` bit 7 reads 1 while the return FIFO cannot take a whole pixel, and 0 otherwise. It is the
inverse of the condition that decides, at a drain's start, whether a pixel is sent or counted in
``PIXELS_LOST_RETURN``:

- 1 while the FIFO has fewer than 33 free entries (a pixel is one header and 32 column returns), or
  while the return port is in reset (``STATUS`` [2] = 1);
- 0 while it has 33 free entries or more and the return port is out of reset.

A return takes an entry from the cycle that the FIFO accepts it until the cycle that the serializer
takes it from the head, so the bit falls again as soon as the receiver has taken enough bytes. The
serializer takes the next return as it sends the last byte of the one before, whatever ``ret_ready``
shows, so with ``ret_ready`` held low one return waits in the serializer: k pixels queued behind a
stalled receiver use 33k - 1 entries. The value is the one of the ``clk`` cycle in which the read samples the
register, between the 8th and the 16th rising edge of the frame; the status byte does not carry it.

Around resets and flushes:

- While ``rst_n`` is low, or the core is still leaving reset, a read returns 0 (status byte bit 5).
  From the first access after that, with the return port out of reset and the FIFO empty, the bit
  reads 0.
- While ``CONTROL`` [2] or a running BIST holds the return port in reset, the FIFO is flushed and
  the bit reads 1, as soon as ``STATUS`` [2] reads 1. While the port finishes a return that it had begun, before it
  enters reset, the bit follows the free entries as usual.
- When ``CONTROL`` [2] is cleared, the bit stays 1 for at most two ``clk`` cycles, while the port
  leaves reset and the FIFO's free count is loaded, then reads 0. So the first read after the write that
  clears ``CONTROL`` [2] reads 0.
- A link or datapath reset (``CONTROL`` [0] or [1]) does not flush the return FIFO, and the bit
  keeps following its free entries.

Releases 1.0 to 1.2 read 0 in bit 7 in every case. Their other ``STATUS`` bits, every other register
and the SPI status byte are the same as in later releases.

SPI
---

The SPI target works in mode 0. The controller drives ``spi_mosi`` before a rising edge of
``spi_sclk`` and samples ``spi_miso`` at that edge. The chip samples ``spi_mosi`` at the rising edge
and changes ``spi_miso`` just after the same edge, so that bit is sampled one period later. A frame
is 32 bits, MSB first, between the fall and the rise of ``spi_cs_n``.

.. list-table::
   :header-rows: 1

   * - frame bits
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
     - write data, or ignored in a read
     - read data, or 0 in a write

A read returns the register's value at some time between the 8th and the 16th rising edge of the
frame. A write takes effect at most 12 ``clk`` cycles after the 32nd rising edge, even if
``spi_cs_n`` rises half a period after that edge. A frame with fewer than 32 rising edges writes
nothing. ``spi_cs_n`` must stay high for at least one ``spi_sclk`` period between frames.
``spi_cs_n`` high resets the frame logic, and nothing else.

The frame logic keeps shifting through ``rst_n``. A write frame whose 32nd rising edge comes while
``rst_n`` is low, or at one of the first two ``spi_sclk`` rising edges after it rises, is lost. One
whose 32nd edge is the fourth after the rise or later lands, and at the third either.

Status byte
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - 7
     - 1, so that a present chip never answers 0x00 or 0xFF
   * - 6
     - 0
   * - 5
     - core in reset: the access is ignored, a read returns 0
   * - 4
     - BIST running
   * - 3
     - BIST failed (valid once BIST is done)
   * - 2
     - return port in reset
   * - 1
     - datapath in reset or clearing the histograms
   * - 0
     - link in reset

Registers
---------

Registers are 16 bits wide. Unlisted addresses read 0 and ignore writes. Bits not listed read 0.
Counters are 16 bits, wrap at 65,536, and are cleared by a write of any value. A write that clears a
counter keeps the increments of its own cycle. Counters and every other register are reset by
``rst_n`` alone.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - R
     - 0x4853
     - constant
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - [0] link reset, [1] datapath reset, [2] return port reset; a set bit holds that part in reset
   * - 0x02
     - ``STATUS``
     - R
     -
     - [0] link in reset (``CONTROL`` [0] or [1]), [1] datapath in reset or clearing, [2] return port in reset, [3] BIST
       failed, [4] BIST running, [5] BIST done, [6] ``TABLE_LOADED``, [7] return FIFO short of
       room (release 1.3; 0 in release 1.2), [9:8] buffer 0 state, [11:10] buffer 1 state (0 free,
       1 filling, 2 closing, 3 draining)
   * - 0x03
     - ``FACETS``
     - RW
     - 8
     - [3:0] number of facets, 1 to 8; 0 reads back as 1 and values above 8 as 8
   * - 0x04
     - ``TABLE_ADDR``
     - RW
     - 0
     - [7:0] facet table address
   * - 0x05
     - ``TABLE_DATA``
     - RW
     -
     - a write stores the entry at ``TABLE_ADDR`` and then increments ``TABLE_ADDR``; a read
       returns the entry at ``TABLE_ADDR``
   * - 0x06
     - ``TABLE_CTRL``
     - RW
     - 0
     - [0] ``TABLE_LOADED``, set by the host once the table is written, cleared by BIST
   * - 0x07
     - ``BIST_CTRL``
     - RW
     - 0
     - write [0] = 1 starts BIST, and [0] reads 0. [8] reads 1 if the last start was refused
   * - 0x08
     - ``BIST_FAIL``
     - R
     - 0
     - [9:0] fail flag of each SRAM: bit 2b + k is bank b buffer k, bit 8 the facet table, bit 9
       the return FIFO
   * - 0x09
     - ``BIST_SELECT``
     - RW
     - 0
     - [3:0] SRAM whose first failing address ``BIST_ADDR`` gives, numbered as in ``BIST_FAIL``
   * - 0x0A
     - ``BIST_ADDR``
     - R
     - 0
     - [9:0] first failing address of the selected SRAM
   * - 0x10 + f
     - ``FACET_SHAPE`` f
     - RW
     - 0xFF00
     - [7:0] ``SKIP``, [15:8] ``PIXELS`` (0 reads back as 1)
   * - 0x18 + f
     - ``FACET_SHOTS`` f
     - RW
     - 8
     - [5:0] ``SHOTS``; below 8 reads back as 8 and above 32 as 32
   * - 0x20
     - ``DROP_FULL``
     - RW
     - 0
     - counter
   * - 0x21
     - ``DROP_RESET``
     - RW
     - 0
     - counter
   * - 0x22
     - ``DROP_TABLE``
     - RW
     - 0
     - counter
   * - 0x23
     - ``DROP_INVALID``
     - RW
     - 0
     - counter
   * - 0x24
     - ``DROP_RANGE``
     - RW
     - 0
     - counter
   * - 0x25
     - ``DROP_BUSY``
     - RW
     - 0
     - counter
   * - 0x26
     - ``DROP_TAIL``
     - RW
     - 0
     - counter
   * - 0x27
     - ``EVENTS_IN``
     - RW
     - 0
     - counter of bin increments, saturated ones included
   * - 0x28
     - ``PIXELS_LOST_BUSY``
     - RW
     - 0
     - counter
   * - 0x29
     - ``PIXELS_LOST_RETURN``
     - RW
     - 0
     - counter
   * - 0x2A
     - ``PIXELS_OUT``
     - RW
     - 0
     - counter of pixels whose 33 returns were queued
   * - 0x2B
     - ``PERF_SHOT_MAX``
     - RW
     - 0
     - largest number of ``clk`` cycles from a shot strobe leaving the link FIFO until no event
       remains between the link FIFO and the histogram SRAMs; a write clears it
   * - 0x2C
     - ``PERF_DRAIN_MAX``
     - RW
     - 0
     - largest number of ``clk`` cycles from the start of a drain to the buffer's release; a write
       clears it

A strobe reaches the link FIFO's output at most 7 ``clk`` cycles after its ``link_clk`` edge at the
pins. When shots do not overlap in the datapath, the time from a shot's strobe at the pins until its
last increment is written is therefore at most ``PERF_SHOT_MAX`` + 7. Under sustained traffic the
datapath never empties and the register only grows.

Facet table access
~~~~~~~~~~~~~~~~~~

A write to ``TABLE_DATA`` reaches the table SRAM and both facet caches before any event that enters
the correction 16 ``clk`` cycles or more after the write takes effect. Events that enter the
correction earlier use either the old or the new entry, and which one is not specified. The host is
expected to write the table while ``TABLE_LOADED`` is clear. A read of ``TABLE_DATA`` returns the
entry as stored, and the SRAM port is shared with the cache loader in an order that is not specified.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - minimum length
     - after release
   * - ``rst_n`` low
     - everything
     - 8 periods of ``link_clk`` (80 ns)
     - as after a datapath reset, with every register at its reset value. The link receiver leaves
       reset within three ``link_clk`` rising edges.
   * - ``CONTROL[0]`` link reset
     - link receiver and link FIFO (both sides)
     - 64 periods of ``link_clk`` (640 ns)
     - events are dropped (``DROP_RESET``) until the next facet strobe, and shot strobes still count
       in the facet in progress
   * - ``CONTROL[1]`` datapath reset
     - link FIFO (both sides), facet correction and caches, shot sequencer, queues, banks and
       readout
     - 64 periods of ``link_clk`` (640 ns)
     - both buffers are cleared (1,024 cycles), then events are dropped (``DROP_RESET``) until the
       next facet strobe
   * - ``CONTROL[2]`` return port reset
     - return FIFO and serializer
     - 64 ``clk`` cycles (640 ns or 576 ns)
     - the next byte sent starts a header
   * - ``spi_cs_n`` high
     - SPI frame logic
     - one ``spi_sclk`` period
     -

Each minimum length counts periods of the slowest clock whose registers the reset clears. In the
111 MHz grade ``link_clk`` is the slower clock, and 8 ``clk`` cycles (72 ns) would be only 7.2 link
periods. Any two SPI writes are at least 32 ``spi_sclk`` periods (1,280 ns) apart, so a reset bit
that one write sets and the next clears always meets its minimum length. While a part is in reset the port in front of
it accepts nothing: link events are dropped and counted, ``ret_valid`` stays low, and an SPI access
while the core is in reset returns a status byte with bit 5 set and changes nothing.

The return port reset waits for the end of the return being sent, for up to 32 ``clk`` cycles.
If the return has not ended by then, because the receiver holds ``ret_ready`` low, ``ret_valid``
falls, and the rest of that return is discarded. The receiver must discard a return that it did not
receive in full. After release, the readout skips to the next pixel, so the first return sent is a
header. A pixel that is still being queued when the reset begins counts in ``PIXELS_LOST_RETURN`` and not in
``PIXELS_OUT``. A pixel whose 33 returns were all queued counts in ``PIXELS_OUT`` even if the reset then flushes
some of them from the FIFO.

A datapath reset while a pixel is being sent stops that pixel's returns. Returns already in the
FIFO are still sent, so the receiver can see a header followed by fewer than 32 column returns.
That pixel counts in neither ``PIXELS_OUT`` nor ``PIXELS_LOST_RETURN``. Every column return carries its
elevation, and the next return that starts a pixel is a header.

A facet strobe near the end of the buffer clear that follows a datapath reset meets the clear's end. Its fate
is set by the time from the releasing write's 32nd rising ``spi_sclk`` edge to the ``link_clk`` rising edge that
samples the strobe, both at the pins. T is the ``clk`` period and T\ :sub:`link` the ``link_clk`` period.

.. list-table::
   :header-rows: 1

   * - time from the write's 32nd rising edge to the strobe
     - 100 MHz grade
     - 111 MHz grade
     - the strobe and the events behind it
   * - less than 1030T + T\ :sub:`link` - 1.0 ns
     - 10,309 ns (1,030.9 cycles)
     - 9,279 ns (1,031.0 cycles)
     - dropped and counted in ``DROP_RESET``, as are events up to the next facet strobe
   * - 1031T + T\ :sub:`link` + 2.0 ns or more
     - 10,322 ns (1,032.2 cycles)
     - 9,291 ns (1,032.3 cycles)
     - taken
   * - in between
     - 13 ns
     - 12 ns
     - either, and which one is not specified

Memory test
-----------

BIST tests all ten SRAMs through their BIST ports, in about 35,850 cycles. A write of 1 to
``BIST_CTRL[0]`` starts it only while the link, the datapath and the return port are all held in
reset by ``CONTROL``. Otherwise the start is refused, ``BIST_CTRL[8]`` is set and nothing else
changes. While it runs, BIST holds the link, the datapath and the return port in reset whatever
``CONTROL`` holds, so a write that clears ``CONTROL`` takes effect when BIST ends. At the end,
``STATUS`` shows it done and failed or not, ``BIST_FAIL`` has a flag per SRAM, and ``BIST_ADDR``
gives the first failing address of the SRAM that ``BIST_SELECT`` names.
BIST overwrites the facet table and the return FIFO, so it clears ``TABLE_LOADED`` and the return
FIFO's pointers. Events are then dropped (``DROP_TABLE``) until the host writes the table again and
sets ``TABLE_LOADED``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - both lanes on one bin in one cycle
     - the bin gains two, up to 65,535
   * - an increment to a word whose read, add and write are in progress
     - it is added in that operation or in a later one, and the bin gains exactly one
   * - the first events of a pixel on a word that the previous pixel's last operation holds
     - they count in the new pixel's buffer only
   * - a pixel closes while the other buffer drains
     - it waits and is drained next, in close order
   * - an SPI table write and the cache loader or a lookup on the facet SRAM
     - as in Facet table access; the order is not specified
   * - a counter increment and a write to that counter in one cycle
     - the counter holds that cycle's increments
   * - a BIST start and traffic on the link
     - the start is refused unless the link, datapath and return port are held in reset
   * - a return port reset during a pixel's returns
     - as in Resets
   * - a facet strobe at the end of the buffer clear after a datapath reset
     - as in Resets, with a free order between the two bounds
