import time

import pya

# The kit's fill places squares on a fixed grid, so it leaves the narrow gaps between the standard cells' wires
# empty, and the logic then holds 10 to 15% of Metal2, Metal3 and Metal5. Windows of 800 um over the logic and
# the SRAM columns stay under the floor of 25%. This pass finds every gap at least 1 um wide, kept 0.6 um from
# other metal and fill, cuts it by lines 0.6 um wide into cells of at most 4.4 um square, and then fills the
# gaps with plain rectangles (fill rules: width 1 to 5 um, 0.42 um to metal and between fill).
MIN_WIDTH = 1.0
SPACE = 0.6
PIECE = 4.4
PIECE_MIN = 1.2
CLOSE = 0.25                        # notches under 0.5 um are closed
GRID = 0.005
TO_TRANS = 1.2
MACRO_CLEARANCE = 1.0               # from SRAM outlines, below Metal5
IO_CLEARANCE = 2.0                  # from the pad ring's cells
SEAL_CLEARANCE = 5.0
WINDOW = 800.0
WINDOW_STEP = 400.0
LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN, FILL, NOFILL, SLIT = 0, 22, 23, 24
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)
SEAL_BOUNDARY = (39, 4)

start = time.time()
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
# A grid of lines SPACE wide every PIECE + SPACE keeps each gap's box within PIECE.
box = inside.bbox()
pitch = um(PIECE + SPACE)
cuts = pya.Region()
for x in range((box.left // pitch) * pitch, box.right + pitch, pitch):
    cuts.insert(pya.Box(x, box.bottom, x + um(SPACE), box.top))
for y in range((box.bottom // pitch) * pitch, box.top + pitch, pitch):
    cuts.insert(pya.Box(box.left, y, box.right, y + um(SPACE)))
cuts.merge()

# DENSITY WINDOWS
# The windows step from the seal ring boundary's lower-left corner, and one more row and column end exactly on
# its top and right edges, as in the kit's density check.
chip = shapes(*SEAL_BOUNDARY).bbox()
if chip.empty():
    raise RuntimeError("metal fill: no seal ring boundary, so no density windows")


def window_starts(low, high):
    count = max(1 + (high - low - um(WINDOW)) // um(WINDOW_STEP), 1)
    starts = [low + step * um(WINDOW_STEP) for step in range(count)]
    if high - low > um(WINDOW) + (count - 1) * um(WINDOW_STEP):
        starts.append(max(high - um(WINDOW), low))
    return starts


windows = [pya.Box(x, y, x + um(WINDOW), y + um(WINDOW)) & chip
           for x in window_starts(chip.left, chip.right) for y in window_starts(chip.bottom, chip.top)]


def lowest_density(*regions):
    return min(sum(region.area(window) for region in regions) / window.area() for window in windows)


# RECTANGLES
# Opening a gap can leave necks under the fill width and notches under the fill space, so each gap is split
# into horizontal and vertical trapezoids, and the largest rectangle inside each one becomes a candidate.
# Candidates go in by falling area, and one is dropped if it comes closer than SPACE to a piece already kept.
# Every piece then lies within its gap, so it keeps SPACE from metal, the kit's fill and the keep-outs.
def inner_box(part, horizontal):
    points = [(point.x, point.y) if horizontal else (point.y, point.x) for point in part.each_point()]
    low = min(v for _, v in points)
    high = max(v for _, v in points)
    bottom_edge = [u for u, v in points if v == low]
    top_edge = [u for u, v in points if v == high]
    left = max(min(bottom_edge), min(top_edge))
    right = min(max(bottom_edge), max(top_edge))
    if right <= left:
        return None
    return pya.Box(left, low, right, high) if horizontal else pya.Box(low, left, high, right)


def on_grid(box):
    grid = um(GRID)
    left, bottom = -(-box.left // grid) * grid, -(-box.bottom // grid) * grid
    right = min(box.right // grid * grid, left + um(PIECE))
    top = min(box.top // grid * grid, bottom + um(PIECE))
    return pya.Box(left, bottom, right, top)


def rectangles(gaps):
    candidates = []
    for polygon in gaps.each():
        for mode, horizontal in ((pya.Polygon.TD_htrapezoids, True), (pya.Polygon.TD_vtrapezoids, False)):
            for part in polygon.decompose_trapezoids(mode):
                found = inner_box(part, horizontal)
                if found is None:
                    continue
                found = on_grid(found)
                if found.width() >= um(PIECE_MIN) and found.height() >= um(PIECE_MIN):
                    candidates.append(found)
    candidates.sort(key=lambda candidate: -candidate.area())

    space = um(SPACE)
    bucket = um(10.0)
    kept = {}
    pieces = pya.Region()
    for candidate in candidates:
        keys = [(column, row)
                for column in range((candidate.left - space) // bucket, (candidate.right + space) // bucket + 1)
                for row in range((candidate.bottom - space) // bucket, (candidate.top + space) // bucket + 1)]
        near = (other for key in keys for other in kept.get(key, ()))
        if any(max(0, other.left - candidate.right, candidate.left - other.right) ** 2 +
               max(0, other.bottom - candidate.top, candidate.bottom - other.top) ** 2 < space * space
               for other in near):
            continue
        for key in keys:
            kept.setdefault(key, []).append(candidate)
        pieces.insert(candidate)
    return pieces


# PIECES
half = um(MIN_WIDTH / 2)
fill_cell = layout.create_cell(f"{top.name}_gap_fill")
for name, layer in LAYERS.items():
    drawn = shapes(layer, DRAWN)
    kit_fill = shapes(layer, FILL)
    slit = shapes(layer, SLIT)
    area = inside - keep_out - drawn.sized(um(SPACE)) - kit_fill.sized(um(SPACE)) - shapes(layer, NOFILL) - slit
    if layer != LAYERS["Metal5"]:
        area -= macros.sized(um(MACRO_CLEARANCE))
    area -= cuts
    gaps = area.sized(-half).sized(half)
    gaps = gaps.sized(um(CLOSE)).sized(-um(CLOSE)) & area
    gaps = gaps.sized(-half).sized(half) & area
    pieces = rectangles(gaps.merged())
    fill_cell.shapes(layout.layer(layer, FILL)).insert(pieces)

    # Drawn metal, the kit's fill and the pieces never overlap, so their areas add.
    drawn -= slit
    before = lowest_density(drawn, kit_fill)
    after = lowest_density(drawn, kit_fill, pieces)
    print(f"FILL {name} {pieces.count()} pieces, {pieces.area() * dbu * dbu:.0f} um2, "
          f"lowest window {before * 100:.1f}% before and {after * 100:.1f}% after")
top.insert(pya.CellInstArray(fill_cell.cell_index(), pya.Trans()))

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"FILL done in {time.time() - start:.0f} s")
