#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_units.py    Synthesized cells per unit of a hierarchical netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")

# Units by instance path: first match wins. The path joins instance names
# with '/', as the netlist nests them.
UNITS = {
    "fdb": [
        ("Front end and learn queue", r"^u_frontend(/|$)"),
        ("Broadcast stages (4)", r"^u_bcast\d(/|$)"),
        ("Return stages (4)", r"^u_return\d(/|$)"),
        ("Merge", r"^u_merge(/|$)"),
        ("Engine control and history", r"^u_engine/u_hist(/|$)"),
        ("Job table (4 contexts)", r"^u_engine/.*u_job(/|$)"),
        ("Victim register (2 entries)", r"^u_engine/u_side/victim$"),
        ("Stash (16 entries) and side probe", r"^u_engine/u_side(/|$)"),
        ("Engine control and history", r"^u_engine(/|$)"),
        ("Register file", r"^u_regfile(/|$)"),
        ("Register port and its synchronizers", r"^u_regport(/|$)"),
        ("CSR stages (4)", r"^g_csr_column\[\d\]\.u_csr(/|$)"),
        ("Through-bus stations (3)", r"^u_station\d(/|$)"),
        ("Reset synchronizers (29)", r"(^|[/.])u_rst_\w+(/|$)|(^|[/.])u_\w*reset(/|$)"),
        ("Partitions (8 instances)", r"^u_way\d$"),
    ],
    "fdb_way": [
        ("Lanes (2)", r"^u_lane_[sd](/|$)"),
        ("Replicas (2)", r"^u_replica_[sd](/|$)"),
        ("Job store", r"^u_jobstore(/|$)"),
        ("Writes", r"^u_write(/|$)"),
        ("Journal", r"^u_journal(/|$)"),
        ("CSRs", r"^u_csr(/|$)"),
        ("Bucket clearing", r"^u_init(/|$)"),
        ("Reset synchronizer", r"^u_reset_sync(/|$)"),
        ("SRAM macros (17)", r"^macro$"),
    ],
}

# The side module keeps two victim entries (0 and 1) and 16 stash entries
# (2 to 17) in packed arrays, whose registers are named by flat bit index.
SIDE_FIELD_WIDTH = {"side_key": 60, "side_data": 17, "side_from": 8, "side_until": 8,
                    "side_valid": 1, "side_settled": 1, "side_until_valid": 1}
SIDE_REGISTER = re.compile(r"^(\w+)\[(\d+)\]")
VICTIM_CONTROL = re.compile(r"^(do_place|do_place_port|do_unvictim|do_leave|victim_ok)(\[|\$|$)")


def is_victim_register(name):
    match = SIDE_REGISTER.match(name)
    if match and match.group(1) in SIDE_FIELD_WIDTH:
        return int(match.group(2)) // SIDE_FIELD_WIDTH[match.group(1)] < 2
    return bool(VICTIM_CONTROL.match(name))


class Module:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.instances = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_netlist(path):
    tokens = TOKEN.findall(strip_comments(open(path).read()))
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif word == "endmodule":
            module = None
            position += 1
        elif module is None:
            raise SystemExit(f"cell_units: FAIL unparsed token {word!r} outside a module")
        elif word in ("input", "output", "inout", "wire", "assign"):
            end = tokens.index(";", position)
            if word == "output":
                names = [t for t in tokens[position + 1:end] if t not in ",[]:" and not t.isdigit()]
                module.outputs.update(names)
            position = end + 1
        else:
            position = parse_instance(tokens, position, module)
    return modules


def parse_instance(tokens, position, module):
    cell = tokens[position]
    name = tokens[position + 1]
    if tokens[position + 2] != "(":
        raise SystemExit(f"cell_units: FAIL unparsed statement at {cell} {name} in {module.name}")
    pins = {}
    position += 3
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise SystemExit(f"cell_units: FAIL unparsed connection of {name} in {module.name}")
        pin = tokens[position + 1]
        depth = 0
        expression = []
        position += 2
        while True:
            token = tokens[position]
            if token == "(":
                depth += 1
                if depth == 1:
                    position += 1
                    continue
            elif token == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            expression.append(token)
            position += 1
        pins[pin] = nets_of(expression)
    if tokens[position + 1] != ";":
        raise SystemExit(f"cell_units: FAIL no ';' after instance {name} in {module.name}")
    module.instances.append((cell, name.lstrip("\\"), pins))
    return position + 2


def nets_of(expression):
    """Net names of a connection, bit selects kept."""
    nets = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token or token.isdigit():
            index += 1
            continue
        net = token
        if index + 1 < len(expression) and expression[index + 1] == "[":
            close = expression.index("]", index)
            net += "[" + "".join(expression[index + 2:close]) + "]"
            index = close + 1
        else:
            index += 1
        nets.append(net)
    return nets


def output_pins(cell, pin, modules):
    if cell in modules:
        return pin in modules[cell].outputs
    return pin in CELL_OUTPUTS


# ==============================================================================
# Counting
# ==============================================================================

def unit_of(path, rules):
    for unit, pattern in rules:
        if re.search(pattern, path):
            return unit
    return None


def side_victim_cells(module, modules):
    """Logic cells of the side module whose fan-out reaches victim registers only."""
    driver = {}
    loads = defaultdict(list)
    for index, (cell, name, pins) in enumerate(module.instances):
        for pin, nets in pins.items():
            for net in nets:
                if output_pins(cell, pin, modules):
                    driver[net] = index
                else:
                    loads[net].append(index)

    reaches = defaultdict(set)
    for index, (cell, name, pins) in enumerate(module.instances):
        if not FLOP.match(cell):
            continue
        group = "victim" if is_victim_register(name) else "stash"
        stack = [net for pin, nets in pins.items()
                 if not output_pins(cell, pin, modules) for net in nets]
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in seen:
                continue
            seen.add(source)
            source_cell, _, source_pins = module.instances[source]
            if FLOP.match(source_cell) or source_cell in modules:
                continue
            reaches[source].add(group)
            stack.extend(net for pin, nets in source_pins.items()
                         if not output_pins(source_cell, pin, modules) for net in nets)

    victim = set()
    for index, (cell, name, pins) in enumerate(module.instances):
        if FLOP.match(cell):
            if is_victim_register(name):
                victim.add(index)
        elif reaches.get(index) == {"victim"}:
            victim.add(index)
    return victim


def count_units(modules, top, rules):
    counts = defaultdict(lambda: {"flops": 0, "logic": 0, "border": 0})
    border_cells = []

    def walk(module_name, path):
        module = modules[module_name]
        victim = set()
        if module_name.startswith("fdb_engine_side"):
            victim = side_victim_cells(module, modules)
        for index, (cell, name, pins) in enumerate(module.instances):
            child = f"{path}/{name}" if path else name
            if cell in modules:
                walk(cell, child)
                continue
            if not path:
                if cell.startswith("fdb_way") or cell.startswith("fakeram"):
                    where = child if cell.startswith("fdb_way") else "macro"
                    unit = unit_of(where, rules)
                    counts[unit]["logic"] += 1
                    continue
                border_cells.append(index)
                continue
            if cell.startswith("fakeram"):
                counts[unit_of("macro", rules)]["logic"] += 1
                continue
            where = f"{path}/victim" if index in victim else path
            unit = unit_of(where, rules)
            if unit is None:
                raise SystemExit(f"cell_units: FAIL no unit for {child} ({cell})")
            counts[unit]["flops" if FLOP.match(cell) else "logic"] += 1

    walk(top, "")
    assign_border_cells(modules[top], modules, rules, border_cells, counts)
    return counts


def assign_border_cells(module, modules, rules, border_cells, counts):
    """Cells of the top module itself join the unit that drives their inputs."""
    driver = {}
    for index, (cell, name, pins) in enumerate(module.instances):
        for pin, nets in pins.items():
            if output_pins(cell, pin, modules):
                for net in nets:
                    driver[net] = index

    def source_unit(index, seen):
        cell, name, pins = module.instances[index]
        if cell in modules or cell.startswith("fdb_way"):
            return unit_of(name, rules) or unit_of(f"{name}/", rules)
        votes = defaultdict(int)
        for pin, nets in pins.items():
            if output_pins(cell, pin, modules):
                continue
            for net in nets:
                source = driver.get(net)
                if source is None or source in seen:
                    votes["Driven from the input ports"] += 1
                    continue
                votes[source_unit(source, seen | {source})] += 1
        return max(sorted(votes), key=votes.get) if votes else "Driven from the input ports"

    for index in border_cells:
        cell = module.instances[index][0]
        unit = source_unit(index, {index})
        counts[unit]["flops" if FLOP.match(cell) else "border"] += 1


# ==============================================================================
# Report
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Synthesized cells per unit")
    parser.add_argument("--netlist", required=True, help="netlist with hierarchy kept")
    parser.add_argument("--top", required=True, choices=sorted(UNITS))
    parser.add_argument("--total", type=int, required=True,
                        help="cell count of the flat synthesis, partitions or macros included")
    args = parser.parse_args()

    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"cell_units: FAIL no module {args.top} in {args.netlist}")
    if not any(cell in modules for cell, _, _ in modules[args.top].instances):
        raise SystemExit(f"cell_units: FAIL {args.top} holds no unit of its own; the netlist is flat")
    rules = UNITS[args.top]
    counts = count_units(modules, args.top, rules)

    order = []
    for unit, _ in rules:
        if unit not in order:
            order.append(unit)
    order += sorted(unit for unit in counts if unit not in order)

    # Partitions and macros are reported apart from the standard cells.
    hard = [unit for unit in order if unit.startswith(("Partitions", "SRAM macros"))]
    rows = [unit for unit in order if unit in counts and unit not in hard]
    total = {key: sum(counts[unit][key] for unit in rows) for key in ("flops", "logic", "border")}
    cells = sum(total.values())
    hard_cells = sum(sum(counts[unit].values()) for unit in hard if unit in counts)

    lines = []
    for unit in rows:
        row = counts[unit]
        lines.append((unit, row["flops"], row["logic"], row["border"], sum(row.values()),
                      f"{100 * sum(row.values()) / cells:.1f}%"))
    lines.append(("Sum", total["flops"], total["logic"], total["border"], cells, "100%"))

    width = max(len(line[0]) for line in lines) + 2
    rule = "=" * (width - 2) + "  " + "  ".join("=" * n for n in (10, 8, 9, 7, 5))
    print(rule)
    print(f"{'Unit':<{width}}{'Flip-flops':<12}{'Logic':<10}{'Logic at':<11}{'Total':<9}Share")
    print(f"{'':<{width}}{'':<12}{'':<10}borders")
    print(rule)
    for unit, flops, logic, border, unit_total, share in lines:
        print(f"{unit:<{width}}{flops:<12,}{logic:<10,}{border:<11,}{unit_total:<9,}{share}")
    print(rule)

    print(f"standard cells {cells}, partitions and macros {hard_cells}, "
          f"flat synthesis {args.total}, difference {cells + hard_cells - args.total:+d}")
    if cells + hard_cells != args.total:
        print("cell_units: FAIL the units do not add up to the flat count")
        sys.exit(1)
    print("cell_units: PASS")


if __name__ == "__main__":
    main()
