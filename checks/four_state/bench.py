# ============================================================================
# bench.py : testbench includes taken from the netlist
# ============================================================================
# Usage: python3 checks/four_state/bench.py NETLIST CELLS_JSON OUT

import json
import os
import re
import sys

netlist, cells_json, out = sys.argv[1:]
top = "wicker_tge"


def fail(message):
    print(f"four_state: FAIL {message}")
    sys.exit(1)


text = open(netlist).read()
module = re.search(rf"(?ms)^module\s+\\?{top}\s*\(.*?^endmodule", text)
if module is None:
    fail(f"no module {top} in {netlist}")
body = module.group(0)

# ----------------------------------------------------------------------------
# Port connections
# ----------------------------------------------------------------------------
# Bit-blasted ports (\desc_data[3] ) go to the bit of the bench's bus.
connections = []
for width, names in re.findall(r"(?m)^\s*(?:input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
    for name in names.split(","):
        name = name.strip()
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if bit:
            connections.append(f".{name} ({bit.group(1)}[{bit.group(2)}])")
        elif name:
            connections.append(f".{name}({name})")
with open(os.path.join(out, "dut.vh"), "w") as include:
    include.write(f"{top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

# ----------------------------------------------------------------------------
# word_toggle flop
# ----------------------------------------------------------------------------
flops = re.findall(r"(?m)^\s*(\w+)\s+(\\\S*word_toggle_reg)\s*\(", body)
if len(flops) != 1:
    fail(f"{len(flops)} word_toggle flops in {netlist}, 1 expected")
cell, instance = flops[0]
state = json.load(open(cells_json)).get(cell, {})
if state.get("state", {}).get("variables") != "IQN,IQNN" or state.get("functions", {}).get("QN") != "IQN":
    fail(f"word_toggle is a {cell}, which the bench cannot preset")
with open(os.path.join(out, "preset.vh"), "w") as include:
    include.write(f"dut.{instance} .IQN = !word_toggle_start[0];\n")

print(f"four_state: {len(connections)} ports, word_toggle in {cell}")
