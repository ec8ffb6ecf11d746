#!/usr/bin/env python3
# Clock-gate hold proof against release 1.1

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

GATE_PINS = {"clock": "clk", "enable": "enable", "test": "test_enable", "output": "gated_clk"}
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
DROPPED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}
SEQUENTIAL = re.compile(r"ff|latch|mem|^\$_?sr", re.I)
TABLE_ROW = re.compile(r"^\s+\\(\S+)\s+.*\s([01xz]+)\s*$")


class ProofError(Exception):
    pass


def say(text):
    print(f"p1: {text}", flush=True)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def glob_pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def run_yosys(args, script, log, timeout):
    """Run one script, and fail on a tool that is missing, crashes, errs or outlives its time."""
    command = shlex.split(args.yosys) + ["-q", "-l", str(log), "-s", str(script)]
    environment = dict(os.environ, TMPDIR="/tmp", YOSYS_MAX_THREADS=str(args.threads))
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment, start_new_session=True)
    except OSError as error:
        raise ProofError(f"cannot run {args.yosys}: {error.strerror}")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise ProofError(f"{script.name} timed out after {timeout:.0f} s")
    if process.returncode != 0:
        tail = output.strip().splitlines()[-4:] or ["(no output)"]
        errors = [line for line in log.read_text(errors="replace").splitlines() if "error" in line.lower()] \
            if log.is_file() else []
        raise ProofError(f"{script.name} exited with {process.returncode}: "
                         + " | ".join(errors[:3] or tail) + f" (see {log})")
    if not log.is_file():
        raise ProofError(f"{script.name} wrote no log")
    return log.read_text(errors="replace")


def elaborate(args, side, folder, module, work):
    """Flatten one release's module, with the clock gate module as a black box, into a JSON netlist."""
    files = sorted(folder.glob("*.sv"))
    if not files:
        raise ProofError(f"no SystemVerilog files in {folder}")
    netlist = work / f"{side}_{module}.json"
    script = work / f"{side}_{module}.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {args.liberty}",
        f"read_slang -j {args.threads} --blackboxed-module {args.gate_module} --top {module} "
        + " ".join(str(path.resolve()) for path in files),
        f"hierarchy -top {module}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]) + "\n")
    run_yosys(args, script, work / f"{side}_{module}.log", args.timeout)
    try:
        return json.loads(netlist.read_text())["modules"][module]
    except (OSError, ValueError, KeyError) as error:
        raise ProofError(f"cannot read the netlist of {module} in {netlist}: {error}")


class Netlist:
    """The registers, clock gates and names of one flattened module."""

    def __init__(self, side, module, registers, gate_module):
        self.side = side
        self.module = module
        self.ports = module["ports"]
        self.aliases = {}
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.aliases.setdefault(bit, []).append((name, index, len(net["bits"])))
        preferred = set(registers)
        for names in self.aliases.values():
            names.sort(key=lambda alias: (alias[0] not in preferred, alias[0] in self.ports, len(alias[0]), alias))
        self.flops = []
        self.gates = {}
        self.dropped = []
        clock_pins = set()
        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind == gate_module:
                self.gates[name] = {role: connections[pin][0] for role, pin in GATE_PINS.items()}
            elif kind in FLOPS:
                self.add_flop(name, cell)
                clock_pins.add(name)
            elif kind in DROPPED:
                self.dropped.append(name)
            elif not kind.startswith("$") or "CLK" in connections or SEQUENTIAL.search(kind):
                raise ProofError(f"{side}: cell {name} of type {kind} is not supported")
        self.check_gate_loads(clock_pins)

    def name(self, bit):
        if not isinstance(bit, int):
            return f"1'b{bit}"
        if bit not in self.aliases:
            return f"net {bit}"
        name, index, width = self.aliases[bit][0]
        return f"{name}[{index}]" if width > 1 else name

    def key(self, bit):
        if bit not in self.aliases:
            return None
        name, index, _ = self.aliases[bit][0]
        return (name, index)

    def asynchronous(self, cell, index):
        """Describe the asynchronous control of one bit, so that both releases can be compared."""
        kind, parameters, connections = cell["type"], cell["parameters"], cell["connections"]
        if kind in ("$adff", "$adffe"):
            value = parameters["ARST_VALUE"][::-1][index]
            return f"{value} while {self.name(connections['ARST'][0])} is {int(parameters['ARST_POLARITY'], 2)}"
        if kind in ("$aldff", "$aldffe"):
            load = connections["AD"][index]
            value = load if isinstance(load, str) else self.name(load)
            return f"{value} while {self.name(connections['ALOAD'][0])} is {int(parameters['ALOAD_POLARITY'], 2)}"
        if kind in ("$dffsr", "$dffsre"):
            return (f"1 while {self.name(connections['SET'][index])} is {int(parameters['SET_POLARITY'], 2)}, "
                    f"0 while {self.name(connections['CLR'][index])} is {int(parameters['CLR_POLARITY'], 2)}")
        return "none"

    def add_flop(self, name, cell):
        parameters, connections = cell["parameters"], cell["connections"]
        if int(parameters["CLK_POLARITY"], 2) != 1:
            raise ProofError(f"{self.side}: register {name} is clocked on the falling edge")
        enable = connections["EN"][0] if "EN" in connections else None
        polarity = int(parameters["EN_POLARITY"], 2) if enable is not None else 1
        for index, (state, data) in enumerate(zip(connections["Q"], connections["D"])):
            if not isinstance(state, int):
                raise ProofError(f"{self.side}: register {name} drives a constant")
            self.flops.append({
                "cell": name, "state": state, "data": data, "enable": enable, "polarity": polarity,
                "clock": connections["CLK"][0], "asynchronous": self.asynchronous(cell, index),
            })

    def check_gate_loads(self, flop_cells):
        outputs = {gate["output"]: name for name, gate in self.gates.items()}
        for name, cell in self.module["cells"].items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "input" or (pin == "CLK" and name in flop_cells):
                    continue
                for bit in bits:
                    if bit in outputs:
                        raise ProofError(f"{self.side}: the output of {outputs[bit]} drives {name}.{pin}, "
                                         "not a register clock")
        for port, description in self.ports.items():
            for bit in description["bits"]:
                if bit in outputs:
                    raise ProofError(f"{self.side}: the output of {outputs[bit]} drives the port {port}")

    def clock_of(self, flop):
        """Name the gate behind a register bit, or None for the free-running clock of an input port."""
        for name, gate in self.gates.items():
            if gate["output"] == flop["clock"]:
                return name
        for description in self.ports.values():
            if description["direction"] == "input" and flop["clock"] in description["bits"]:
                return None
        raise ProofError(f"{self.side}: the clock of {self.name(flop['state'])} is neither an input nor a clock gate")

    def cut(self, title):
        """Turn every register into a state input and its load condition and data into outputs."""
        module = json.loads(json.dumps(self.module))
        for name in [flop["cell"] for flop in self.flops] + list(self.gates) + self.dropped:
            module["cells"].pop(name, None)
        ports = module["ports"]
        for port in ("p1_state", "p1_data", "p1_load", "p1_enable", "p1_test"):
            if port in ports:
                raise ProofError(f"{self.side}: {title} already has a port {port}")
        gates = sorted(self.gates, key=natural)
        ports["p1_state"] = {"direction": "input", "bits": [flop["state"] for flop in self.flops]}
        ports["p1_data"] = {"direction": "output", "bits": [flop["data"] for flop in self.flops]}
        ports["p1_load"] = {"direction": "output", "bits": [flop["enable"] if flop["enable"] is not None else "1"
                                                            for flop in self.flops]}
        ports["p1_enable"] = {"direction": "output", "bits": [self.gates[name]["enable"] for name in gates] or ["0"]}
        ports["p1_test"] = {"direction": "output", "bits": [self.gates[name]["test"] for name in gates] or ["0"]}
        if not self.flops:
            raise ProofError(f"{self.side}: {title} has no registers")
        for port in ("p1_state", "p1_data", "p1_load", "p1_enable", "p1_test"):
            module["netnames"][port] = {"hide_name": 0, "bits": ports[port]["bits"], "attributes": {}}
        return module, gates


def bit_label(key):
    return f"bit {key[1]} of {key[0]}"


def width(bits):
    return f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""


def concatenation(terms):
    return "{" + ", ".join(reversed(terms)) + "}" if len(terms) > 1 else terms[0]


def build(entries, reference, design, work):
    """Write the two cut modules and a wrapper that ties them to the same inputs and state."""
    reference_module, _ = reference.cut("release 1.1")
    design_module, gate_order = design.cut("the design")

    # match the state of both releases by register name
    keys = []
    position = {}
    for netlist in (reference, design):
        for flop in netlist.flops:
            key = netlist.key(flop["state"]) or (netlist.side, flop["state"])
            if key not in position:
                position[key] = len(keys)
                keys.append(key)
    reference_bits = {reference.key(flop["state"]): number for number, flop in enumerate(reference.flops)}

    # pick the gates of every entry
    groups = []
    covered = set()
    for register, pattern in entries:
        matcher = glob_pattern(pattern)
        names = [name for name in gate_order if matcher.match(name)]
        if not names:
            raise ProofError(f"no clock gate matches {pattern} in the design")
        for name in names:
            if name in covered:
                raise ProofError(f"clock gate {name} is listed twice")
            covered.add(name)
            groups.append((register, name))
    for name in gate_order:
        if name not in covered and name not in reference.gates:
            raise ProofError(f"clock gate {name} of the design is not listed")

    # collect the gated bits and their release 1.1 registers
    checks = []
    for register, gate in groups:
        bits = []
        for number, flop in enumerate(design.flops):
            if design.clock_of(flop) != gate:
                continue
            key = design.key(flop["state"])
            if key is None or key[0] != register:
                raise ProofError(f"{gate} clocks {design.name(flop['state'])}, which is not part of {register}")
            if key not in reference_bits:
                raise ProofError(f"release 1.1 has no register bit {bit_label(key)} to match {gate}")
            old = reference.flops[reference_bits[key]]
            if reference.clock_of(old) is not None:
                raise ProofError(f"release 1.1 clocks {bit_label(key)} through a gate already")
            if reference.name(old["clock"]) != design.name(design.gates[gate]["clock"]):
                raise ProofError(f"{gate} takes {design.name(design.gates[gate]['clock'])}, "
                                 f"release 1.1 clocks {bit_label(key)} with {reference.name(old['clock'])}")
            if old["asynchronous"] != flop["asynchronous"]:
                raise ProofError(f"the asynchronous reset of {bit_label(key)} differs: release 1.1 sets "
                                 f"{old['asynchronous']}, the design {flop['asynchronous']}")
            bits.append((key, number, reference_bits[key]))
        if not bits:
            raise ProofError(f"{gate} clocks no register")
        bits.sort(key=lambda item: item[0][1])
        checks.append({"gate": gate, "register": register, "bits": bits, "index": gate_order.index(gate)})

    # tie the inputs by name
    inputs = {}
    for netlist, module in ((reference, reference_module), (design, design_module)):
        for port, description in module["ports"].items():
            if port.startswith("p1_"):
                continue
            if description["direction"] == "inout":
                raise ProofError(f"{netlist.side}: inout port {port} is not supported")
            if description["direction"] != "input":
                continue
            size = len(description["bits"])
            if inputs.setdefault(port, size) != size:
                raise ProofError(f"input {port} is {inputs[port]} bits in one release and {size} in the other")

    cut = {"creator": "scripts/p1_proof.py", "modules": {"p1_reference": reference_module, "p1_design": design_module}}
    (work / "cut.json").write_text(json.dumps(cut))

    lines = ["// Generated by scripts/p1_proof.py", "", "module p1_wrapper ("]
    lines += [f"  input {width(range(size))}{port}," for port, size in sorted(inputs.items())]
    lines += [f"  input [{len(keys) - 1}:0] p1_state", ");", ""]
    for label, netlist, module in (("reference", reference, reference_module), ("design", design, design_module)):
        count = len(netlist.flops)
        gates = len(module["ports"]["p1_enable"]["bits"])
        lines += [
            f"  wire [{count - 1}:0] {label}_state, {label}_data, {label}_load, {label}_next;",
            f"  wire [{gates - 1}:0] {label}_enable, {label}_test;",
        ]
        terms = []
        for flop in netlist.flops:
            key = netlist.key(flop["state"]) or (netlist.side, flop["state"])
            terms.append(f"p1_state[{position[key]}]")
        lines.append(f"  assign {label}_state = {concatenation(terms)};")
        for number, flop in enumerate(netlist.flops):
            load = f"{label}_load[{number}]" if flop["polarity"] else f"~{label}_load[{number}]"
            data, state = f"{label}_data[{number}]", f"{label}_state[{number}]"
            lines.append(f"  assign {label}_next[{number}] = {load} ? {data} : {state};")
        connections = [f".{port}({port})" for port in sorted(inputs) if port in module["ports"]
                       and module["ports"][port]["direction"] == "input"]
        connections += [f".p1_{pin}({label}_{pin})" for pin in ("state", "data", "load", "enable", "test")]
        lines += [f"  p1_{label} u_{label} (", "    " + ",\n    ".join(connections), "  );", ""]

    for number, check in enumerate(checks):
        bits = check["bits"]
        state = concatenation([f"p1_state[{position[key]}]" for key, _, _ in bits])
        old = concatenation([f"reference_next[{old}]" for _, _, old in bits])
        new = concatenation([f"design_next[{new}]" for _, new, _ in bits])
        lines += [
            f"  // {check['gate']}",
            f"  wire {width(bits)}group_{number}_state = {state};",
            f"  wire {width(bits)}group_{number}_reference = {old};",
            f"  wire {width(bits)}group_{number}_design = {new};",
            f"  wire group_{number}_enable = design_enable[{check['index']}];",
            f"  wire group_{number}_open = design_enable[{check['index']}] | design_test[{check['index']}];",
            f"  wire group_{number}_hold = group_{number}_enable | (group_{number}_reference == group_{number}_state);",
            f"  wire group_{number}_load = !group_{number}_open | (group_{number}_design == group_{number}_reference);",
            "",
        ]
    lines.append("endmodule")
    (work / "wrapper.v").write_text("\n".join(lines) + "\n")
    return checks, inputs, keys


def prove(args, checks, work):
    """Prove every group, and check that its enable can be low at all."""
    lines = [
        f"read_json {work / 'cut.json'}",
        f"read_verilog {work / 'wrapper.v'}",
        "hierarchy -top p1_wrapper",
        "flatten",
        "check -assert",
        "splitnets w:* w:group_* %d",
    ]
    for number in range(len(checks)):
        shown = f"group_{number}_enable,group_{number}_state,group_{number}_reference,group_{number}_design"
        options = f"-show-inputs -show {shown} -timeout {args.sat_timeout} @cone"
        lines += [
            f"select -set cone w:group_{number}_hold w:group_{number}_load %u %ci*",
            f"log p1-section hold {number}",
            f"sat -prove group_{number}_hold 1 {options}",
            f"log p1-section load {number}",
            f"sat -prove group_{number}_load 1 {options}",
            f"log p1-section low {number}",
            f"sat -set group_{number}_enable 0 -timeout {args.sat_timeout} @cone",
        ]
    lines.append("log p1-section end")
    script = work / "prove.ys"
    script.write_text("\n".join(lines) + "\n")
    return run_yosys(args, script, work / "prove.log", args.timeout)


def sections(log):
    found = {}
    current = None
    for line in log.splitlines():
        marker = re.match(r"^p1-section (\w+)(?: (\d+))?$", line)
        if marker:
            current = (marker.group(1), int(marker.group(2) or -1))
            found[current] = []
        elif current:
            found[current].append(line)
    return found


def verdict(kind, lines):
    text = "\n".join(lines)
    if kind == "low":
        if "SAT solving finished - model found" in text:
            return "LOW"
        if "SAT solving finished - no model found" in text:
            return "NEVER LOW"
        return "UNDECIDED"
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "PROVED"
    if "SAT proof finished - model found: FAIL!" in text:
        return "FAIL"
    return "UNDECIDED"


def model(lines):
    values = {}
    for line in lines:
        row = TABLE_ROW.match(line)
        if row:
            values[row.group(1)] = row.group(2)
    return values


def counterexample(kind, number, check, values):
    """Name the first bit that breaks the property."""
    state = values.get(f"group_{number}_state", "")[::-1]
    old = values.get(f"group_{number}_reference", "")[::-1]
    new = values.get(f"group_{number}_design", "")[::-1]
    if not state or len(state) != len(check["bits"]) or len(old) != len(state):
        return None
    text = f"enable {values.get(f'group_{number}_enable', '?')}"
    for offset, (key, _, _) in enumerate(check["bits"]):
        name = bit_label(key)
        if kind == "hold" and old[offset] != state[offset]:
            return f"{text}, {name} holds {state[offset]} but release 1.1 loads {old[offset]}"
        if kind == "load" and new and new[offset] != old[offset]:
            return f"{text}, {name} loads {new[offset]} but release 1.1 loads {old[offset]}"
    return None


def inputs_of(values, inputs):
    """List the inputs of a counterexample that are not 0."""
    shown = []
    for port in sorted(inputs):
        value = values.get(port, "")
        if "1" in value:
            shown.append(f"{port}={value}" if len(value) == 1 else f"{port}=0x{int(value, 2):x}")
    return ", ".join(shown) or "every input 0"


def main():
    parser = argparse.ArgumentParser(description="Prove that every gated register of the design holds, whenever "
                                     "its gate enable is low, the value that release 1.1 would load.")
    parser.add_argument("--design", type=Path, required=True, help="RTL folder of the gated release")
    parser.add_argument("--reference", type=Path, required=True, help="RTL folder of release 1.1")
    parser.add_argument("--register", action="append", required=True, metavar="MODULE:REGISTER:GATES",
                        help="a gated register and the clock gate instances that clock it (* matches any text)")
    parser.add_argument("--liberty", type=Path, required=True, help="cell library, read as black boxes")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--gate-module", default="swc_clock_gate")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=300, help="seconds for each tool run")
    parser.add_argument("--sat-timeout", type=int, default=60, help="seconds for each proof")
    args = parser.parse_args()

    started = time.monotonic()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    results = []
    failures = 0
    try:
        for path in (args.design, args.reference):
            if not path.is_dir():
                raise ProofError(f"no folder {path}")
        if not args.liberty.is_file():
            raise ProofError(f"no cell library {args.liberty}")

        # group the entries by module
        modules = {}
        for entry in args.register:
            parts = entry.split(":")
            if len(parts) != 3 or not all(parts):
                raise ProofError(f"cannot read the entry {entry}, expected MODULE:REGISTER:GATES")
            modules.setdefault(parts[0], []).append((parts[1], parts[2]))

        for module, entries in modules.items():
            work = args.out / module
            work.mkdir(parents=True, exist_ok=True)
            registers = [register for register, _ in entries]

            say(f"{module}: reading release 1.1 from {args.reference}")
            reference = Netlist("release 1.1", elaborate(args, "reference", args.reference, module, work),
                                registers, args.gate_module)
            say(f"{module}: reading the design from {args.design}")
            design = Netlist("design", elaborate(args, "design", args.design, module, work), registers,
                             args.gate_module)
            say(f"{module}: {len(reference.flops)} register bits in release 1.1, {len(design.flops)} in the design, "
                f"{len(design.gates)} clock gates")

            checks, inputs, keys = build(entries, reference, design, work)
            unnamed = sum(1 for key in keys if key[0] in (reference.side, design.side))
            if unnamed:
                say(f"{module}: {unnamed} register bits have no name and are left free")
            known = {reference.key(flop["state"]) for flop in reference.flops}
            added = sorted({key[0] for key in keys if key not in known and key[0] not in (reference.side, design.side)})
            if added:
                say(f"{module}: registers of the design that release 1.1 lacks, left free: {', '.join(added)}")
            say(f"{module}: proving {len(checks)} groups")
            found = sections(prove(args, checks, work))
            if ("end", -1) not in found:
                raise ProofError(f"{module}: the proof log of {work} ends early")

            for number, check in enumerate(checks):
                label = f"{module} {check['gate']} ({check['register']}, {len(check['bits'])} bits)"
                outcome = {kind: verdict(kind, found.get((kind, number), [])) for kind in ("hold", "load", "low")}
                if outcome["hold"] == "PROVED" and outcome["load"] == "PROVED" and outcome["low"] != "UNDECIDED":
                    note = "" if outcome["low"] == "LOW" else ", but the enable is never low"
                    say(f"{label}: PROVED{note}")
                    results.append((label, "PROVED"))
                    continue
                failures += 1
                for kind in ("hold", "load"):
                    if outcome[kind] == "FAIL":
                        values = model(found[(kind, number)])
                        example = counterexample(kind, number, check, values)
                        given = inputs_of(values, inputs)
                        if example is None:
                            say(f"{label}: FAIL ({kind}), and the counterexample cannot be read")
                        else:
                            say(f"{label}: FAIL ({kind}), counterexample: {example}, with {given}")
                    elif outcome[kind] != "PROVED":
                        say(f"{label}: UNDECIDED ({kind})")
                if outcome["low"] == "UNDECIDED":
                    say(f"{label}: UNDECIDED (whether the enable can be low)")
                results.append((label, "FAIL"))
    except ProofError as error:
        say(f"FAIL: {error}")
        failures += 1

    seconds = time.monotonic() - started
    proved = sum(1 for _, outcome in results if outcome == "PROVED")
    (args.out / "results.txt").write_text("".join(f"{label}: {outcome}\n" for label, outcome in results))
    if failures or not results:
        say(f"FAIL: {proved} of {len(results)} groups proved in {seconds:.1f} s")
        return 1
    say(f"PASS: {proved} of {len(results)} groups proved in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
