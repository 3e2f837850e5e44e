import pya

# DEF WITH THE CELLS' LAYOUTS
# Every macro is taken from its GDS, never from its LEF, so the LEF only gives the vias and the pin names.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.map_file = map
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.dbu = 0.001
config.produce_cell_outlines = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
for path in cells.split(","):
    layout.read(path)

# The cell libraries bring every cell, used or not.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# CHECKS
# A cell left without shapes would stream as a hole in the layout. KLayout ends with status 0 on SystemExit,
# so errors are raised as RuntimeError.
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    raise RuntimeError(f"gds: {len(empty)} cells have no layout, such as {empty[:5]}")

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"GDS top {top.name} cells {len(list(top.called_cells()))} written to {out}")
