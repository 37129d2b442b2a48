#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan.py    Floorplan of the top level, written as Tcl
# ------------------------------------------------------------------------------
"""Writes the floorplan of fdb for the flow, in the folder given by --out:
outline.mk (die and core), macros.tcl (the eight way partitions),
regions.tcl (the spine's logic and the register port, by instance name)
and pins.tcl. The partition's footprint and through-bus pins are read from
its LEF, so the same generator serves the planned abstract and the
partition's own."""

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# ==============================================================================
# Plan
# ==============================================================================

DIE_WIDTH = 840.0
DIE_HEIGHT = 430.0

# Plain channels between the partitions and the die edge
EDGE = 5.0
PLAIN_CHANNEL_LIMIT = 12.0

# Column stages sit under the partitions' spine pins
STAGE_LENGTH = 60.0

# The front end and engine take the spine from the west edge to here
WEST_END = 205.0

# Register port logic at the north end of the middle channel, which is
# therefore given half of the station channels' width
REGISTER_PORT_HEIGHT = 60.0
CHANNEL_SHARES = (0.25, 0.50, 0.25)

# Room for the port buffers of the register port and scan pins in the north
# and south plain channels, either side of the middle channel
PORT_WINDOW = 25.0

# Gap kept free of rows around each partition
HALO = 0.5

# Pin pitches in tracks of their layer. Pins stand on the platform's track
# grid of their layer (pitch, offset), or the router flags their wires as
# off the grid.
PIN_TRACKS = 4
TRACK = {"M4": 0.048, "M5": 0.048, "M6": 0.064}
TRACK_OFFSET = {"M4": 0.012, "M5": 0.012, "M6": 0.016}
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
PIN_DEPTH = 0.300

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)")


@dataclass
class Box:
    x0: float
    y0: float
    x1: float
    y1: float

    def tcl(self):
        return f"{{{self.x0:.3f} {self.y0:.3f} {self.x1:.3f} {self.y1:.3f}}}"


# ==============================================================================
# Inputs
# ==============================================================================

def read_ports(rtl):
    ports = {}
    for line in rtl.read_text().splitlines():
        match = PORT.match(line)
        if match:
            _, _, high, low, name = match.groups()
            ports[name] = None if high is None else (int(high), int(low))
    if not ports:
        sys.exit(f"floorplan: no ports found in {rtl}")
    return ports


def bits(ports, name):
    width = ports[name]
    if width is None:
        return [name]
    high, low = width
    return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]


def read_partition(lef):
    text = lef.read_text()
    size = re.search(r"MACRO\s+fdb_way\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not size:
        sys.exit(f"floorplan: {lef} has no MACRO fdb_way with a SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # First shape of each pin
    pins = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1(?=\s)", text, re.S):
        rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                         match.group(2))
        if rect:
            layer = rect.group(1)
            x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
            pins[match.group(1)] = (layer, Box(x0, y0, x1, y1))
    for name in ("ft_in[0]", "ft_out[287]", "cmd_s_op[0]", "rsp_d_entry[77]"):
        if name not in pins:
            sys.exit(f"floorplan: {lef} lacks pin {name}")
    return width, height, pins


def snap(value, grid):
    return round(value / grid) * grid


def on_track(value, layer):
    offset = TRACK_OFFSET[layer]
    return offset + snap(value - offset, TRACK[layer])


# ==============================================================================
# Geometry
# ==============================================================================

def plan(width, height):
    free = DIE_WIDTH - 2 * EDGE - 4 * width
    channels = [free * share for share in CHANNEL_SHARES]
    spine = DIE_HEIGHT - 2 * EDGE - 2 * height
    if min(channels) <= 0 or spine <= 0:
        sys.exit(f"floorplan: partitions of {width} x {height} um leave no channels")
    if EDGE > PLAIN_CHANNEL_LIMIT:
        sys.exit(f"floorplan: edge channels of {EDGE} um exceed {PLAIN_CHANNEL_LIMIT} um")

    columns = [EDGE]
    for channel in channels:
        columns.append(columns[-1] + width + channel)
    columns = [snap(x, SITE_WIDTH) for x in columns]
    south = snap(EDGE, ROW_HEIGHT)
    north = snap(DIE_HEIGHT - EDGE - height, ROW_HEIGHT)
    return columns, south, north, channels


def emit(args, ports, width, height, pins):
    columns, south, north, channels = plan(width, height)
    spine = Box(0.0, south + height, DIE_WIDTH, north)
    files = {}
    header = ["# Generated by flow/fdb/floorplan.py from the partition's LEF: do not edit",
              f"# columns at x = {', '.join(f'{x:.3f}' for x in columns)}; "
              f"station channels {', '.join(f'{c:.3f}' for c in channels)} um, "
              f"spine {spine.y1 - spine.y0:.3f} um, "
              f"edges {EDGE} um", ""]

    files["outline.mk"] = header + [
        f"export DIE_AREA  = 0 0 {DIE_WIDTH} {DIE_HEIGHT}",
        f"export CORE_AREA = 0 0 {DIE_WIDTH} {DIE_HEIGHT}",
    ]
    lines = list(header)
    out = lines.append

    # Partitions ---------------------------------------------------------------
    out("# " + "=" * 78)
    out("# Way partitions: south row R0, north row mirrored to face the spine")
    out("# " + "=" * 78)
    out("")
    for way in range(8):
        column = way % 4
        y, orient = (south, "R0") if way < 4 else (north, "MX")
        out(f"place_macro -macro_name u_way{way} -location {{{columns[column]:.3f} {y:.3f}}} "
            f"-orientation {orient}")
    files["macros.tcl"] = lines
    lines = list(header)
    out = lines.append

    # Regions ------------------------------------------------------------------
    out("# " + "=" * 78)
    out("# Logic regions")
    out("# " + "=" * 78)
    out("")
    out("proc place_region {name boxes patterns} {")
    out("  set block [ord::get_db_block]")
    out("  set dbu [$block getDbUnitsPerMicron]")
    out("  set region [odb::dbRegion_create $block $name]")
    out("  $region setRegionType INCLUSIVE")
    out("  foreach box $boxes {")
    out("    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1")
    out("    odb::dbBox_create $region $x0 $y0 $x1 $y1")
    out("  }")
    out("  set count 0")
    out("  foreach inst [$block getInsts] {")
    out("    if {[[$inst getMaster] isBlock]} continue")
    out("    set inst_name [$inst getName]")
    out("    foreach pattern $patterns {")
    out("      if {[string match $pattern $inst_name]} {")
    out("        $region addInst $inst")
    out("        incr count")
    out("        break")
    out("      }")
    out("    }")
    out("  }")
    out("  if {$count == 0} { error \"place_region $name: no instance matches $patterns\" }")
    out("  puts \"place_region $name: $count instances\"")
    out("}")
    out("")

    spine_low, spine_high = spine.y0 + HALO, spine.y1 - HALO

    # Column stages under the partitions' spine pins
    spine_pins = [box for name, (layer, box) in pins.items()
                  if name.startswith(("cmd_", "rsp_"))]
    pin_low = min(box.x0 for box in spine_pins)
    pin_high = max(box.x1 for box in spine_pins)
    stages = []
    for column in range(4):
        centre = columns[column] + (pin_low + pin_high) / 2
        x0 = max(centre - STAGE_LENGTH / 2, columns[column])
        x1 = min(centre + STAGE_LENGTH / 2, columns[column] + width)
        stages.append(Box(x0, spine_low, x1, spine_high))

    # The front end, merge and engine hold the spine's west end up to the
    # first station channel, beside the ingress pins, with column 0's stages.
    # Their logic joins them by its cones (cones.tcl), because after flat
    # synthesis only registers carry module names.
    if WEST_END > columns[1] - channels[0]:
        sys.exit(f"floorplan: the west block's end {WEST_END} um lies past the first partition column")
    west = Box(EDGE, spine_low, WEST_END, spine_high)
    west_patterns = ["u_frontend*", "u_merge*", "u_engine*", "u_rst_frontend*", "u_rst_ready*",
                     "u_rst_merge*", "u_rst_engine*", "g_result_reset*"]
    for column, stage in enumerate(stages):
        patterns = [f"u_bcast{column}*", f"u_return{column}*",
                    f"g_column_reset*{column}*u_rst_*",
                    f"g_way_reset*{column}*u_rst_way*", f"g_way_reset*{column + 4}*u_rst_way*"]
        if column == 0:
            west_patterns += patterns
        else:
            out(f"place_region column{column} {{{stage.tcl()}}} {{{' '.join(patterns)}}}")
    out(f"place_region west {{{west.tcl()}}} {{{' '.join(west_patterns)}}}")

    # The stations are not fenced: their registers stay by the feedthrough
    # pins on either side by their wires, and the clock tree needs room for
    # its leaf buffers in the channels, which a fence would keep out.
    # The register port stands above the middle channel.
    x0 = columns[1] + width + HALO
    x1 = columns[2] - HALO
    port_box = Box(x0, DIE_HEIGHT - EDGE - REGISTER_PORT_HEIGHT, x1, DIE_HEIGHT - EDGE)
    out(f"place_region register_port {{{port_box.tcl()}}} {{u_regport*}}")
    out("")

    # The north and south plain channels take no logic but the port buffers
    # by the middle channel: the placer would otherwise spill the spine's
    # logic into them, far from its registers. The blockages are soft because
    # the taps of those rows stand under them.
    window = Box(port_box.x0 - PORT_WINDOW, 0.0, port_box.x1 + PORT_WINDOW, 0.0)
    for low, high in ((0.0, south - HALO), (north + height + HALO, DIE_HEIGHT)):
        for x0, x1 in ((0.0, window.x0), (window.x1, DIE_WIDTH)):
            out(f"create_blockage -soft -region {Box(x0, low, x1, high).tcl()}")
    files["regions.tcl"] = lines
    lines = list(header)
    out = lines.append

    # Pins ---------------------------------------------------------------------
    out("# " + "=" * 78)
    out("# Pins")
    out("# " + "=" * 78)
    out("")

    def place(name, layer, x, y, vertical_edge):
        length = PIN_DEPTH
        thickness = PIN_WIDTH[layer]
        size = (length, thickness) if vertical_edge else (thickness, length)
        cx = x + (length / 2 if x == 0 else -length / 2) if vertical_edge else x
        cy = y if vertical_edge else y + (length / 2 if y == 0 else -length / 2)
        out(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{cx:.3f} {cy:.3f}}} "
            f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}")

    def row_of_pins(names, layer, edge, centre):
        pitch = PIN_TRACKS * TRACK[layer]
        first = on_track(centre - (len(names) - 1) * pitch / 2, layer)
        for index, name in enumerate(names):
            position = first + index * pitch
            if edge == "west":
                place(name, layer, 0.0, position, True)
            elif edge == "east":
                place(name, layer, DIE_WIDTH, position, True)
            elif edge == "north":
                place(name, layer, position, DIE_HEIGHT, False)
            else:
                place(name, layer, position, 0.0, False)
        return first, first + (len(names) - 1) * pitch

    # Ingress ports and clock at the west end of the spine
    ingress = ["clk", "rst_n"]
    for name in ("sa_valid", "sa_key", "sa_result", "da_valid", "da_key", "da_result",
                 "learn_valid", "learn_key", "learn_dest", "learn_attr", "learn_ready"):
        ingress += bits(ports, name)
    low, high = row_of_pins(ingress, "M4", "west", (spine.y0 + spine.y1) / 2)
    if low < spine.y0 or high > spine.y1:
        sys.exit("floorplan: the ingress pins do not fit on the spine's west end")
    out("")

    # Through-bus in line with the partitions' feedthrough pins
    for port, side, south_way, north_way, edge_x in (
            ("bm_wr_in", "ft_in", 0, 4, 0.0), ("bm_wr_out", "ft_out", 3, 7, DIE_WIDTH)):
        for bit in range(576):
            local = bit - 288 if bit >= 288 else bit
            layer, box = pins[f"{side}[{local}]"]
            centre = (box.y0 + box.y1) / 2
            y = south + centre if bit >= 288 else north + height - centre
            place(f"{port}[{bit}]", layer, edge_x, on_track(y, layer), True)
        out("")

    # Register port above the middle channel, scan below it
    middle = (columns[1] + width + columns[2]) / 2
    register_port = ["reg_clk", "reg_rst_n"]
    for name in ("rp_req", "rp_we", "rp_addr", "rp_wdata", "rp_ack", "rp_err", "rp_rdata"):
        register_port += bits(ports, name)
    row_of_pins(register_port, "M5", "north", middle)
    out("")
    scan = bits(ports, "scan_en") + bits(ports, "scan_in") + bits(ports, "scan_out")
    row_of_pins(scan, "M5", "south", middle)
    out("")

    placed = set(ingress) | set(register_port) | set(scan)
    placed |= {f"bm_wr_in[{bit}]" for bit in range(576)} | {f"bm_wr_out[{bit}]" for bit in range(576)}
    every = {name for port in ports for name in bits(ports, port)}
    if every - placed:
        sys.exit(f"floorplan: no place for pins {sorted(every - placed)[:8]}")

    files["pins.tcl"] = lines
    return files


def main():
    global DIE_WIDTH, DIE_HEIGHT, WEST_END
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the way partition's LEF")
    parser.add_argument("--rtl", required=True, help="the top module, for its ports")
    parser.add_argument("--out", required=True, help="folder to write")
    parser.add_argument("--die-width", type=float, default=DIE_WIDTH,
                        help="um; the plan's is %(default)s")
    parser.add_argument("--die-height", type=float, default=DIE_HEIGHT,
                        help="um; the plan's is %(default)s")
    parser.add_argument("--west-end", type=float, default=WEST_END,
                        help="um, east end of the west block; the plan's is %(default)s")
    args = parser.parse_args()

    for path in (args.lef, args.rtl):
        if not Path(path).is_file():
            sys.exit(f"floorplan: {path} is missing")
    DIE_WIDTH, DIE_HEIGHT, WEST_END = args.die_width, args.die_height, args.west_end
    ports = read_ports(Path(args.rtl))
    width, height, pins = read_partition(Path(args.lef))
    files = emit(args, ports, width, height, pins)

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name, lines in files.items():
        (folder / name).write_text("\n".join(lines) + "\n")
    print(f"floorplan: {', '.join(files)} -> {folder}")


if __name__ == "__main__":
    main()
