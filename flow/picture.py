# ============================================================================
# picture.py : placement picture coloured by unit
# ============================================================================
# Usage: $PYTHON_EXE flow/picture.py DEF LEF... PNG

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, *lef_files, png = sys.argv[1:]

# Cell sizes from the LEF views
sizes = {}
for lef in lef_files:
    text = open(lef).read()
    for name, body in re.findall(r"(?m)^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.S):
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)[1]

# Unit colours, first match wins
groups = [
    ("macro",      None,         0x404040),
    ("u_heap",     "u_heap.",    0xd62728),
    ("u_event",    "u_event.",   0x1f77b4),
    ("u_output",   "u_output.",  0x2ca02c),
    ("u_pbus",     "u_pbus.",    0xff7f0e),
    ("ring",       "u_ring",     0x9467bd),
    ("crossing",   "u_crossing", 0x8c564b),
    ("control",    "u_control",  0xe377c2),
    ("other",      "",           0xb0b0b0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
numbers = {name: index + 1 for index, (name, _, _) in enumerate(groups)}
numbers["outline"] = 100
layers = {name: layout.layer(number, 0) for name, number in numbers.items()}
outline = layers["outline"]
top.shapes(outline).insert(db.DBox(*die))

for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    x, y = int(x) / units, int(y) / units
    clean = name.replace("\\", "")
    if master.startswith("fake"):
        group = "macro"
    else:
        group = next(label for label, prefix, _ in groups[1:] if clean.startswith(prefix))
    top.shapes(layers[group]).insert(db.DBox(x, y, x + width, y + height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, _, colour in groups + [("outline", None, 0x000000)]:
    node = lay.LayerPropertiesNode()
    node.source = f"{numbers[name]}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if name != "outline" else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 620)
