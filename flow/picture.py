# ============================================================================
# picture.py : placement picture coloured by unit and cell kind
# ============================================================================
# Usage: $PYTHON_EXE flow/picture.py DEF LEF... PNG

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, *lef_files, png = sys.argv[1:]

# ----------------------------------------------------------------------------
# Cell sizes and placement
# ----------------------------------------------------------------------------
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
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Cells that the layout flow adds are told by master or by the name that the
# tool gives them, and the rest by the unit's instance name.
kinds = [
    ("Fill",                    r"^(FILLER|DECAP)",                              None,                          0xececec),
    ("Taps and end caps",       r"^TAPCELL",                                     r"^(TAP_|PHY_EDGE_ROW)",       0x7f7f7f),
    ("Clock buffers and gates", r"^ICG",                                         r"^(clkbuf|clkload|delaybuf)", 0x17becf),
    ("Hold buffers",            None,                                            r"^hold\d",                    0xbcbd22),
    ("Repair buffers",          None,                                            r"^(place|rebuffer|wire|split|clone|load_slew|max_length)\d*$", 0xdbdb8d),
    ("Port buffers",            None,                                            r"^(scan_)?(input|output)\d+$", 0x393b79),
    ("Scan-enable buffers",     None,                                            r"^scan_enable_",              0xad494a),
    ("Tie cells",               r"^TIE",                                         None,                          0x000000),
]

unit_groups = [
    ("u_heap",               ["u_heap"],                                                       0xd62728),
    ("u_event",              ["u_event"],                                                      0x1f77b4),
    ("u_output",             ["u_output"],                                                     0x2ca02c),
    ("u_control",            ["u_control"],                                                    0xe377c2),
    ("u_ring",               ["u_ring"],                                                       0x9467bd),
    ("u_crossing",           ["u_crossing"],                                                   0x8c564b),
    ("u_pbus",               ["u_pbus"],                                                       0xff7f0e),
    ("Reset synchronizers",  ["u_core_reset", "u_core_reset_in_ring", "u_ring_reset", "u_ring_reset_in_core"], 0x8c6d31),
]

# Logic of a netlist that was flattened before mapping has no unit name.
unnamed = ("Logic without unit name", 0xc7c7c7)
other = ("Other", 0xf7b6d2)
macro_colours = [0x252525, 0x636363, 0x843c39, 0x7b4173, 0x00441b, 0x3f007d, 0x005a5a, 0x8c2d04]


def macro_label(name):
    # u_event.g_table[0].u_table.g_256x64.u_macro gives u_event.g_table[0]
    return ".".join(name.split(".")[:2])


def group_of(name, master):
    if master.startswith("fake"):
        return macro_label(name)
    for label, master_pattern, name_pattern, _ in kinds:
        if (master_pattern and re.search(master_pattern, master)) or (name_pattern and re.search(name_pattern, name)):
            return label
    first = name.split(".")[0]
    for label, prefixes, _ in unit_groups:
        if first in prefixes:
            return label
    if re.fullmatch(r"_\d+_", name):
        return unnamed[0]
    return other[0]


boxes = {}
for name, master, x, y, orientation in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / units, int(y) / units
    boxes.setdefault(group_of(name.replace("\\", ""), master), []).append(db.DBox(x, y, x + width, y + height))

# Legend order: units, then kinds, then macros
colours = {}
for label, _, colour in unit_groups:
    colours[label] = colour
colours[unnamed[0]] = unnamed[1]
for label, _, _, colour in kinds:
    colours[label] = colour
colours[other[0]] = other[1]
macros = sorted(label for label in boxes if label not in colours)
for index, label in enumerate(macros):
    colours[label] = macro_colours[index % len(macro_colours)]
order = [label for label in colours if label in boxes]

# ----------------------------------------------------------------------------
# Layout and legend
# ----------------------------------------------------------------------------
# Fill goes first so that every other layer is drawn over it.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
drawing = sorted(order, key=lambda label: label != "Fill")
numbers = {label: index + 1 for index, label in enumerate(drawing)}
for label in drawing:
    shapes = top.shapes(layout.layer(numbers[label], 0))
    for box in boxes[label]:
        shapes.insert(box)

outline = layout.layer(200, 0)
top.shapes(outline).insert(db.DBox(*die))

# Legend to the right of the die, one row per group with its cell count
legend_text = layout.layer(201, 0)
row = (die[3] - die[1]) / 30
left = die[2] + row
for index, label in enumerate(order):
    y = die[3] - (index + 1) * row * 1.2
    top.shapes(layout.layer(numbers[label], 0)).insert(db.DBox(left, y, left + row, y + row * 0.8))
    caption = f"{label} ({len(boxes[label]):,})"
    top.shapes(legend_text).insert(db.DText(caption, db.DTrans(db.DVector(left + row * 1.5, y + row * 0.4))))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("default-text-size", f"{row * 0.6}")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for label in drawing:
    node = lay.LayerPropertiesNode()
    node.source = f"{numbers[label]}/0@1"
    node.fill_color = colours[label]
    node.frame_color = colours[label]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for number in (200, 201):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = 0x000000
    node.frame_color = 0x000000
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(die[0] - row, die[1] - row, die[2] + (die[2] - die[0]) * 0.42, die[3] + row))
view.save_image(png, 1400, 700)

for label in order:
    print(f"{label:32s} {len(boxes[label]):8,d}")
