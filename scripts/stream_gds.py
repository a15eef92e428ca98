import sys

import pya

# run by: klayout -zz -r scripts/stream_gds.py -rd def_file=F -rd out=F -rd lyt=F -rd lefs=A,B -rd cells=A,B
technology = pya.Technology()
technology.load(lyt)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")  # noqa: F821
options.lefdef_config.read_lef_with_def = False
# cells stay empty here and take their layout from the kit's GDS below
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()
for path in cells.split(","):  # noqa: F821
    layout.read(path)

# pin shapes are read onto datatype 16 and are copied to 20, or wires from above can stop short of them
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 16 or top.shapes(index).is_empty():
        continue
    top.shapes(layout.layer(info.layer, 20)).insert(top.shapes(index))
    copied += top.shapes(index).size()

# the kit's GDS brings every library cell, and only those under the block stay
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if missing:
    sys.exit(f"cells without a layout: {' '.join(missing[:20])}")
layout.write(out)  # noqa: F821
print(f"{out}: {copied} pin shapes copied to datatype 20")  # noqa: F821
