#!/usr/bin/env python3
# Power of a routed level by unit and by class

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Classes in table order, with what decides each
CLASSES = [
    ("slices", "own sign-off run of the block"),
    ("SRAM macros", "cell name RM_IHPSG13_*"),
    ("flops", "Liberty ff group"),
    ("latches", "Liberty latch group"),
    ("clock gates", "Liberty clock_gating_integrated_cell"),
    ("clock tree buffers", "tree builder's instance name on a Liberty buffer or inverter"),
    ("hold delay cells", "cell name sg13g2_dlygate*"),
    ("other gates", "any other Liberty cell"),
    ("fill and diodes", "Liberty filler or decap, or a cell without outputs"),
]

# Units of instances without a hierarchy name, by the names their tools give
ORIGINS = [
    ("clock tree", re.compile(r"(clkbuf|clkload|clk_buf)|\w+_trunk_\d+$")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("timing repair", re.compile(r"(rebuffer|split|clone|remap)\d+$")),
    ("design repair", re.compile(r"(fanout|load_slew|max_cap|max_length|wire)\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("scan", re.compile(r"scan_(out_\w+_buffer|lockup\w*)$")),
    ("fill", re.compile(r"(FILLER|DECAP|FILL)_")),
    ("taps", re.compile(r"(TAP|PHY|WELLTAP)_")),
    ("antenna diodes", re.compile(r"(ANTENNA|antenna)_")),
]
CLOCK_TREE = ORIGINS[0][1]
TOP_LEVEL = "top level"
SLICES = "slices"

# Report figures and the classes that make them up
REPORT_GROUPS = [
    ("macro_power_mw", ["slices", "SRAM macros"]),
    ("sequential_power_mw", ["flops", "latches"]),
    ("clock_power_mw", ["clock tree buffers", "clock gates"]),
    ("combinational_power_mw", ["other gates", "hold delay cells", "fill and diodes"]),
]

NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")


class Failure(Exception):
    pass


def liberty_kinds(path):
    """Read the kind of every cell of a Liberty file: flop, latch, gate (clock gate), buffer, inverter,
    physical or logic."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Failure(f"no Liberty at {path} ({error})")
    headers = list(re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))
    if not headers:
        raise Failure(f"{path} has no cell")
    kinds = {}
    for header, following in zip(headers, headers[1:] + [None]):
        body = text[header.end():following.start() if following else len(text)]
        functions = re.findall(r'direction\s*:\s*"?output"?\s*;\s*function\s*:\s*"([^"]*)"', body)
        if "clock_gating_integrated_cell" in body:
            kind = "gate"
        elif re.search(r"^\s*ff\s*\(", body, re.M):
            kind = "flop"
        elif re.search(r"^\s*latch\s*\(", body, re.M):
            kind = "latch"
        elif re.search(r"is_(filler|decap|tap)_cell\s*:\s*true", body) or not re.search(r'direction\s*:\s*"?output', body):
            kind = "physical"
        elif functions == ["A"]:
            kind = "buffer"
        elif [function.replace("(", "").replace(")", "").replace(" ", "") for function in functions] == ["!A"]:
            kind = "inverter"
        else:
            kind = "logic"
        kinds[header.group(1)] = kind
    return kinds


def read_table(path):
    """Rows of the instance table, with every figure in mW."""
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"no instance table at {path} ({error})")
    rows = []
    unparsed = []
    seen = set()
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: header is {header}, not {COLUMNS}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                    raise ValueError
                figures = [float(field) * 1e3 for field in fields[2:]]
                if not all(math.isfinite(figure) for figure in figures):
                    raise ValueError
            except ValueError:
                unparsed.append((number, line.rstrip("\n")))
                continue
            if fields[0] in seen:
                unparsed.append((number, line.rstrip("\n")))
                continue
            seen.add(fields[0])
            rows.append((fields[0], fields[1], *figures))
    if unparsed:
        shown = "; ".join(f"line {number}: {line[:120]!r}" for number, line in unparsed[:3])
        raise Failure(f"{path}: {len(unparsed)} unparsed or repeated lines ({shown})")
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_report(folder):
    """The report of a run, and the total power that its power check gives."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise Failure(f"no report.json in {folder} ({error})")
    except ValueError as error:
        raise Failure(f"{path} is not JSON ({error})")
    try:
        power = report["checks"]["power"]
        value = power["figures"]["power_mw"]["value"]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise TypeError
    except (KeyError, TypeError):
        raise Failure(f"{path} gives no power_mw under checks.power.figures")
    return report, power, float(value)


def unit_of(instance, block):
    if block:
        return SLICES
    stem = instance.split("$", 1)[0]
    parts = re.split(r"[./]", stem, maxsplit=1)
    if len(parts) == 2 and parts[0]:
        return parts[0]
    for unit, pattern in ORIGINS:
        if pattern.match(instance):
            return unit
    return TOP_LEVEL


def group_of(instance):
    """Register group of a flop: its name without the synthesis suffix and the bit index, with
    generate indices as '*'."""
    stem = instance.split("$", 1)[0]
    leaf = re.split(r"[./]", stem)[-1]
    if not leaf or re.fullmatch(r"_\d+_", leaf):
        return stem[:len(stem) - len(leaf)] + "unnamed"
    stem = re.sub(r"\[\d+\]$", "", stem)
    return re.sub(r"\[\d+\]", "*", stem)


def class_of(instance, cell, kinds):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAM macros"
    if cell.startswith("sg13g2_dlygate"):
        return "hold delay cells"
    kind = kinds.get(cell)
    if kind is None:
        raise Failure(f"cell {cell} of {instance} is neither in the Liberty nor a block given with --block")
    if kind in ("buffer", "inverter") and CLOCK_TREE.match(instance):
        return "clock tree buffers"
    return {"flop": "flops", "latch": "latches", "gate": "clock gates", "physical": "fill and diodes"}.get(kind, "other gates")


def mw(value):
    return f"{round(value, 3) + 0.0:.3f}"


class Sum:
    def __init__(self):
        self.cells = 0
        self.figures = [0.0, 0.0, 0.0, 0.0]

    def add(self, figures, cells=1):
        self.cells += cells
        self.figures = [total + figure for total, figure in zip(self.figures, figures)]

    @property
    def total(self):
        return self.figures[3]


def blocks_of(specs, notes):
    """Power of each block cell from its own run, held against the note of the level's report."""
    blocks = {}
    for spec in specs:
        cell, _, folder = spec.partition("=")
        if not cell or not folder:
            raise Failure(f"--block {spec!r} is not CELL=FOLDER")
        report, _, power = read_report(folder)
        if report.get("top") != cell:
            raise Failure(f"{folder}/report.json is a run of {report.get('top')}, not of {cell}")
        for note in notes:
            said = NOTE.search(note)
            if said and said.group(1) == cell and abs(float(said.group(2)) - round(power, 2)) > 0.0051:
                raise Failure(f"the report's note says {said.group(2)} mW for each {cell}, "
                              f"its run in {folder} gives {power:.4f} mW")
        blocks[cell] = (folder, power)
    return blocks


def print_table(title, heading, rows, align):
    print(f"\n{title}")
    widths = [max(len(str(row[index])) for row in [heading] + rows) for index in range(len(heading))]
    for row in [heading] + rows:
        cells = [str(value).ljust(width) if side == "l" else str(value).rjust(width)
                 for value, width, side in zip(row, widths, align)]
        print("  " + "  ".join(cells).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Split a routed level's power by unit and by class.")
    parser.add_argument("run", help="sign-off run folder with report.json and power/instances.tsv")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty that decides the cell classes")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=FOLDER",
                        help="a block cell counted at the power of its own sign-off run")
    parser.add_argument("--tolerance", type=float, default=0.5, help="allowed difference from power_mw, in percent")
    parser.add_argument("--floor", type=float, default=0.1, help="smallest register group listed, in mW")
    parser.add_argument("--csv", help="where to write the split as CSV")
    args = parser.parse_args()

    if args.csv and os.path.exists(args.csv):
        os.remove(args.csv)
    try:
        return split(args)
    except Failure as error:
        print(f"power-split: FAIL {error}")
        return 1


def split(args):
    table_path = os.path.join(args.run, "power", "instances.tsv")
    report, power, report_mw = read_report(args.run)
    level = report.get("name", report.get("top", os.path.basename(os.path.normpath(args.run))))
    print(f"power-split: {level} from {args.run}", flush=True)
    rows = read_table(table_path)
    kinds = liberty_kinds(args.liberty)
    blocks = blocks_of(args.block, power.get("notes", []))
    print(f"power-split: {len(rows)} instances, {len(kinds)} cells in {args.liberty}")

    # Sort every instance into its unit, class and register group
    classes = defaultdict(Sum)
    units = defaultdict(Sum)
    unit_flops = defaultdict(int)
    crossed = defaultdict(Sum)
    groups = defaultdict(Sum)
    block_rows = defaultdict(list)
    for instance, cell, *figures in rows:
        if cell in blocks:
            block_rows[cell].append(figures[3])
            figures = [figures[0], figures[1], figures[2], figures[3] + blocks[cell][1]]
            unit, kind = unit_of(instance, True), "slices"
        else:
            unit, kind = unit_of(instance, False), class_of(instance, cell, kinds)
        classes[kind].add(figures)
        units[unit].add(figures)
        crossed[(unit, kind)].add(figures)
        if kind == "flops":
            groups[group_of(instance)].add(figures)
            unit_flops[unit] += 1

    # Report the blocks counted from their own runs
    for cell, (folder, block_mw) in blocks.items():
        if not block_rows[cell]:
            raise Failure(f"no instance of {cell} in {table_path}")
        print(f"power-split: {len(block_rows[cell])} instances of {cell}, {sum(block_rows[cell]):.4f} mW in the table, "
              f"each counted at {block_mw:.4f} mW from {folder}/report.json")
    for note in power.get("notes", []):
        if NOTE.search(note):
            print(f"power-split: the report's note: {note}")

    total = sum(entry.total for entry in classes.values())

    def share(value):
        return f"{round(100 * value / total, 1) + 0.0:.1f}" if total else "-"

    print_table("By class", ["class", "cells", "mW", "%", "decided by"],
                [[name, classes[name].cells, mw(classes[name].total), share(classes[name].total), source]
                 for name, source in CLASSES if name in classes]
                + [["sum", sum(entry.cells for entry in classes.values()), mw(total), share(total), ""]], "lrrrl")

    # Compare with the report's own groups, for information
    figures = power.get("figures", {})
    for figure, names in REPORT_GROUPS:
        value = figures.get(figure, {}).get("value")
        if isinstance(value, (int, float)):
            ours = sum(classes[name].total for name in names if name in classes)
            print(f"  report's {figure} {mw(value)}, against {' + '.join(names)} {mw(ours)}")

    ordered_units = sorted(units, key=lambda unit: -units[unit].total)
    print_table("By unit", ["unit", "cells", "flops", "mW", "%"],
                [[unit, units[unit].cells, unit_flops[unit], mw(units[unit].total), share(units[unit].total)]
                 for unit in ordered_units], "lrrrr")

    ordered_groups = sorted(groups, key=lambda group: -groups[group].total)
    listed = [group for group in ordered_groups if groups[group].total > args.floor]
    rest = [group for group in ordered_groups if group not in listed]
    group_rows = [[group, groups[group].cells, mw(groups[group].total), share(groups[group].total)] for group in listed]
    if rest:
        group_rows.append([f"{len(rest)} smaller groups", sum(groups[group].cells for group in rest),
                           mw(sum(groups[group].total for group in rest)),
                           share(sum(groups[group].total for group in rest))])
    print_table(f"Register groups above {args.floor:g} mW (their flops alone)", ["group", "flops", "mW", "%"], group_rows, "lrrr")

    # Hold the sum to the report
    difference = 100 * (total - report_mw) / report_mw if report_mw else (0.0 if total == 0 else math.inf)
    print(f"\npower-split: sum {total:.4f} mW, report power_mw {report_mw:.4f} mW, difference {round(difference, 3) + 0.0:+.3f}%")
    if not abs(difference) <= args.tolerance:
        raise Failure(f"the table and the report disagree: {total:.4f} mW against {report_mw:.4f} mW "
                      f"({difference:+.3f}%, more than {args.tolerance:g}%)")

    if args.csv:
        write_csv(args.csv, classes, ordered_units, units, crossed, ordered_groups, groups, total, report_mw)
        print(f"power-split: wrote {args.csv}")
    print("power-split: PASS")
    return 0


def write_csv(path, classes, ordered_units, units, crossed, ordered_groups, groups, total, report_mw):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["section", "name", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])

        def row(section, name, entry):
            writer.writerow([section, name, entry.cells] + [f"{figure:.6f}" for figure in entry.figures])

        for name, _ in CLASSES:
            if name in classes:
                row("class", name, classes[name])
        for unit in ordered_units:
            row("unit", unit, units[unit])
        for unit in ordered_units:
            for name, _ in CLASSES:
                if (unit, name) in crossed:
                    row("unit_class", f"{unit}/{name}", crossed[(unit, name)])
        for group in ordered_groups:
            row("group", group, groups[group])
        writer.writerow(["sum", "", sum(entry.cells for entry in classes.values()), "", "", "", f"{total:.6f}"])
        writer.writerow(["report", "power_mw", "", "", "", "", f"{report_mw:.6f}"])


if __name__ == "__main__":
    sys.exit(main())
