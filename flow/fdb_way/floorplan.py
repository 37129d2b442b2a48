#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan.py    Way partition outline, macro and pin placement
# ------------------------------------------------------------------------------
"""Writes the way partition's floorplan from its synthesized netlist.

Outputs, in the folder given by --out:
  outline.mk   DIE_AREA and CORE_AREA for the flow
  macros.tcl   place_macro for the 17 SRAMs
  pins.tcl     place_pin for every port
  floorplan.txt  the derived figures

Geometry, R0 view, north is the spine edge:

  +--------------------------------------------------------------------+
  | lane s ports | clk rst scan | lane d ports | write ports | CSR      |  north pins (M5)
  |                    logic band: lane pipelines, ECC, job store       |
  |------------------------------------------------------------ ~~~~~~~|
  |d0|ch|s0|d1|ch|s1|d2|ch|s2|d3|ch|s3|  jc |  journal logic           |
  |MY|  |R0|MY|  |R0|MY|  |R0|MY|  |R0|     |----------                |
  |  |  |  |  |  |  |  |  |  |  |  |  |     | journal |                |
  +--------------------------------------------------------------------+
  ft_in (M6, west)                                  ft_out (M6, east)

Each bank stack is a 256x128 above a 256x64 (126 um). The destination bank
is mirrored (MY) so that both pin edges face the logic channel between the
pair. Back edges of neighbouring pairs abut, so no plain channel is left,
unless the logic channels reach their cap (below).

Sizes and margins:
  - Core margin 2.16 um: a multiple of the row (0.27), the site (0.054) and
    the M4 and M5 pitches (0.048), so macro pins land on M4 tracks.
  - Row halo 1.08 um (four rows, twenty sites) around each macro: room for
    the router to reach the M4 pins from the side. Rows in the channels are
    therefore the channel width less 2.16 um.
  - Logic channel width: what is left of the core width after nine macro
    widths, shared by four logic channels and the journal channel (0.75 of
    one). A logic channel holds no register bank, so it is a plain channel
    and is capped at 11.88 um (the specification allows 12); width beyond
    that parts the pairs, in three equal gaps too narrow for rows. Each
    logic channel carries about 800 signals north; its M3 and M5
    tracks (48 a micron) and the M5 tracks over its two macros (about 690)
    take them, and its rows hold the SRAM inputs' hold buffers.
  - Stack gap 0.288 um (six M4 tracks) between the 256x64 and the 256x128
    above it: flush, the wire to the upper macro's lowest pin broke M4
    spacing to the lower macro's obstruction.
  - Soft placement blockages over the logic channels, 4.32 um (16 rows)
    into the band above each channel's mouth, and over the journal
    channel. Horizontal wires over the stacks have only M6 (the macros
    block M1 to M4), so logic that the placer puts low in a channel pulls
    its nets across the stacks on M6; the first routed run overflowed there.
    Repair and hold buffers can still be legalized into the channels.
  - Core area: macros plus the synthesized cells, grown by the scan flops
    and by 25% for repair, hold and clock buffers, at the target
    utilization; width and height follow the plan's aspect.
"""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

SITE_W = 0.054
ROW_H = 0.27
MARGIN = 2.16
HALO = 1.08
STACK_GAP = 0.288
REPAIR_GROWTH = 0.25
JOURNAL_CHANNEL_SHARE = 0.75
CHANNEL_CAP = 11.88
BAND_MIN = 30.0
FEED_SHARE = 0.6
MOUTH = 4.32

M5_PITCH, M5_OFFSET = 0.048, 0.012
M6_PITCH, M6_OFFSET = 0.064, 0.016

# Pin groups along the north edge, west to east: (patterns, start, end) as
# shares of the core width. Lane s and lane d reach all four pairs, so they
# sit either side of the clock pin near the middle; writes and CSRs go to
# the east, where the journal is.
NORTH_GROUPS = [
    (["rsp_s_*", "cmd_s_*"], 0.04, 0.36),
    (["clk", "rst_n", "way_id*", "scan_*", "init_done"], 0.37, 0.41),
    (["cmd_d_*", "rsp_d_*"], 0.42, 0.72),
    (["cmd_w0_*", "cmd_w1_*"], 0.73, 0.86),
    (["csr_*"], 0.87, 0.98),
]

MACRO_QUERIES = {
    "source": "*u_replica_s*g_bank*",
    "destination": "*u_replica_d*g_bank*",
    "journal": "*u_journal*",
}


def snap(value, grid, offset=0.0):
    return round(round((value - offset) / grid) * grid + offset, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    """Instances (name, master) and ports (name, direction, width) of the top."""
    text = Path(path).read_text()
    ports = []
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M
    ):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports.append((name.strip(), direction, width))
    instances = re.findall(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    instances = [(name.lstrip("\\"), master) for master, name in instances
                 if master not in ("module", "input", "output", "wire", "assign")]
    return instances, ports


def query(instances, pattern, master_prefix):
    return sorted(name for name, master in instances
                  if master.startswith(master_prefix) and fnmatch.fnmatchcase(name, pattern))


def bank_of(name):
    match = re.search(r"g_bank\[(\d+)\]", name)
    if not match:
        sys.exit(f"floorplan: no bank number in {name}")
    return int(match.group(1))


def m6_tracks_clear_of_straps(low, high, strap_offset, strap_pitch, strap_width, core_y0):
    """M6 track centres in [low, high] that keep clear of the M6 supply straps."""
    keep_out = strap_width + 2 * 0.096 + 0.032
    tracks = []
    track = math.ceil((low - M6_OFFSET) / M6_PITCH)
    while True:
        y = round(M6_OFFSET + track * M6_PITCH, 4)
        if y > high:
            return tracks
        phase = (y - core_y0 - strap_offset) % strap_pitch
        # a strap pair (VDD and VSS) starts at each pitch
        pair = 2 * strap_width + 0.096
        if not (phase < pair + keep_out / 2 or phase > strap_pitch - keep_out / 2):
            tracks.append(y)
        track += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=0.61)
    parser.add_argument("--aspect", type=float, default=200.0 / 185.0)
    parser.add_argument("--m6-strap", nargs=3, type=float, required=True,
                        metavar=("OFFSET", "PITCH", "WIDTH"))
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances, ports = read_netlist(args.netlist)

    # ==========================================================================
    # Macros by query
    # ==========================================================================

    source = query(instances, MACRO_QUERIES["source"], "fakeram")
    destination = query(instances, MACRO_QUERIES["destination"], "fakeram")
    journal = query(instances, MACRO_QUERIES["journal"], "fakeram")
    if len(source) != 8 or len(destination) != 8 or len(journal) != 1:
        sys.exit(f"floorplan: expected 8 + 8 + 1 SRAMs, found "
                 f"{len(source)} + {len(destination)} + {len(journal)}")
    masters = dict(instances)
    stacks = {}
    for replica, names in (("s", source), ("d", destination)):
        for name in names:
            stacks.setdefault((replica, bank_of(name)), {})[masters[name]] = name
    for key, stack in stacks.items():
        if set(stack) != {"fakeram_256x128", "fakeram_256x64"}:
            sys.exit(f"floorplan: bank {key} is not a 256x128 and 256x64 stack")

    low_w, low_h = sizes["fakeram_256x128"]
    high_w, high_h = sizes["fakeram_256x64"]
    journal_w, journal_h = sizes[masters[journal[0]]]
    stack_w = max(low_w, high_w)
    stack_h = low_h + STACK_GAP + high_h

    # ==========================================================================
    # Outline
    # ==========================================================================

    macro_area = sum(sizes[m][0] * sizes[m][1] for _, m in instances if m.startswith("fakeram"))
    cells = [(name, m) for name, m in instances if not m.startswith("fakeram")]
    missing = sorted({m for _, m in cells if m not in sizes})
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing[:5])}")
    cell_area = sum(sizes[m][0] * sizes[m][1] for _, m in cells)
    flops = [m for _, m in cells if re.match(r"DFFHQN", m)]
    scan_growth = sum(sizes[m.replace("DFFHQN", "SDFH")][0] * ROW_H - sizes[m][0] * sizes[m][1]
                      for m in flops)
    placed_area = (cell_area + scan_growth) * (1 + REPAIR_GROWTH)
    core_area = (macro_area + placed_area) / args.utilization

    width = math.sqrt(core_area * args.aspect)
    channel = (width - 9 * stack_w) / (4 + JOURNAL_CHANNEL_SHARE)
    channel = min(snap(channel, 2 * SITE_W), CHANNEL_CAP)
    journal_channel = snap(channel * JOURNAL_CHANNEL_SHARE, 2 * SITE_W)
    pair_gap = max(0.0, snap((width - 9 * stack_w - 4 * channel - journal_channel) / 3, 2 * SITE_W))
    if pair_gap >= 2 * HALO:
        sys.exit(f"floorplan: gaps of {pair_gap} um between the pairs would take rows")
    core_w = round(9 * stack_w + 4 * channel + journal_channel + 3 * pair_gap, 4)
    core_w = snap(core_w + SITE_W / 2, SITE_W) if core_w % SITE_W > 1e-6 else core_w
    core_h = snap(max(core_area / core_w, stack_h + BAND_MIN), 8 * ROW_H)

    die_w = round(core_w + 2 * MARGIN, 4)
    die_h = round(core_h + 2 * MARGIN, 4)
    x0, y0 = MARGIN, MARGIN
    x1, y1 = round(x0 + core_w, 4), round(y0 + core_h, 4)

    # ==========================================================================
    # Macro placement
    # ==========================================================================

    placements = []
    x = x0
    for bank in range(4):
        for replica, orient in (("d", "MY"), ("s", "R0")):
            stack = stacks[(replica, bank)]
            placements.append((stack["fakeram_256x64"], round(x, 4), y0, orient))
            placements.append((stack["fakeram_256x128"], round(x, 4),
                               round(y0 + high_h + STACK_GAP, 4), orient))
            x += stack_w + (channel if replica == "d" else pair_gap)
    placements.append((journal[0], round(x1 - journal_w, 4), y0, "R0"))

    # Soft blockages: each logic channel up to MOUTH um above the stacks,
    # where its 800 signals turn into the logic band, and the journal
    # channel up to the top of the journal.
    channels = []
    for bank in range(4):
        left = x0 + bank * (2 * stack_w + channel + pair_gap) + stack_w
        channels.append((round(left, 4), y0, round(left + channel, 4),
                         round(y0 + stack_h + MOUTH, 4)))
    channels.append((round(x0 + 8 * stack_w + 4 * channel + 3 * pair_gap, 4), y0,
                     round(x1 - journal_w, 4), round(y0 + journal_h, 4)))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    with open(out / "outline.mk", "w") as f:
        f.write("# Generated by flow/fdb_way/floorplan.py; do not edit.\n")
        f.write(f"export DIE_AREA  = 0 0 {die_w} {die_h}\n")
        f.write(f"export CORE_AREA = {x0} {y0} {x1} {y1}\n")

    with open(out / "macros.tcl", "w") as f:
        f.write("# Generated by flow/fdb_way/floorplan.py; do not edit.\n")
        for name, mx, my, orient in placements:
            f.write(f"place_macro -macro_name {{{tcl_name(name)}}} "
                    f"-location {{{mx:.3f} {my:.3f}}} -orientation {orient} -exact\n")
        f.write("foreach inst [[ord::get_db_block] getInsts] {\n"
                "  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }\n"
                "}\n")
        f.write("set dbu [[ord::get_db_block] getDbUnitsPerMicron]\n")
        for bx0, by0, bx1, by1 in channels:
            f.write(f"[odb::dbBlockage_create [ord::get_db_block] "
                    f"[expr {{int({bx0} * $dbu)}}] [expr {{int({by0} * $dbu)}}] "
                    f"[expr {{int({bx1} * $dbu)}}] [expr {{int({by1} * $dbu)}}]] setSoft\n")

    # ==========================================================================
    # Pins
    # ==========================================================================

    bits = []
    for name, direction, width in ports:
        for index in range(width):
            bits.append(name if width == 1 else f"{name}[{index}]")

    placed = set()
    lines = []
    for patterns, start, end in NORTH_GROUPS:
        group = [b for p in patterns for b in bits
                 if fnmatch.fnmatchcase(b.split("[")[0], p) and b not in placed]
        group = list(dict.fromkeys(group))
        if not group:
            sys.exit(f"floorplan: no port matches {patterns}")
        left = x0 + start * core_w
        span = (end - start) * core_w
        step = span / len(group)
        if step < 2 * M5_PITCH:
            sys.exit(f"floorplan: {len(group)} pins do not fit in {span:.1f} um")
        for index, bit in enumerate(group):
            px = snap(left + (index + 0.5) * step, M5_PITCH, M5_OFFSET)
            lines.append(f"place_pin -pin_name {{{bit}}} -layer M5 "
                         f"-location {{{px:.3f} {die_h:.3f}}} -force_to_die_boundary")
            placed.add(bit)

    # The feedthrough runs straight across on M6 over the lower 60% of the
    # bank stacks, clear of the M6 straps, with each bit's ft_in and ft_out
    # on one track. The upper part is left to the channels' signals, which
    # gather there on their way to the logic band and jog over the SRAMs on
    # M6 (the global router's overflow sat at y 90 to 110 um).
    feed = [b for b in bits if b.startswith("ft_in[")]
    strap_offset, strap_pitch, strap_w = args.m6_strap
    tracks = m6_tracks_clear_of_straps(y0 + 4.0, y0 + FEED_SHARE * stack_h,
                                       strap_offset, strap_pitch, strap_w, y0)
    if len(tracks) < len(feed):
        sys.exit(f"floorplan: {len(feed)} feedthrough bits, {len(tracks)} free M6 tracks")
    stride = len(tracks) / len(feed)
    for index in range(len(feed)):
        y = tracks[int(index * stride)]
        for side, px in (("ft_in", 0.0), ("ft_out", die_w)):
            bit = f"{side}[{index}]"
            lines.append(f"place_pin -pin_name {{{bit}}} -layer M6 "
                         f"-location {{{px:.3f} {y:.3f}}} -force_to_die_boundary")
            placed.add(bit)

    unplaced = [b for b in bits if b not in placed]
    if unplaced:
        sys.exit(f"floorplan: no place for {', '.join(unplaced[:5])}")

    with open(out / "pins.tcl", "w") as f:
        f.write("# Generated by flow/fdb_way/floorplan.py; do not edit.\n")
        f.write("\n".join(lines) + "\n")

    with open(out / "floorplan.txt", "w") as f:
        f.write(f"die_um              {die_w} x {die_h}\n")
        f.write(f"core_um             {core_w} x {core_h}\n")
        f.write(f"macro_area_um2      {macro_area:.1f}\n")
        f.write(f"cell_area_um2       {cell_area:.1f}\n")
        f.write(f"scan_growth_um2     {scan_growth:.1f}\n")
        f.write(f"placed_estimate_um2 {placed_area:.1f}\n")
        f.write(f"utilization_target  {args.utilization}\n")
        f.write(f"logic_channel_um    {channel}\n")
        f.write(f"journal_channel_um  {journal_channel}\n")
        f.write(f"pair_gap_um         {pair_gap}\n")
        f.write(f"logic_band_um       {round(core_h - stack_h, 3)}\n")
        f.write(f"feedthrough_pitch   {round(stride * M6_PITCH, 3)}\n")
    print((out / "floorplan.txt").read_text(), end="")


def tcl_name(name):
    """The database's spelling of a flattened instance name."""
    return name.replace("[", "\\[").replace("]", "\\]")


if __name__ == "__main__":
    main()
