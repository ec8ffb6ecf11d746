#!/usr/bin/env python3
# Netlist without some outputs

import re
import sys


def fail(message):
    print(f"remove_ports: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) < 5:
        fail("usage: remove_ports.py TOP NETLIST OUTPUT PORT...")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

    with open(source) as stream:
        text = stream.read()

    # Find the top module and its port list
    header = re.compile(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.M | re.S)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} modules named {top} in {source}, expected 1")
    match = matches[0]
    end = text.find("endmodule", match.end())
    if end < 0:
        fail(f"module {top} has no endmodule")
    names = [name.strip() for name in match.group(1).split(",")]
    if any(re.search(r"\b(input|output|inout)\b", name) for name in names):
        fail(f"module {top} declares its ports in the header, which this script does not edit")

    # Drop each port from the header and declare it as a wire
    body = text[match.end():end]
    for port in ports:
        if names.count(port) != 1:
            fail(f"port {port} is not in the header of {top} exactly once")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body)
        if count != 1:
            fail(f"{count} output declarations of {port} in {top}, expected 1")
        print(f"remove_ports: {port} taken off {top}")

    # Write the copy
    port_list = ",\n    ".join(names)
    edited = text[:match.start()] + f"module {top} ({port_list});" + body + text[end:]
    with open(target, "w") as stream:
        stream.write(edited)


if __name__ == "__main__":
    main()
