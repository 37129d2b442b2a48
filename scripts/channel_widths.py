#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# channel_widths.py    Widths of the plain channels between macros
# ------------------------------------------------------------------------------
"""Finds the channel on each side of every macro (to the next macro or to the
die edge) in a placed DEF. A channel that holds a register bank of the
level (at least STAGE_FLOPS flip-flops: a station channel or the spine) is a
stage channel and is only listed; any other is plain and may be at most the
limit wide. Exits 1 over the limit or
on a missing or unreadable input."""

import argparse
import re
import sys

from deflib import fail, lef_sizes, read_def

TOOL = "channel_widths"

# A station holds 288 bits a row; a few flops of a neighbouring stage may
# spill into a plain channel without making it a stage.
STAGE_FLOPS = 64


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--lef", action="append", required=True, help="macro LEFs")
    parser.add_argument("--limit", type=float, default=12.0, help="um")
    args = parser.parse_args()

    sizes = lef_sizes(TOOL, args.lef)
    design = read_def(TOOL, args.def_file)
    die = design["die"]

    macros = []
    for name, master, location in design["components"]:
        if master in sizes and sizes[master][2].startswith("BLOCK"):
            if location is None:
                fail(TOOL, f"macro {name} is not placed")
            width, height, _ = sizes[master]
            x, y, orient = location
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, (x, y, x + width, y + height)))
    if not macros:
        fail(TOOL, "no macro in the DEF")

    # The flow drops its logic regions after global placement, so stages are
    # told by the flip-flops that stand in a channel.
    flop = re.compile(r"^(DFF|SDF|ASYNC)")
    flops = [(x, y) for _, master, location in design["components"]
             if location is not None and flop.match(master) for x, y in [location[:2]]]
    if not flops:
        fail(TOOL, "the DEF has no placed flip-flop, so stage channels cannot be told from plain ones")

    worst = 0.0
    failed = 0
    for name, box in macros:
        x0, y0, x1, y1 = box
        sides = {
            "west": (die[0], [b[2] for _, b in macros if b[2] <= x0 and b[1] < y1 and b[3] > y0]),
            "east": (die[2], [b[0] for _, b in macros if b[0] >= x1 and b[1] < y1 and b[3] > y0]),
            "south": (die[1], [b[3] for _, b in macros if b[3] <= y0 and b[0] < x1 and b[2] > x0]),
            "north": (die[3], [b[1] for _, b in macros if b[1] >= y1 and b[0] < x1 and b[2] > x0]),
        }
        for side, (edge, others) in sides.items():
            if side in ("west", "south"):
                limit = max(others + [edge])
                channel = (limit, y0, x0, y1) if side == "west" else (x0, limit, x1, y0)
            else:
                limit = min(others + [edge])
                channel = (x1, y0, limit, y1) if side == "east" else (x0, y1, x1, limit)
            width = channel[2] - channel[0] if side in ("west", "east") else channel[3] - channel[1]
            held = sum(1 for x, y in flops
                       if channel[0] <= x < channel[2] and channel[1] <= y < channel[3])
            kind = "stage" if held >= STAGE_FLOPS else "plain"
            verdict = ""
            if kind == "plain":
                worst = max(worst, width)
                if width > args.limit + 1e-6:
                    failed += 1
                    verdict = " FAIL"
            print(f"{TOOL}: {name} {side:5s} {kind:5s} {width:7.3f} um, {held:5d} flip-flops{verdict}")

    verdict = "PASS" if not failed else "FAIL"
    print(f"{TOOL}: widest plain channel {worst:.3f} um (limit {args.limit:.0f} um), "
          f"{failed} over: {verdict}")
    sys.exit(0 if not failed else 1)


if __name__ == "__main__":
    main()
