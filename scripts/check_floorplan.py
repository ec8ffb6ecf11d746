#!/usr/bin/env python3
# Floorplan and scan targets of a placed level

import argparse
import collections
import glob
import os
import re
import sys

# Allow one point either way around 52%. The slice outline is rounded up to whole rows
# (0.3 point), and the tie cells and repair buffers of the floorplan step come after the
# outline is sized (about 0.1 point).
SLICE_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
DIE_RATIO = 1.6
DIE_RATIO_TOLERANCE = 0.01
CHANNEL_LIMIT = 30.0
EDGE_TOLERANCE = 0.01
WITHDRAWN_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SLICE = "swc_slice"
MACROS_PER_SLICE = 4
LOWEST_LAYER = "Metal1"
TOP_LAYER = {"slice": "TopMetal1", "top": "TopMetal2"}
GRID_LAYERS = {"slice": ["Metal5", "TopMetal1"], "top": ["TopMetal2"]}
SUPPLY_PIN_LAYER = {"slice": "TopMetal1", "top": "TopMetal2"}
SCAN_DATA_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
# The bus's HREADY loop leaves the response outputs 1.7 ns after the clock, so their flops stand
# beside their pins: at most this far, centre to centre, in x plus y
RESPONSE_PORTS = ("ahb_hreadyout", "ahb_hresp")
RESPONSE_FLOP_DISTANCE = 60.0


class Unmeasured(Exception):
    pass


Rect = collections.namedtuple("Rect", "x0 y0 x1 y1")


def overlaps_interior(a, b):
    return a.x0 < b.x1 and a.x1 > b.x0 and a.y0 < b.y1 and a.y1 > b.y0


def covers(rects, area):
    xs = sorted({area.x0, area.x1} | {min(max(v, area.x0), area.x1) for r in rects for v in (r.x0, r.x1)})
    ys = sorted({area.y0, area.y1} | {min(max(v, area.y0), area.y1) for r in rects for v in (r.y0, r.y1)})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if xb - xa <= 0 or yb - ya <= 0:
                continue
            x, y = (xa + xb) / 2, (ya + yb) / 2
            if not any(r.x0 <= x <= r.x1 and r.y0 <= y <= r.y1 for r in rects):
                return False
    return True


def orient_point(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


# LEF reading
class Library:
    def __init__(self):
        self.macros = {}
        self.layers = []
        self.layer_types = {}
        self.vias = {}
        self.sites = {}
        self.grid = None

    def read(self, path):
        block = None
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0].upper()
                words[0] = key
                if block is None:
                    if key == "MACRO":
                        block, name = "macro", words[1]
                        self.macros[name] = {"class": None, "size": None, "pins": {}}
                    elif key == "LAYER" and len(words) > 1:
                        block, name = "layer", words[1]
                        self.layers.append(name)
                    elif key == "VIA" and len(words) > 1:
                        block, name = "via", words[1]
                        self.vias[name] = []
                    elif key == "SITE":
                        block, name = "site", words[1]
                    elif key in ("VIARULE", "NONDEFAULTRULE"):
                        block, name = "skip", words[1]
                    elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                        block, name = "skip", key
                    elif key == "MANUFACTURINGGRID":
                        self.grid = float(words[1])
                    continue
                if words[:2] == ["END", name] and pin is None:
                    block = name = None
                    continue
                if block == "site" and key == "SIZE":
                    self.sites[name] = (float(words[1]), float(words[3]))
                elif block == "layer" and key == "TYPE":
                    self.layer_types[name] = words[1]
                elif block == "via" and key == "LAYER":
                    self.vias[name].append(words[1])
                elif block == "macro":
                    macro = self.macros[name]
                    if pin is not None:
                        if words[:2] == ["END", pin]:
                            pin = None
                        elif key in ("DIRECTION", "USE"):
                            macro["pins"][pin][key.lower()] = words[1]
                    elif key == "PIN":
                        pin = words[1]
                        macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                    elif key == "CLASS":
                        macro["class"] = words[1]
                    elif key == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))

    def routing_layers(self):
        return [layer for layer in self.layers if self.layer_types.get(layer) == "ROUTING"]

    def macro(self, master):
        if master not in self.macros or self.macros[master]["size"] is None:
            raise Unmeasured(f"no LEF view of {master}")
        return self.macros[master]

    def signal_pins(self, master, direction):
        pins = self.macro(master)["pins"]
        return [pin for pin, info in pins.items()
                if info["use"] not in ("POWER", "GROUND") and info["direction"] == direction]

    def kind(self, master):
        macro = self.macro(master)
        pins = macro["pins"]
        if macro["class"] == "BLOCK":
            return "block"
        outputs = self.signal_pins(master, "OUTPUT")
        if SCAN_DATA_PIN in pins and SCAN_ENABLE_PIN in pins and "CLK" in pins and outputs:
            return "scan flop"
        if "CLK" in pins and "D" in pins and outputs:
            return "flop"
        if ("GATE" in pins or "GATE_N" in pins) and "D" in pins and outputs:
            return "latch"
        if len(self.signal_pins(master, "INPUT")) == 1 and len(outputs) == 1:
            return "buffer"
        return "logic"


# DEF reading
class Design:
    SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS", "REGIONS", "GROUPS",
                "NONDEFAULTRULES", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS")

    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wires = []
        self.vias = {}
        if not os.path.isfile(path):
            raise Unmeasured(f"no DEF {path}")
        with open(path) as stream:
            text = stream.read()
        if "END DESIGN" not in text:
            raise Unmeasured(f"{path} has no END DESIGN")
        tokens = re.findall(r'"[^"]*"|[^\s;]+|;', re.sub(r"^\s*#.*$", "", text, flags=re.M))
        section = None
        statement = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == "END" and not statement:
                section = None
                statement = []
                index += 1
                continue
            if not statement and token in self.SECTIONS:
                section = token
                while tokens[index] != ";":
                    index += 1
                index += 1
                continue
            if token != ";":
                statement.append(token)
                continue
            if statement:
                try:
                    self.statement(section, statement)
                except (ValueError, IndexError, KeyError) as error:
                    raise Unmeasured(f"{path}: cannot read '{' '.join(statement[:12])}': {error}")
            statement = []

    def um(self, value):
        return float(value) / self.dbu

    def points(self, words, start):
        found = []
        index = start
        while index < len(words) and words[index] == "(":
            group = words[index + 1:words.index(")", index)]
            found.append(group)
            index += len(group) + 2
        return found, index

    def statement(self, section, words):
        if section is None:
            key = words[0]
            if key == "DESIGN":
                self.name = words[1]
            elif key == "UNITS":
                self.dbu = float(words[3])
            elif key == "DIEAREA":
                groups, _ = self.points(words, 1)
                xs = [self.um(group[0]) for group in groups]
                ys = [self.um(group[1]) for group in groups]
                self.die = Rect(min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                x, y = self.um(words[3]), self.um(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = (self.um(words[11]), self.um(words[12])) if len(words) > 12 else (0.0, 0.0)
                self.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
            return
        handler = getattr(self, "read_" + section.lower(), None)
        if words[0] == "-" and handler:
            handler(words)

    def read_vias(self, words):
        layers = []
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON") and index + 1 < len(words):
                layers.append(words[index + 1])
            elif word == "LAYERS":
                layers.extend(words[index + 1:index + 4])
        self.vias[words[1]] = layers

    def read_components(self, words):
        name, master = words[1], words[2]
        component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                component.update(status=word, x=self.um(words[index + 2]),
                                 y=self.um(words[index + 3]), orient=words[index + 5])
        self.components[name] = component

    def read_pins(self, words):
        pin = {"net": None, "use": "SIGNAL", "direction": None, "ports": []}
        port = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" or word == "-":
                index += 1
                continue
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word in ("USE", "DIRECTION"):
                pin[word.lower()] = words[index + 1]
            elif word == "PORT" or (word in ("LAYER", "PLACED", "FIXED", "COVER") and port is None):
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
                if word == "PORT":
                    index += 1
                    continue
            if word == "LAYER":
                layer = words[index + 1]
                start = words.index("(", index)
                groups, index = self.points(words, start)
                port["shapes"].append((layer, groups))
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                port["at"] = (self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
                index += 6
                continue
            index += 1
        self.pins[words[1]] = pin

    def read_blockages(self, words):
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        soft = "SOFT" in words or "PARTIAL" in words
        for index, word in enumerate(words):
            if word == "RECT":
                groups, _ = self.points(words, index + 1)
                rect = Rect(self.um(groups[0][0]), self.um(groups[0][1]),
                            self.um(groups[1][0]), self.um(groups[1][1]))
                self.blockages.append({"kind": kind, "layer": layer, "soft": soft, "rect": rect})

    def read_specialnets(self, words):
        self.read_net(words, special=True)

    def read_nets(self, words):
        self.read_net(words, special=False)

    def read_net(self, words, special):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            group = words[index + 1:close]
            if len(group) >= 2:
                connections.append((group[0], group[1]))
            index = close + 1
        if not special:
            self.nets[name] = connections
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = self.read_route(words, index + 2, name, special)
                    continue
                if key == "RECT" and special:
                    layer = words[index + 2]
                    groups, index = self.points(words, index + 3)
                    self.wires.append((name, layer, "rect", self.box(groups, 0), special))
                    continue
                if key == "VIA" and special:
                    via = words[index + 2]
                    start = words.index("(", index)
                    groups, index = self.points(words, start)
                    for group in groups:
                        self.wires.append((name, "via:" + via, "via", self.box([group], 0), special))
                    continue
            index += 1

    def box(self, groups, half):
        xs = [self.um(group[0]) for group in groups]
        ys = [self.um(group[1]) for group in groups]
        return Rect(min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)

    # Read a routed path. Special wires carry their width, and every segment reaches half
    # a width past its end points, as the DEF writer of the flow puts them.
    def read_route(self, words, index, net, special):
        layer = words[index]
        index += 1
        half = 0.0
        last = None
        while index < len(words):
            word = words[index]
            if word == "NEW":
                layer = words[index + 1]
                index += 2
                half = 0.0
                last = None
                if special and index < len(words) and re.fullmatch(r"-?\d+", words[index]):
                    half = self.um(words[index]) / 2
                    index += 1
                continue
            if special and last is None and re.fullmatch(r"-?\d+", word):
                half = self.um(word) / 2
                index += 1
                continue
            if word == "+":
                if index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                return index
            if word == "(":
                close = words.index(")", index)
                group = words[index + 1:close]
                x = last[0] if group[0] == "*" else group[0]
                y = last[1] if group[1] == "*" else group[1]
                point = (x, y)
                if last is not None:
                    self.wires.append((net, layer, "wire", self.box([last, point], half), special))
                else:
                    self.wires.append((net, layer, "wire", self.box([point], half), special))
                last = point
                index = close + 1
                continue
            if word == "RECT" and last is not None:
                close = words.index(")", index)
                dx0, dy0, dx1, dy1 = (float(v) for v in words[index + 2:close])
                x, y = float(last[0]), float(last[1])
                self.wires.append((net, layer, "rect",
                                   self.box([(x + dx0, y + dy0), (x + dx1, y + dy1)], 0.0), special))
                index = close + 1
                continue
            if word in ("VIRTUAL", "TAPER"):
                index += 1
                continue
            if word in ("TAPERRULE", "MASK"):
                index += 2
                continue
            if last is not None:
                self.wires.append((net, "via:" + word, "via", self.box([last], 0.0), special))
            index += 1
        return index

    def require_die(self):
        if self.die is None or self.dbu is None:
            raise Unmeasured(f"{self.path} has no DIEAREA or UNITS")

    def component_box(self, name, library):
        component = self.components[name]
        if component["x"] is None:
            raise Unmeasured(f"{name} is not placed")
        width, height = library.macro(component["master"])["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return Rect(component["x"], component["y"], component["x"] + width, component["y"] + height)

    def pin_shapes(self, name):
        return [box for box in self.pin_box(name, every=True)]

    def pin_box(self, name, every=False):
        pin = self.pins[name]
        boxes = []
        layers = set()
        for port in pin["ports"]:
            if port["at"] is None:
                continue
            x, y, orient = port["at"]
            for layer, groups in port["shapes"]:
                corners = [orient_point(orient, self.um(group[0]), self.um(group[1])) for group in groups]
                boxes.append(Rect(x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                  x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
                layers.add(layer)
        if every:
            return boxes
        if not boxes:
            return None, layers
        return Rect(min(b.x0 for b in boxes), min(b.y0 for b in boxes),
                    max(b.x1 for b in boxes), max(b.y1 for b in boxes)), layers

    def pin_side(self, name):
        box, _ = self.pin_box(name)
        if box is None:
            return None, None
        gaps = {"west": box.x0 - self.die.x0, "east": self.die.x1 - box.x1,
                "south": box.y0 - self.die.y0, "north": self.die.y1 - box.y1}
        side = min(gaps, key=gaps.get)
        if gaps[side] > EDGE_TOLERANCE:
            return "inside", box
        return side, box

    def signal_pins(self):
        return sorted((name for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")),
                      key=bus_key)


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def bit(name):
    return bus_key(name)[1]


# Checks of one level
class Checks:
    def __init__(self, arguments):
        self.arguments = arguments
        self.level = arguments.level
        self.results = []
        self.library = Library()
        for path in arguments.lef:
            if not os.path.isfile(path):
                raise Unmeasured(f"no LEF {path}")
            self.library.read(path)
        self.settings = {}
        if arguments.settings:
            if not os.path.isfile(arguments.settings):
                raise Unmeasured(f"no settings {arguments.settings}")
            with open(arguments.settings) as stream:
                for line in stream:
                    if "=" in line:
                        key, value = line.rstrip("\n").split("=", 1)
                        self.settings[key.strip()] = value.strip()
        self.placed = Design(arguments.placed)
        self.placed.require_die()

    def setting(self, name):
        if name not in self.settings or self.settings[name] == "":
            raise Unmeasured(f"the flow settings lack {name}")
        return self.settings[name]

    def slices(self):
        found = sorted((name for name, c in self.placed.components.items() if c["master"] == SLICE),
                       key=lambda name: self.placed.component_box(name, self.library).x0)
        if len(found) != 4:
            raise Unmeasured(f"found {len(found)} {SLICE} instances, not 4")
        return found

    # The exact square of the plan. The flow rounds its own blockage out to the site,
    # so that blockage must contain this square.
    def keepout(self):
        die = self.placed.die
        side = (die.y1 - die.y0) / 5.0
        x0 = (die.x0 + die.x1 - side) / 2
        return Rect(x0, die.y0, x0 + side, die.y0 + side)

    # Utilization at the start of placement
    def utilization(self):
        if not self.arguments.floorplan:
            raise Unmeasured("no floorplan DEF given")
        design = Design(self.arguments.floorplan)
        design.require_die()
        if not design.rows:
            raise Unmeasured("the floorplan DEF has no rows")
        x0 = min(row[1] for row in design.rows)
        y0 = min(row[2] for row in design.rows)
        x1 = max(row[1] + row[3] * row[5] for row in design.rows)
        site = design.rows[0][0]
        if site not in self.library.sites:
            raise Unmeasured(f"no LEF view of the site {site}")
        height = self.library.sites[site][1]
        y1 = max(row[2] for row in design.rows) + height
        core = (x1 - x0) * (y1 - y0)
        macros = cells = 0.0
        for name, component in design.components.items():
            width, depth = self.library.macro(component["master"])["size"]
            if self.library.kind(component["master"]) == "block":
                macros += width * depth
            else:
                cells += width * depth
        figure = (macros + cells) / core
        low, high = SLICE_UTILIZATION - UTILIZATION_TOLERANCE, SLICE_UTILIZATION + UTILIZATION_TOLERANCE
        text = (f"{100 * figure:.1f}% of a {x1 - x0:.2f} x {y1 - y0:.2f} um core "
                f"(macros {macros:,.0f} um2, {len(design.components) - self.macro_count(design)} cells "
                f"{cells:,.0f} um2), allowed {100 * low:.0f}% to {100 * high:.0f}%")
        return low <= figure <= high, text

    def macro_count(self, design):
        return sum(1 for c in design.components.values() if self.library.kind(c["master"]) == "block")

    # Outline
    def die_ratio(self):
        die = self.placed.die
        ratio = (die.x1 - die.x0) / (die.y1 - die.y0)
        error = abs(ratio / DIE_RATIO - 1)
        text = (f"{die.x1 - die.x0:.2f} x {die.y1 - die.y0:.2f} um, {ratio:.4f}:1, "
                f"{100 * error:.2f}% from {DIE_RATIO}:1 (limit {100 * DIE_RATIO_TOLERANCE:.0f}%)")
        return error <= DIE_RATIO_TOLERANCE, text

    def channels(self):
        slices = self.slices()
        boxes = [self.placed.component_box(name, self.library) for name in slices]
        widths = [b.x0 - a.x1 for a, b in zip(boxes, boxes[1:])]
        lanes = [re.search(r"(\d+)$", name) for name in slices]
        in_order = [int(match.group(1)) if match else None for match in lanes] == [0, 1, 2, 3]
        text = (f"{', '.join(f'{width:.2f}' for width in widths)} um (limit {CHANNEL_LIMIT:.0f}), "
                f"slices west to east {', '.join(slices)}")
        return in_order and all(0 <= width <= CHANNEL_LIMIT + 1e-6 for width in widths), text

    # PLL keep-out
    def keepout_free(self):
        area = self.keepout()
        cells = [name for name in self.placed.components
                 if self.placed.components[name]["x"] is not None
                 and overlaps_interior(self.placed.component_box(name, self.library), area)]
        wires = [wire for wire in self.placed.wires if overlaps_interior(wire[3], area)]
        grid = [wire for wire in wires if wire[4]]
        signal = [wire for wire in wires if not wire[4]]
        # A supply pin has many shapes, so judge each shape and not their bounding box
        pins = [name for name in self.placed.pins
                if any(overlaps_interior(box, area) for box in self.placed.pin_shapes(name))]
        text = (f"x {area.x0:.2f} to {area.x1:.2f}, y {area.y0:.2f} to {area.y1:.2f} um: "
                f"{len(cells)} cells, {len(signal)} wire shapes, {len(grid)} grid shapes, {len(pins)} pins")
        examples = cells[:3] + sorted({f"{w[0]} on {w[1]}" for w in grid + signal})[:3] + pins[:3]
        if examples:
            text += f" ({', '.join(examples)})"
        return not (cells or wires or pins), text

    def keepout_blocked(self):
        area = self.keepout()
        placement = [b["rect"] for b in self.placed.blockages if b["kind"] == "PLACEMENT" and not b["soft"]]
        layers = self.library.routing_layers()
        if not layers:
            raise Unmeasured("the LEF has no routing layers")
        open_layers = [layer for layer in layers
                       if not covers([b["rect"] for b in self.placed.blockages
                                      if b["kind"] == "LAYER" and b["layer"] == layer], area)]
        placed = placement and covers(placement, area)
        touching = [rect for rect in placement if overlaps_interior(rect, area)]
        if touching:
            extent = (f"x {min(r.x0 for r in touching):.2f} to {max(r.x1 for r in touching):.2f}, "
                      f"y {min(r.y0 for r in touching):.2f} to {max(r.y1 for r in touching):.2f} um")
        else:
            extent = "nothing"
        text = (f"square x {area.x0:.2f} to {area.x1:.2f}, y {area.y0:.2f} to {area.y1:.2f} um; "
                f"placement blockage over {extent} {'covers' if placed else 'does not cover'} it, "
                f"routing blockages cover it on {len(layers) - len(open_layers)} of {len(layers)} layers")
        if open_layers:
            text += f" (open: {', '.join(open_layers)})"
        return bool(placed) and not open_layers, text

    # Pin sides
    def pin_rules(self):
        if self.level == "slice":
            return [(re.compile(r".*"), "north")]
        return [
            (re.compile(r"ms_.*"), "north"),
            (re.compile(r"(rf_|ahb_).*|hclk|hrst_n"), "west"),
            (re.compile(r"vclk|vrst_n"), "south"),
            (re.compile(r"scan_.*|test_mode"), "east"),
        ]

    def pin_sides(self):
        pins = self.placed.signal_pins()
        if not pins:
            raise Unmeasured("the DEF has no signal pins")
        sides = {}
        boxes = {}
        wrong = []
        for name in pins:
            side, box = self.placed.pin_side(name)
            if side is None:
                wrong.append(f"{name} not placed")
                continue
            sides[name], boxes[name] = side, box
            wanted = [edge for pattern, edge in self.pin_rules() if pattern.fullmatch(name)]
            if not wanted:
                wrong.append(f"{name} has no side in the plan")
            elif side != wanted[0]:
                wrong.append(f"{name} {side}, not {wanted[0]}")
        counts = collections.Counter(sides.values())
        if self.level == "top":
            wrong += self.top_pin_order(boxes)
        text = f"{len(pins)} pins, " + ", ".join(f"{counts[side]} {side}" for side in sorted(counts))
        if wrong:
            text += f"; {len(wrong)} wrong: {'; '.join(wrong[:6])}"
        return not wrong, text

    def top_pin_order(self, boxes):
        wrong = []
        centre = {name: (box.x0 + box.x1) / 2 for name, box in boxes.items()}
        middle = {name: (box.y0 + box.y1) / 2 for name, box in boxes.items()}
        lanes = sorted((name for name in boxes if name.startswith("ms_rsp_data[")), key=bit)
        if not lanes or len(lanes) % 4:
            return [f"{len(lanes)} ms_rsp_data pins do not make four lanes"]
        width = len(lanes) // 4
        if any(centre[b] <= centre[a] for a, b in zip(lanes, lanes[1:])):
            wrong.append("ms_rsp_data does not rise from west to east")
        slices = [self.placed.component_box(name, self.library) for name in self.slices()]
        for lane, box in enumerate(slices):
            outside = [name for name in lanes[width * lane:width * (lane + 1)]
                       if not box.x0 <= centre[name] <= box.x1]
            if outside:
                wrong.append(f"{len(outside)} pins of lane {lane} are not over slice {lane}")
        request = [name for name in boxes if name.startswith("ms_") and not name.startswith("ms_rsp_data")]
        if request and not all(centre[lanes[2 * width - 1]] < centre[name] < centre[lanes[2 * width]]
                               for name in request):
            wrong.append("request pins are not between lanes 1 and 2")
        bus = [name for name in boxes if name.startswith("ahb_") or name in ("hclk", "hrst_n")]
        refill = [name for name in boxes if name.startswith("rf_")]
        if bus and refill and max(middle[name] for name in bus) >= min(middle[name] for name in refill):
            wrong.append("AHB-Lite pins are not south of the refill pins")
        keepout = self.keepout()
        for name in ("vclk", "vrst_n"):
            if name in boxes and boxes[name].x1 > keepout.x0:
                wrong.append(f"{name} is not west of the keep-out")
        slice_top = max(box.y1 for box in slices)
        test = [name for name in boxes if name.startswith("scan_") or name == "test_mode"]
        if any(middle[name] < slice_top for name in test):
            wrong.append("scan and test pins are not level with the north band")
        return wrong

    # Macros
    def macro_column(self):
        found = {}
        for name, component in self.placed.components.items():
            if self.library.kind(component["master"]) != "block":
                continue
            match = re.search(r"b([01])_h([01])", name)
            if not match:
                raise Unmeasured(f"macro {name} has no bank and parity in its name")
            key = (int(match.group(1)), int(match.group(2)))
            if key in found:
                raise Unmeasured(f"{found[key]} and {name} both claim M({key[0]},{key[1]})")
            found[key] = name
        wanted = {(0, 0): "N", (0, 1): "FS", (1, 0): "N", (1, 1): "FS"}
        if sorted(found) != sorted(wanted):
            raise Unmeasured(f"found macros {sorted(found)}, not M(0,0) to M(1,1)")
        wrong = []
        parts = []
        for key in sorted(wanted):
            orient = self.placed.components[found[key]]["orient"]
            parts.append(f"M({key[0]},{key[1]}) {orient}")
            if orient != wanted[key]:
                wrong.append(f"M({key[0]},{key[1]}) is {orient}, not {wanted[key]}")
        heights = [self.placed.component_box(found[key], self.library).y0 for key in sorted(wanted)]
        if heights != sorted(heights, reverse=True) or len(set(heights)) != 4:
            wrong.append("the column is not M(0,0) to M(1,1) from north to south")
        text = ", ".join(parts) + " (DEF N is R0, FS is MX), north to south"
        if wrong:
            text += f"; {'; '.join(wrong)}"
        return not wrong, text

    def top_macros(self):
        wrong = []
        slices = self.slices()
        for name in slices:
            if self.placed.components[name]["orient"] != "N":
                wrong.append(f"{name} is {self.placed.components[name]['orient']}, not N")
        staging = sorted((name for name, c in self.placed.components.items() if c["master"] == SRAM),
                         key=lambda name: self.placed.component_box(name, self.library).y0)
        if len(staging) != 2:
            wrong.append(f"{len(staging)} staging macros, not 2")
        else:
            orients = [self.placed.components[name]["orient"] for name in staging]
            if orients != ["FS", "N"]:
                wrong.append(f"staging macros south to north are {' and '.join(orients)}, "
                             "not FS and N with their pins facing each other")
        text = f"slices {', '.join(self.placed.components[name]['orient'] for name in slices)}, " \
               f"staging {', '.join(self.placed.components[name]['orient'] for name in staging)}"
        if wrong:
            text += f"; {'; '.join(wrong)}"
        return not wrong, text

    def macro_set(self):
        files = [self.arguments.placed] + ([self.arguments.floorplan] if self.arguments.floorplan else [])
        files += self.arguments.netlist
        withdrawn = []
        for path in files:
            if not os.path.isfile(path):
                raise Unmeasured(f"no file {path}")
            with open(path, errors="replace") as stream:
                if WITHDRAWN_SRAM in stream.read():
                    withdrawn.append(os.path.basename(path))
        blocks = collections.Counter(c["master"] for c in self.placed.components.values()
                                     if self.library.kind(c["master"]) == "block")
        if self.level == "slice":
            good = sum(blocks.values()) <= MACROS_PER_SLICE
        else:
            good = blocks == collections.Counter({SLICE: 4, SRAM: 2})
        text = (f"{', '.join(f'{count} {master}' for master, count in sorted(blocks.items()))}; "
                f"{WITHDRAWN_SRAM} in {', '.join(withdrawn) if withdrawn else 'none'} of {len(files)} files")
        return good and not withdrawn, text

    # Scan chains
    def scan_setup(self):
        design = self.placed
        self.net_of = {}
        for net, connections in design.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        self.kinds = {name: self.library.kind(c["master"]) for name, c in design.components.items()}
        self.port_net = {name: pin["net"] for name, pin in design.pins.items()}
        self.ports_on = collections.defaultdict(set)
        for name, net in self.port_net.items():
            self.ports_on[net].add(name)
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    self.ports_on[net].add(pin)

    def output_net(self, component):
        master = self.placed.components[component]["master"]
        outputs = self.library.signal_pins(master, "OUTPUT")
        for pin in sorted(outputs, key=lambda pin: pin != "Q"):
            if (component, pin) in self.net_of:
                return self.net_of[(component, pin)]
        return None

    def successors(self, net, end):
        found = []
        seen = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            for port in self.ports_on[current]:
                if port.startswith("scan_out"):
                    found.append(("end" if port == end else "port", port, None))
            for component, pin in self.placed.nets.get(current, []):
                if component == "PIN":
                    continue
                kind = self.kinds.get(component)
                master = self.placed.components[component]["master"]
                if kind == "scan flop" and pin == SCAN_DATA_PIN:
                    found.append(("flop", component, self.output_net(component)))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", component, self.output_net(component)))
                elif kind == "block" and pin.startswith("scan_in["):
                    exit_pin = "scan_out" + pin[len("scan_in"):]
                    found.append(("block", f"{component}/{pin}", self.net_of.get((component, exit_pin))))
                elif kind == "buffer" and pin in self.library.signal_pins(master, "INPUT"):
                    following = self.output_net(component)
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return found

    def trace(self, start, end):
        net = self.port_net.get(start)
        if net is None:
            return None, f"{start} has no net"
        path = []
        visited = set()
        while True:
            found = self.successors(net, end)
            steps = [item for item in found if item[0] != "end"]
            if len(found) == 1 and not steps:
                return path, None
            if len(found) > 1 and len(steps) < len(found):
                return None, f"{start} forks at net {net} into {end} and {steps[0][1]}"
            if not steps:
                return None, f"{start} stops at net {net} after {len(path)} steps"
            if len(steps) > 1:
                names = ", ".join(item[1] for item in steps[:3])
                return None, f"{start} forks at net {net} into {names}"
            kind, name, following = steps[0]
            if kind == "port":
                return None, f"{start} ends at {name}, not {end}"
            if name in visited:
                return None, f"{start} loops back to {name}"
            if following is None:
                return None, f"{start} stops after {name}"
            visited.add(name)
            path.append((kind, name))
            net = following

    def driver(self, net):
        """The component and pin that drive a net, or None for a port or no driver."""
        for component, pin in self.placed.nets.get(net, []):
            if component == "PIN":
                continue
            master = self.placed.components[component]["master"]
            if pin in self.library.signal_pins(master, "OUTPUT"):
                return component
        return None

    def response_flops(self):
        if not hasattr(self, "kinds"):
            self.scan_setup()
        texts = []
        good = True
        for port in RESPONSE_PORTS:
            net = self.port_net.get(port)
            if net is None:
                raise Unmeasured(f"{port} has no net")
            component = self.driver(net)
            while component is not None and self.kinds.get(component) == "buffer":
                master = self.placed.components[component]["master"]
                inputs = self.library.signal_pins(master, "INPUT")
                component = self.driver(self.net_of.get((component, inputs[0])))
            if component is None or self.kinds.get(component) not in ("flop", "scan flop"):
                raise Unmeasured(f"{port} is not driven by a flop through buffers")
            flop = self.placed.component_box(component, self.library)
            pin, _ = self.placed.pin_box(port)
            if pin is None:
                raise Unmeasured(f"{port} has no pin shape")
            distance = (abs((flop.x0 + flop.x1) / 2 - (pin.x0 + pin.x1) / 2)
                        + abs((flop.y0 + flop.y1) / 2 - (pin.y0 + pin.y1) / 2))
            good = good and distance <= RESPONSE_FLOP_DISTANCE
            texts.append(f"{port} from {component} at {distance:.1f} um")
        return good, f"{'; '.join(texts)} (at most {RESPONSE_FLOP_DISTANCE:.0f} um)"

    def stitch_claimed(self):
        claims = []
        hook = self.settings.get("POST_GLOBAL_PLACE_TCL", "")
        for path in hook.split():
            if os.path.isfile(path):
                with open(path) as stream:
                    if re.search(r"^\s*scan_stitch_chains\b", stream.read(), flags=re.M):
                        claims.append(f"{os.path.basename(path)} stitches")
        if self.arguments.log_dir:
            for path in sorted(glob.glob(os.path.join(self.arguments.log_dir, "*.log"))):
                with open(path, errors="replace") as stream:
                    if re.search(r"scan_stitch_chains: chain \d+ from", stream.read()):
                        claims.append(f"{os.path.basename(path)} reports stitching")
        return claims

    def layout_chains(self):
        self.scan_setup()
        flops = [name for name, kind in self.kinds.items() if kind in ("flop", "scan flop")]
        scan_flops = [name for name in flops if self.kinds[name] == "scan flop"]
        looped = []
        for name in scan_flops:
            outputs = self.library.signal_pins(self.placed.components[name]["master"], "OUTPUT")
            data = self.net_of.get((name, SCAN_DATA_PIN))
            if data is None or data in {self.net_of.get((name, pin)) for pin in outputs}:
                looped.append(name)
        stitched = len(scan_flops) > len(looped)
        claims = self.stitch_claimed()
        summary = f"{len(flops)} flops, {len(scan_flops)} scan flops, {len(looped)} looped to themselves"
        if not stitched:
            if claims:
                return False, f"not stitched, but {' and '.join(claims)}; {summary}"
            if self.arguments.chain_length:
                return False, f"not stitched, but chain lengths are wanted; {summary}"
            return None, f"not stitched in this flow, so not judged; {summary}"
        wrong = []
        on_chains = set()
        lengths = []
        latches = 0
        expected = self.arguments.chain_length
        for chain in sorted(set(expected) - {0, 1}):
            wrong.append(f"chain {chain} is given a length but is no chain of this level")
        for chain in range(2):
            path, error = self.trace(f"scan_in[{chain}]", f"scan_out[{chain}]")
            if error:
                wrong.append(error)
                continue
            members = [name for kind, name in path if kind == "flop"]
            latches += sum(1 for kind, _ in path if kind == "latch")
            if not members or any(kind == "block" for kind, _ in path):
                wrong.append(f"chain {chain} holds {len(members)} flops and passes a block")
            if chain in expected and len(members) != expected[chain]:
                wrong.append(f"chain {chain} holds {len(members)} flops, not {expected[chain]}")
            on_chains.update(members)
            lengths.append(len(members))
        missing = len(set(flops) - on_chains)
        if missing:
            wrong.append(f"{missing} flops on no chain")
        text = (f"{len(lengths)} chains of {' and '.join(str(n) for n in lengths)} flops, "
                f"{latches} lockup latches, {len(on_chains)} of {len(flops)} flops on a chain")
        if expected:
            text += f", wanted {', '.join(f'{expected[chain]} on chain {chain}' for chain in sorted(expected))}"
        if claims:
            text += f" ({'; '.join(claims)})"
        if wrong:
            text += f"; {'; '.join(wrong[:4])}"
        return not wrong, text

    def slice_chains(self):
        self.scan_setup()
        wrong = []
        for chain in range(2, 10):
            lane, port = (chain - 2) // 2, (chain - 2) % 2
            path, error = self.trace(f"scan_in[{chain}]", f"scan_out[{chain}]")
            if error:
                wrong.append(error)
                continue
            wanted = [("block", f"u_slice{lane}/scan_in[{port}]")]
            if [step for step in path if step[0] != "latch"] != wanted:
                wrong.append(f"chain {chain} runs through {', '.join(name for _, name in path) or 'nothing'}")
        text = "8 chains checked, each through its own slice port"
        if wrong:
            text = f"{8 - len(wrong)} of 8 chains right; {'; '.join(wrong[:4])}"
        return not wrong, text

    # Routing layers
    def routing_layers(self):
        layers = self.library.routing_layers()
        order = {layer: index for index, layer in enumerate(layers)}
        low, high = self.setting("MIN_ROUTING_LAYER"), self.setting("MAX_ROUTING_LAYER")
        wanted = TOP_LAYER[self.level]
        for layer in (low, high, wanted, LOWEST_LAYER):
            if layer not in order:
                raise Unmeasured(f"{layer} is no routing layer of the LEF")
        used = set()
        for wire in self.placed.wires:
            layer = wire[1]
            if layer.startswith("via:"):
                via = layer[4:]
                used.update(self.placed.vias.get(via, self.library.vias.get(via, [])))
            else:
                used.add(layer)
        for name in self.placed.pins:
            used.update(self.placed.pin_box(name)[1])
        used = {layer for layer in used if layer in order}
        highest = max(used, key=order.get) if used else None
        good = (high == wanted and order[LOWEST_LAYER] <= order[low] <= order[high]
                and (highest is None or order[highest] <= order[wanted]))
        text = (f"settings {low} to {high}, wanted {LOWEST_LAYER} to {wanted}; "
                f"highest layer in the DEF {highest or 'none'}")
        return good, text

    def grid_layers(self):
        stripes = {wire[1] for wire in self.placed.wires if wire[4] and not wire[1].startswith("via:")}
        missing = [layer for layer in GRID_LAYERS[self.level] if layer not in stripes]
        supply = {name: self.placed.pin_box(name)[1] for name, pin in self.placed.pins.items()
                  if pin["use"] in ("POWER", "GROUND")}
        pin_layers = set().union(*supply.values()) if supply else set()
        wanted = SUPPLY_PIN_LAYER[self.level]
        good = not missing and supply and pin_layers == {wanted}
        text = (f"grid on {', '.join(sorted(stripes)) or 'nothing'}, needs {', '.join(GRID_LAYERS[self.level])}; "
                f"supply pins {', '.join(sorted(supply)) or 'none'} on "
                f"{', '.join(sorted(pin_layers)) or 'nothing'}, wanted {wanted}")
        return bool(good), text

    def items(self):
        if self.level == "slice":
            return [
                ("utilization", self.utilization),
                ("pin sides", self.pin_sides),
                ("macro column", self.macro_column),
                ("macros", self.macro_set),
                ("scan chains", self.layout_chains),
                ("routing layers", self.routing_layers),
                ("grid layers", self.grid_layers),
            ]
        return [
            ("die ratio", self.die_ratio),
            ("slice channels", self.channels),
            ("keep-out free", self.keepout_free),
            ("keep-out blocked", self.keepout_blocked),
            ("pin sides", self.pin_sides),
            ("macro orientation", self.top_macros),
            ("macros", self.macro_set),
            ("top scan chains", self.layout_chains),
            ("slice scan chains", self.slice_chains),
            ("response flops", self.response_flops),
            ("routing layers", self.routing_layers),
            ("grid layers", self.grid_layers),
        ]

    def run(self):
        counts = collections.Counter()
        for label, item in self.items():
            try:
                good, text = item()
            except Unmeasured as error:
                good, text = False, f"cannot measure: {error}"
            except Exception as error:
                good, text = False, f"cannot measure: {type(error).__name__}: {error}"
            status = {True: "PASS", False: "FAIL", None: "NOT JUDGED"}[good]
            counts[status] += 1
            print(f"check-floorplan: {status:<10} {label:<18} {text}", flush=True)
        return counts


def chain_length(text):
    match = re.fullmatch(r"(\d+)=(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"'{text}' is not CHAIN=FLOPS")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF at the start of placement")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--settings", help="flow settings, one NAME=value a line")
    parser.add_argument("--netlist", action="append", default=[], help="netlist to search for the withdrawn macro")
    parser.add_argument("--log-dir", help="flow logs")
    parser.add_argument("--chain-length", action="append", default=[], type=chain_length, metavar="CHAIN=FLOPS",
                        help="number of flops that chain 0 or 1 must hold")
    arguments = parser.parse_args()
    arguments.chain_length = dict(arguments.chain_length)

    print(f"check-floorplan: reading {arguments.placed}", flush=True)
    try:
        counts = Checks(arguments).run()
    except Unmeasured as error:
        print(f"check-floorplan: FAIL       cannot measure: {error}")
        counts = collections.Counter(FAIL=1)
    total = sum(counts.values())
    verdict = "FAIL" if counts["FAIL"] else "PASS"
    print(f"check-floorplan {arguments.level}: {total} items, {counts['PASS']} PASS, {counts['FAIL']} FAIL, "
          f"{counts['NOT JUDGED']} NOT JUDGED: {verdict}")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
