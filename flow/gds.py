import sys

import klayout.db as db

top, def_file, gds_file, tech_file, lefs, cell_gds = sys.argv[1:7]

# LEF paths in the tech file count from the DEF's folder, so absolute ones are set here.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split(","):
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# The fake SRAMs and register file have no layout of their own.
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not cell.name.startswith("fake")]
if empty:
    sys.exit(f"cells without layout: {', '.join(sorted(empty)[:10])}")
merged.write(gds_file)
print(f"wrote {gds_file}")
