import os

import pya

# LEF AND DEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = os.environ["LEFS"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_fills = True

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# CELL AND MACRO VIEWS
# Each view is read into its own layout and copied over the empty cell of the same name, so that the
# cells keep their place in the design's hierarchy.
missing = set(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
for path in os.environ["CELL_GDS"].split():
    views = pya.Layout()
    views.read(path)
    for view in views.each_cell():
        target = layout.cell(view.name)
        if target is None or not target.is_ghost_cell():
            continue
        target.copy_tree(view)
        missing.discard(view.name)

if missing:
    raise SystemExit("cells without a GDS view: " + " ".join(sorted(missing)))

layout.write(os.environ["GDS"])
print("wrote", os.environ["GDS"], "top", top.name)
