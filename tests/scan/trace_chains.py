#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys

from netlist import NetlistError, bit_name, expand, read_netlists

MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.kind = "logic"


def evaluate(assigns, inputs):
    """Settle the continuous assignments of a cell model for one input value."""
    values = dict(inputs)
    for _ in range(len(assigns) + 1):
        changed = False
        for target, expression in assigns:
            text = re.sub(r"\d+'[hbd]([01])", r"\1", expression)
            names = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)
            if any(name not in values for name in names):
                continue
            python = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda found: f"values['{found.group()}']", text)
            value = eval(python) & 1
            if values.get(target) != value:
                values[target] = value
                changed = True
        if not changed:
            return values
    return values


def read_models(path):
    """Read pin directions and the kind of every cell model in a Verilog file."""
    with open(path) as stream:
        text = stream.read()
    cells = {}
    for match in MODULE.finditer(text):
        cell = Cell(match.group(1))
        body = match.group(3)
        for direction, _, _, names in DECLARATION.findall(body):
            for name in names.split(","):
                cell.directions[name.strip()] = direction
        # A model that holds state declares a reg, which a checker of a black box does not
        state = re.search(r"^\s*reg\b", body, re.M)
        if state and re.search(r"always\s*@\s*\(\s*(posedge|negedge)", body):
            cell.kind = "flop"
        elif state and re.search(r"always\s*@\s*\*", body):
            cell.kind = "latch"
        else:
            inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
            outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
            assigns = ASSIGN.findall(body)
            if len(inputs) == 1 and len(outputs) == 1 and assigns:
                low_value = evaluate(assigns, {inputs[0]: 0}).get(outputs[0])
                high_value = evaluate(assigns, {inputs[0]: 1}).get(outputs[0])
                if (low_value, high_value) == (0, 1):
                    cell.kind = "buffer"
                elif (low_value, high_value) == (1, 0):
                    cell.kind = "inverter"
        cells[cell.name] = cell
    return cells


class Tracer:
    def __init__(self, modules, cells, options):
        self.modules = modules
        self.cells = cells
        self.options = options
        self.drivers = {}
        self.faults = []

    def directions(self, cell_name):
        if cell_name in self.modules:
            return self.modules[cell_name].directions
        if cell_name in self.cells:
            return self.cells[cell_name].directions
        raise NetlistError(f"no model and no netlist for {cell_name}")

    def driver_map(self, module_name):
        # Map each net bit to its driver, once per module
        if module_name in self.drivers:
            return self.drivers[module_name]
        module = self.modules[module_name]
        drivers = {}

        def add(bit, driver):
            if bit in drivers:
                self.faults.append(f"{module_name}: net {bit_name(bit)} has two drivers")
            drivers[bit] = driver

        for port, direction in module.directions.items():
            if direction == "input":
                for bit in expand(module, port):
                    add(bit, ("port", bit))
        for target, source in module.assigns:
            add(target, ("assign", source))
        for instance in module.instances:
            directions = self.directions(instance.cell)
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    raise NetlistError(f"{module_name}: {instance.name} has no pin {pin} on {instance.cell}")
                if instance.cell in self.modules and len(bits) != len(expand(self.modules[instance.cell], pin)):
                    raise NetlistError(f"{module_name}: {len(bits)} bits on pin {pin} of {instance.name}")
                if directions[pin] == "output":
                    for position, bit in enumerate(bits):
                        add(bit, ("instance", instance, pin, position))
        self.drivers[module_name] = drivers
        return drivers

    def trace(self, module_name, start, prefix):
        """Walk back from a net bit to an input port of the module.

        Returns the input port bit reached, or None, with the sequential elements
        from the scan input side and the number of inversions passed.
        """
        drivers = self.driver_map(module_name)
        elements = []
        inversions = 0
        seen = set()
        bit = start
        while True:
            if bit in seen:
                self.faults.append(f"{module_name}: the path from {bit_name(start)} loops at {bit_name(bit)}")
                return None, elements, inversions
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                self.faults.append(f"{module_name}: net {bit_name(bit)} has no driver, "
                                   f"{len(elements)} elements from {bit_name(start)}")
                return None, elements, inversions
            if driver[0] == "port":
                elements.reverse()
                return bit, elements, inversions
            if driver[0] == "assign":
                bit = driver[1]
                continue

            _, instance, pin, position = driver
            path = prefix + instance.name
            if instance.cell in self.modules:
                # Follow the chain through a level below
                inner = self.modules[instance.cell]
                inner_bit = expand(inner, pin)[position]
                reached, inner_elements, inner_inversions = self.trace(instance.cell, inner_bit, path + "/")
                elements += reversed(inner_elements)
                inversions += inner_inversions
                if reached is None:
                    return None, elements, inversions
                port = reached[0]
                bit = instance.pins[port][expand(inner, port).index(reached)]
                continue

            cell = self.cells[instance.cell]
            if cell.kind == "flop":
                next_pin = self.options.data_pin
            elif cell.kind == "latch":
                next_pin = self.options.latch_data_pin
            elif cell.kind in ("buffer", "inverter"):
                next_pin = [name for name, direction in cell.directions.items() if direction == "input"][0]
                inversions += cell.kind == "inverter"
            else:
                self.faults.append(f"{module_name}: {bit_name(start)} reaches {instance.name} "
                                   f"({instance.cell}), which is no flop, latch, buffer or inverter")
                return None, elements, inversions
            if cell.kind in ("flop", "latch"):
                if next_pin not in cell.directions:
                    self.faults.append(f"{module_name}: {bit_name(start)} reaches {instance.name} "
                                       f"({instance.cell}), which has no pin {next_pin}")
                    return None, elements, inversions
                elements.append((cell.kind, path, instance.cell))
            if not instance.pins.get(next_pin):
                self.faults.append(f"{module_name}: pin {next_pin} of {instance.name} is open")
                return None, elements, inversions
            bit = instance.pins[next_pin][0]

    def registers(self, module_name, prefix):
        # List every flop and latch below a module
        found = []
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                found += self.registers(instance.cell, prefix + instance.name + "/")
            else:
                # A clock gate is a latch without a data pin, and is no register of a chain
                cell = self.cells[instance.cell]
                if cell.kind == "flop" or (cell.kind == "latch" and self.options.latch_data_pin in cell.directions):
                    found.append(prefix + instance.name)
        return found


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="cell models in Verilog")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--data-pin", default="SCD")
    parser.add_argument("--latch-data-pin", default="D")
    parser.add_argument("--out", required=True, help="chains as JSON")
    options = parser.parse_args()

    try:
        modules = read_netlists(options.netlist)
        cells = read_models(options.models)
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in {', '.join(options.netlist)}")
        top = modules[options.top]
        used = {instance.cell for module in modules.values() for instance in module.instances}
        missing = sorted(used - set(cells) - set(modules))
        if missing:
            raise NetlistError(f"no model for {', '.join(missing)}")
        for port in (options.scan_in, options.scan_out):
            if port not in top.directions:
                raise NetlistError(f"{options.top} has no port {port}")
        scan_ins = expand(top, options.scan_in)
        scan_outs = expand(top, options.scan_out)
        if len(scan_ins) != len(scan_outs):
            raise NetlistError(f"{len(scan_ins)} scan inputs against {len(scan_outs)} scan outputs")
        tracer = Tracer(modules, cells, options)

        # Trace each chain from its output back to its input
        chains = []
        for scan_in, scan_out in sorted(zip(scan_ins, scan_outs), key=lambda pair: pair[0][1] or 0):
            reached, elements, inversions = tracer.trace(options.top, scan_out, "")
            if reached is None:
                continue
            if reached != scan_in:
                tracer.faults.append(f"{bit_name(scan_out)} leads back to {bit_name(reached)}, "
                                     f"not to {bit_name(scan_in)}")
                continue
            flops = [path for kind, path, cell in elements if kind == "flop"]
            latches = [path for kind, path, cell in elements if kind == "latch"]
            if not flops:
                tracer.faults.append(f"{bit_name(scan_out)} holds no flop")
                continue
            chains.append({
                "index": scan_in[1] or 0,
                "scan_in": bit_name(scan_in),
                "scan_out": bit_name(scan_out),
                "flops": len(flops),
                "latches": len(latches),
                "inversions": inversions,
                "elements": [f"{kind} {path} {cell}" for kind, path, cell in elements],
            })
            print(f"trace_chains: {bit_name(scan_in)} to {bit_name(scan_out)}: {len(flops)} flops, "
                  f"{len(latches)} latches, {inversions} inversions, first {flops[0]}, last {flops[-1]}")

        # Every register must sit on exactly one chain
        counts = {}
        for chain in chains:
            for element in chain["elements"]:
                path = element.split()[1]
                counts[path] = counts.get(path, 0) + 1
        registers = tracer.registers(options.top, "")
        twice = sorted(path for path, count in counts.items() if count > 1)
        outside = sorted(set(registers) - set(counts))
        if twice:
            tracer.faults.append(f"{len(twice)} registers on two chains, such as {twice[0]}")
        if outside:
            tracer.faults.append(f"{len(outside)} registers on no chain, such as {', '.join(outside[:3])}")
    except (NetlistError, OSError) as error:
        print(f"trace_chains: FAULT {error}")
        return 1

    for fault in tracer.faults:
        print(f"trace_chains: FAULT {fault}")
    if tracer.faults:
        print(f"trace_chains: {len(tracer.faults)} faults, no chain file written")
        return 1

    ports = {}
    for port in top.port_order:
        bits = expand(top, port)
        ports[port] = {"direction": top.directions[port], "width": len(bits), "range": top.ranges.get(port)}
    with open(options.out, "w") as stream:
        json.dump({"top": options.top, "ports": ports, "chains": chains}, stream, indent=1)
    print(f"trace_chains: {len(registers)} registers in {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
