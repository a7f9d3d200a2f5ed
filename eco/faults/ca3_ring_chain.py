# ============================================================================
# ca3_ring_chain.py : a Change A flop moved into the ring_clk chain
# ============================================================================
# Deliberate test bug for the faults check (Wicker-TGE Design Review, CA-3).
# The flop u_crossing.gap_saturated_reg leaves its clk chain and is spliced
# ahead of a ring_clk flop of chain 15, in place.
# Usage: python3 eco/faults/ca3_ring_chain.py NETLIST

import re
import sys

netlist = sys.argv[1]
text = open(netlist).read()

pattern = re.compile(r"(?ms)^\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);")
flops = {}
for match in pattern.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(2)))
    pins = {pin: net.strip() for pin, net in pins.items()}
    pins["instance"] = match.group(1).strip()
    flops[pins["instance"].lstrip("\\")] = pins
by_input = {pins.get("SI"): name for name, pins in flops.items()}
by_output = {pins.get("QN"): name for name, pins in flops.items()}

moved = r"u_crossing.gap_saturated_reg"
if moved not in flops:
    print(f"no flop {moved}")
    sys.exit(1)

# A ring flop of chain 15 with a scan input from the chain
for name, pins in flops.items():
    if name.startswith("u_ring.") and not pins.get("SI", "scan_in").startswith(("scan_in", "1'b")):
        target = name
        break
else:
    print("no ring flop with a scan input from its chain")
    sys.exit(1)

following = by_input.get(flops[moved]["QN"])
if following is None:
    print(f"the scan output of {moved} drives no flop directly")
    sys.exit(1)


def escaped(net):
    return net + " " if net.startswith("\\") else net


def reconnect(text, instance, pin, net):
    raw = flops[instance]["instance"]
    body = re.search(rf"(?ms)^\s*SDFH\w+\s+{re.escape(raw)}\s*\((.*?)\);", text)
    edited, count = re.subn(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: f".{pin}({escaped(net)})", body.group(0))
    if count != 1:
        print(f"no single {pin} pin in {instance}")
        sys.exit(1)
    return text.replace(body.group(0), edited, 1)


text = reconnect(text, following, "SI", flops[moved]["SI"])
text = reconnect(text, moved, "SI", flops[target]["SI"])
text = reconnect(text, target, "SI", flops[moved]["QN"])
open(netlist, "w").write(text)
print(f"{moved} moved before {target}")
