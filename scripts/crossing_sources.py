#!/usr/bin/env python3
"""Source registers of the qualified crossings"""

import argparse
import fnmatch
import re
import sys
import tomllib


def fail(message):
    print(f"crossing-sources: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("config", help="sign-off configuration of the level")
parser.add_argument("netlist", help="gate-level netlist of the level")
args = parser.parse_args()

# Take the source names of every qualified crossing from the sign-off configuration
try:
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {args.config}: {error}")
patterns = [name for crossing in config.get("crossing", []) if crossing.get("scheme") == "qualified"
            for name in crossing.get("from", [])]
if not patterns:
    fail(f"{args.config} names no qualified crossing")
print(f"crossing-sources: qualified sources {' '.join(patterns)}")

try:
    text = open(args.netlist).read()
except OSError as error:
    fail(f"cannot read {args.netlist}: {error}")

# Split the module body into statements and find the constant nets
name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
statements = [statement.strip() for statement in re.sub(r"//[^\n]*", "", text).split(";")]
instance_pattern = re.compile(rf"^({name})\s+(?:#\s*\(.*?\)\s*)?({name})\s*\((.*)\)$", re.S)
pin_pattern = re.compile(rf"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
high_nets = {"1'b1", "1'h1"}
low_nets = {"1'b0", "1'h0"}
instances = []
for statement in statements:
    if not statement or statement.split()[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
        if statement.startswith("assign"):
            match = re.match(rf"assign\s+({name})\s*=\s*1'b1$", statement)
            if match:
                high_nets.add(match.group(1))
        continue
    match = instance_pattern.match(statement)
    if not match:
        continue
    cell, instance, body = match.groups()
    pins = dict(pin_pattern.findall(body))
    instances.append((cell, instance.lstrip("\\"), pins))
    if cell.startswith("sg13g2_tiehi") and "L_HI" in pins:
        high_nets.add(pins["L_HI"])
    if cell.startswith("sg13g2_tielo") and "L_LO" in pins:
        low_nets.add(pins["L_LO"])
if not instances:
    fail(f"no cell instance parsed in {args.netlist}")

# Follow the constants through buffers and inverters, which repair may put on a tie cell's net
changed = True
while changed:
    changed = False
    for cell, instance, pins in instances:
        if cell.startswith("sg13g2_buf_") and "A" in pins and "X" in pins:
            pairs = ((high_nets, high_nets), (low_nets, low_nets))
            source, target = pins["A"], pins["X"]
        elif cell.startswith("sg13g2_inv_") and "A" in pins and "Y" in pins:
            pairs = ((high_nets, low_nets), (low_nets, high_nets))
            source, target = pins["A"], pins["Y"]
        else:
            continue
        for known, implied in pairs:
            if source in known and target not in implied:
                implied.add(target)
                changed = True

# A source register may change only at its clock: every asynchronous pin must be tied inactive
asynchronous_pins = ("RESET_B", "SET_B")
checked = 0
faults = []
for cell, instance, pins in instances:
    if not any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns):
        continue
    if "CLK" not in pins:
        continue
    checked += 1
    for pin in asynchronous_pins:
        if pin in pins and pins[pin] not in high_nets:
            faults.append(f"{instance} ({cell}) pin {pin} on {pins[pin]}")
if checked == 0:
    fail(f"no register of {' '.join(patterns)} in {args.netlist}")
for fault in faults:
    print(f"crossing-sources: changed by other than its clock: {fault}")
if faults:
    fail(f"{len(faults)} of {checked} source registers have an asynchronous pin that is not tied inactive")
print(f"crossing-sources: PASS {checked} source registers, each changed only at its clock edge")
