#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mutant.py    eqcheck of a mutated RTL copy against the RTL
# ------------------------------------------------------------------------------

import argparse
import json
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import prove  # noqa: E402

# Survivors of sign-off's mutant draw, each as one textual edit of one file.
# The Yosys mux of bank_q holds the register when rd_en is low: its pin A,
# bit 0, stuck at 1 sets bank_q[0] in every cycle without a read.
MUTANTS = {
    "bank_hold": (
        "rtl/way/fdb_way_replica.sv",
        "    else if (rd_en)\n"
        "      bank_q <= rd_direct ? rd_where[9:8] : rd_hash[9:8];\n",
        "    else if (rd_en)\n"
        "      bank_q <= rd_direct ? rd_where[9:8] : rd_hash[9:8];\n"
        "    else\n"
        "      bank_q[0] <= 1'b1;\n",
    ),
    # the same bit stuck at 1 on a read, which a lookup sees: it must fail
    "bank_read": (
        "rtl/way/fdb_way_replica.sv",
        "      bank_q <= rd_direct ? rd_where[9:8] : rd_hash[9:8];\n",
        "      bank_q <= (rd_direct ? rd_where[9:8] : rd_hash[9:8]) | 2'b01;\n",
    ),
}


def mutate(args, work):
    name, old, new = MUTANTS[args.mutant]
    copy = work / "rtl"
    if copy.is_dir():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    files = []
    edited = 0
    for rtl in args.rtl:
        target = copy / Path(rtl).name
        text = Path(rtl).read_text()
        if Path(rtl).resolve() == (args.root / name).resolve():
            if text.count(old) != 1:
                prove.fail(f"mutant {args.mutant}: the text to change is not found once in {rtl}")
            text = text.replace(old, new)
            edited += 1
        target.write_text(text)
        files.append(str(target))
    if edited != 1:
        prove.fail(f"mutant {args.mutant}: {name} is not among the RTL files")
    return files


# Both designs are compared after the reset, held for the partition's
# synchronizer: a mutant of a register's hold path can differ in power-up
# states that no reset sequence reaches.
def prove_from_reset(args, work, label, netlist):
    copy = f"{label}.v"
    text = Path(netlist).read_text()
    (work / "in" / copy).write_text(prove.drop_ports(text, args.top, args.scan_out))
    job = work / f"{label}.yaml"
    prove.write_job(job, args, label, copy, "in/stages")
    lines = job.read_text().replace("mode: replace\n", "mode: reset\n")
    lines += f"reset: {{{args.reset}: 0}}\nreset_cycles: {args.reset_cycles}\n"
    if args.unset:
        lines += f"unset_registers: {args.unset}\n"
    job.write_text(lines)
    start = time.time()
    status = prove.run(["eqcheck", "--config", job.name], work / f"{label}.out", cwd=work)
    minutes = (time.time() - start) / 60
    verdict = {0: "PASS", 1: "FAIL (not equivalent)", 2: "FAIL (no answer)", 3: "FAIL (netlist refused)",
               4: "FAIL (job, library or reference refused)", 5: "FAIL (could not run)"}
    result = verdict.get(status, f"FAIL (exit {status})")
    print(f"equivalence: {args.top} {label}: {result} in {minutes:.1f} min", flush=True)
    if status:
        prove.tail(work / f"{label}.out", 5)
    return status == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--synth-libs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--effort", default="medium")
    parser.add_argument("--box-libs", nargs="*", default=[])
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--const", nargs="*", default=[])
    parser.add_argument("--scan-out", nargs="*", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--unset", choices=["fixed", "chosen_after_reset", "coupled", "unseen"])
    args = parser.parse_args()

    prove.need(args.rtl, "RTL")
    prove.need([args.sdc], "constraints")
    prove.need(args.synth_libs + args.libs + args.box_libs + args.lefs, "libraries")
    for tool in ("gatesyn", "eqcheck"):
        if not shutil.which(tool):
            prove.fail(f"{tool} is not on PATH")

    work = args.work.resolve()
    args.root = args.root.resolve()
    args.libs = [str(Path(lib).resolve()) for lib in args.libs]
    (work / "in").mkdir(parents=True, exist_ok=True)

    # The mutated copy is synthesized with the flow's script, and its netlist
    # is proved against the reference written from the RTL as it stands.
    mutated = argparse.Namespace(**vars(args))
    mutated.rtl = mutate(args, work)
    netlist = prove.synthesize_stages(mutated, work)
    prove.write_reference(args, work)
    passed = prove_from_reset(args, work, f"mutant_{args.mutant}", netlist)
    (work / "summary.json").write_text(json.dumps({"top": args.top, "mutant": args.mutant,
                                                   "equal": passed}) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
