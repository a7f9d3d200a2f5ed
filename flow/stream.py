# ============================================================================
# stream.py : GDS from the final DEF and the cells' layouts
# ============================================================================

import sys

import klayout.db as db

technology_file, def_file, gds_file = sys.argv[1:4]
lef_files = [name for name in sys.argv[4:] if name.endswith(".lef")]
cell_gds_files = [name for name in sys.argv[4:] if name.endswith(".gds")]

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Standard cells
# The DEF reader draws each cell from its LEF abstract. The cells' own
# layouts replace those, and the macros keep their abstracts.
replaced = set()
for name in cell_gds_files:
    library = db.Layout()
    library.read(name)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

# Every standard cell must have its layout. Vias and the macros' abstracts
# come from the DEF and the LEFs.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")) and cell.name not in replaced:
        missing.append(cell.name)
if missing:
    sys.exit(f"stream.py: no layout for {len(missing)} cells, first {sorted(missing)[:5]}")

layout.write(gds_file)
print(f"stream.py: {len(replaced)} cells from layouts, top {top.name}, written {gds_file}")
