# ============================================================================
# trace.py : scan chains traced through a gate-level netlist
# ============================================================================
# Usage: python3 checks/scan_shift/trace.py NETLIST CELLS_JSON OUT REPORT MODEL...
# REPORT may be "-" when the flow has written no chain report.

import json
import os
import re
import sys

netlist, cells_json, out, report, *macro_models = sys.argv[1:]
top = "wicker_tge"
chain_count = 16
depth_limit = 8192


class TraceError(Exception):
    pass


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Boolean functions of Liberty
# ----------------------------------------------------------------------------
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() == "+":
            take()
            value |= both()
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", ")"):
            if peek() == "*":
                take()
            value &= exclusive()
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value ^= unary()
        return value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        token = take()
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    return either()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", text)

    position = 0
    ports = {}
    instances = {}
    aliases = {}
    found = False
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1]
        if "endmodule" not in tokens[position:]:
            raise TraceError(f"module {net_name(name)} has no endmodule")
        end = tokens.index("endmodule", position)
        if net_name(name) != top:
            position = end + 1
            continue
        found = True
        body = tokens[position:end]
        break
    if not found:
        fail(f"no module {top} in {path}")

    def statements(sequence):
        start = 0
        for index, token in enumerate(sequence):
            if token == ";":
                yield sequence[start:index]
                start = index + 1

    def reference(sequence):
        # A single bit: name, name[n], or a constant. Anything else is None.
        if len(sequence) == 1:
            return net_name(sequence[0])
        if len(sequence) == 4 and sequence[1] == "[" and sequence[3] == "]":
            return f"{net_name(sequence[0])}[{sequence[2]}]"
        return None

    header = True
    for statement in statements(body):
        if header:
            header = False
            continue
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                width = (msb, lsb)
                rest = rest[close + 1:]
            for item in rest:
                if item == ",":
                    continue
                base = net_name(item)
                if width is None:
                    ports[base] = keyword
                else:
                    step = 1 if width[0] >= width[1] else -1
                    for bit in range(width[1], width[0] + step, step):
                        ports[f"{base}[{bit}]"] = keyword
        elif keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            equals = statement.index("=")
            left, right = reference(statement[1:equals]), reference(statement[equals + 1:])
            if left is None or right is None:
                raise TraceError(f"cannot read assign {' '.join(statement)}")
            aliases[left] = right
        else:
            cell = keyword
            index = 1
            if statement[index] == "#":
                depth = 0
                while True:
                    index += 1
                    depth += {"(": 1, ")": -1}.get(statement[index], 0)
                    if depth == 0:
                        break
                index += 1
            instance = net_name(statement[index])
            index += 1
            if statement[index] != "(" or statement[-1] != ")":
                raise TraceError(f"cannot read instance {instance}")
            pins = {}
            inner = statement[index + 1:-1]
            cursor = 0
            while cursor < len(inner):
                if inner[cursor] == ",":
                    cursor += 1
                    continue
                if inner[cursor] != "." or inner[cursor + 2] != "(":
                    raise TraceError(f"instance {instance} has no named connection at {inner[cursor]}")
                pin = inner[cursor + 1]
                depth = 0
                stop = cursor + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(inner[stop], 0)
                    if depth == 0:
                        break
                    stop += 1
                pins[pin] = reference(inner[cursor + 3:stop]) if stop > cursor + 3 else None
                cursor = stop + 1
            instances[instance] = (cell, pins)
    return ports, instances, aliases


try:
    ports, instances, aliases = read_netlist(netlist)
except (TraceError, ValueError, IndexError) as error:
    fail(f"parse error in {netlist}: {error}")

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
library = json.load(open(cells_json))
for path in macro_models:
    for name, body in re.findall(r"(?ms)^module\s+(\w+)\s*\((.*?)^endmodule", open(path).read()):
        directions = {}
        for direction, names in re.findall(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([^;]*);", body):
            for item in names.split(","):
                if item.strip():
                    directions[item.strip()] = direction
        library.setdefault(name, {"pins": directions, "functions": {}, "state": {}})


def kind_of(cell):
    entry = library.get(cell)
    if entry is None:
        raise TraceError(f"no model for cell {cell}")
    if entry.get("kind"):
        return entry["kind"]
    inputs = [pin for pin, direction in entry["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in entry["pins"].items() if direction == "output"]
    state = entry["state"]
    kind = "other"
    if not state and len(inputs) == 1 and len(outputs) == 1 and outputs[0] in entry["functions"]:
        function = entry["functions"][outputs[0]]
        table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
        kind = {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table), "other")
    elif state.get("kind") == "ff":
        kind = "scan" if {"SI", "SE"} <= set(inputs) else "flop"
    elif "clock_gate" in entry:
        kind = "gate"
    entry["kind"] = kind
    return kind


def output_after_shift(cell, pin, bit):
    # Value on a flop output after a shift edge with SE high and SI = bit.
    entry = library[cell]
    variables = [name.strip() for name in entry["state"]["variables"].split(",")]
    values = {name: 0 for name in entry["pins"]}
    values.update(SE=1, SI=bit)
    state = evaluate(entry["state"]["next_state"], values)
    values[variables[0]] = state
    values[variables[1]] = 1 - state
    return evaluate(entry["functions"][pin], values)


# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------
drivers = {}
for instance, (cell, pins) in instances.items():
    if cell not in library:
        fail(f"no model for cell {cell}")
    directions = library[cell]["pins"]
    for pin, net in pins.items():
        if net is not None and directions.get(pin) == "output":
            drivers[net] = (instance, pin)


def resolve(net):
    seen = set()
    while net in aliases:
        if net in seen:
            raise TraceError(f"assign loop at {net}")
        seen.add(net)
        net = aliases[net]
    return net


def driver(net):
    net = resolve(net)
    if ports.get(net) == "input":
        return ("port", net)
    if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
        return ("constant", net)
    if net not in drivers:
        return ("undriven", net)
    return drivers[net]


def clock_source(instance):
    # Follows a clock pin back through the tree and the clock gates to a port.
    cell, pins = instances[instance]
    net = pins.get("CLK")
    for _ in range(256):
        if net is None:
            return "unconnected"
        source, pin = driver(net)
        if source == "port":
            return pin
        if source in ("constant", "undriven"):
            return source
        cell, pins = instances[source]
        kind = kind_of(cell)
        if kind in ("buffer", "inverter"):
            net = next(value for name, value in pins.items() if library[cell]["pins"].get(name) == "input")
        elif kind == "gate":
            net = pins.get("CLK")
        else:
            return f"{source}/{pin}"
    return "too deep"


# ----------------------------------------------------------------------------
# Chains, traced back from each scan output
# ----------------------------------------------------------------------------
chains = []
on_chain = {}
try:
    for chain in range(chain_count):
        output = f"scan_out[{chain}]"
        expected_input = f"scan_in[{chain}]"
        if ports.get(output) != "output" or ports.get(expected_input) != "input":
            raise TraceError(f"no port {output} or {expected_input}")
        flops = []
        inverting = 0
        net = output
        while True:
            source, pin = driver(net)
            if source == "port":
                if pin != expected_input:
                    raise TraceError(f"chain {chain} starts at port {pin}, not {expected_input}")
                break
            if source in ("constant", "undriven"):
                raise TraceError(f"chain {chain} reaches an {source} net {pin} before {expected_input}")
            cell, pins = instances[source]
            kind = kind_of(cell)
            if kind in ("buffer", "inverter"):
                inverting ^= kind == "inverter"
                net = next(value for name, value in pins.items() if library[cell]["pins"].get(name) == "input")
                continue
            if kind != "scan":
                raise TraceError(f"chain {chain} passes through {source} ({cell}) pin {pin}")
            if on_chain.get(source) == chain:
                raise TraceError(f"chain {chain} loops at flop {source}")
            if source in on_chain:
                raise TraceError(f"flop {source} is on chains {on_chain[source]} and {chain}")
            on_chain[source] = chain
            high, low = output_after_shift(cell, pin, 1), output_after_shift(cell, pin, 0)
            if high == low:
                raise TraceError(f"{cell} pin {pin} does not follow SI")
            inverting ^= high == 0
            flops.append(source)
            net = pins.get("SI")
            if net is None:
                raise TraceError(f"flop {source} has no SI connection")
        flops.reverse()
        if not flops:
            raise TraceError(f"chain {chain} has no flop")
        if len(flops) >= depth_limit:
            raise TraceError(f"chain {chain} is longer than the testbench holds ({depth_limit})")
        clocks = sorted({clock_source(flop) for flop in flops})
        if len(clocks) != 1:
            raise TraceError(f"chain {chain} mixes clocks {', '.join(clocks)}")
        if clocks[0] not in ("clk", "ring_clk"):
            raise TraceError(f"chain {chain} is clocked from {clocks[0]}")
        chains.append({"chain": chain, "clock": clocks[0], "length": len(flops),
                       "invert": inverting, "first": flops[0], "last": flops[-1]})

    # Every scan flop must be on a chain, and every other flop must be
    # one with an asynchronous reset.
    off_chain = []
    for instance, (cell, pins) in sorted(instances.items()):
        kind = kind_of(cell)
        if kind == "scan" and instance not in on_chain:
            raise TraceError(f"scan flop {instance} is on no chain")
        if kind == "flop":
            state = library[cell]["state"]
            if "clear" not in state and "preset" not in state:
                raise TraceError(f"flop {instance} ({cell}) has no scan input and no asynchronous reset")
            off_chain.append(instance)
except TraceError as error:
    fail(str(error))

# ----------------------------------------------------------------------------
# Flow report
# ----------------------------------------------------------------------------
compared = "no report"
if report != "-":
    if not os.path.isfile(report):
        fail(f"missing chain report {report}")
    columns = {"chain": 0, "clock": 1, "length": 2, "first": 3, "last": 4}
    rows = {}
    for line in open(report):
        fields = line.split()
        if not fields:
            continue
        names = [field.lower() for field in fields]
        if "length" in names and "chain" in names:
            columns = {key: names.index(key) for key in ("chain", "clock", "length", "first", "last") if key in names}
            continue
        if not fields[0].isdigit():
            continue
        try:
            row = {key: fields[index] for key, index in columns.items()}
            row["length"] = int(row["length"])
        except (IndexError, KeyError, ValueError):
            fail(f"parse error in {report}: {line.strip()}")
        rows[int(row["chain"])] = row
    if sorted(rows) != list(range(chain_count)):
        fail(f"parse error in {report}: {len(rows)} chains listed, {chain_count} expected")
    for traced in chains:
        listed = rows[traced["chain"]]
        for key in ("length", "clock", "first", "last"):
            if key in listed and str(listed[key]).replace("\\", "") != str(traced[key]).replace("\\", ""):
                fail(f"chain {traced['chain']} {key} is {traced[key]} in the netlist and {listed[key]} in {report}")
    compared = "matches report"

# ----------------------------------------------------------------------------
# Testbench includes and summary
# ----------------------------------------------------------------------------
os.makedirs(out, exist_ok=True)
with open(os.path.join(out, "chains.vh"), "w") as include:
    lengths = ", ".join(f"16'd{chain['length']}" for chain in reversed(chains))
    inverts = "".join(str(int(chain["invert"])) for chain in reversed(chains))
    rings = "".join(str(int(chain["clock"] == "ring_clk")) for chain in reversed(chains))
    include.write(f"localparam [{chain_count * 16 - 1}:0] LENGTH = {{{lengths}}};\n")
    include.write(f"localparam [{chain_count - 1}:0] INVERT = {chain_count}'b{inverts};\n")
    include.write(f"localparam [{chain_count - 1}:0] ON_RING = {chain_count}'b{rings};\n")
    include.write(f"localparam integer DEPTH = {depth_limit};\n")

# Bus ports are bound whole, and ports that synthesis split into escaped
# single bits are bound bit by bit.
buses = set(re.findall(r"(?m)^\s*(?:input|output|inout)\s*\[[^\]]*\]\s*(\w+)\s*;", open(netlist).read()))
driven = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "rst_n", "ring_rst_n": "ring_rst_n", "scan_en": "scan_en"}
connections = []
bound = set()
for port, direction in ports.items():
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    base = match.group(1) if match else port
    if base in buses:
        if base in bound:
            continue
        bound.add(base)
        if base in ("scan_in", "scan_out"):
            connections.append(f".{base}({base})")
        elif direction == "input":
            connections.append(f".{base}('0)")
        continue
    escaped = f"\\{port} " if match else port
    if base in ("scan_in", "scan_out"):
        connections.append(f".{escaped}({base}[{match.group(2)}])")
    elif port in driven:
        connections.append(f".{escaped}({driven[port]})")
    elif direction == "input":
        connections.append(f".{escaped}(1'b0)")
with open(os.path.join(out, "dut.vh"), "w") as include:
    include.write(f"{top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

with open(os.path.join(out, "chains.txt"), "w") as summary:
    for chain in chains:
        summary.write(f"{chain['chain']} {chain['clock']} {chain['length']} {int(chain['invert'])} "
                      f"{chain['first']} {chain['last']}\n")

print(f"scan_shift: {len(chains)} chains, {len(on_chain)} scan flops, "
      f"{len(off_chain)} flops off the chains (asynchronous reset), {compared}")
