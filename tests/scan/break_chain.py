#!/usr/bin/env python3
# Netlist copy with one scan fault

import argparse
import json
import re
import sys

from netlist import NetlistError, read_netlists

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def verilog_name(bit):
    name, index = bit
    if name.startswith("'"):
        return "1'b" + name[1:]
    text = name if SIMPLE.fullmatch(name) else f"\\{name} "
    return text if index is None else f"{text}[{index}]"


def main():
    parser = argparse.ArgumentParser(description="Reconnect one scan or macro enable pin in a copy of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains traced on the same netlist")
    parser.add_argument("--chain", type=int, default=0, help="port bit of the chain to break")
    parser.add_argument("--fault", choices=("skip", "enable", "macro"), required=True,
                        help="skip: the scan data pin of a flop takes the output of the flop two "
                             "places back; enable: the scan enable pin of a flop is tied low; "
                             "macro: the enable pin of the first macro is tied high")
    parser.add_argument("--data-pin", default="SCD")
    parser.add_argument("--enable-pin", default="SCE")
    parser.add_argument("--macro-enable-pin", default="A_MEN")
    parser.add_argument("--output-pin", default="Q")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.chains) as stream:
        traced = json.load(stream)
    chains = [chain for chain in traced["chains"] if chain["index"] == options.chain]
    if not chains:
        print(f"break_chain: no chain {options.chain} in {options.chains}")
        return 1
    flops = [element.split()[1] for element in chains[0]["elements"] if element.startswith("flop ")]
    flops = [path for path in flops if "/" not in path]
    if len(flops) < 3:
        print(f"break_chain: chain {options.chain} has fewer than three flops of {traced['top']}")
        return 1

    try:
        module = read_netlists([options.netlist])[traced["top"]]
    except NetlistError as error:
        print(f"break_chain: {error}")
        return 1
    instances = {instance.name: instance for instance in module.instances}
    middle = len(flops) // 2
    target = instances[flops[middle]]
    if options.fault == "skip":
        pin = options.data_pin
        source = verilog_name(instances[flops[middle - 2]].pins[options.output_pin][0])
    elif options.fault == "enable":
        pin = options.enable_pin
        source = "1'b0"
    else:
        macros = [instance for instance in module.instances if options.macro_enable_pin in instance.pins]
        if not macros:
            print(f"break_chain: no instance of {traced['top']} has a pin {options.macro_enable_pin}")
            return 1
        target = macros[0]
        pin = options.macro_enable_pin
        source = "1'b1"

    # Edit the pin in the instance's own text
    with open(options.netlist) as stream:
        text = stream.read()
    header = re.compile(r"\b" + re.escape(target.cell) + r"\s+" + re.escape(verilog_name((target.name, None)))
                        + r"\s*\(")
    found = header.search(text)
    if found is None:
        print(f"break_chain: instance {target.name} not found in the text")
        return 1
    end = text.index(";", found.end())
    block = text[found.start():end]
    edited, count = re.subn(r"\." + pin + r"\s*\(([^()]*)\)", lambda _: f".{pin}({source})", block)
    if count != 1:
        print(f"break_chain: {count} connections of {pin} on {target.name}")
        return 1
    with open(options.out, "w") as stream:
        stream.write(text[:found.start()] + edited + text[end:])
    print(f"break_chain: {pin} of {target.name} ({target.cell}) now on {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
