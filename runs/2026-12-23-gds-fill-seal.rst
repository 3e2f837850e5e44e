Stream, seal ring and fill of the routed layout
===============================================

This run wrote the routed layout of the second pass as GDS, added the kit's seal ring and density fill, and
checked the fill against the kit's density floors before the whole sign-off run.

Stream and seal ring
--------------------

KLayout streams the final DEF with the technology and cell LEFs for vias and pin names, and takes every cell
and macro from its GDS. The pads, the bond pads and the three SRAM masters come from their own GDS files, and
the stream stops if a placed cell has no layout. The pin shapes stream to datatype 2, the kit's pin purpose,
and nothing lands on datatype 16, so no pin shapes were copied to 20. The kit's seal ring generator then
places its ring on the full die of 2,721.6 um.

Fill
----

The kit's metal fill script ran with its front-end step turned off and took 18 minutes for Metal1 to
TopMetal2. Over the chip, with its fill, Metal1 has 46.3%, Metal2 37.8%, Metal3 46.4%, Metal4 48.2%, Metal5
43.4%, TopMetal1 46.5% and TopMetal2 39.6%, inside the limits of 35% to 60% (25% to 70% on the top metals).
The kit's front-end step flattens every cell and was not tried at this size, so a tiled fill of our own places
Activ and GatPoly squares outside the cell outlines, 1.5 um clear of them and 5 um inside the seal ring. It
takes under a minute.

The first pattern put Activ squares of 3.4 um at a 5 um pitch everywhere. Measured by merging the shapes of the
whole chip, it met the Activ floor but left GatPoly under its floor of 15%, since only the SRAMs and cells
carry GatPoly. The pattern now stacks three Activ squares and three GatPoly squares of 4.2 um in a column of
30 um. A first try of that pattern placed nothing at all, because the metal fill cells span the die and their
outlines were taken as keep-out. Only cells with front-end shapes keep the fill away now.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Fill area
     - Activ
     - GatPoly
   * - Activ only, first pass
     - 1.04 mm2
     - 39.2%
     - 11.4%
   * - Activ and GatPoly, first pass
     - 1.04 mm2
     - 36.3%
     - 15.7%
   * - Activ and GatPoly, second pass, metal fill cells ignored
     - 1.49 mm2
     - 37.8%
     - 18.0%

The limits are 35% to 55% for Activ and 15% for GatPoly over the chip inside the seal ring. In windows of
800 um at a step of 400 um, the final layout has 32.0% to 41.1% of Activ, against limits of 25% and 65%.

DRC and LVS
-----------

In the whole sign-off run (80 minutes for DRC, most of it the extra rules on one core), LVS passes with 26 of
26 items, SRAMs and pads compared at their pins. The kit's DRC finds no marker in the front-end, well and extra
rule sets (``Number of DRC errors for maximum rule set: 0``), and in the back-end rules only 902 Pad.fR markers
where a bond pad meets its I/O cell, which sign-off does not count. The global densities match the figures
above. Fifteen windows of 800 um fail the local floor of 25% on Metal2 (7 windows, 21.8% to 24.8%), Metal3
(1, 24.9%) and Metal5 (7, down to 21.5%)::

   'M5Fil.h' window_bbox_um    : (800.000,1600.000) - (1600.000,2400.000)   ratio_percent     : 21.495

Every failing window lies over the SRAM columns, where the metal fill places nothing. Metal2 and Metal3 belong
to the SRAMs there, so top-level fill can't raise them. Metal5 over the SRAMs carries only the macro grid's
stripes and signal wires, and could take fill of its own. This needs a decision on the floorplan or on the
SRAMs' density before the fill is changed.

Final files
-----------

The final database, DEF, netlist and GDS are ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` in
the build folder. Fill cells close the rows after routing, and the router's checker finds no violation on
the filled layout. Both supply nets pass the grid check and no antenna violation is left.

Not checked
-----------

- The kit's stricter antenna deck for SRAM pins was not run.
