Hummock-HIST integration notes
==============================

Hummock-HIST is a complete die with its own pad ring, so integration means the board and the host
software. These notes give what the board designer and the driver writer need beyond the
Hummock-HIST interface.

Board
-----

- Core supply 1.2 V on six VDD and six VSS pads, I/O supply 3.3 V on four IOVDD and four IOVSS
  pads, one pair of each on every side. The east and south sides carry two core pairs each, since
  the banks and the return port draw most of the current there.
- Every output is specified into 5 pF. The 16 mA output pads then switch in about 3.4 ns at the
  slow corner, which the return and SPI budgets already allow for.
- ``link_clk`` and the link data come from the sensor as a source-synchronous bus. Keep the data
  within 1.0 to 4.5 ns after the ``link_clk`` rising edge at the pins.
- ``ret_clk`` is the core clock forwarded with the return data. The receiver samples on the rising
  edge of ``ret_clk``.
- ``scan_en`` and ``test_mode`` are tied low on the board.

Bring-up
--------

1. Hold ``rst_n`` low for at least 80 ns with ``clk`` and ``link_clk`` running.
2. Read ``ID`` (0x4853) to check the SPI link. Every status byte has bit 7 set and bit 6 clear.
3. Optionally run the memory test: set the three reset bits of ``CONTROL``, start BIST, poll
   ``STATUS`` until it is done, read ``BIST_FAIL``, then clear ``CONTROL``.
4. Write ``FACETS``, the ``FACET_SHAPE`` and ``FACET_SHOTS`` registers of every facet, and the
   facet table (``TABLE_ADDR`` once, then 256 writes of ``TABLE_DATA``).
5. Set ``TABLE_LOADED``. Events are accepted from the next facet strobe on.

The chip clears both histogram buffers after every datapath reset, which takes 1,024 cycles.
Events in that time are dropped and counted in ``DROP_RESET``.

Host software
-------------

- Returns arrive in pixels of 33: a header and 32 column returns in elevation order. A return
  port reset or a datapath reset can cut a pixel short. Resynchronize on the next header, and use
  the elevation in each column return rather than its position.
- The header's lost count and the two ``PIXELS_LOST`` counters tell why pixels are missing.
- The sum of ``EVENTS_IN`` and every ``DROP`` counter equals the events that the sensor sent since
  the counters were cleared, except for events inside the chip when a link or datapath reset began.
