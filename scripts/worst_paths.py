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
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
REPEATER = re.compile(r"_(buf|inv)_\d+$")
OUTPUTS = ("X", "Y", "GCLK", "Q")

# Kinds of line in the timing facts that this script does not need
SKIPPED = {
    "call", "cell", "cell_arc", "diode", "loaded", "macro_pin", "nearest", "port", "reference", "width",
}


def fail(message):
    print(f"worst_paths: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def is_port(pin):
    return "/" not in pin


def classify(kind, start, end, clock_of):
    if kind in ("recovery", "removal"):
        return "reset"
    if is_port(start) or is_port(end):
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


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_sdc(fields, where, facts):
    command = fields[1]
    if command in ("set_input_delay", "set_output_delay"):
        if len(fields) < 5 or "-clock" not in fields:
            fail(f"{where}: {command} without a clock")
        clock = fields[fields.index("-clock") + 1]
        port = fields[-1]
        if not clock.startswith("clocks:") or not port.startswith("ports:"):
            fail(f"{where}: {command} on '{port}' from '{clock}'")
        side = "input" if command == "set_input_delay" else "output"
        facts["port_clock"][(side, port[len("ports:"):])] = clock[len("clocks:"):]
    elif command == "set_max_delay":
        bound = {"from": None, "to": None}
        for option in ("from", "to"):
            if f"-{option}" in fields:
                bound[option] = fields[fields.index(f"-{option}") + 1]
        if bound["from"] is None and bound["to"] is None:
            fail(f"{where}: set_max_delay with neither -from nor -to")
        number(fields[-1], where)
        facts["bounds"].append(bound)


def read_facts(path):
    facts = {"clock_of": {}, "clock_pin": {}, "sources": {}, "paths": [], "period": {}, "port_clock": {},
             "bounds": [], "worst": {}}
    ended = False
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            where = f"{path}:{count}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                fail(f"{where}: line after the end line")
            if kind == "sink":
                if len(fields) != 4:
                    fail(f"{where}: sink line with {len(fields)} fields")
                facts["clock_of"][instance_of(fields[2])] = fields[1]
            elif kind == "slack":
                if len(fields) != 7:
                    fail(f"{where}: slack line with {len(fields)} fields")
                side, arc, _, value, end, start = fields[1:]
                if side not in ("max", "min"):
                    fail(f"{where}: slack side '{side}'")
                facts["paths"].append((side, arc, number(value, where), start, end))
            elif kind == "register":
                if len(fields) < 3 or "/" not in fields[1]:
                    fail(f"{where}: register line without a clock pin")
                instance, pin = fields[1].rsplit("/", 1)
                facts["clock_pin"][instance] = pin
            elif kind == "clock":
                if len(fields) < 5:
                    fail(f"{where}: clock line with {len(fields)} fields")
                facts["period"][fields[1]] = number(fields[2], where)
                for source in fields[4:]:
                    facts["sources"][source] = fields[1]
            elif kind == "sdc":
                if len(fields) < 2:
                    fail(f"{where}: sdc line without a command")
                read_sdc(fields, where, facts)
            elif kind == "worst":
                if len(fields) != 3:
                    fail(f"{where}: worst line with {len(fields)} fields")
                facts["worst"][fields[1]] = number(fields[2], where)
            elif kind == "end":
                ended = True
            elif kind not in SKIPPED:
                fail(f"{where}: unknown line kind '{kind}'")
    if not ended:
        fail(f"{path}: no end line, so the facts were cut short")
    if not facts["paths"]:
        fail(f"{path}: no slack lines")

    # Check the slack lines against the timer's own worst slack
    for side, worst in facts["worst"].items():
        least = min((slack for path_side, _, slack, _, _ in facts["paths"] if path_side == side), default=None)
        if least is None:
            fail(f"{path}: worst {side} slack {worst:.6f} ns, but no slack line of that side")
        if abs(least - worst) > 0.0005:
            fail(f"{path}: worst {side} slack {worst:.6f} ns, but the slack lines give {least:.6f} ns")
    return facts


class Netlist:
    """Cells and nets of a run's final netlist, read to find the clock of a macro or a clock gate."""

    def __init__(self, path):
        if not path.is_file():
            fail(f"missing {path}")
        print(f"worst_paths: reading {path}", file=sys.stderr)
        self.cells = {}
        self.drivers = {}
        for cell, name, body in STATEMENT.findall(path.read_text()):
            if cell == "module":
                continue
            name = name.lstrip("\\")
            pins = dict(CONNECTION.findall(body))
            self.cells[name] = (cell, pins)
            for pin in OUTPUTS:
                if pin in pins:
                    self.drivers[pins[pin]] = name
        if not self.cells:
            fail(f"{path}: no cells read")

    def clock_pin(self, instance):
        if instance not in self.cells:
            fail(f"no cell {instance} in the netlist")
        return self.cells[instance][1]

    def clock_behind(self, net, sources):
        """Trace a clock net back through repeaters and clock gates to the port of its clock."""
        seen = set()
        while net not in sources:
            if net in seen or net not in self.drivers:
                fail(f"clock net {net} leads to no clock port")
            seen.add(net)
            cell, pins = self.cells[self.drivers[net]]
            if REPEATER.search(cell):
                net = pins["A"]
            elif "GCLK" in pins:
                net = pins["CLK"]
            else:
                fail(f"clock net {net} is driven by {cell} {self.drivers[net]}, which is no repeater or clock gate")
        return sources[net]


class Projection:
    """Setup slack of a path with one clock's period moved."""

    def __init__(self, facts, clock, period, port_share, netlist, where):
        if clock not in facts["period"]:
            fail(f"{where}: no clock {clock} in the timing facts")
        self.facts = facts
        self.clocks = dict(facts["clock_of"])
        self.netlist = netlist
        self.clock = clock
        self.difference = facts["period"][clock] - period
        self.port_share = port_share
        self.latches = {instance_of(end) for _, arc, _, _, end in facts["paths"] if arc == "latch setup"}

    def clock_at(self, pin, side):
        """Name the clock of a port's delay, or of the register, macro or clock gate of a pin."""
        if is_port(pin):
            return self.facts["port_clock"].get((side, pin))
        instance = instance_of(pin)
        clock_of = self.clocks
        if instance not in clock_of:
            # Trace a macro or a clock gate back to its clock port, since neither has a sink line
            pins = self.netlist().clock_pin(instance)
            clock_pin = self.facts["clock_pin"].get(instance, "CLK" if "GCLK" in pins else None)
            if clock_pin is None:
                clock_of[instance] = None
            else:
                clock_of[instance] = self.netlist().clock_behind(pins[clock_pin], self.facts["sources"])
        return clock_of[instance]

    def bounded(self, start, launch, capture):
        for bound in self.facts["bounds"]:
            if bound["from"] not in (f"ports:{start}", f"clocks:{launch}", None):
                continue
            if bound["to"] not in (f"clocks:{capture}", None):
                continue
            return True
        return False

    def rule(self, start, end):
        """Name the rule of a path and the setup slack that it loses."""
        launch = self.clock_at(start, "input")

        # Apply a fixed bound first, since it holds whatever the clocks do
        if self.bounded(start, launch, None):
            return "fixed bound", 0.0
        capture = self.clock_at(end, "output")
        if self.bounded(start, launch, capture):
            return "fixed bound", 0.0
        if launch is None or capture is None:
            fail(f"no clock found for {start if launch is None else end}, "
                 f"on the path from {start} to {end}")
        if launch != capture:
            fail(f"path from {start} ({launch}) to {end} ({capture}) crosses clocks without a bound")
        if launch != self.clock:
            return f"{launch} unchanged", 0.0

        # Give ports the share of the change that the specification leaves inside
        if is_port(start) or is_port(end):
            return "port", self.port_share * self.difference

        # Count a latch's path as half a cycle, since the latch opens on the other edge
        if instance_of(start) in self.latches or instance_of(end) in self.latches:
            return "half cycle", self.difference / 2
        return "one cycle", self.difference

    def floor(self, slack, end):
        """Least slack that any path to this end can keep, from the end's worst slack."""
        # An end without a clock of its own is timed against a fixed bound only
        capture = self.clock_at(end, "output")
        if capture != self.clock:
            return slack
        if is_port(end):
            return slack - self.port_share * self.difference
        return slack - self.difference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="sign-off output folder of one level")
    parser.add_argument("--clock", default="vclk", help="clock whose period is moved")
    parser.add_argument("--period", type=float, help="period in ns at which setup slack is projected")
    parser.add_argument("--mode", default="func", help="mode in which the clock runs at the moved period")
    parser.add_argument("--port-share", type=float, default=1.0,
                        help="share of the period change that a port path takes inside the level")
    args = parser.parse_args()
    if not 0.0 <= args.port_share <= 1.0:
        fail(f"--port-share {args.port_share} is outside 0 to 1")
    if args.mode not in ("func", "shift"):
        fail(f"--mode {args.mode} is neither func nor shift")
    timing = pathlib.Path(args.out) / "timing"
    if not timing.is_dir():
        fail(f"no timing folder in {args.out}")

    # Read the netlist only when a clock gate's clock is asked for
    netlists = []

    def netlist():
        if not netlists:
            netlists.append(Netlist(pathlib.Path(args.out) / "layout" / "final.v"))
        return netlists[0]

    # Collect the worst path of each class in each mode, corner and side
    rows = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            folders = sorted(timing.glob(f"{mode}/{corner}_*"))
            if len(folders) != 1:
                fail(f"expected one {mode}/{corner}_* folder in {timing}, found {len(folders)}")
            path = folders[0] / "sta.tsv"
            if not path.is_file():
                fail(f"missing {path}")
            print(f"worst_paths: reading {path}", file=sys.stderr)
            facts = read_facts(path)
            clock_of = facts["clock_of"]
            projection = None
            if args.period is not None and mode == args.mode:
                projection = Projection(facts, args.clock, args.period, args.port_share, netlist, path)
                print(f"worst_paths: {args.clock} from {facts['period'][args.clock]:.4f} ns to "
                      f"{args.period:.4f} ns, {projection.difference:.4f} ns less", file=sys.stderr)

            for side, check in (("max", "setup"), ("min", "hold")):
                worst = {}
                moved = {}
                floor = {}
                rules = {}
                for path_side, kind, slack, start, end in facts["paths"]:
                    if path_side != side:
                        continue
                    name = classify(kind, start, end, clock_of)
                    if name not in worst or slack < worst[name][0]:
                        worst[name] = (slack, start, end, kind)
                    if projection is None or side != "max":
                        continue

                    # Project every setup path, since the worst one may move least
                    rule, loss = projection.rule(start, end)
                    rules[rule] = rules.get(rule, 0) + 1
                    if name not in moved or slack - loss < moved[name][0]:
                        moved[name] = (slack - loss, slack, start, end, kind, rule, loss)
                    least = projection.floor(slack, end)
                    floor[name] = min(floor.get(name, least), least)

                if rules:
                    counts = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items()))
                    print(f"worst_paths: {mode} {corner} setup ends by rule: {counts}", file=sys.stderr)
                for name in CLASSES:
                    if name not in worst:
                        continue
                    slack, start, end, kind = worst[name]
                    extra = ("-", "-", "-", "-")
                    if name in moved:
                        rule, loss = projection.rule(start, end)
                        extra = (rule, f"{loss:.4f}", f"{slack - loss:.3f}", "-")
                    rows.append((mode, corner, check, name, f"{slack:.3f}", start, end, kind) + extra)
                for name in CLASSES:
                    if name not in moved:
                        continue
                    at_period, slack, start, end, kind, rule, loss = moved[name]
                    rows.append((mode, corner, f"setup at {args.period:.4f}", name, f"{slack:.3f}", start, end,
                                 kind, rule, f"{loss:.4f}", f"{at_period:.3f}", f"{floor[name]:.3f}"))

    # Print one line per class and check, in the order of the classes
    print("mode\tcorner\tcheck\tclass\tslack_ns\tstart\tend\tarc\trule\tloss_ns\tprojected_ns\tfloor_ns")
    for row in rows:
        print("\t".join(row))


if __name__ == "__main__":
    main()
