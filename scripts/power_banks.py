#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_banks.py    Sign-off power by cell class, bank and unit
# ------------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from collections import defaultdict

# ==============================================================================
# Cell classes
# ==============================================================================

SRAM = re.compile(r"^fakeram_\d+x\d+$")
PARTITION = re.compile(r"^fdb_way$")
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF\w*|SDF\w*|ASYNC_DFF\w*|DHL\w*|DLL\w*)_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF\w*|INV\w*|CKINV\w*|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
LOGIC = re.compile(r"^(AND\d|NAND\d|OR\d|NOR\d|XOR\d|XNOR\d|AO\d+|OA\d+|AOI\d+|OAI\d+|"
                   r"MAJ|MAJI|FA|HA|TIEHI|TIELO|A2O1A1\w*|O2A1O1\w*)\w*_ASAP7_75t_(L|R|SL)$")

CLASSES = ["SRAM macros", "Flip-flops", "Clock tree", "Combinational", "Fill and tap",
           "Partitions"]

# ==============================================================================
# Banks and register groups (first match wins)
# ==============================================================================

BANKS = [
    (r"^u_replica_([sd])\.g_bank\[(\d)\]\.u_(low|high)\.u_macro$",
     lambda match: f"Replica {match.group(1)} bank {match.group(2)}"),
    (r"^u_journal\.u_sram\.u_macro$", lambda match: "Journal"),
]

GROUPS = {
    "fdb": [
        ("Engine side (stash, victims)", r"^u_engine\.u_side\."),
        ("Engine job store", r"^u_engine\.g_job\["),
        ("Engine history", r"^u_engine\.u_hist\."),
        ("Engine core", r"^u_engine\."),
        ("Merge", r"^u_merge\."),
        ("Register file", r"^u_regfile\."),
        ("Register port", r"^u_regport\."),
        ("CSR stages", r"^g_csr_column\["),
        ("Through-bus stations", r"^u_station\d\."),
        ("Broadcast stages", r"^u_bcast\d\."),
        ("Return stages", r"^u_return\d\."),
        ("Front end", r"^u_frontend\."),
        ("Reset synchronizers", r"^(u_rst_\w+\.|g_\w+_reset\[)"),
    ],
    "fdb_way": [
        ("Lane s", r"^u_lane_s\."),
        ("Lane d", r"^u_lane_d\."),
        ("Job store", r"^u_jobstore\."),
        ("Writes", r"^u_write\."),
        ("Journal pointers", r"^u_journal\."),
        ("Replica bank registers", r"^u_replica_[sd]\."),
        ("CSRs and way number", r"^(u_csr\.|way\[)"),
        ("Bucket clearing", r"^u_init\."),
        ("Reset synchronizer", r"^u_reset_sync\."),
    ],
}


def fail(message):
    sys.exit(f"power_banks: FAIL {message}")


# ==============================================================================
# Inputs
# ==============================================================================

def read_instances(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}:1: header is not '{header}'")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line {line!r}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed power in {line!r}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path}:{number}: total is not the sum of its parts")
        rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        fail(f"{path}: no instances")
    return rows


STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    """Cells of a flat netlist: name -> (cell, {pin: net})."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text.split(";", 1)[1] if text.lstrip().startswith("module") else fail(f"{path}: no module")
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if re.match(r"^(input|output|inout|wire|assign)\b", statement):
            continue
        statement = statement.removesuffix("endmodule").strip()
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: unparsed statement {statement[:80]!r}")
        pins = {pin: (net or "").strip().lstrip("\\") for pin, net in CONNECTION.findall(match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells


def clock_tree(cells, ports):
    """Buffers, inverters and clock gates reached from the clock ports."""
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK"):
                loads[net].append(name)
    tree = set()
    nets = list(ports)
    while nets:
        net = nets.pop()
        for name in loads.get(net, []):
            cell, pins = cells[name]
            if name in tree or not (BUFFER.match(cell) or CLOCK_GATE.match(cell)):
                continue
            tree.add(name)
            nets.append(pins.get("Y") or pins.get("GCLK") or fail(f"no output on {name}"))
    return tree


def gate_of_flops(cells, tree):
    """Each flip-flop behind a clock gate -> the gate's instance, less its cell."""
    drivers = {}
    for name in tree:
        cell, pins = cells[name]
        drivers[pins.get("Y") or pins.get("GCLK")] = name
    gates = {}
    for name, (cell, pins) in cells.items():
        if not FLOP.match(cell):
            continue
        net = pins.get("CLK")
        while net in drivers:
            driver = drivers[net]
            driver_cell, driver_pins = cells[driver]
            if CLOCK_GATE.match(driver_cell):
                gates[name] = driver.removesuffix(".u_cell")
                break
            net = driver_pins.get("A")
    return gates


# ==============================================================================
# Breakdown
# ==============================================================================

def class_of(name, cell, tree):
    if SRAM.match(cell):
        return "SRAM macros"
    if PARTITION.match(cell):
        return "Partitions"
    if FILL.match(cell):
        return "Fill and tap"
    if FLOP.match(cell):
        return "Flip-flops"
    if CLOCK_GATE.match(cell) or name in tree:
        return "Clock tree"
    if BUFFER.match(cell) or LOGIC.match(cell):
        return "Combinational"
    fail(f"unknown cell class of {name} ({cell})")


def bank_of(name):
    for pattern, label in BANKS:
        match = re.match(pattern, name)
        if match:
            return label(match)
    fail(f"SRAM macro {name} is in no bank")


def group_of(name, rules):
    for label, pattern in rules:
        if re.match(pattern, name):
            return label
    fail(f"flip-flop {name} is in no register group")


def milliwatts(watts):
    return f"{watts * 1e3:8.2f}"


def table(title, header, rows):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        print("  " + "  ".join(cells))
    print()


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by cell class, bank and unit.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the same run")
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--clocks", default="clk,reg_clk", help="clock ports, comma separated")
    parser.add_argument("--limits", help="limits file with the fixed SRAM estimates [power]")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    cells = read_netlist(arguments.netlist)
    tree = clock_tree(cells, arguments.clocks.split(","))

    # every power row must be a cell of the netlist
    for name, cell, *_ in rows:
        if name not in cells and not FILL.match(cell):
            fail(f"{name} ({cell}) is not in {arguments.netlist}")

    # classes
    sums = {label: [0.0, 0.0, 0.0, 0] for label in CLASSES}
    banks = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, cell, internal, switching, leakage in rows:
        label = class_of(name, cell, tree)
        entry = sums[label]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += 1
        if label == "SRAM macros":
            target = banks[bank_of(name)]
        elif label == "Flip-flops":
            target = groups[group_of(name, GROUPS[arguments.level])]
        else:
            continue
        target[0] += internal
        target[1] += switching
        target[2] += leakage
        target[3] += 1

    header = ["Class", "Cells", "Internal", "Switching", "Leakage", "Total"]
    lines = []
    for label in CLASSES:
        internal, switching, leakage, count = sums[label]
        if count:
            lines.append([label, count, milliwatts(internal), milliwatts(switching),
                          milliwatts(leakage), milliwatts(internal + switching + leakage)])
    total = [sum(sums[label][index] for label in CLASSES) for index in range(3)]
    lines.append(["Sum", len(rows), milliwatts(total[0]), milliwatts(total[1]),
                  milliwatts(total[2]), milliwatts(sum(total))])
    table(f"{arguments.level}: power by cell class (mW), {arguments.instances}", header, lines)

    # SRAM banks with the fixed estimates
    estimates = {}
    if arguments.limits:
        try:
            limits = tomllib.load(open(arguments.limits, "rb"))
        except OSError as error:
            fail(f"cannot read {arguments.limits}: {error.strerror}")
        estimates = limits.get("power", {}).get("macro_mw") or fail(f"{arguments.limits}: no [power] macro_mw")
    if banks:
        macro_cells = defaultdict(list)
        for name, cell, *_ in rows:
            if SRAM.match(cell):
                macro_cells[bank_of(name)].append(cell)
        lines = []
        fixed_sum = 0.0
        for bank in sorted(banks, key=lambda bank: (bank == "Journal", bank.replace(" s ", " a "))):
            internal, switching, leakage, count = banks[bank]
            fixed = 0.0
            if arguments.limits:
                for cell in macro_cells[bank]:
                    fixed += estimates.get(cell) or fail(f"no estimate for {cell}")
            fixed_sum += fixed
            lines.append([bank, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                          milliwatts(internal + switching + leakage), f"{fixed:8.2f}"])
        internal, switching, leakage, count = sums["SRAM macros"]
        lines.append(["Sum", count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                      milliwatts(internal + switching + leakage), f"{fixed_sum:8.2f}"])
        table(f"{arguments.level}: SRAM macros by bank (mW)",
              ["Bank", "Macros"] + header[2:] + ["Estimate"], lines)

    lines = []
    for label, _ in GROUPS[arguments.level]:
        if label in groups:
            internal, switching, leakage, count = groups[label]
            lines.append([label, count, milliwatts(internal), milliwatts(switching),
                          milliwatts(leakage), milliwatts(internal + switching + leakage)])
    internal, switching, leakage, count = sums["Flip-flops"]
    lines.append(["Sum", count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                  milliwatts(internal + switching + leakage)])
    table(f"{arguments.level}: flip-flops by register group (mW)",
          ["Group", "Flops"] + header[2:], lines)

    # flip-flops behind clock gates, by gate, with replicated gates together
    gates = gate_of_flops(cells, tree)
    if gates:
        behind = defaultdict(lambda: [0.0, 0.0, 0.0, 0, set()])
        for name, cell, internal, switching, leakage in rows:
            if name in gates:
                entry = behind[re.sub(r"\[\d+\]", "[*]", gates[name])]
                entry[0] += internal
                entry[1] += switching
                entry[2] += leakage
                entry[3] += 1
                entry[4].add(gates[name])
        lines = []
        for label in sorted(behind):
            internal, switching, leakage, count, instances = behind[label]
            lines.append([label, len(instances), count, milliwatts(internal), milliwatts(switching),
                          milliwatts(leakage), milliwatts(internal + switching + leakage)])
        table(f"{arguments.level}: flip-flops behind clock gates (mW)",
              ["Gates", "Count", "Flops"] + header[2:], lines)

    clock_cells = defaultdict(int)
    for name, cell, *_ in rows:
        if class_of(name, cell, tree) == "Clock tree":
            clock_cells[re.sub(r"_ASAP7_75t_\w+$", "", cell)] += 1
    print(f"{arguments.level}: clock tree cells " +
          ", ".join(f"{cell} {count}" for cell, count in sorted(clock_cells.items())))


if __name__ == "__main__":
    main()
