#!/usr/bin/env bash
# ============================================================================
# four_state_negative.sh : the four-state check fails on broken netlists
# ============================================================================
# Usage: tests/checks/four_state_negative.sh [NETLIST]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/synth/wicker_tge.v}
out=${FOUR_STATE_NEGATIVE_DIR:-$root/build/checks/four_state_negative}
check=four_state
source "$root/tests/checks/negative_lib.sh"

cd "$root"
[ -f "$netlist" ] || { echo "missing netlist $netlist"; exit 1; }

# desc_valid from a flop without reset, which holds its X for ever
python3 - "$netlist" "$out/unreset_valid.v" <<'EOF'
import re
import sys

netlist, broken = sys.argv[1:]
text = open(netlist).read()
text, count = re.subn(r"\.(\w+)\(\s*desc_valid\s*\)", r".\1(desc_valid_cut)", text)
if count != 1:
    sys.exit(f"desc_valid has {count} pin connections, 1 expected")
flop = "DFFHQNx1_ASAP7_75t_L" if "DFFHQNx1_ASAP7_75t_L" in text else "SDFHx1_ASAP7_75t_L"
scan = ", .SE(1'b0), .SI(1'b0)" if flop.startswith("SDFH") else ""
block = (f"  wire desc_valid_unreset;\n"
         f"  {flop} desc_valid_unreset_reg (.CLK(clk), .D(desc_valid_unreset), .QN(desc_valid_unreset){scan});\n"
         f"  assign desc_valid = desc_valid_unreset;\n")
position = text.rindex("endmodule")
open(broken, "w").write(text[:position] + block + text[position:])
EOF
expect unreset_valid "desc_valid is X or Z" "$out/unreset_valid.v"

expect missing_netlist "missing netlist" "$out/none.v"

totals
