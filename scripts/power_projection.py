#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_projection.py    Power of the gated SRAM clocks from enable counts
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib
from bisect import bisect_right
from collections import defaultdict
from pathlib import Path

import power_banks

GATE_CELL = "ICGx2_ASAP7_75t_L"
GATE_LIBRARY = "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"
GATE_LINE = re.compile(r"^POWER gate fdb_tb\.dut\.u_way(\d)\.(\S+)\.u_power_count "
                       r"cycles (\d+) enabled (\d+) test (\d+) gated_edges (\d+)$")
GATE_MACROS = {
    "u_journal.u_gate": ["u_journal.u_sram.u_macro"],
}
for replica in "sd":
    for bank in range(4):
        prefix = f"u_replica_{replica}.g_bank[{bank}]"
        GATE_MACROS[f"{prefix}.u_gate_low"] = [f"{prefix}.u_low.u_macro"]
        GATE_MACROS[f"{prefix}.u_gate_high"] = [f"{prefix}.u_high.u_macro"]


def fail(message):
    sys.exit(f"power_projection: FAIL {message}")


# ==============================================================================
# Liberty
# ==============================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!*+]*|-?\d+\.?\d*(?:[eE][-+]?\d+)?|[(){}:;,]|\\')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.name == name)]


def parse_group(tokens, position, kind, name):
    group = Group(kind, name)
    while tokens[position] != "}":
        word = tokens[position]
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            group.attributes[word] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif tokens[position + 1] == "(":
            close = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            if tokens[close + 1] == "{":
                child, position = parse_group(tokens, close + 2, word, ",".join(arguments))
                group.groups.append(child)
            else:
                group.attributes[word] = arguments
                position = close + 1
                if tokens[position] == ";":
                    position += 1
        else:
            fail(f"unparsed Liberty text at {' '.join(tokens[position:position + 4])!r}")
    return group, position + 1


def read_liberty(path, cell_name):
    """Library header and one cell group of a Liberty file."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell_name) + r"\"?\s*\)\s*\{", text)
    if not start:
        fail(f"{path}: no cell {cell_name}")
    header = {}
    for key in ("time_unit", "voltage_unit", "capacitive_load_unit", "leakage_power_unit", "nom_voltage"):
        match = re.search(r"\b" + key + r"\s*(?::\s*\"?([^\";]+)\"?\s*;|\(([^)]*)\))", text[:start.start()])
        if not match:
            fail(f"{path}: no {key} in the library header")
        header[key] = (match.group(1) or match.group(2)).strip()
    tokens = TOKEN.findall(text[start.end():])
    cell, _ = parse_group(tokens, 0, "cell", cell_name)
    return header, cell


SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit(value, suffix):
    match = re.fullmatch(r"\s*(\d*\.?\d*)\s*([fpnum]?)" + suffix + r"\s*", value)
    if not match:
        fail(f"unparsed unit {value!r}")
    return float(match.group(1) or 1) * SCALE[match.group(2)]


def units(header):
    """Time, capacitance, energy and leakage units in SI, and the supply."""
    time = unit(header["time_unit"], "s")
    load = header["capacitive_load_unit"].split(",")
    capacitance = float(load[0]) * {"ff": 1e-15, "pf": 1e-12}[load[1].strip().lower()]
    energy = capacitance * unit(header["voltage_unit"], "V") ** 2
    return time, capacitance, energy, unit(header["leakage_power_unit"], "W"), float(header["nom_voltage"])


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def lookup(table, slew, load):
    """Energy of a rise_power or fall_power group, interpolated in its indices."""
    values = numbers(table.attributes["values"])
    first = numbers(table.attributes.get("index_1", [])) or [0.0]
    second = numbers(table.attributes.get("index_2", [])) or [0.0]
    if len(values) == 1:
        return values[0]
    if len(values) != len(first) * len(second):
        fail(f"table of {len(values)} values on a {len(first)} x {len(second)} index")

    def axis(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        low = min(max(bisect_right(index, value) - 1, 0), len(index) - 2)
        return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

    row_low, row_high, row_weight = axis(first, slew)
    column_low, column_high, column_weight = axis(second, load)

    def at(row, column):
        return values[row * len(second) + column]

    low = at(row_low, column_low) * (1 - column_weight) + at(row_low, column_high) * column_weight
    high = at(row_high, column_low) * (1 - column_weight) + at(row_high, column_high) * column_weight
    return low * (1 - row_weight) + high * row_weight


def pin_energy(cell, pin, when, edges, slew, load):
    """Energy of the named edges of a pin's internal_power groups, all supply pins summed."""
    groups = [group for group in cell.find("pin", pin)[0].find("internal_power")
              if group.attributes.get("when", "") == when]
    if not groups:
        fail(f"{cell.name}: no internal_power on {pin} when {when!r}")
    total = 0.0
    for group in groups:
        for edge in edges:
            tables = [table for table in group.groups if table.kind == edge]
            if len(tables) != 1:
                fail(f"{cell.name}: {pin} when {when!r} has {len(tables)} {edge} tables")
            total += lookup(tables[0], slew, load)
    return total


# ==============================================================================
# Inputs
# ==============================================================================

def read_gates(path):
    counts = defaultdict(dict)
    figure = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        if line.startswith("FIGURE cycles "):
            figure = int(line.split()[2])
            continue
        match = GATE_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line {line!r}")
        way, gate, cycles, enabled, test, edges = match.groups()
        if gate not in GATE_MACROS:
            fail(f"{path}:{number}: unknown gate {gate}")
        if int(test) != 0:
            fail(f"{path}:{number}: test enable set in the workload run")
        if int(edges) != int(enabled):
            fail(f"{path}:{number}: {edges} gated edges for {enabled} enabled cycles")
        counts[int(way)][gate] = (int(cycles), int(enabled))
    for way in range(8):
        missing = sorted(set(GATE_MACROS) - set(counts.get(way, {})))
        if missing:
            fail(f"{path}: way {way} has no count for {', '.join(missing)}")
    cycles = {count[0] for way in counts.values() for count in way.values()}
    if len(cycles) != 1:
        fail(f"{path}: gates count different cycles {sorted(cycles)}")
    if figure != next(iter(cycles)):
        fail(f"{path}: gates count {sorted(cycles)} cycles, the bench {figure}")
    return counts, cycles.pop()


def classes(instances, netlist):
    rows = power_banks.read_instances(instances)
    tree = power_banks.clock_tree(power_banks.read_netlist(netlist), ["clk", "reg_clk"])
    sums = defaultdict(float)
    macros = {}
    for name, cell, internal, switching, leakage in rows:
        label = power_banks.class_of(name, cell, tree)
        sums[label] += internal + switching + leakage
        if label == "SRAM macros":
            macros[name] = (cell, internal, switching, leakage)
    return sums, macros


def main():
    parser = argparse.ArgumentParser(description="Power of the gated SRAM clocks from enable counts.")
    parser.add_argument("--gates", required=True, help="gate counts of the workload run")
    parser.add_argument("--way-instances", required=True)
    parser.add_argument("--way-netlist", required=True)
    parser.add_argument("--top-instances", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--limits", required=True, help="partition limits with [power] macro_mw")
    parser.add_argument("--design", required=True, help="design description with the clock period")
    parser.add_argument("--platform", required=True, help="platform directory of the kit")
    parser.add_argument("--clock-slew-ps", type=float, default=40.0)
    parser.add_argument("--way-goal-mw", type=float, default=75.0)
    parser.add_argument("--top-goal-mw", type=float, default=650.0)
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.design).read_text())
        limits = tomllib.loads(Path(arguments.limits).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the design or limits: {error}")
    period = next((clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"), None) \
        or fail("no clk period in the design description")
    frequency = 1e9 / period
    fixed = limits.get("power", {}).get("macro_mw") or fail("no [power] macro_mw in the limits")
    fixed = {cell: milliwatts * 1e-3 for cell, milliwatts in fixed.items()}

    counts, cycles = read_gates(arguments.gates)
    way_sums, macros = classes(arguments.way_instances, arguments.way_netlist)
    top_sums, _ = classes(arguments.top_instances, arguments.top_netlist)
    if len(macros) != 17:
        fail(f"{len(macros)} SRAM macros in {arguments.way_instances}, 17 expected")
    gated = {macro for names in GATE_MACROS.values() for macro in names}
    if gated != set(macros):
        fail("SRAM macros of the gates differ from the sign-off macros")

    # SRAM clock energy per edge and leakage
    library = Path(arguments.platform) / "lib" / "NLDM"
    sram = {}
    for cell in sorted({cell for cell, *_ in macros.values()}):
        header, group = read_liberty(library / f"{cell}.lib", cell)
        time, capacitance, energy_unit, leakage_unit, voltage = units(header)
        slew = arguments.clock_slew_ps * 1e-12 / time
        energy = pin_energy(group, "clk", "", ("rise_power", "fall_power"), slew, 0.0) * energy_unit
        leakage = float(group.attributes["cell_leakage_power"]) * leakage_unit
        clock_pin = float(group.find("pin", "clk")[0].attributes["capacitance"]) * capacitance
        sram[cell] = (energy, leakage, clock_pin)
        print(f"{cell}: clk internal energy {energy * 1e12:.3f} pJ per cycle (rise and fall), "
              f"leakage {leakage * 1e3:.4f} mW, clk pin {clock_pin * 1e15:.1f} fF")

    # clock gate energy per cycle, enabled and closed
    header, gate = read_liberty(library / GATE_LIBRARY, GATE_CELL)
    time, capacitance, energy_unit, leakage_unit, voltage = units(header)
    slew = arguments.clock_slew_ps * 1e-12 / time
    load = max(clock_pin for *_, clock_pin in sram.values()) / capacitance
    open_energy = (pin_energy(gate, "GCLK", "(ENA) + (!ENA * SE)", ("rise_power", "fall_power"), slew, load)
                   + pin_energy(gate, "CLK", "(ENA * !GCLK) + (!ENA * SE * !GCLK)",
                                ("rise_power", "fall_power"), slew, 0.0)) * energy_unit
    closed_energy = pin_energy(gate, "CLK", "(!ENA * !SE * !GCLK)",
                               ("rise_power", "fall_power"), slew, 0.0) * energy_unit
    net_energy = load * capacitance * voltage * voltage
    gate_leakage = float(gate.attributes.get("cell_leakage_power") or
                         next(group.attributes["value"] for group in gate.find("leakage_power")
                              if "when" not in group.attributes)) * leakage_unit
    print(f"{GATE_CELL}: {open_energy * 1e15:.3f} fJ per enabled cycle, {closed_energy * 1e15:.3f} fJ "
          f"per closed cycle, gated net {net_energy * 1e15:.3f} fJ per enabled cycle "
          f"({load:.1f} fF), leakage {gate_leakage * 1e9:.2f} nW, clock slew {arguments.clock_slew_ps:.0f} ps")
    print(f"clk {period} ns ({frequency / 1e9:.4f} GHz), workload run {cycles} cycles\n")

    # release 1.2 parts kept
    sram_data = 0.0
    for name, (cell, internal, switching, leakage) in macros.items():
        sram_data += internal - sram[cell][0] * frequency + switching
    fixed_sum = sum(fixed[cell] for cell, *_ in macros.values())
    others = {label: way_sums[label] for label in ("Flip-flops", "Clock tree", "Combinational")}

    # per bank
    bank_of = {}
    for gate_name, names in GATE_MACROS.items():
        for name in names:
            bank_of[name] = (gate_name, power_banks.bank_of(name))
    print("Enabled cycles per bank (each bank's two gates share its chip enable)")
    banks = sorted({bank for _, bank in bank_of.values()},
                   key=lambda bank: (bank == "Journal", bank.replace(" s ", " a ")))
    print("  " + "Bank".ljust(18) + "".join(f"  way {way}".rjust(8) for way in range(8)) + "      Mean  Share")
    for bank in banks:
        gate_name = next(gate for gate, label in bank_of.values() if label == bank)
        enabled = [counts[way][gate_name][1] for way in range(8)]
        mean = sum(enabled) / 8
        print("  " + bank.ljust(18) + "".join(f"{count:8d}" for count in enabled)
              + f"{mean:10.1f}  {mean / cycles * 100:5.2f}%")
    print()

    ways = []
    for way in range(8):
        sram_clock = 0.0
        gate_power = 0.0
        for gate_name, names in GATE_MACROS.items():
            enabled = counts[way][gate_name][1]
            duty = enabled / cycles
            for name in names:
                sram_clock += sram[macros[name][0]][0] * duty * frequency
            gate_power += ((open_energy + net_energy) * duty + closed_energy * (1 - duty)) * frequency
            gate_power += gate_leakage
        sram_leakage = sum(sram[cell][1] for cell, *_ in macros.values())
        total = sram_clock + sram_data + sram_leakage + fixed_sum + sum(others.values()) + gate_power
        ways.append((sram_clock, total, gate_power))

    print("Projected partition power (mW)")
    rows = [("SRAM clock, gated", [way[0] for way in ways]),
            ("SRAM data pins and switching", [sram_data] * 8),
            ("SRAM leakage", [sum(sram[cell][1] for cell, *_ in macros.values())] * 8),
            ("Fixed SRAM estimates", [fixed_sum] * 8),
            ("Flip-flops", [others["Flip-flops"]] * 8),
            ("Clock tree", [others["Clock tree"]] * 8),
            ("Combinational", [others["Combinational"]] * 8),
            ("Clock gates (17)", [way[2] for way in ways]),
            ("Sum", [way[1] for way in ways])]
    print("  " + "Part".ljust(30) + "".join(f"  way {way}".rjust(8) for way in range(8)) + "      Mean")
    for label, values in rows:
        print("  " + label.ljust(30) + "".join(f"{value * 1e3:8.2f}" for value in values)
              + f"{sum(values) / 8 * 1e3:10.2f}")
    print()

    mean = sum(way[1] for way in ways) / 8
    worst = max(way[1] for way in ways)
    top_own = sum(top_sums[label] for label in ("Flip-flops", "Clock tree", "Combinational"))
    top = sum(way[1] for way in ways) + top_own
    way_release = sum(way_sums.values()) + fixed_sum
    print(f"fdb_way power_mw  release 1.2 {way_release * 1e3:7.1f}   projected {mean * 1e3:7.1f} "
          f"(mean of 8, worst {worst * 1e3:.1f})   goal {arguments.way_goal_mw:.0f}   "
          f"{'met' if worst * 1e3 <= arguments.way_goal_mw else 'MISSED'}")
    print(f"fdb     power_mw  release 1.2 {(8 * way_release + top_own) * 1e3:7.1f}   projected "
          f"{top * 1e3:7.1f} (8 ways + {top_own * 1e3:.1f} own)   goal {arguments.top_goal_mw:.0f}   "
          f"{'met' if top * 1e3 <= arguments.top_goal_mw else 'MISSED'}")


if __name__ == "__main__":
    main()
