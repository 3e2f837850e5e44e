import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)

# One tile of the pattern is a column 5 um wide and 30 um tall: three Activ squares of 3.4 um, then three GatPoly
# squares of 4.2 um. The squares keep the kit's limits for fill (width at most 5 um, Activ space 1.0 um, GatPoly
# space 0.8 um). Half the area goes to GatPoly, because the cells and SRAMs alone give it 11.4% of the die
# against a floor of 15%, while Activ has room above its floor of 35%.
TILE = (5.0, 30.0)
SQUARES = [(ACTIV_FILL, 0.0, 0.0, 3.4), (ACTIV_FILL, 0.0, 5.0, 3.4), (ACTIV_FILL, 0.0, 10.0, 3.4),
           (GATPOLY_FILL, 0.0, 15.0, 4.2), (GATPOLY_FILL, 0.0, 20.0, 4.2), (GATPOLY_FILL, 0.0, 25.0, 4.2)]
CELL_CLEARANCE = 1.5                # from any cell outline: Activ, GatPoly, Cont, NWell, TRANS and PWell:block
FRONT_LAYERS = [(1, 0), (5, 0), (6, 0), (31, 0), (26, 0), (46, 21)]
SEAL_CLEARANCE = 5.0                # inside the seal ring's inner edge

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
um = lambda value: int(round(value / dbu))

# FILL AREA
# The cells' outlines stand in for their front-end shapes as the keep-out, so no cell is flattened.
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    raise RuntimeError("fill: no seal ring, so no fill area")
inside = seal.merged().holes().sized(-um(SEAL_CLEARANCE))

# Only cells with front-end shapes keep fill away. The metal fill cells span the die and hold none, and the
# seal ring is kept out by the fill area itself.
front_layers = [layout.find_layer(*layer) for layer in FRONT_LAYERS]
front_layers = [index for index in front_layers if index is not None]
seal_layer = layout.layer(*EDGE_SEAL)
has_front = {}
outlines = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in has_front:
        cell = layout.cell(index)
        has_front[index] = cell.begin_shapes_rec(seal_layer).at_end() and \
            any(not cell.begin_shapes_rec(layer).at_end() for layer in front_layers)
    if has_front[index]:
        outlines.insert(instance.bbox())
outlines.merge()
area = inside - outlines.sized(um(CELL_CLEARANCE))

# PATTERN
# Each square is kept only where it lies wholly inside the fill area.
box = area.bbox()
step_x, step_y = um(TILE[0]), um(TILE[1])
squares = {ACTIV_FILL: pya.Region(), GATPOLY_FILL: pya.Region()}
for y in range((box.bottom // step_y) * step_y, box.top, step_y):
    for x in range((box.left // step_x) * step_x, box.right, step_x):
        for layer, dx, dy, size in SQUARES:
            left, bottom = x + um(dx), y + um(dy)
            squares[layer].insert(pya.Box(left, bottom, left + um(size), bottom + um(size)))

fill = layout.create_cell(f"{top.name}_front_fill")
counts = {}
for layer, candidates in squares.items():
    kept = candidates.inside(area)
    counts[layer] = kept.count()
    fill.shapes(layout.layer(*layer)).insert(kept)
top.insert(pya.CellInstArray(fill.cell_index(), pya.Trans()))

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"FILL activ {counts[ACTIV_FILL]} squares, gatpoly {counts[GATPOLY_FILL]} squares, "
      f"area {area.area() * dbu * dbu:.0f} um2")
