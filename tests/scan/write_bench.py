#!/usr/bin/env python3
# Scan shift testbench writer

import argparse
import json
import sys

BENCH = """\
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int PERIOD = {period};
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int REPORT_EVERY = {report_every};
  localparam int PORT_BIT [CHAINS] = '{{{port_bits}}};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

{declarations}

  logic sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int failures;
  logic [31:0] chain_state [CHAINS];
  logic [31:0] input_state;

  {top} dut (
{connections}
  );

  // Step a 32-bit xorshift generator
  function automatic logic [31:0] step(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Drive the functional inputs with new values
  task automatic drive_inputs();
{drives}
  endtask

  initial begin
    failures = 0;
    input_state = 32'h9e3779b9 ^ {seed};
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_state[chain] = 32'h2545f491 + 32'h01000193 * (chain + 1) + {seed};
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
{holds}
{clocks_start}
    drive_inputs();
    $display("scan_shift: %0d chains, %0d cycles of %0d ns", CHAINS, CYCLES, PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Drive the next bit of every chain in the low phase
      #(PERIOD / 8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_state[chain] = step(chain_state[chain]);
        sent[chain][cycle] = chain_state[chain][31];
        {scan_in}[PORT_BIT[chain]] = chain_state[chain][31];
      end
      drive_inputs();

      // Compare each chain's output before the rising edge
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < 2 * LENGTH[chain]) begin
          logic expected;
          logic seen;
          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          seen = {scan_out}[PORT_BIT[chain]];
          compared[chain]++;
          if ($isunknown(seen)) begin
            unknowns[chain]++;
            if (unknowns[chain] <= 3)
              $display("scan_shift: chain %0d unknown at cycle %0d", PORT_BIT[chain], cycle);
          end else if (seen !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan_shift: chain %0d cycle %0d expected %0b, seen %0b",
                       PORT_BIT[chain], cycle, expected, seen);
          end
        end
      end

      // Clock every domain in phase
      #(PERIOD / 8);
{clocks_high}
      #(PERIOD / 2);
{clocks_low}
      if ((cycle + 1) % REPORT_EVERY == 0 || cycle + 1 == CYCLES)
        $display("scan_shift: cycle %0d of %0d", cycle + 1, CYCLES);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != LENGTH[chain] || mismatches[chain] != 0 || unknowns[chain] != 0)
        failures++;
      $display("scan_shift: chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown",
               PORT_BIT[chain], LENGTH[chain], compared[chain], mismatches[chain], unknowns[chain]);
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL");
    $fatal(1, "%0d of %0d chains failed", failures, CHAINS);
  end
endmodule
"""


def declaration(kind, name, width):
    return f"  {kind} {'' if width == 1 else f'[{width - 1}:0] '}{name};"


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench of a traced netlist")
    parser.add_argument("--chains", required=True, help="chains from trace_chains.py")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the run")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--period", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.chains) as stream:
        traced = json.load(stream)
    ports = traced["ports"]
    chains = traced["chains"]
    holds = dict(item.split("=", 1) for item in options.hold)
    for name in options.clock + list(holds) + [options.scan_in, options.scan_out]:
        if name not in ports:
            print(f"write_bench: {traced['top']} has no port {name}")
            return 1
    if not chains:
        print("write_bench: no chain to shift")
        return 1
    if options.period % 8:
        print("write_bench: the period must be a multiple of 8 ns")
        return 1

    # Declare and connect every port
    declarations = []
    connections = []
    drives = []
    for name, port in ports.items():
        if port["range"] and port["range"] != [port["width"] - 1, 0]:
            print(f"write_bench: port {name} is not declared as [{port['width'] - 1}:0]")
            return 1
        kind = "wire" if port["direction"] == "output" else "logic"
        declarations.append(declaration(kind, name, port["width"]))
        connections.append(f"    .{name}({name})")
        if port["direction"] == "input" and name not in options.clock + list(holds) + [options.scan_in]:
            for low in range(0, port["width"], 32):
                high = min(low + 32, port["width"]) - 1
                select = f"[{high}:{low}]" if port["width"] > 1 else ""
                drives.append("    input_state = step(input_state);")
                drives.append(f"    {name}{select} = input_state[{high - low}:0];")

    lengths = [chain["flops"] for chain in chains]
    text = BENCH.format(
        period=options.period,
        chains=len(chains),
        cycles=2 * max(lengths),
        report_every=256,
        port_bits=", ".join(str(chain["index"]) for chain in chains),
        lengths=", ".join(str(length) for length in lengths),
        inverted=", ".join(str(chain["inversions"] % 2) for chain in chains),
        declarations="\n".join(declarations),
        top=traced["top"],
        connections=",\n".join(connections),
        drives="\n".join(drives) if drives else "    ;",
        seed=options.seed,
        holds="\n".join(f"    {name} = {value};" for name, value in holds.items())
              + f"\n    {options.scan_in} = '0;",
        clocks_start="\n".join(f"    {clock} = 1'b0;" for clock in options.clock),
        clocks_low="\n".join(f"      {clock} = 1'b0;" for clock in options.clock),
        clocks_high="\n".join(f"      {clock} = 1'b1;" for clock in options.clock),
        scan_in=options.scan_in,
        scan_out=options.scan_out,
    )
    with open(options.out, "w") as stream:
        stream.write(text)
    print(f"write_bench: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{2 * max(lengths)} cycles, {len(drives) // 2} input words driven at random")
    return 0


if __name__ == "__main__":
    sys.exit(main())
