#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cones.py    ECO edits from the patched synthesis
# ------------------------------------------------------------------------------

"""Writes the edits that bring a routed database to a patched netlist.

The registers whose next state the patch changes are listed in a cones file.
Each one's input cone is copied from the patched synthesis down to registers,
macros, ports and constants, which are found in the database by name. A
register that only the patched netlist has is added next to a named
neighbour. The output is a Tcl file for flow/eco/eco1.tcl.
"""

import argparse
import re
import sys

from netlist import Netlist, unescape

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fdb_way)")


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


def base(inst):
    return re.sub(r"\$_.*$", "", inst)


def read_cones(path):
    registers = []
    added = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "register":
            registers.append(words[1])
        elif words[0] == "added":
            added[words[1]] = words[3]
        else:
            raise SystemExit(f"cones: unknown line '{line}' in {path}")
    return registers, added


def tcl(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="patched synthesis")
    parser.add_argument("--cones", required=True, help="registers to copy")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    netlist = Netlist(args.netlist, lambda master: outputs[master])
    registers, added = read_cones(args.cones)

    by_base = {}
    for inst, (master, _) in netlist.cells.items():
        if SEQUENTIAL.match(master):
            by_base.setdefault(base(inst), []).append(inst)

    sinks = []
    for pattern in registers:
        regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        found = sorted(i for b, insts in by_base.items() if regex.match(b) for i in insts)
        if not found:
            raise SystemExit(f"cones: no register of the patched netlist matches {pattern}")
        sinks += found
    for name in added:
        if name not in by_base:
            raise SystemExit(f"cones: the added register {name} is not in the patched netlist")

    new_registers = {by_base[name][0]: neighbour for name, neighbour in added.items()}

    lines = []
    names = {}
    cells = []

    def net_of(net):
        if net in names:
            return names[net]
        name = f"eco1_n{len(names)}"
        names[net] = name
        driver = netlist.driver.get(net)
        if net in ("1'b0", "1'b1"):
            lines.append(f"eco_const {name} {net[-1]}")
        elif driver is None:
            raise SystemExit(f"cones: net {net} has no driver")
        elif driver[0] == "port":
            lines.append(f"eco_port {name} {tcl(net)}")
        else:
            inst, pin = driver
            master, pins = netlist.cells[inst]
            if inst in new_registers:
                lines.append(f"eco_net {name}")
            elif SEQUENTIAL.match(master):
                lines.append(f"eco_pin {name} {tcl(base(inst))} {tcl(pin)}")
            elif master.startswith("TIE"):
                lines.append(f"eco_const {name} {1 if master.startswith('TIEHI') else 0}")
            else:
                lines.append(f"eco_net {name}")
                connections = []
                for other_pin, other_net in sorted(pins.items()):
                    if other_pin in outputs[master]:
                        if other_pin == pin:
                            connections.append(f"{other_pin} {name}")
                    else:
                        connections.append(f"{other_pin} {net_of(other_net)}")
                cell = f"eco1_c{len(cells)}"
                cells.append(cell)
                lines.append(f"eco_cell {master} {cell} {{{' '.join(connections)}}}")
        return name

    for inst, neighbour in new_registers.items():
        master, pins = netlist.cells[inst]
        qn = net_of(pins["QN"])
        lines.append(f"eco_register {tcl(inst)} {tcl(neighbour)} {qn}")
    for inst in sinks:
        master, pins = netlist.cells[inst]
        root = net_of(pins["D"])
        if inst in new_registers:
            lines.append(f"eco_connect {tcl(inst)} D {root}")
        else:
            lines.append(f"eco_sink {tcl(base(inst))} D {root}")

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco/cones.py from {args.netlist} and {args.cones}\n")
        out.write("\n".join(lines) + "\n")
    print(f"cones: {len(sinks)} registers, {len(new_registers)} added, {len(cells)} cells, "
          f"{len(names)} nets", file=sys.stderr)


if __name__ == "__main__":
    main()
