#!/usr/bin/env python3
"""Top-level cells by unit."""

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

UNITS = ["u_rotator", "u_join", "u_refill", "u_distributor", "u_cdc", "u_ahb_regs"]
REGISTER = re.compile(r"^sg13g2_(s?df\w*|dl\w*)$")


def fail(message):
    print(f"unit_cells: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(instance):
    head = instance.lstrip("\\").split(".")[0]
    if head in UNITS:
        return head
    return "other"


def registers_in(netlist):
    counts = collections.Counter()
    total = 0
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(", re.M)
    for match in pattern.finditer(netlist.read_text()):
        total += 1
        if REGISTER.match(match.group(1)):
            counts[unit_of(match.group(2))] += 1
    if total == 0:
        fail(f"no cells found in {netlist}")
    return counts, total


def trial_cells(rtl, liberties, work):
    # Synthesize the top with its hierarchy kept, slices as black boxes
    work.mkdir(parents=True, exist_ok=True)
    script = work / "units.ys"
    files = sorted(str(f) for f in rtl.glob("*.sv"))
    files.sort(key=lambda name: not name.endswith("swc_pkg.sv"))
    standard = liberties[0]
    lines = [f"read_liberty -lib {lib}" for lib in liberties]
    lines += [
        "read_slang --keep-hierarchy --top swc_top " + " ".join(files),
        "hierarchy -top swc_top",
        "blackbox swc_slice",
        "synth -top swc_top",
        f"dfflibmap -liberty {standard}",
        f"abc -liberty {standard}",
        "opt_clean",
        "tee -o " + str(work / "stat.txt") + " stat",
    ]
    script.write_text("\n".join(lines) + "\n")
    print(f"unit_cells: synthesizing the top by unit in {work}", file=sys.stderr)
    result = subprocess.run(["yosys", "-q", "-s", str(script)], cwd=work,
                            env=dict(os.environ, TMPDIR="/tmp"),
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        fail(f"trial synthesis failed: {result.stderr[-400:]}")
    counts = collections.Counter()
    module = None
    for line in (work / "stat.txt").read_text().splitlines():
        header = re.match(r"^=== (\S+) ===", line)
        if header:
            module = header.group(1)
            continue
        cells = re.match(r"^\s+(\d+) cells$", line)
        if cells and module:
            if module == "swc_top":
                counts["other"] += int(cells.group(1))
            elif "$swc_top." in module and ".u_slice" not in module:
                path = module.split("$swc_top.")[1]
                counts[unit_of(path)] += int(cells.group(1))
            module = None
    if not counts:
        fail("no module statistics in the trial synthesis")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        fail(f"missing {netlist}")

    registers, total = registers_in(netlist)
    liberties = [str(pathlib.Path(lib).resolve()) for lib in args.lib]
    trial = trial_cells(pathlib.Path(args.rtl).resolve(), liberties, pathlib.Path(args.work))

    print(f"unit_cells: {total} cells in {netlist}")
    print("unit\tregisters\ttrial_cells")
    for unit in UNITS + ["other"]:
        print(f"{unit}\t{registers[unit]}\t{trial[unit]}")
    print(f"total\t{sum(registers.values())}\t{sum(trial.values())}")


if __name__ == "__main__":
    main()
