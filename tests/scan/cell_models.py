#!/usr/bin/env python3
# Cell models for gate-level shift

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(.*?\);.*?^endmodule\n?", re.M | re.S)
OUTPUT = re.compile(r"^\s*output\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
INPUT = re.compile(r"^\s*input\s*(?:\[\d+:\d+\])?\s*([^;]+);", re.M)


def main():
    parser = argparse.ArgumentParser(description="Complete the cell models written from Liberty")
    parser.add_argument("--cells", required=True, help="cell models written from the cell Liberty")
    parser.add_argument("--macros", required=True, help="black boxes written from the macro Liberty")
    parser.add_argument("--extra", action="append", default=[], help="models written by hand")
    parser.add_argument("--delay", default="0.1", help="output delay of flops and latches in ns")
    parser.add_argument("--macro-enable", default="A_MEN", help="macro pin that must stay low")
    parser.add_argument("--macro-clock", default="A_CLK", help="macro clock pin at which it is checked")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.cells) as stream:
        cells = stream.read()
    with open(options.macros) as stream:
        macros = stream.read()
    extra = ""
    for path in options.extra:
        with open(path) as stream:
            extra += stream.read()
    own = set(re.findall(r"^module\s+(\S+?)\s*\(", extra, re.M))

    # Delay the outputs of flops and latches
    # Every register output then changes after every clock pin of its edge has seen the edge,
    # however many zero-delay buffers and clock gates lie on the clock's way, so a chain
    # never passes a bit on twice in one edge.
    models = []
    registers = 0
    for match in MODULE.finditer(cells):
        name, text = match.group(1), match.group()
        if name in own:
            continue
        if re.search(r"always\s*@", text):
            outputs = [port.strip() for _, _, ports in OUTPUT.findall(text) for port in ports.split(",")]
            for port in outputs:
                text, count = re.subn(rf"^(\s*)assign\s+{re.escape(port)}\s*=",
                                      rf"\1assign #{options.delay} {port} =", text, flags=re.M)
                if count != 1:
                    print(f"cell_models: {count} assignments to {port} of {name}, expected 1")
                    return 1
            registers += 1
        models.append(text)

    # Drive every output of a macro unknown, and fail at any clock edge that finds it enabled
    # The macros are held off in shift, so no value of theirs may reach a chain.
    boxes = 0
    for match in MODULE.finditer(macros):
        name, text = match.group(1), match.group()
        if name in own:
            continue
        pins = {port.strip() for ports in INPUT.findall(text) for port in ports.split(",")}
        if options.macro_enable not in pins or options.macro_clock not in pins:
            print(f"cell_models: macro {name} has no pin {options.macro_enable} or {options.macro_clock}")
            return 1
        drives = [f"  always @(posedge {options.macro_clock})\n",
                  f"    if ({options.macro_enable} !== 1'b0)\n",
                  f"      $error(\"%m: {options.macro_enable} is %b at a clock edge in shift\", {options.macro_enable});\n"]
        for high, low, ports in OUTPUT.findall(text):
            width = abs(int(high) - int(low)) + 1 if high else 1
            for port in ports.split(","):
                drives.append(f"  assign {port.strip()} = {{{width}{{1'bx}}}};\n")
        text = text.replace("endmodule", "".join(drives) + "endmodule")
        models.append(text)
        boxes += 1

    with open(options.out, "w") as stream:
        stream.write("`timescale 1ns / 1ps\n\n")
        stream.write("\n".join(models))
        stream.write("\n" + extra)
    print(f"cell_models: {len(models) - boxes} cells, {registers} of them registers, "
          f"{boxes} macros, {len(own)} written by hand")
    if registers == 0 or boxes == 0:
        print("cell_models: no register or no macro was found")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
