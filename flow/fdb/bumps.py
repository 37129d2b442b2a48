#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bumps.py    Supply bump feed points of the top level
# ------------------------------------------------------------------------------
"""Writes the supply feed points of fdb for sign-off. Each rail has one bump
column on every group of M9 straps of its net and one bump row every strap
pitch. Both rails share the rows, which lie alike about the core's middle
line, on it or half a pitch off it, whichever fits more rows (y = 25 + 50j
on the 500 um die, 25.75 + 50j on the 451.5 um die), and alternate by
column, so that each row of partitions has four bump rows of each rail
over it. A bump is fed at five points along each M9 strap under its 16 um
pad, and a rail's straps that fit under one pad make one bump column.
The straps are read from the power grid script and the die from the
floorplan's outline, so the list follows both."""

import argparse
import os
import re
import shlex
import sys
from pathlib import Path

TOOL = "bumps"
PAD = 16.0
POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)

# ==============================================================================
# Inputs
# ==============================================================================


def fail(message):
    sys.exit(f"{TOOL}: FAIL: {message}")


def read_outline(path):
    if not Path(path).is_file():
        fail(f"outline {path} is missing")
    text = Path(path).read_text()
    areas = {}
    for name in ("DIE_AREA", "CORE_AREA"):
        found = re.search(rf"^\s*export\s+{name}\s*=\s*(.+)$", text, re.M)
        if not found:
            fail(f"{path} has no {name}")
        values = [float(word) for word in found.group(1).split()]
        if len(values) != 4:
            fail(f"{path}: {name} is not four numbers")
        areas[name] = values
    return areas["DIE_AREA"], areas["CORE_AREA"]


def tcl_commands(path):
    """Commands of a grid script, and of the scripts that it sources by
    $::env(...) paths."""
    if not Path(path).is_file():
        fail(f"power grid script {path} is missing")
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = shlex.split(line)
        if words[0] == "source" and len(words) == 2:
            yield from tcl_commands(expand(words[1], path))
        else:
            yield words


def expand(name, where):
    def value(match):
        variable = match.group(1)
        if variable == "FDB_ROOT":
            return os.environ.get(variable, str(Path(__file__).resolve().parents[2]))
        if variable not in os.environ:
            fail(f"{where} sources a path with ${variable}, which is not set")
        return os.environ[variable]
    expanded = re.sub(r"\$::env\((\w+)\)", value, name)
    if "$" in expanded or "[" in expanded:
        fail(f"{where}: cannot read the path {name}")
    return expanded


def options(words):
    found = {}
    for index, word in enumerate(words):
        if word.startswith("-") and index + 1 < len(words) and not words[index + 1].startswith("-"):
            found[word[1:]] = words[index + 1]
    return found


def number(settings, key, where):
    try:
        return float(settings[key])
    except (KeyError, ValueError):
        fail(f"{where}: -{key} is not a plain number")


def read_grid(path, grid="top"):
    """Centre lines of the M8 and M9 straps of each rail, as pdngen lays them."""
    rails = None
    starts_with = "GROUND"
    stripes = {}
    for words in tcl_commands(path):
        settings = options(words)
        if words[0] == "set_voltage_domain":
            rails = {"POWER": settings.get("power"), "GROUND": settings.get("ground")}
        elif words[0] == "define_pdn_grid" and settings.get("name") == grid:
            starts_with = settings.get("starts_with", starts_with)
        elif words[0] == "add_pdn_stripe" and settings.get("grid") == grid \
                and settings.get("layer") in ("M8", "M9"):
            stripes.setdefault(settings["layer"], []).append(settings)
    if not rails or None in rails.values():
        fail(f"{path} names no power and ground net")
    for layer in ("M8", "M9"):
        if layer not in stripes:
            fail(f"{path} has no {layer} stripe in grid {grid}")

    # Each layer may have several stripe lines; each line lays one strap of
    # each rail per pitch.
    straps = {}
    for layer, lines in stripes.items():
        leading = lines[0].get("starts_with", starts_with).upper()
        order = ("POWER", "GROUND") if leading == "POWER" else ("GROUND", "POWER")
        straps[layer] = {rails[kind]: [] for kind in order}
        for settings in lines:
            where = f"{path}: {layer} stripe"
            width = number(settings, "width", where)
            shape = {
                "width": width,
                "pitch": number(settings, "pitch", where),
                "offset": number(settings, "offset", where),
                "step": width + number(settings, "spacing", where),
            }
            first = settings.get("starts_with", starts_with).upper()
            if first not in rails:
                fail(f"{where}: -starts_with {first} is neither POWER nor GROUND")
            second = "GROUND" if first == "POWER" else "POWER"
            straps[layer][rails[first]].append(dict(shape, start=shape["offset"], first=True))
            straps[layer][rails[second]].append(dict(shape, start=shape["offset"] + shape["step"], first=False))
        for rail, found in straps[layer].items():
            if len({(strap["pitch"], strap["first"]) for strap in found}) != 1:
                fail(f"{path}: the {layer} stripes of {rail} differ in pitch or in which rail comes first")
    return straps


# ==============================================================================
# Pattern
# ==============================================================================


def centres(strap, low, high):
    """Centre lines of one rail's straps within [low, high] of the core."""
    found = []
    position = low + strap["start"]
    while position + strap["width"] / 2 <= high + 1e-9:
        found.append(round(position, 3))
        position += strap["pitch"]
    return found


def columns(rail_straps, low, high):
    """Bump columns of one rail: each group of its M9 straps that fits under
    one pad, as (centre of the pad, centre lines of the group's straps)."""
    lines = sorted(x for strap in rail_straps for x in centres(strap, low, high))
    width = rail_straps[0]["width"]
    groups = []
    for x in lines:
        if groups and x - groups[-1][0] + width <= PAD + 1e-9:
            groups[-1].append(x)
        else:
            groups.append([x])
    return [(round((group[0] + group[-1]) / 2, 3), group) for group in groups]


def m8_span(rail, straps, core):
    """An M9 strap is trimmed to its outermost M8 straps of the same rail."""
    lines = sorted(y for strap in straps["M8"][rail] for y in centres(strap, core[1], core[3]))
    if not lines:
        fail(f"{rail} has no M8 strap on the core")
    return lines[0], lines[-1]


def rows(straps, die, core):
    """Bump rows shared by both rails: on the core's middle line or half a
    pitch off it, whichever fits more rows (half a pitch on a tie)."""
    spans = [m8_span(rail, straps, core) for rail in straps["M9"]]
    low, high = max(span[0] for span in spans), min(span[1] for span in spans)
    pitch = straps["M9"][next(iter(straps["M9"]))][0]["pitch"]
    best = []
    for shift in (pitch / 2, 0.0):
        middle = (core[1] + core[3]) / 2 + shift
        y = middle - pitch * int((middle - core[1]) // pitch)
        found = []
        while y + PAD / 2 <= die[3]:
            if y + POINTS[0] >= low and y + POINTS[-1] <= high:
                found.append(y)
            y += pitch
        if len(found) > len(best):
            best = found
    return best


def bumps(rail, straps, die, core):
    found_columns = columns(straps["M9"][rail], core[0], core[2])
    if not found_columns:
        fail(f"{rail} has no M9 strap on the core")
    found = []
    for x, group in found_columns:
        if x - PAD / 2 < die[0] or x + PAD / 2 > die[2]:
            continue
        for y in rows(straps, die, core):
            found.append((x, y, group))
    return found


def render(straps, die, core, source):
    lines = [
        "# " + "-" * 78,
        "# fdb.bumps.toml    Supply feed points of the top level",
        "# " + "-" * 78,
        "",
        f"# Generated by flow/fdb/bumps.py from {source} and a die of "
        f"{die[2] - die[0]:g} x {die[3] - die[1]:g} um: do not edit.",
        "",
        "[power]",
    ]
    for rail in straps["M9"]:
        pads = bumps(rail, straps, die, core)
        if not pads:
            fail(f"no {rail} bump fits on the die")
        lines.append(f"# {rail}: {len(pads)} bumps")
        lines.append(f"sources.{rail} = [")
        lines += [f'  ["M9", {strap:.1f}, {y + step:.1f}],' for x, y, group in pads for strap in group for step in POINTS]
        lines.append("]")
    return "\n".join(lines) + "\n"


# ==============================================================================
# Main
# ==============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdn", default="flow/fdb/pdn.tcl", help="the top's power grid script")
    parser.add_argument("--outline", help="outline.mk of the floorplan (die and core)")
    parser.add_argument("--die-width", type=float, help="um, with the core on the whole die")
    parser.add_argument("--die-height", type=float, help="um, with the core on the whole die")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out", help="TOML to write")
    target.add_argument("--check", help="TOML that must equal what would be written")
    args = parser.parse_args()

    if args.outline:
        die, core = read_outline(args.outline)
    elif args.die_width and args.die_height:
        die = core = [0.0, 0.0, args.die_width, args.die_height]
    else:
        parser.error("give --outline, or --die-width and --die-height")

    text = render(read_grid(args.pdn), die, core, args.pdn)
    if args.check:
        if not Path(args.check).is_file():
            fail(f"{args.check} is missing")
        if Path(args.check).read_text() != text:
            fail(f"{args.check} differs from the bumps of {args.pdn} on this die; regenerate it")
        print(f"{TOOL}: {args.check} matches {args.pdn}")
        return
    Path(args.out).write_text(text)
    print(f"{TOOL}: -> {args.out}")


if __name__ == "__main__":
    main()
