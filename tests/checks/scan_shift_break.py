# ============================================================================
# scan_shift_break.py : broken copies of a stitched netlist
# ============================================================================
# Usage: python3 tests/checks/scan_shift_break.py MODE NETLIST OUT
# MODE: skip (a flop dropped from its chain), shift_off (one flop loads a
# constant instead of shifting) or scan_enable_open (one SE left floating).

import re
import sys

mode, netlist, out = sys.argv[1:]
text = open(netlist).read()

pattern = re.compile(r"(?ms)^\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);")
flops = []
for match in pattern.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(2)))
    flops.append((match, match.group(1).strip(), {pin: net.strip() for pin, net in pins.items()}))
by_output = {flop[2].get("QN"): flop for flop in flops}
by_input = {flop[2].get("SI"): flop for flop in flops}

# A flop in the middle of a chain, with a flop on each side and no buffers
for match, name, pins in flops:
    following = by_input.get(pins.get("QN"))
    if pins.get("SI") in by_output and following:
        break
else:
    print("no flop with scan flops on both sides")
    sys.exit(1)


def escaped(net):
    return net + " " if net.startswith("\\") else net


def reconnect(instance_match, pin, net):
    body = instance_match.group(0)
    edited, count = re.subn(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]*)\s*\)", f".{pin}({escaped(net)})", body)
    if count != 1:
        print(f"no single {pin} pin in {instance_match.group(1).strip()}")
        sys.exit(1)
    return body, edited


if mode == "skip":
    old, new = reconnect(following[0], "SI", pins["SI"])
    edits = [(old, new)]
elif mode == "shift_off":
    old, new = reconnect(match, "SE", "1'b0")
    new = re.sub(r"\.D\(\s*(\\\S+\s|[^()\s]*)\s*\)", ".D(1'b0)", new)
    edits = [(old, new)]
elif mode == "scan_enable_open":
    old, new = reconnect(match, "SE", "scan_enable_open")
    edits = [(old, new)]
else:
    print(f"unknown mode {mode}")
    sys.exit(1)

for old, new in edits:
    text = text.replace(old, new, 1)
open(out, "w").write(text)
print(name.lstrip("\\"))
