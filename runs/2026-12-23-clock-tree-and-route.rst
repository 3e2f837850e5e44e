Clock trees, routing and the first routed sign-off
==================================================

This run took the placed database through the clock trees, timing repair at both corners, spare groups,
global and detailed routing and fill, and judged the routed layout with the sign-off timing and electrical
checks. The RTL changed during the day, so all stages were redone from synthesis once. The settings were
chosen on the first pass (47,408 cells after synthesis), and the results below are those of the second pass
(47,066 cells), unless a table says otherwise.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock buffers, hold buffers
     - 1,574, 755
   * - Spare gates
     - 1,440 in 160 groups, 2.37% of the instances, every cell within 124 um of one
   * - Diodes at the SRAM pins
     - 3,250
   * - Standard-cell area after routing (without fill and decap)
     - 978,707 um2, 64.1% of the row area
   * - Cells and SRAMs over the core
     - 80.8%
   * - Decap
     - 42,205 cells, 88.0% of the empty row area
   * - Global route
     - no gcell edge over its full capacity, 1,912 over the adjusted capacity by 2,268 tracks
   * - Detailed route
     - 0 violations, 4.19 m of wire, 475,055 vias
   * - Clock trees at the slow corner, from the clock pad
     - clk 1.75 ns insertion and 0.15 ns skew, link_clk 1.41 and 0.15 ns, spi_sclk 1.16 and 0.13 ns
   * - Clock trees at the fast corner, from the clock pad
     - clk 0.76 and 0.09 ns, link_clk 0.64 and 0.06 ns, spi_sclk 0.51 and 0.05 ns

Sign-off slack (``--only slack,electrical``, 6 minutes), with every item of both checks passing:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.408 ns
     - +2.454 ns
     - +3.456 ns
     - +0.172 ns
     - +0.086 ns
     - +0.026 ns
   * - shift
     - +17.544 ns
     - +18.329 ns
     - +18.790 ns
     - +0.172 ns
     - +0.086 ns
     - +0.026 ns
   * - bist
     - +0.408 ns
     - +2.454 ns
     - +3.456 ns
     - +0.172 ns
     - +0.086 ns
     - +0.026 ns

Every TNS is 0. The first pass gave +0.452 ns of setup and +0.050 ns of hold at the worst corners.

Own checks
----------

Three scripts measure what sign-off does not, and all three pass on this layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Limit
   * - ``check-clocks``
     - skew and mean insertion delay of each clock, from the core side of its pad, slow and fast corner
     - 10% and 40% of the period
   * - ``check-decap``
     - decap area over the empty row area
     - at least 75%
   * - ``check-spares``
     - spare gates over all instances, and distance from every cell to the nearest spare gate
     - at least 2%, at most 150 um

The insertion limit keeps the 5% derates at 0.2 ns or less on each side of a path at the 10 ns period. The
skew limit is well inside what the timing repair absorbed here. ``make check-layout-selftest`` runs each
script on the cases in ``tests/cases/clocks``, ``tests/cases/decap`` and ``tests/cases/spares``, where every
``bad_*`` input must fail (too much skew or insertion delay, a missing root or clock, an unreadable arrival,
a low decap cover, an unplaced cell or unknown master, a low spare share, a cell out of reach).

Clock tree
----------

The first tree used a buffer distance of 160 um, as the kit's notes suggest for the stock flow. The tree
builder then strung buffers along every long branch and reached 48 levels::

   [INFO CTS-0017]     Max level of the clock tree: 48.
   [INFO CTS-0901]  Latency 3926.8 - 4514.9 ps, skew 588.0 ps, largest slew at a register 86.2 ps

We compared three settings on the placement of the first pass, with the sink clusters held to eight for the
kit's fanout limit in each.

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - Levels
     - Latency (estimate)
     - Setup WNS after repair
   * - 160 um
     - 48
     - 3.93 to 4.51 ns
     - +0.195 ns
   * - 200 um
     - 41
     - 3.60 to 4.20 ns
     - +0.124 ns
   * - none (the builder's own)
     - 18
     - 2.38 to 3.01 ns
     - +0.243 ns

The tree now sets no distance. Trees of ten registers or fewer did not occur, since every domain is
reached through its test clock multiplexer, so no source needed a buffer of its own.

Hold at the fast corner
-----------------------

Hold was first repaired at the slow corner alone, with 0.1 ns in hand for the SRAM inputs. At the fast corner
the return outputs then missed hold, because the forwarded clock leaves from the root of the core tree while
the return data leaves from its leaves::

   2.835    2.835   clock network delay (propagated)
           -0.055   slack (VIOLATED)

A second session loads the fast corner only and repairs hold with 0.05 ns in hand. Two corners in one session
would mix the forwarded clock's latency, so each corner has its own session. The table is from the first pass.

.. list-table::
   :header-rows: 1

   * - Repair
     - Hold WNS fast
     - Hold TNS fast
   * - Slow corner only
     - -0.055 ns
     - -0.187 ns
   * - Slow, then fast
     - +0.051 ns
     - 0

Decap
-----

Filling the rows with decap by the filler placer stops on the first gap narrower than the smallest decap::

   [ERROR DPL-0002] Could not fill gap of 3 sites (1.44x3.78 um) at (1285.44, 362.88) um

A short script now puts the largest decap that fits into every gap before detailed routing, and leaves gaps
under four sites to the fill cells after routing. The cover is 88.0%.

Routing
-------

Global routing with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above met setup by 0.34 ns on
global-route estimates before detailed routing. The fullest edges lie at the mouth of the upper east pair
channel, as the trial route after placement had shown. Detailed routing converged without a restart, in
about two minutes on eight threads::

   [INFO DRT-0199]   Number of violations = 2810.
   [INFO DRT-0199]   Number of violations = 122.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

Antenna repair after global routing added 3 diodes, and the detailed router bridged 114 nets. A diode stands
beside each SRAM input and each gate that an SRAM output drives, because the SRAM abstracts carry no antenna
values.

Known problems
--------------

- The sign-off configuration names neither the pad LEF nor the bond pad LEF, so the layout export stops on
  ``unknown library cell referenced (bondpad_70x70)`` and every layout, timing and deck check fails. The
  figures above were taken with a configuration outside the repository that adds the platform's pad and
  bond pad views under ``[platform]``.
- The flow's own extraction loads each port net with about 1.9 pF, against about 0.24 pF in sign-off's, so
  the flow's timing of port paths after routing is pessimistic. It reads -3.09 ns on the path from
  ``link_a_data[0]`` to the first flop of scan chain 0 (a 2.45 ns pad delay, where sign-off has 0.99 ns),
  while sign-off passes the path with 1.68 ns to spare. Both the pad's and the bond pad's pin shapes lie on
  these nets, which carry no wire.
- The timing check passes the scan input of each chain into the first flop of the chain through the
  crossing bound, because the flops' scan arcs have no condition on ``scan_en``. It passes now with room,
  but chain order decides it.

Whole sign-off run
------------------

The whole run on the same layout (through the configuration with the pad views, 90 minutes on eight jobs)
ends in ``SIGNOFF FAIL`` with 21 checks passing, among them placement, macros, grid, antenna, parasitics,
electrical, slack, corners, clocks, constrained, exceptions, equiv, rtl, gatesim, lvs, bench, coverage and
goals. DRC fails on the density of windows over the SRAMs, as the record of the stream and fill describes.
These items fail for reasons outside the layout stages:

- ``sdc``: every port budget is judged against the clock pin's edge, which is the default at pads, while the
  SDC sets the delays against the mean register arrival. After the tree the link inputs read
  [2.879, 6.379] ns against limits of 1 and 4.5 ns.
- ``routing``: the router's checker refuses the ports (``DRT-0302 Unsupported multiple pins on bterm clk``),
  because the pad ring gives each port a pin on the bond pad and a second one at the pad's edge, and the 57
  port nets count as signal nets above Metal5 since both pins lie on TopMetal2. Our own check of the routed
  and filled layout with the router's checker finds no violation.
- ``structure``: the 9 scan lockup latches are not listed under ``[[allow]]``.
- ``crossings``: the reset and synchronizer crossings have no ``[[crossing]]`` entries.
- ``power`` and ``ir``: ``power.workload`` names a bench run that the bench does not list under that name,
  so neither the power nor the IR drop of this layout was computed.
- ``record``: ``runs/signoff.csv`` has no row for the design yet.

Not checked
-----------

- The IR drop with the decap in place (see above), and crosstalk, which is not part of the extracted timing.
- The layout was built from the RTL as synthesized at the second pass. ``rtl/hist_bank.sv``,
  ``rtl/readout.sv`` and ``design.json`` have changed since.
