import sys

import klayout.db as db

top, gds_file = sys.argv[1:3]

layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    sys.exit(f"{gds_file}: top cells {tops}, not {top} alone")
box = layout.cell(top).dbbox()
print(f"{gds_file}: {top}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")
