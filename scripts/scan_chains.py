#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py    Trace the top's scan chains through the netlists
# ------------------------------------------------------------------------------
"""Follows each scan chain of the top's final netlist from scan_in[c] to
scan_out[c], through buffers, inverters and the way partitions' own chains
(from the partition's final netlist), and prints the number of scan flops
in each as plusargs for the shift bench. Fails on a chain that breaks,
forks or ends elsewhere, or on a missing input."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOOL = "scan_chains"
CHAINS = 9
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def fail(message):
    sys.exit(f"{TOOL}: FAIL: {message}")


def clean(net):
    return net.strip().lstrip("\\").strip()


class Module:
    def __init__(self, text, name):
        body = re.search(rf"^\s*module\s+{re.escape(name)}\b(.*?)^\s*endmodule", text, re.M | re.S)
        if not body:
            fail(f"no module {name}")
        self.loads = defaultdict(list)
        self.instances = {}
        self.outputs = set()
        for names in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", body.group(1), re.M):
            self.outputs.update(clean(name) for name in names.split(","))
        alias = {}
        for match in ASSIGN.finditer(body.group(1)):
            alias[clean(match.group(1))] = clean(match.group(2))
        for master, inst, pins in INSTANCE.findall(body.group(1)):
            if master in KEYWORDS:
                continue
            inst = clean(inst)
            connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
            self.instances[inst] = (master, connections)
            for pin, net in connections.items():
                self.loads[net].append((inst, pin))
        # An assigned net is read where its source is read.
        for target, source in alias.items():
            self.loads[source].append((target, "="))

    def scan_loads(self, net, seen=None):
        """Scan loads reachable from a net through buffers and inverters."""
        seen = seen or set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        # A buffer that drives an output port directly ends the chain there.
        if net in self.outputs or net.split("[")[0] in self.outputs:
            found.append(("port", net, 0))
        for inst, pin in self.loads.get(net, []):
            if pin == "=":
                found.append(("port", inst, 0))
                found += [(kind, name, inverted) for kind, name, inverted
                          in self.scan_loads(inst, seen)]
                continue
            master, connections = self.instances[inst]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst, 0))
            elif master == "fdb_way" and pin == "scan_in":
                found.append(("way", inst, 0))
            elif re.match(r"(BUF|INV|HB)\w*_ASAP7", master) and pin == "A":
                inverted = 1 if master.startswith("INV") else 0
                found += [(kind, name, flip ^ inverted) for kind, name, flip
                          in self.scan_loads(connections.get("Y", ""), seen)]
        return found


def follow(module, start, end, way_length):
    """Flops from the start net to the net named end (a port)."""
    net = start
    flops = 0
    for _ in range(200000):
        loads = [load for load in module.scan_loads(net)
                 if load[0] != "port" or load[1] == end]
        if net == end or any(kind == "port" for kind, _, _ in loads):
            return flops
        if len(loads) != 1:
            fail(f"from {start}: net {net} reaches {len(loads)} scan loads: "
                 f"{[name for _, name, _ in loads][:4]}")
        kind, name, _ = loads[0]
        master, connections = module.instances[name]
        if kind == "flop":
            flops += 1
            net = connections.get("QN", "")
        else:
            flops += way_length
            net = connections.get("scan_out", "")
        if not net:
            fail(f"from {start}: {name} has no output net")
    fail(f"from {start}: the chain does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--way", required=True, help="the partition's final netlist")
    args = parser.parse_args()

    for path in (args.top, args.way):
        if not Path(path).is_file():
            fail(f"input {path} is missing")
    way = Module(Path(args.way).read_text(), "fdb_way")
    way_length = follow(way, "scan_in", "scan_out", 0)
    if not way_length:
        fail("the partition's chain holds no flop")
    top = Module(Path(args.top).read_text(), "fdb")

    lengths = []
    for chain in range(CHAINS):
        length = follow(top, f"scan_in[{chain}]", f"scan_out[{chain}]", way_length)
        if not length:
            fail(f"chain {chain} holds no flop")
        lengths.append(length)
        print(f"{TOOL}: chain {chain}: {length} flops", file=sys.stderr)
    print(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)))


if __name__ == "__main__":
    main()
