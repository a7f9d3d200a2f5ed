# ============================================================================
# stream.py : GDS from the final DEF and the cells' layouts
# ============================================================================

import os
import re
import sys
import tempfile

import klayout.db as db

technology_file, def_file, gds_file = sys.argv[1:4]
lef_files = [name for name in sys.argv[4:] if name.endswith(".lef")]
cell_gds_files = [name for name in sys.argv[4:] if name.endswith(".gds")]


# ----------------------------------------------------------------------------
# Via layers
# ----------------------------------------------------------------------------
def read_lef_vias(names):
    routing = set()
    vias = {}
    for name in names:
        block = None
        for line in open(name):
            words = line.split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE") and len(words) > 1 and words[-1] != ";":
                    block = (words[0], words[1])
                    if words[0] == "VIA":
                        vias[words[1]] = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == block[1]:
                block = None
            elif block[0] == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                routing.add(block[1])
            elif block[0] == "VIA" and words[0] == "LAYER":
                vias[block[1]].append(words[1])
    return routing, vias


def read_def_vias(text, vias):
    start = text.find("\nVIAS ")
    if start < 0:
        return
    end = text.index("\nEND VIAS", start)
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = []
        for index, word in enumerate(words[:-1]):
            if word == "+" and words[index + 1] == "LAYERS":
                layers += words[index + 2:index + 5]
            elif word == "+" and words[index + 1] in ("RECT", "POLYGON"):
                layers.append(words[index + 2])
        vias[words[1]] = layers


# ----------------------------------------------------------------------------
# Routed wires, one path a segment
# ----------------------------------------------------------------------------
# KLayout joins a routed path whose first or last segment is shorter than
# its extension, and the joined path loses the extension that OpenDB gives
# the segment before it. A wire ending in a 3 nm step onto a macro pin then
# comes out 6 nm short. Each segment is therefore written as a path of its
# own, with the extensions of its two points, as OpenDB draws it.
def split_path(words, vias):
    layer = words[0]
    index = 1
    modifiers = []
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE"):
        modifiers += words[index:index + (2 if words[index] == "TAPERRULE" else 1)]
        index += 2 if words[index] == "TAPERRULE" else 1

    pieces = []
    point = None
    joined = False
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else values[0]
            y = point[1] if values[1] == "*" else values[1]
            new = (x, y, values[2] if len(values) > 2 else None)
            if point is not None and joined:
                pieces.append((layer, [point, new], None))
            point = new
            joined = True
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            pieces.append((layer, [point], " ".join(words[index:close + 1])))
            index = close + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            point = (point[0] if values[0] == "*" else values[0], point[1] if values[1] == "*" else values[1], None)
            joined = False
            index = close + 1
        elif word in vias:
            pieces.append((layer, [point], word))
            others = [name for name in vias[word] if name != layer]
            if len(others) != 1:
                return None
            layer = others[0]
            point = (point[0], point[1], None)
            index += 1
        else:
            return None
    if not pieces and point is not None:
        pieces.append((layer, [point], None))

    text = []
    for piece_layer, points, tail in pieces:
        coordinates = " ".join("( %s %s )" % (x, y) if ext is None else "( %s %s %s )" % (x, y, ext) for x, y, ext in points)
        text.append(" ".join([piece_layer] + modifiers + [coordinates] + ([tail] if tail else [])))
    return text


def split_routes(text, vias):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    kept = 0
    statements = []
    for statement in text[start:end].split(";"):
        words = statement.split()
        out = []
        index = 0
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
                stop = index + 2
                while stop < len(words) and words[stop] != "+":
                    stop += 1
                paths = []
                current = []
                for word in words[index + 2:stop]:
                    if word == "NEW":
                        paths.append(current)
                        current = []
                    else:
                        current.append(word)
                paths.append(current)
                split = []
                for path in paths:
                    pieces = split_path(path, vias)
                    if pieces is None:
                        kept += 1
                        split.append(" ".join(path))
                    else:
                        split += pieces
                out.append("+ " + words[index + 1] + " " + "\n      NEW ".join(split))
                index = stop
            else:
                out.append(words[index])
                index += 1
        statements.append(" ".join(out))
    return text[:start] + "\n" + " ;\n".join(statements) + text[end:], kept


routing_layers, via_definitions = read_lef_vias(lef_files)
def_text = open(def_file).read()
read_def_vias(def_text, via_definitions)
metals_of_via = {name: [layer for layer in layers if layer in routing_layers] for name, layers in via_definitions.items()}
def_text, kept_whole = split_routes(def_text, metals_of_via)
if kept_whole:
    sys.exit(f"stream.py: {kept_whole} routed paths have syntax that the segment split does not handle")

# ----------------------------------------------------------------------------
# Layout from the DEF
# ----------------------------------------------------------------------------
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
with tempfile.TemporaryDirectory() as folder:
    split_def = os.path.join(folder, os.path.basename(def_file))
    with open(split_def, "w") as output:
        output.write(def_text)
    layout.read(split_def, options)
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
