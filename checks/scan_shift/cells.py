# ============================================================================
# cells.py : kit cell simulation models from Liberty
# ============================================================================
# Usage: python3 checks/scan_shift/cells.py OUT NETLIST...

import glob
import gzip
import json
import os
import re
import sys

out, *netlists = sys.argv[1:]
os.makedirs(out, exist_ok=True)


def fail(message):
    print(f"cells: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cells in use and their Liberty files
# ----------------------------------------------------------------------------
flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
used = set()
pinless = set()
for netlist in netlists:
    if not os.path.isfile(netlist):
        fail(f"missing netlist {netlist}")
    text = open(netlist).read()
    used |= set(re.findall(r"(?m)^\s*(\w+_ASAP7_75t_(?:SRAM|SL|L|R))\s", text))
    pinless |= set(re.findall(r"(?m)^\s*([A-Za-z]\w*)\s+\S+\s*\(\s*\)\s*;", text))
if not used:
    fail("no ASAP7 cells in " + " ".join(netlists))

kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
libraries = []
for suffix in sorted({name.rsplit("_", 1)[1] for name in used}):
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        found = sorted(glob.glob(f"{kit}/asap7sc7p5t_{group}_{flavours[suffix]}_SS_nldm_*.lib*"))
        if not found:
            fail(f"no {group} {flavours[suffix]} Liberty in {kit}")
        libraries.append(found[0])

# ----------------------------------------------------------------------------
# Pins, functions and state groups
# ----------------------------------------------------------------------------
# A light reader that keeps only what the models need from each cell.
cells = {}
for library in libraries:
    opener = gzip.open if library.endswith(".gz") else open
    with opener(library, "rt") as source:
        text = re.sub(r"\\\n", " ", source.read())
    depth = 0
    cell = pin = None
    for line in text.splitlines():
        stripped = line.strip()
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            if kind == "cell" and depth == 1:
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "state": {}})
            elif cell is not None and depth == 2 and kind == "pin":
                pin = name
            elif cell is not None and depth == 2 and kind in ("ff", "latch", "statetable"):
                cell["state"]["kind"] = kind
                cell["state"]["variables"] = re.sub(r'[" ]', "", name)
                table = re.search(r'table\s*:\s*"([^"]*)"', stripped)
                if table:
                    cell["state"]["table"] = " ".join(table.group(1).replace(",", " , ").split())
        elif cell is not None:
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;\s*(\}\s*)?$", stripped)
            if attribute:
                key, value = attribute.group(1), attribute.group(2).strip('"')
                if depth == 3 and pin is not None and key == "direction":
                    cell["pins"][pin] = value
                elif depth == 3 and pin is not None and key in ("function", "state_function"):
                    cell["functions"][pin] = value
                elif depth == 3 and pin is None and "kind" in cell["state"]:
                    cell["state"][key] = value
                elif depth == 2 and key == "clock_gating_integrated_cell":
                    cell["clock_gate"] = value
        depth += stripped.count("{") - stripped.count("}")
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
def verilog(expression):
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return " ".join(expression.split())


gate_table = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"


def model(name, cell):
    inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
    outputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "output")
    state = cell["state"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if "clock_gate" in cell:
        # Yosys and this reader take no statetable, so the latch is written
        # here and held against the table of each cell.
        if cell["clock_gate"] != "latch_posedge_precontrol" or state.get("variables") != "CLKENASE,IQ" \
                or state.get("table") != gate_table \
                or cell["functions"].get("GCLK", "").replace(" ", "") != "CLK&IQ":
            fail(f"{name} in Liberty differs from the hand model of the clock gate")
        lines += ["  reg IQ;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK) IQ = ENA | SE;",
                  "  assign GCLK = CLK & IQ;"]
    elif state.get("kind") == "ff":
        if state.get("clocked_on") != "CLK":
            fail(f"{name} is clocked on {state.get('clocked_on')}, which has no model")
        variable, complement = state["variables"].split(",")
        lines += [f"  reg {variable};", f"  wire {complement} = ~{variable};"]
        events = ["posedge CLK"]
        branches = []
        if "clear" in state and "preset" in state:
            both = {"L": "1'b0", "H": "1'b1"}.get(state.get("clear_preset_var1"))
            if both is None:
                fail(f"{name} has clear_preset_var1 {state.get('clear_preset_var1')}, which has no model")
            branches.append(f"if (clear && preset) {variable} <= {both};")
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in state:
                lines.append(f"  wire {key} = {verilog(state[key])};")
                events.append(f"posedge {key}")
                branches.append(f"if ({key}) {variable} <= {value};")
        branches.append(f"{variable} <= {verilog(state['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))
    elif state:
        fail(f"{name} has a {state.get('kind')} group, which has no model")

    for pin in outputs:
        if pin not in cell["functions"]:
            fail(f"{name} has no function on {pin}")
        if "clock_gate" not in cell:
            lines.append(f"  assign {pin} = {verilog(cell['functions'][pin])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Tap, fill and decap cells have no Liberty view and no pins.
text = ["`timescale 1ps/1ps\n"]
for name in sorted(pinless - set(cells)):
    text.append(f"module {name} ();\nendmodule\n")
used -= pinless - set(cells)

for name in sorted(used):
    if name not in cells:
        fail(f"no Liberty view of {name}")
    text.append(model(name, cells[name]))

with open(os.path.join(out, "cells.v"), "w") as models:
    models.write("\n".join(text))
with open(os.path.join(out, "cells.json"), "w") as summary:
    listed = {name: cells[name] for name in used}
    listed.update({name: {"pins": {}, "functions": {}, "state": {}} for name in pinless - set(cells)})
    json.dump(listed, summary, indent=1, sort_keys=True)

print(f"cells: {len(used)} models from {len(libraries)} Liberty files")
