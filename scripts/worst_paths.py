#!/usr/bin/env python3
"""Worst paths by class from a sign-off run's timing facts."""

import argparse
import pathlib
import re
import sys

CLASSES = [
    "port budget",
    "SRAM read",
    "SRAM address and write",
    "slice to slice through the top",
    "crossing",
    "reset",
    "register to register",
]
SRAM_PIN = re.compile(r"\.u_macro/")
SLICE_PIN = re.compile(r"^u_slice\d/")


def fail(message):
    print(f"worst_paths: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(kind, start, end, clock_of):
    if kind in ("recovery", "removal"):
        return "reset"
    if "/" not in start or "/" not in end:
        return "port budget"
    if SRAM_PIN.search(start):
        return "SRAM read"
    if SRAM_PIN.search(end):
        return "SRAM address and write"
    if SLICE_PIN.search(start) or SLICE_PIN.search(end):
        return "slice to slice through the top"
    launch = clock_of.get(instance_of(start))
    capture = clock_of.get(instance_of(end))
    if launch and capture and launch != capture:
        return "crossing"
    return "register to register"


def read_facts(path):
    clock_of = {}
    paths = []
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) != 4:
                    fail(f"{path}:{number}: sink line with {len(fields)} fields")
                clock_of[instance_of(fields[2])] = fields[1]
            elif fields[0] == "slack":
                if len(fields) != 7:
                    fail(f"{path}:{number}: slack line with {len(fields)} fields")
                side, kind, _, value, end, start = fields[1:]
                try:
                    slack = float(value)
                except ValueError:
                    fail(f"{path}:{number}: slack '{value}' is not a number")
                paths.append((side, kind, slack, start, end))
    if not paths:
        fail(f"{path}: no slack lines")
    return clock_of, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="sign-off output folder of one level")
    args = parser.parse_args()
    timing = pathlib.Path(args.out) / "timing"
    if not timing.is_dir():
        fail(f"no timing folder in {args.out}")

    # Collect the worst path of each class in each mode, corner and side
    rows = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            folders = sorted(timing.glob(f"{mode}/{corner}_*"))
            if len(folders) != 1:
                fail(f"expected one {mode}/{corner}_* folder in {timing}, found {len(folders)}")
            facts = folders[0] / "sta.tsv"
            if not facts.is_file():
                fail(f"missing {facts}")
            print(f"worst_paths: reading {facts}", file=sys.stderr)
            clock_of, paths = read_facts(facts)
            for side, check in (("max", "setup"), ("min", "hold")):
                worst = {}
                for path_side, kind, slack, start, end in paths:
                    if path_side != side:
                        continue
                    name = classify(kind, start, end, clock_of)
                    if name not in worst or slack < worst[name][0]:
                        worst[name] = (slack, start, end, kind)
                for name in CLASSES:
                    if name in worst:
                        slack, start, end, kind = worst[name]
                        rows.append((mode, corner, check, name, slack, start, end, kind))

    # Print one line per class, worst first within each mode, corner and side
    print("mode\tcorner\tcheck\tclass\tslack_ns\tstart\tend\tarc")
    for row in rows:
        mode, corner, check, name, slack, start, end, kind = row
        print(f"{mode}\t{corner}\t{check}\t{name}\t{slack:.3f}\t{start}\t{end}\t{kind}")


if __name__ == "__main__":
    main()
