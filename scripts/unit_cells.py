#!/usr/bin/env python3
# Cell counts by unit

import argparse
import collections
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
FLOP_CELL = re.compile(r"^(DFF|SDF|DLL|DHL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

FLOW_GROUPS = [
    (re.compile(r"_clone_\d+$"), "flow: clock gate clones"),
    (re.compile(r"^hold\d+$"), "flow: hold buffers"),
    (re.compile(r"^(clkbuf_|clknet_|delaybuf_|clock_split_|partition_(trunk|branch|pad|tree))"), "flow: clock tree buffers"),
    (re.compile(r"^(input|output)\d+$"), "flow: port buffers"),
    (re.compile(r"^memory_input_\d+$"), "flow: memory input buffers"),
    (re.compile(r"^(wire|split|rebuffer|gain|place|load_slew|max_cap|max_length|repair|clone)\d+$"), "flow: repair buffers"),
]

DECLARATIONS = {"wire", "input", "output", "inout", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "specify", "timescale"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+|\d+|\S")
HIERARCHY = re.compile(r"[./](?![^\[]*\])")


def fail(message):
    print(f"unit_cells: {message}", file=sys.stderr)
    sys.exit(1)


def tokens_of(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:].replace("\\[", "[").replace("\\]", "]")
        yield token


def split_top(items, separator=","):
    depth = 0
    part = []
    for item in items:
        if item in "({[":
            depth += 1
        elif item in ")}]":
            depth -= 1
        if item == separator and depth == 0:
            yield part
            part = []
        else:
            part.append(item)
    if part:
        yield part


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.ports = []
        self.instances = []


def parse_range(items):
    numbers = [int(item) for item in items if item.isdigit()]
    if len(numbers) == 2:
        return numbers[0], numbers[1]
    return None


def bits_of(expression, ranges):
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(bits_of(part, ranges))
        return bits
    if "'" in expression[0]:
        return [None]
    name = expression[0]
    if len(expression) == 4 and expression[1] == "[":
        return [f"{name}[{expression[2]}]"]
    if len(expression) == 6 and expression[1] == "[" and expression[3] == ":":
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    span = ranges.get(name)
    if span:
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return ["".join(expression)]


def parse_modules(text):
    modules = {}
    stream = list(tokens_of(text))
    position = 0
    module = None
    while position < len(stream):
        token = stream[position]
        if token == "module":
            module = Module(stream[position + 1])
            modules[module.name] = module
            end = stream.index(";", position)
            module.ports = [item for item in stream[position + 2:end] if item not in "(),"]
            position = end + 1
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue
        try:
            end = stream.index(";", position)
        except ValueError:
            end = len(stream)
        statement = stream[position:end]
        position = end + 1
        if module is None or not statement:
            continue
        if statement[0] in DECLARATIONS:
            if statement[0] in ("wire", "input", "output", "inout", "reg") and "[" in statement:
                opening = statement.index("[")
                closing = statement.index("]")
                span = parse_range(statement[opening + 1:closing])
                for name in statement[closing + 1:]:
                    if name not in (",",) and span:
                        module.ranges[name] = span
            continue
        master = statement[0]
        rest = statement[1:]
        if rest and rest[0] == "#":
            depth = 0
            for index, item in enumerate(rest[1:], 1):
                depth += item == "("
                depth -= item == ")"
                if depth == 0:
                    rest = rest[index + 1:]
                    break
        if len(rest) < 3 or rest[1] != "(":
            continue
        name = rest[0]
        connections = []
        for part in split_top(rest[2:-1]):
            if len(part) >= 3 and part[0] == ".":
                connections.append((part[1], part[3:-1]))
        module.instances.append((master, name, connections))
    return modules


def flatten(modules, root):
    cells = []

    def walk(module, prefix, port_nets):
        def net_bits(expression):
            bits = []
            for bit in bits_of(expression, module.ranges):
                if bit is None:
                    bits.append(None)
                elif bit in port_nets:
                    bits.append(port_nets[bit])
                else:
                    bits.append(prefix + bit)
            return bits

        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                mapping = {}
                for pin, expression in connections:
                    outer = net_bits(expression)
                    inner = bits_of([pin], child.ranges)
                    for inner_bit, outer_bit in zip(inner, outer):
                        if outer_bit is not None:
                            mapping[inner_bit] = outer_bit
                walk(child, prefix + name + ".", mapping)
                continue
            pins = [(pin, net_bits(expression)) for pin, expression in connections]
            cells.append((master, prefix + name, pins))

    walk(modules[root], "", {})
    return cells


def unit_of(name, depth):
    parts = HIERARCHY.split(name)
    if len(parts) < 2:
        return None
    return ".".join(parts[:-1][:depth])


def flow_group(name):
    first = HIERARCHY.split(name)[0]
    for pattern, group in FLOW_GROUPS:
        if pattern.search(name if group.endswith("clones") else first):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat gate-level netlist by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    arguments = parser.parse_args()

    print(f"reading {arguments.netlist}", file=sys.stderr)
    try:
        with open(arguments.netlist, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error.strerror}")

    modules = parse_modules(text)
    used = {master for module in modules.values() for master, _, _ in module.instances}
    roots = [name for name in modules if name not in used]
    if not roots:
        fail(f"{arguments.netlist}: no module, so no cell instance")
    if len(roots) > 1:
        fail(f"{arguments.netlist}: {len(roots)} top modules ({', '.join(roots[:4])}), expected one")
    cells = flatten(modules, roots[0])
    if not cells:
        fail(f"{arguments.netlist}: no cell instance in module {roots[0]}")
    print(f"module {roots[0]}: {len(cells)} instances", file=sys.stderr)

    # Drop physical-only cells
    physical = sum(1 for master, _, _ in cells if PHYSICAL_CELL.match(master))
    cells = [cell for cell in cells if not PHYSICAL_CELL.match(cell[0])]

    # Map drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    for index, (master, _, pins) in enumerate(cells):
        standard = STANDARD_CELL.search(master)
        for pin, bits in pins:
            for bit in bits:
                if bit is None:
                    continue
                if standard and pin in OUTPUT_PINS:
                    driver[bit] = index
                else:
                    loads[bit].append(index)

    # Name units from instance names, then from driven net names
    unit = [None] * len(cells)
    basis = ["name"] * len(cells)
    for index, (master, name, pins) in enumerate(cells):
        if flow_group(name) is None:
            unit[index] = unit_of(name, arguments.depth)
            if unit[index] is None and not STANDARD_CELL.search(master):
                unit[index] = name
            elif unit[index] is None and not re.match(r"^_\d+_", name):
                unit[index] = "(own logic)"
        if unit[index] is None:
            for pin, bits in pins:
                if pin in OUTPUT_PINS and STANDARD_CELL.search(master):
                    for bit in bits:
                        if bit and unit_of(bit, arguments.depth):
                            unit[index] = unit_of(bit, arguments.depth)
                            basis[index] = "net"

    # An unnamed cell (_12345_, or a flow buffer) takes the unit of the nearest named cells that it drives, by majority
    # at that distance, else of the cells that drive it; a cell reaching neither is unattributed.
    inputs = [[bit for pin, bits in pins for bit in bits if bit and driver.get(bit) != index]
              for index, (_, _, pins) in enumerate(cells)]
    frontier = [index for index in range(len(cells))
                if unit[index] and (STANDARD_CELL.search(cells[index][0]) or unit[index] != cells[index][1])]
    ties = 0
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for index in frontier:
            for bit in inputs[index]:
                source = driver.get(bit)
                if source is not None and unit[source] is None:
                    votes[source][unit[index]] += 1
        frontier = []
        for source, counter in votes.items():
            ranked = counter.most_common()
            ties += len(ranked) > 1 and ranked[0][1] == ranked[1][1]
            unit[source] = ranked[0][0]
            basis[source] = "fan-out"
            frontier.append(source)
    changed = True
    while changed:
        changed = False
        for index in range(len(cells)):
            if unit[index] is None:
                counter = collections.Counter(unit[driver[bit]] for bit in inputs[index]
                                              if bit in driver and unit[driver[bit]])
                if counter:
                    unit[index] = counter.most_common(1)[0][0]
                    basis[index] = "fan-in"
                    changed = True

    # Count by unit and by flow group
    rows = collections.defaultdict(collections.Counter)
    for index, (master, name, _) in enumerate(cells):
        group = flow_group(name)
        row = rows[group or unit[index] or "unattributed"]
        if not STANDARD_CELL.search(master):
            row["macros"] += 1
            continue
        row["cells"] += 1
        row["flops"] += bool(FLOP_CELL.match(master))
        row["clock gates"] += bool(CLOCK_GATE_CELL.match(master))
        if group is None and basis[index] != "name":
            row["unnamed"] += 1

    columns = ["cells", "flops", "clock gates", "macros", "unnamed"]
    units = sorted((key for key in rows if not key.startswith("flow:") and key != "unattributed"),
                   key=lambda key: -rows[key]["cells"])
    flows = sorted(key for key in rows if key.startswith("flow:"))
    order = units + (["unattributed"] if "unattributed" in rows else []) + flows
    width = max(len(key) for key in order + ["total"])
    print(f"{'unit':<{width}}  " + "  ".join(f"{column:>13}" for column in columns))
    for key in order:
        print(f"{key:<{width}}  " + "  ".join(f"{rows[key][column]:>13,}" for column in columns))
    total = collections.Counter()
    for key in order:
        total.update(rows[key])
    print(f"{'total':<{width}}  " + "  ".join(f"{total[column]:>13,}" for column in columns))

    unnamed = collections.Counter(basis[index] for index in range(len(cells)) if basis[index] != "name")
    print(f"physical-only cells left out: {physical:,}")
    print(f"attributed by driven net name {unnamed['net']:,}, by fan-out {unnamed['fan-out']:,} "
          f"({ties:,} on a tied vote), by fan-in {unnamed['fan-in']:,}; "
          f"unattributed {rows['unattributed']['cells']:,}")


if __name__ == "__main__":
    main()
