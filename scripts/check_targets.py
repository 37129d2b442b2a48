#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_targets.py    Floorplan and scan targets of a placed level
# ------------------------------------------------------------------------------
"""Holds a placed or routed DEF of fdb_way or fdb, and the level's flow
settings, to the floorplan and scan targets: core utilization, the top's
outline, macro halos, pin sides, macro orientation, scan chains and routing
layers. Prints one line per check and a summary; exits 1 on any failure or
on an input that cannot be read. A failure whose key (targets:LEVEL:CHECK)
stands in tb/pending is printed as OPEN with its row's reason and does
not fail the run, and a listed check that passes fails it."""

import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from deflib import fail, lef_sizes, need, read_def  # noqa: E402

TOOL = "check_targets"
ROOT = Path(__file__).resolve().parent.parent
EPSILON = 0.001

# ==============================================================================
# Targets
# ==============================================================================

# Pin groups by edge, in the level's own R0 view. The partition's spine edge
# is north.
TARGETS = {
    "fdb_way": {
        "utilization": (60.0, 64.0),
        "outline": None,
        "chains": 1,
        "top_layer": "M6",
        "supply_layer": "M6",
        "pins": {
            "north": ["cmd_*", "rsp_*", "csr_*", "clk", "rst_n", "way_id*", "scan_*", "init_done"],
            "west": ["ft_in*"],
            "east": ["ft_out*"],
        },
    },
    "fdb": {
        "utilization": None,
        "outline": (1.9, 2.1),
        "chains": 9,
        "top_layer": "M7",
        "supply_layer": None,
        "pins": {
            "west": ["sa_*", "da_*", "learn_*", "bm_wr_in*", "clk", "rst_n"],
            "east": ["bm_wr_out*"],
            "north": ["rp_*", "reg_clk", "reg_rst_n"],
            "south": ["scan_*"],
        },
    },
}

FLOP = re.compile(r"^(S?DFF|SDF|ASYNC|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
SYNC_FIRST_STAGE = re.compile(r"\.stage\$_")


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.open = 0

    def line(self, check, ok, text):
        reason = self.pending.pop(f"targets:{self.level}:{check}", None)
        if reason is not None and ok:
            verdict, text = "FAIL", f"{text}; listed in tb/pending but passes"
            ok = False
        elif reason is not None:
            verdict, text = "OPEN", f"{text}; pending: {reason}"
            self.open += 1
        else:
            verdict = "PASS" if ok else "FAIL"
        print(f"{TOOL}: {self.level} {check:12s} {verdict}  {text}", flush=True)
        if verdict == "PASS":
            self.passed += 1
        elif verdict == "FAIL":
            self.failed += 1

    def note(self, check, text):
        print(f"{TOOL}: {self.level} {check:12s} NOTE  {text}", flush=True)


# ==============================================================================
# Inputs
# ==============================================================================

def make_variables(path, seen=None):
    """Assignments of a flow config.mk and the files it includes from the
    repository; the last one of a name wins, as in make."""
    seen = seen or set()
    values = {}
    for line in need(TOOL, path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        include = re.match(r"^-?include\s+\$\(ROOT\)/(\S+)$", line)
        if include and include.group(1) not in seen:
            seen.add(include.group(1))
            values.update(make_variables(ROOT / include.group(1), seen))
            continue
        match = re.match(r"^(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*)$", line)
        if match:
            name, kind, value = match.groups()
            if kind == "?=" and name in values:
                continue
            values[name] = value.strip()
    return values


def lef_pins(paths):
    """MACRO -> {pin: (direction, use, [(layer, x0, y0, x1, y1)])}."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in need(TOOL, path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro, pin = words[1], None
                macros[macro] = {}
            elif macro and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                macros[macro][pin] = ["INPUT", "SIGNAL", []]
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro][pin][0] = words[1]
            elif macro and pin and words[0] == "USE":
                macros[macro][pin][1] = words[1]
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT" and len(words) >= 5:
                macros[macro][pin][2].append((layer, *(float(value) for value in words[1:5])))
            elif macro and words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def def_section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(TOOL, f"{path} has no {name} section")
    return match.group(1)


def def_pins(text, dbu, path):
    """Port -> (direction, use, layers, (x, y) or None)."""
    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(.*?);", def_section(text, "PINS", path), re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        layers = set(re.findall(r"\+\s+LAYER\s+(\S+)", body))
        pins[name] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL",
                      layers, (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None)
    if not pins:
        fail(TOOL, f"{path} has no pins")
    return pins


def def_nets(text, path):
    """Net -> ([(component or PIN, pin)], set of wire layers)."""
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", def_section(text, "NETS", path), re.M | re.S):
        name, body = match.groups()
        head, _, wiring = body.partition("+")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", wiring))
        nets[name] = (connections, layers)
    if not nets:
        fail(TOOL, f"{path} has no nets")
    return nets


def layer_index(layer):
    match = re.match(r"^M(\d+)$", layer or "")
    if not match:
        fail(TOOL, f"layer {layer} is not a metal layer")
    return int(match.group(1))


def macro_box(sizes, master, location):
    width, height, _ = sizes[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def grow(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def port_side(position, die):
    x, y = position
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# ==============================================================================
# Checks
# ==============================================================================

def check_utilization(report, target, args):
    if target is None:
        report.note("utilization", "not judged: the specification sets utilization for the partition only")
        return
    low, high = target
    command = [sys.executable, str(ROOT / "scripts/utilization.py"), "--def", args.def_file, "--limit", str(high)]
    for lef in args.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    figure = re.search(r":\s+([\d.]+)% \(limit", result.stdout)
    if not figure:
        fail(TOOL, f"utilization.py gave no figure: {(result.stdout + result.stderr).strip()[-300:]}")
    percent = float(figure.group(1))
    report.line("utilization", low <= percent <= high,
                f"core {percent:.1f}% (target 62%, held to {low:.0f} to {high:.0f}%)")


def check_outline(report, target, die):
    width, height = die[2] - die[0], die[3] - die[1]
    if target is None:
        report.note("outline", f"not judged: the specification sets the shape of the top's outline only "
                               f"({width:.3f} x {height:.3f} um)")
        return
    if width <= 0 or height <= 0:
        fail(TOOL, f"die {width} x {height} um is empty")
    low, high = target
    ratio = width / height
    report.line("outline", low <= ratio <= high,
                f"die {width:.3f} x {height:.3f} um, {ratio:.3f} to 1 (target {low} to {high})")


def read_pending(path, level):
    """Rows of tb/pending that name this level's targets, key -> reason."""
    rows = {}
    if not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith(f"targets:{level}:"):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def check_halos(report, design, sizes, macros, settings, floorplan_halo):
    try:
        row_x = float(settings["MACRO_ROWS_HALO_X"])
        row_y = float(settings["MACRO_ROWS_HALO_Y"])
        place_x, place_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    except (KeyError, ValueError):
        fail(TOOL, "the level's config.mk lacks MACRO_ROWS_HALO_X/Y or MACRO_PLACE_HALO")
    report.line("halo_setting", min(row_x, row_y, place_x, place_y) >= floorplan_halo - EPSILON,
                f"rows {row_x} x {row_y} um, placement {place_x} x {place_y} um, "
                f"floorplan script {floorplan_halo} um")

    row_height = min(sizes[master][1] for _, master, _ in design["components"]
                     if master in sizes and not sizes[master][2].startswith("BLOCK"))
    crossing_rows = 0
    intruding_rows = 0
    for x, y, length, count in design["rows"]:
        row = (x, y, x + length, y + row_height * count)
        crossing_rows += any(overlaps(row, box) for _, box in macros)
        intruding_rows += any(overlaps(row, grow(box, row_x, row_y)) for _, box in macros)
    report.line("halo_rows", intruding_rows == 0,
                f"{intruding_rows} rows within {row_x} x {row_y} um of a macro, {crossing_rows} crossing one")

    crossing = []
    intruding = []
    for name, master, location in design["components"]:
        if location is None or master not in sizes or sizes[master][2].startswith("BLOCK"):
            continue
        box = macro_box(sizes, master, location)
        if any(overlaps(box, grow(keep_out, place_x, place_y)) for _, keep_out in macros):
            intruding.append(name)
            if any(overlaps(box, keep_out) for _, keep_out in macros):
                crossing.append(name)
    example = (crossing or intruding)[:1]
    report.line("halo_cells", not intruding,
                f"{len(intruding)} cells within {place_x} x {place_y} um of a macro, {len(crossing)} overlapping one"
                + (f", such as {example[0]}" if example else ""))


def check_pins(report, pins, die, groups):
    by_side = {side: [] for side in groups}
    for name, (_, use, _, position) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        base = name.replace("\\", "").split("[")[0]
        side = next((side for side, patterns in groups.items()
                     if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)), None)
        if side:
            by_side[side].append((name, position))
    for side, patterns in groups.items():
        found = by_side[side]
        wrong = [name for name, position in found if position is None or port_side(position, die) != side]
        text = f"{' '.join(patterns)}: {len(found)} pins"
        if wrong:
            text += f", {len(wrong)} unplaced or elsewhere, such as {wrong[0]}"
        report.line(f"pins_{side}", bool(found) and not wrong, text if found else text + ", none found")


def pin_edge(lef, sizes, master):
    """Edge of a block that holds most of its signal pins, in R0."""
    width, height, _ = sizes[master]
    edges = {"west": 0, "east": 0, "south": 0, "north": 0}
    for direction, use, rects in lef[master].values():
        if use in ("POWER", "GROUND") or not rects:
            continue
        _, x0, y0, x1, y1 = rects[0]
        gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edges[min(gaps, key=gaps.get)] += 1
    return max(edges, key=edges.get)


def placed_edge(edge, orient):
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    if orient == "N":
        return edge
    if orient == "FN":
        return flip_x.get(edge, edge)
    if orient == "FS":
        return flip_y.get(edge, edge)
    if orient == "S":
        return flip_x.get(edge, flip_y.get(edge))
    fail(TOOL, f"macro orientation {orient} is not handled")


def check_orientation(report, level, macros_by_name, lef, sizes):
    if level == "fdb":
        wrong = []
        for way in range(8):
            name = f"u_way{way}"
            if name not in macros_by_name:
                report.line("orientation", False, f"{name} is not in the DEF")
                return
            want = "N" if way < 4 else "FS"
            if macros_by_name[name][2] != want:
                wrong.append(f"{name} {macros_by_name[name][2]}")
        report.line("orientation", not wrong,
                    "south row R0, north row MX" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))
        return

    # Each bank's destination stack faces its source stack across the channel.
    wrong = []
    pairs = 0
    for bank in range(4):
        stacks = {}
        for replica in ("s", "d"):
            found = [(name, entry) for name, entry in macros_by_name.items()
                     if re.match(rf"u_replica_{replica}\.g_bank\\?\[{bank}\\?\]\.", name)]
            if len(found) != 2:
                report.line("orientation", False, f"bank {bank} replica {replica}: {len(found)} macros, not 2")
                return
            stacks[replica] = found
        pairs += 1
        centre = {replica: sum((box[0] + box[2]) / 2 for _, (_, box, _) in found) / 2
                  for replica, found in stacks.items()}
        for replica, other in (("s", "d"), ("d", "s")):
            toward = "east" if centre[other] > centre[replica] else "west"
            for name, (master, box, orient) in stacks[replica]:
                facing = placed_edge(pin_edge(lef, sizes, master), orient)
                if facing != toward:
                    wrong.append(f"{name} {orient} faces {facing}")
    report.line("orientation", not wrong,
                f"{pairs} source and destination pairs, pins facing their channel"
                + (f"; wrong: {', '.join(wrong[:4])}" if wrong else ""))


def check_scan(report, chains_wanted, components, nets, lef, pins):
    masters = {name: master for name, master, _ in components}
    outputs = {}
    loads = {}
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = masters.get(instance)
            if master is None or master not in lef or pin not in lef[master]:
                fail(TOOL, f"net {net}: no LEF pin {master}/{pin} of {instance}")
            if lef[master][pin][0] == "OUTPUT":
                outputs[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_of_net = {}
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_of_net.setdefault(net, []).append(pin)

    def output_net(instance):
        master = masters[instance]
        for pin, (direction, _, _) in lef[master].items():
            if direction == "OUTPUT" and (instance, pin) in outputs:
                return outputs[(instance, pin)]
        return None

    def scan_loads(net, seen):
        if net in seen:
            return []
        seen.add(net)
        found = [("port", port) for port in port_of_net.get(net, []) if port.startswith("scan_out")]
        for instance, pin in loads.get(net, []):
            master = masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance))
            elif lef[master].get("scan_in") and pin == "scan_in":
                found.append(("block", instance))
            elif PASS_THROUGH.match(master) and lef[master][pin][0] == "INPUT":
                following = output_net(instance)
                if following:
                    found += scan_loads(following, seen)
        return found

    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    chained = {}
    broken = []
    chains = 0
    inputs = sorted((name for name, (direction, use, _, _) in pins.items()
                     if name.replace("\\", "").startswith("scan_in")), key=lambda n: (len(n), n))
    for port in inputs:
        start = next((net for net, (connections, _) in nets.items() if ("PIN", port) in connections), None)
        if start is None:
            broken.append(f"{port} drives nothing")
            continue
        net = start
        length = 0
        ended = None
        for _ in range(len(scan_flops) + 64):
            found = scan_loads(net, set())
            ends = [name for kind, name in found if kind == "port"]
            following = [(kind, name) for kind, name in found if kind != "port"]
            if ends and not following:
                ended = ends[0]
                break
            if len(following) != 1 or ends:
                broken.append(f"{port}: net {net} has {len(following)} scan loads and {len(ends)} scan outputs")
                break
            kind, instance = following[0]
            if kind == "flop":
                if instance in chained:
                    broken.append(f"{port}: {instance} is also on {chained[instance]}")
                    break
                chained[instance] = port
                length += 1
                net = outputs.get((instance, "QN")) or outputs.get((instance, "Q"))
            else:
                net = outputs.get((instance, "scan_out"))
            if net is None:
                broken.append(f"{port}: {instance} has no output net")
                break
        if ended is None:
            if not broken or not broken[-1].startswith(port):
                broken.append(f"{port}: the chain does not end")
            continue
        index = port.replace("\\", "")[len("scan_in"):]
        if ended.replace("\\", "")[len("scan_out"):] != index:
            broken.append(f"{port} ends on {ended}")
            continue
        chains += 1
        report.note("scan_chain", f"{port} to {ended}: {length} scan flops of this level")

    report.line("scan_chains", chains == chains_wanted and not broken,
                f"{chains} chains (target {chains_wanted})" + (f"; {broken[0]}" if broken else ""))
    loose = sorted(scan_flops - set(chained))
    report.line("scan_flops", not loose and bool(scan_flops),
                f"{len(chained)} of {len(scan_flops)} scan flops on a chain"
                + (f", such as {loose[0]} off" if loose else ""))

    # A synchronizer's first stage may settle late, so no chain takes it.
    first_stages = [name for name, master in masters.items() if FLOP.match(master) and SYNC_FIRST_STAGE.search(name)]
    tapped = []
    for name in first_stages:
        if name in chained:
            tapped.append(name)
            continue
        for pin, (direction, _, _) in lef[masters[name]].items():
            net = outputs.get((name, pin))
            if net and scan_loads(net, set()):
                tapped.append(name)
    report.line("scan_sync", not tapped and bool(first_stages),
                f"{len(first_stages)} synchronizer first stages, {len(tapped)} on or into a chain"
                + (f", such as {tapped[0]}" if tapped else ""))


def check_layers(report, target, settings, pins, nets):
    top = layer_index(target["top_layer"])
    setting = settings.get("MAX_ROUTING_LAYER")
    if setting is None:
        fail(TOOL, "the level's config.mk sets no MAX_ROUTING_LAYER")
    report.line("layer_flow", layer_index(setting) <= top,
                f"MAX_ROUTING_LAYER {setting} (target {target['top_layer']})")

    high_pins = [name for name, (_, use, layers, _) in pins.items() if use not in ("POWER", "GROUND")
                 and any(layer_index(layer) > top for layer in layers)]
    report.line("layer_pins", not high_pins,
                f"signal pins up to {target['top_layer']}"
                + (f"; {len(high_pins)} above, such as {high_pins[0]}" if high_pins else ""))

    if target["supply_layer"]:
        supply = {layer for name, (_, use, layers, _) in pins.items() if use in ("POWER", "GROUND")
                  for layer in layers}
        report.line("layer_supply", supply == {target["supply_layer"]},
                    f"supply pins on {' '.join(sorted(supply)) or 'no layer'} "
                    f"(target {target['supply_layer']})")

    used = {layer for _, layers in nets.values() for layer in layers}
    if not used:
        report.note("layer_wires", "no signal wiring in the DEF: pins and settings judged only")
        return
    high = sorted(layer for layer in used if layer_index(layer) > top)
    report.line("layer_wires", not high,
                f"signal wires on {' '.join(sorted(used, key=layer_index))}"
                + (f"; above {target['top_layer']}: {' '.join(high)}" if high else ""))


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--config", help="the level's config.mk (default flow/LEVEL/config.mk)")
    parser.add_argument("--floorplan", help="the level's floorplan script (default flow/LEVEL/floorplan.py)")
    parser.add_argument("--pending", default=str(ROOT / "tb/pending"), help="the open items")
    args = parser.parse_args()

    target = TARGETS[args.level]
    report = Report(args.level, read_pending(Path(args.pending), args.level))
    config = Path(args.config or ROOT / "flow" / args.level / "config.mk")
    floorplan = Path(args.floorplan or ROOT / "flow" / args.level / "floorplan.py")
    settings = make_variables(config)
    halo = re.search(r"^HALO\s*=\s*([\d.]+)", need(TOOL, floorplan).read_text(), re.M)
    if not halo:
        fail(TOOL, f"{floorplan} states no HALO")

    sizes = lef_sizes(TOOL, args.lef)
    lef = lef_pins(args.lef)
    design = read_def(TOOL, args.def_file)
    text = Path(args.def_file).read_text()
    design_name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design_name or design_name.group(1) != args.level:
        fail(TOOL, f"{args.def_file} is not a DEF of {args.level}")
    pins = def_pins(text, design["dbu"], args.def_file)
    nets = def_nets(text, args.def_file)

    unknown = sorted({master for _, master, _ in design["components"] if master not in sizes or master not in lef})
    if unknown:
        fail(TOOL, f"no LEF for {', '.join(unknown[:5])}")
    macros_by_name = {}
    for name, master, location in design["components"]:
        if sizes[master][2].startswith("BLOCK"):
            if location is None:
                fail(TOOL, f"macro {name} is not placed")
            macros_by_name[name.replace("\\", "")] = (master, macro_box(sizes, master, location), location[2])
    if not macros_by_name:
        fail(TOOL, f"{args.def_file} holds no macro")
    macros = [(name, box) for name, (_, box, _) in macros_by_name.items()]

    check_utilization(report, target["utilization"], args)
    check_outline(report, target["outline"], design["die"])
    check_halos(report, design, sizes, macros, settings, float(halo.group(1)))
    check_pins(report, pins, design["die"], target["pins"])
    check_orientation(report, args.level, macros_by_name, lef, sizes)
    check_scan(report, target["chains"], design["components"], nets, lef, pins)
    check_layers(report, target, settings, pins, nets)

    for key in sorted(report.pending):
        print(f"{TOOL}: {args.level} {key.split(':', 2)[2]:12s} FAIL  {key} in tb/pending names no check")
        report.failed += 1
    verdict = "PASS" if not report.failed else "FAIL"
    print(f"{TOOL}: {args.level} {args.def_file}: {report.passed} passed, {report.open} open, "
          f"{report.failed} failed: {verdict}")
    return 0 if not report.failed else 1


if __name__ == "__main__":
    sys.exit(main())
