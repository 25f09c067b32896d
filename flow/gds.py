"""Streams a routed DEF to GDS with the cell and macro layouts, in KLayout's batch mode.

klayout -zz -rd design_def=D -rd lefs="L ..." -rd layouts="G ..." -rd layer_map=M -rd top=T -rd out=O -r flow/gds.py
"""
import sys

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False

layout = pya.Layout()
layout.read(design_def, options)

# cells that the DEF names only by their LEF are replaced by their drawn layouts
for path in layouts.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.name == top:
            continue
        target.clear()
        target.copy_tree(cell)

# only a cell that the DEF places straight is a fault when empty; macros hold empty cells of their own
placed = [layout.cell(index) for index in layout.cell(top).each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty()]
if empty:
    print(f"no layout for {len(empty)} cells, such as {empty[0]}")
    sys.exit(1)
layout.write(out)
