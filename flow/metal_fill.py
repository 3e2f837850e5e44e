import pya

# The kit's fill places squares on a fixed grid, so it leaves the narrow gaps between the standard cells'
# wires empty, and the logic then holds 10 to 15% of Metal2, Metal3 and Metal5. Windows of 800 um over the logic
# and the SRAM columns stay under the floor of 25%. This pass fills what the kit's fill left with the gaps
# themselves: every gap at least 1 um wide, kept 0.6 um from other metal and fill, is cut into pieces of at most
# 4.4 um square by lines 0.6 um wide (fill rules: width 1 to 5 um, 0.42 um to metal, 0.6 um between fill).
MIN_WIDTH = 1.0
SPACE = 0.6
PIECE = 4.4
CLOSE = 0.25                        # notches under 0.5 um are closed
TO_TRANS = 1.2
MACRO_CLEARANCE = 1.0               # from SRAM outlines, below Metal5
IO_CLEARANCE = 2.0                  # from the pad ring's cells
SEAL_CLEARANCE = 5.0
LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN, FILL, NOFILL, SLIT = 0, 22, 23, 24
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
um = lambda value: int(round(value / dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    region = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
    return region.merged()


# FILL AREA
seal = shapes(*EDGE_SEAL)
if seal.is_empty():
    raise RuntimeError("metal fill: no seal ring, so no fill area")
inside = seal.holes().sized(-um(SEAL_CLEARANCE))
macros = pya.Region()
io_cells = pya.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("RM_IHPSG13_"):
        macros.insert(instance.bbox())
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")):
        io_cells.insert(instance.bbox())
keep_out = shapes(*TRANS).sized(um(TO_TRANS)) + shapes(*NO_METAL_FILL) + io_cells.merged().sized(um(IO_CLEARANCE))

# CUTS
# A grid of lines SPACE wide every PIECE + SPACE keeps each piece's box within PIECE.
box = inside.bbox()
pitch = um(PIECE + SPACE)
cuts = pya.Region()
for x in range((box.left // pitch) * pitch, box.right + pitch, pitch):
    cuts.insert(pya.Box(x, box.bottom, x + um(SPACE), box.top))
for y in range((box.bottom // pitch) * pitch, box.top + pitch, pitch):
    cuts.insert(pya.Box(box.left, y, box.right, y + um(SPACE)))
cuts.merge()

# PIECES
half = um(MIN_WIDTH / 2)
fill_cell = layout.create_cell(f"{top.name}_gap_fill")
for name, layer in LAYERS.items():
    area = inside - keep_out - shapes(layer, DRAWN).sized(um(SPACE)) - shapes(layer, FILL).sized(um(SPACE)) \
        - shapes(layer, NOFILL) - shapes(layer, SLIT)
    if layer != LAYERS["Metal5"]:
        area -= macros.sized(um(MACRO_CLEARANCE))
    area -= cuts
    pieces = area.sized(-half).sized(half)
    pieces = pieces.sized(um(CLOSE)).sized(-um(CLOSE)) & area
    pieces = pieces.sized(-half).sized(half)
    pieces = pieces.merged().with_bbox_min(um(MIN_WIDTH), um(PIECE) + 1)
    fill_cell.shapes(layout.layer(layer, FILL)).insert(pieces)
    print(f"FILL {name} {pieces.count()} pieces, {pieces.area() * dbu * dbu:.0f} um2")
top.insert(pya.CellInstArray(fill_cell.cell_index(), pya.Trans()))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
