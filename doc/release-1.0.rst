Hummock-HIST release 1.0
========================

Release 1.0 is commit be6290f, the commit that first carried this note. It holds the frozen RTL, its testbench and models,
the constraints of the three modes, the layout flow to a filled, sealed GDS, the hand-off views and
the sign-off configuration. The figures below come from the closing whole sign-off run of commit
68ae312 from a clean checkout (``runs/2026-12-23-closing-signoff.rst``, ``runs/signoff.csv``); the
commits after it change documents only.

Verdict
-------

SIGNOFF PASS. The closing run from a clean checkout of commit 68ae312 passed 29 checks, and frozen,
rebuilt, levels, faults and record do not apply to this configuration. Nothing is pending. The run with
the release bars, ``signoff run signoff/hummock.toml --release``, repeats the whole sign-off (about 140
minutes here) and was not run for this release.

Contents
--------

- RTL: 29 files, frozen at commit 66005f8, 47,344 cells after synthesis at a bank queue depth of 4.
- Testbench: twelve self-checking runs with a reference model, including directed replays of the
  Murphi counterexamples. Mutants: 28 of 30 (one more proved equivalent) and 20 of 20.
- Protocol models: ownership and bank pipeline (``make model``).
- Constraints: ``func``, ``shift`` (shift and capture at 40 ns) and ``bist``.
- Layout: a 2,721.6 um square die (7,407,107 um2), core 1,994.88 x 1,995.84 um, eight scan chains of
  983 to 984 flops, ten SRAMs, 77 pads; setup +0.091 ns and hold +0.090 ns worst over modes and
  corners; power 121 mW; static drop 1.35% on VDD and 1.02% on VSS.
- Own checks: floorplan, clock latency and skew, decap cover, spare reach, port timing, scan shift,
  reset unknowns and BIST faults on the final netlist, each with self-test cases.

Hand-off views
--------------

``make handoff`` builds these from the final database (none is committed): the filled GDS with seal
ring, a LEF abstract with the 57 signal pins on Metal5 and 20 supply pads on TopMetal2, Liberty models
at the slow, typical and fast corners, the final netlist with and without physical cells, SPEF for each
corner, the SDC of each mode as written from the final database, timing reports of every mode and
corner, the IR report, and the scan, reset and BIST simulations of the final netlist. The LEF and GDS
are read back by KLayout, the models and SDC by OpenSTA on the final netlist. The README lists how each
is read back.

Pending
-------

None. ``signoff/pending`` is empty.

Known limits
------------

- The timing models leave out the crossing bounds given with ``-through`` or ``-to``.
- The scan flops' Liberty gives the ``SCD`` arc no ``SCE`` condition, so ``func`` times the scan-in
  branches; the worst ``func`` setup path (+0.091 ns) is one of them.
- The metal and front-end fill covers the 350 um keep-out, which holds no cells, wires or straps; the
  fill there must be taken out when the process monitor goes in.
- The layout of the previous whole run held 60,825 cells besides decap, fill and antenna diodes, above the
  60,000 of the specification's ceiling, which sign-off applies to the synthesized netlist (47,344).
- The SRAM hold figures at the fast corner rest on the kit's -55 C view.
