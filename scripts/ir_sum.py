#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_sum.py    Summed static IR drop of the top and a partition
# ------------------------------------------------------------------------------
"""Adds, per supply net, the worst static drop that sign-off's ir check
reports at the top to the one it reports in the partition, and checks the
sum against the limit. Both figures are read from the report.json of a
sign-off run. The two runs must have judged the same partition: every input
that both reports list must have the same content hash in both. Exits 1 over
the limit, or on a missing report, check, net or unreadable figure."""

import argparse
import json
import re
import sys
from pathlib import Path

TOOL = "ir_sum"
NETS = ("VDD", "VSS")
FIGURE = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?) %")


def fail(message):
    sys.exit(f"{TOOL}: FAIL: {message}")


def read(path, level):
    if not Path(path).is_file():
        fail(f"report {path} is missing")
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{path} is not readable JSON: {error}")
    if not isinstance(report, dict) or report.get("name") != level:
        fail(f"{path} is not a sign-off report of {level}")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"{path}: sign-off's ir check did not run for {level}")
    if check.get("status") not in ("pass", "fail", "open"):
        fail(f"{path}: ir of {level} ended '{check.get('status')}', with no figure to add")

    drops = {}
    for item in check.get("items", []):
        name, text = item.get("name", ""), item.get("text", "")
        if not name.startswith("drop/"):
            continue
        found = FIGURE.match(text)
        if not found:
            fail(f"{path}: unreadable figure in {name}: '{text}'")
        drops[name.split("/", 1)[1]] = float(found.group(1))
    for net in NETS:
        if net not in drops:
            fail(f"{path}: ir of {level} reports no drop for {net}")

    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        fail(f"{path} lists no inputs")
    return drops, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top-name", default="fdb")
    parser.add_argument("--partition-name", default="fdb_way")
    parser.add_argument("--limit", type=float, default=3.0, help="percent")
    args = parser.parse_args()

    top, top_inputs = read(args.top, args.top_name)
    partition, partition_inputs = read(args.partition, args.partition_name)

    shared = sorted(set(top_inputs) & set(partition_inputs))
    if not shared:
        fail("the two reports share no input, so they cannot be shown to judge the same partition")
    differing = [name for name in shared if top_inputs[name] != partition_inputs[name]]
    if differing:
        fail(f"the two runs read different contents of {', '.join(differing)}")
    print(f"{TOOL}: {len(shared)} shared inputs equal in both reports")

    failed = 0
    for net in NETS:
        total = top[net] + partition[net]
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{TOOL}: {net}: top {top[net]:.3f}% + partition {partition[net]:.3f}% = "
              f"{total:.3f}% (at most {args.limit:g}%) {verdict}")
    print(f"{TOOL}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
