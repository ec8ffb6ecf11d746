# Antenna report reader

import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict

# Cumulative value that each ratio rule of the kit's deck compares with its limit
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {}
for metal, value in zip(METALS, METAL_SUMS):
    RATIO_OF[f"Ant.b_{metal}"] = RATIO_OF[f"Ant.e_{metal}"] = value
for via, value in zip(VIAS, VIA_SUMS):
    RATIO_OF[f"Ant.d_{via}"] = RATIO_OF[f"Ant.f_{via}"] = value
EXPECTED = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | set(RATIO_OF)

POLYGON = re.compile(r"^polygon: \((.*)\)$")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
LIMIT = re.compile(r"(?:=|:) *([0-9]+(?:\.[0-9]+)?)\.?$")


def say(text):
    print(f"antenna-strict: {text}", flush=True)


class Unreadable(Exception):
    pass


def read_report(path, top):
    """Return the rule limits and a list of markers (rule, cell, box, values) of a report database."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise Unreadable(f"{path} is no complete report database")
    if root.findtext("top-cell") != top:
        raise Unreadable(f"{path} is for top cell {root.findtext('top-cell')!r}, not {top!r}")

    limits = {}
    for category in root.find("categories"):
        name = category.findtext("name")
        found = LIMIT.search(category.findtext("description") or "")
        limits[name] = float(found.group(1)) if found else None
    missing = EXPECTED - set(limits)
    if missing:
        raise Unreadable(f"{path} lacks the rules {', '.join(sorted(missing))}, so the deck did not finish")

    markers = []
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in limits:
            raise Unreadable(f"marker of unknown rule {rule!r}")
        box, values = None, {}
        for value in item.find("values"):
            text = (value.text or "").strip()
            if POLYGON.match(text):
                points = [tuple(map(float, pair.split(","))) for pair in POLYGON.match(text).group(1).split(";")]
                xs, ys = zip(*points)
                box = (min(xs), min(ys), max(xs), max(ys))
            elif VALUE.match(text):
                values[VALUE.match(text).group(1)] = float(VALUE.match(text).group(2))
        if box is None:
            raise Unreadable(f"marker of {rule} without a polygon")
        markers.append((rule, item.findtext("cell"), box, values))
    return limits, markers


# LEF and DEF look-up of the net at a marker

def read_lef(paths):
    """Return {macro: (width, height, {input pin: [rect]})} from LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        direction, rects, in_port = None, [], False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = [0.0, 0.0, {}]
                elif macro and words[0] == "SIZE":
                    macros[macro][0:2] = [float(words[1]), float(words[3])]
                elif macro and words[0] == "PIN":
                    pin, direction, rects = words[1], None, []
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "PORT":
                    in_port = True
                elif pin and in_port and words[0] == "RECT":
                    rects.append(tuple(float(word) for word in words[1:5]))
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    if direction == "INPUT":
                        macros[macro][2][pin] = rects
                    pin, in_port = None, False
                elif pin and words[0] == "END" and len(words) == 1:
                    in_port = False
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return macros


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Design:
    """Placed components and net connections of one DEF, with a coarse grid of the components."""

    BIN = 20.0

    def __init__(self, path, macros, cell_pins):
        self.macros = macros
        self.cell_pins = cell_pins
        self.units = 1000.0
        self.components = {}
        self.nets = {}
        self.grid = defaultdict(list)
        section, net, pending = None, None, ""
        with open(path) as text:
            for line in text:
                head = line.split(None, 1)[0] if line.strip() else ""
                if head == "UNITS":
                    self.units = float(line.split()[3])
                elif head in ("COMPONENTS", "NETS"):
                    section = head
                elif head == "END":
                    section = None
                elif section == "COMPONENTS":
                    self.add_component(line)
                elif section == "NETS":
                    if head == "-":
                        net, pending = line.split()[1], line
                    elif net is not None:
                        pending += line
                    if net is not None and ("+" in line.split() or line.rstrip().endswith(";")):
                        for comp, pin in CONNECTION.findall(pending.split(" + ")[0].split(";")[0]):
                            self.nets[(comp, pin)] = net
                        net = None

    def add_component(self, line):
        found = COMPONENT.match(line)
        if not found:
            return
        name, master, x, y, orient = found.groups()
        if master not in self.macros or not self.macros[master][2]:
            return
        width, height, _ = self.macros[master]
        x, y = int(x) / self.units, int(y) / self.units
        if orient not in ("N", "S", "FN", "FS"):
            width, height = height, width
        self.components[name] = (master, x, y, orient)
        for i in range(int(x // self.BIN), int((x + width) // self.BIN) + 1):
            for j in range(int(y // self.BIN), int((y + height) // self.BIN) + 1):
                self.grid[(i, j)].append(name)

    def at(self, x, y):
        """Return the components whose outline holds the point, smallest first."""
        hits = []
        for name in self.grid.get((int(x // self.BIN), int(y // self.BIN)), []):
            master, cx, cy, orient = self.components[name]
            width, height, _ = self.macros[master]
            if orient not in ("N", "S", "FN", "FS"):
                width, height = height, width
            if cx <= x <= cx + width and cy <= y <= cy + height:
                hits.append((width * height, name))
        return [name for _, name in sorted(hits)]

    def local(self, name, x, y):
        """Return the point in the component's own coordinates, or None for a rotated component."""
        master, cx, cy, orient = self.components[name]
        width, height, _ = self.macros[master]
        dx, dy = x - cx, y - cy
        return {"N": (dx, dy), "FS": (dx, height - dy), "S": (width - dx, height - dy),
                "FN": (width - dx, dy)}.get(orient)


def distance(x, y, rect):
    return max(rect[0] - x, 0.0, x - rect[2]) + max(rect[1] - y, 0.0, y - rect[3])


class CellPins:
    """Name the input of a cell that a gate belongs to, by tracing poly, contact and Metal1 in the
    cell's layout to a pin label."""

    def __init__(self, path):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        if path:
            self.layout.read(path)
        self.traced = {}

    def pin(self, master, x, y):
        db = self.db
        if not self.layout.has_cell(master):
            return None
        if master not in self.traced:
            cell = self.layout.cell(master)
            l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(self.layout, cell, []))
            poly = l2n.make_layer(self.layout.layer(5, 0), "poly")
            cont = l2n.make_layer(self.layout.layer(6, 0), "cont")
            metal1 = l2n.make_layer(self.layout.layer(8, 0), "metal1")
            labels = l2n.make_text_layer(self.layout.layer(8, 25), "labels")
            for layer in (poly, cont, metal1):
                l2n.connect(layer)
            l2n.connect(poly, cont)
            l2n.connect(cont, metal1)
            l2n.connect(metal1, labels)
            l2n.extract_netlist()
            self.traced[master] = (l2n, poly)
        l2n, poly = self.traced[master]
        net = l2n.probe_net(poly, db.DPoint(x, y))
        return net.name if net is not None and net.name else None


def net_at(design, blocks, x, y):
    """Name the input pin nearest the point and its net, going down into blocks that have a DEF."""
    names = design.at(x, y)
    if not names:
        return "no component here", None
    name = names[0]
    master = design.components[name][0]
    point = design.local(name, x, y)
    if point is None:
        return f"{name} ({master}, rotated)", None
    if master in blocks:
        block = blocks[master]
        text, net = net_at(block, {}, *point)
        ports = [pin for (comp, pin), pin_net in block.nets.items() if comp == "PIN" and pin_net == net]
        outer = [design.nets.get((name, pin), "?") for pin in ports]
        if outer:
            return f"{name}/{text}, top net {' '.join(outer)}", outer[0]
        return f"{name}/{text}", None
    # trace the gate to its pin in the cell's layout, else take the nearest input pin
    pins = design.macros[master][2]
    pin = design.cell_pins.pin(master, *point)
    if pin not in pins:
        pin = min(pins, key=lambda pin: min((distance(*point, rect) for rect in pins[pin]), default=1e9))
        pin += " (nearest)"
    net = design.nets.get((name, pin.split()[0]), "?")
    return f"{name}/{pin} ({master}) net {net}", net


LOOKUPS = 5000


def main():
    parser = argparse.ArgumentParser(description="Judge the markers of the strict antenna deck.")
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--margin", type=float, default=1.1, help="ratio allowed over a rule's limit")
    parser.add_argument("--list", type=int, default=20, help="worst gates listed")
    parser.add_argument("--survey", action="store_true", help="only list, for a reporting-only copy")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the top cell")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a hardened block")
    parser.add_argument("--cells", help="GDS of the standard cells, to trace a gate to its input")
    args = parser.parse_args()

    # read the report
    try:
        limits, markers = read_report(args.report, args.top)
    except Unreadable as error:
        say(f"FAIL: {error}")
        return 1
    say(f"{args.report}: {len(markers)} markers in {len({rule for rule, *_ in markers})} of {len(limits)} rules")

    # keep the worst ratio of each gate against its limit, and the first rule that gave it
    gates = {}
    unjudged = []
    for rule, cell, box, values in markers:
        key = RATIO_OF.get(rule)
        if key is None or key not in values or limits[rule] is None:
            unjudged.append((rule, cell, box))
            continue
        ratio, limit = values[key], limits[rule]
        worst = gates.get((cell, box))
        if worst is None or ratio / limit > worst[0] / worst[1]:
            gates[(cell, box)] = (ratio, limit, rule)
    ranked = sorted(gates.items(), key=lambda item: item[1][0] / item[1][1], reverse=True)
    over = [item for item in ranked if item[1][0] > item[1][1] * args.margin]
    tolerated = [item for item in ranked if item[1][1] <= item[1][0] <= item[1][1] * args.margin]

    # name the input of each gate, and keep the worst gate of each input
    names = {}
    if ranked and args.def_file:
        say(f"looking up the nets in {args.def_file}")
        macros = read_lef(args.lef)
        cell_pins = CellPins(args.cells)
        top = Design(args.def_file, macros, cell_pins)
        blocks = {}
        for entry in args.block:
            master, path = entry.split("=", 1)
            blocks[master] = Design(path, macros, cell_pins)
        for (cell, box), _ in ranked[:LOOKUPS]:
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if cell == args.top:
                names[(cell, box)] = net_at(top, blocks, x, y)[0]
            elif cell in blocks:
                names[(cell, box)] = f"every {cell}: " + net_at(blocks[cell], {}, x, y)[0]
    inputs = {}
    for gate, worst in ranked:
        inputs.setdefault(names.get(gate, gate), (gate, worst))
    shown = list(inputs.values())[:max(args.list, len(over) + len(tolerated))]

    # list the worst ratios
    if shown:
        say(f"worst {len(shown)} of {len(inputs)} inputs ({len(ranked)} gates) with a ratio marker:")
        say(f"  {'ratio':>9} {'limit':>7}  {'rule':<16} {'cell':<14} {'gate at (um)':<22} input and net")
        for (cell, box), (ratio, limit, rule) in shown:
            where = f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})"
            say(f"  {ratio:9.2f} {limit:7g}  {rule:<16} {cell:<14} {where:<22} {names.get((cell, box), '')}")
    for rule, cell, box in unjudged:
        say(f"  no ratio for {rule} at {box} in {cell}")
    if args.survey:
        say(f"reporting only: {len(ranked) - len(over) - len(tolerated)} gates below the limit, "
            f"{len(tolerated)} up to {args.margin:g} times it, {len(over)} over that")
        return 0

    # judge
    if over or unjudged:
        say(f"FAIL: {len(over)} gates over {args.margin:g} times the limit, {len(unjudged)} markers without a ratio, "
            f"{len(tolerated)} tolerated")
        return 1
    say(f"PASS: no gate over {args.margin:g} times the limit, {len(tolerated)} tolerated between the limit and that")
    return 0


if __name__ == "__main__":
    sys.exit(main())
