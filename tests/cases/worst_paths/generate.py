#!/usr/bin/env python3
# Worst paths cases

import pathlib
import shutil
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
REFERENCE = "pins:u_core.a_reg$_DFF_PN0_/CLK"

# Clocks, budgets and bounds as the constraints give them
HEADER = [
    ("clock", "vclk", "{vclk}", "", "vclk"),
    ("clock", "hclk", "10.000000", "", "hclk"),
    ("sdc", "create_clock", "-name", "vclk", "-period", "{vclk}", "ports:vclk"),
    ("sdc", "set_input_delay", "3.400000", "-clock", "clocks:vclk", "-max", "-add_delay", "-reference_pin",
     REFERENCE, "ports:in_v"),
    ("sdc", "set_input_delay", "5.000000", "-clock", "clocks:hclk", "-max", "-add_delay", "-reference_pin",
     REFERENCE, "ports:in_h"),
    ("sdc", "set_output_delay", "3.400000", "-clock", "clocks:vclk", "-max", "-add_delay", "-reference_pin",
     REFERENCE, "ports:out_v"),
    ("sdc", "set_max_delay", "-ignore_clock_latency", "-from", "clocks:vclk", "-to", "clocks:hclk", "8.000000"),
    ("sdc", "set_max_delay", "-ignore_clock_latency", "-from", "clocks:hclk", "-to", "clocks:vclk", "8.000000"),
    ("sdc", "set_max_delay", "-ignore_clock_latency", "-from", "ports:rst_in", "8.000000"),
    ("sdc", "set_false_path", "-hold", "-from", "ports:rst_in"),
    ("call", "set_max_delay", "constraints/case.sdc:12", "", ""),
    ("cell", "sg13g2_slgcp_1", "0.113269", "u_core.u_gate.u_cell"),
    ("sink", "vclk", "u_core.a_reg$_DFF_PN0_/CLK", "3.100000"),
    ("sink", "vclk", "u_core.b_reg$_DFF_PN0_/CLK", "3.120000"),
    ("sink", "vclk", "u_core.sync_reg$_DFF_PN0_/CLK", "3.110000"),
    ("sink", "vclk", "u_core.lockup/GATE_N", "3.050000"),
    ("sink", "hclk", "u_bus.c_reg$_DFF_PN0_/CLK", "0.500000"),
    ("register", "u_core.a_reg$_DFF_PN0_/CLK", "0", "0", "1", "0", "0.080000", "0.070000"),
    ("register", "u_core.u_sram.u_macro/A_CLK", "1", "0", "1", "0", "0.090000", "0.080000"),
    ("width", "4.050000", "u_core.a_reg$_DFF_PN0_/CLK"),
]

# Setup and hold ends, each with its worst path: slack, end, start
SETUP = [
    ("setup", "0.950200", "u_core.b_reg$_DFF_PN0_/D", "u_core.a_reg$_DFF_PN0_/Q"),
    ("setup", "1.200300", "u_core.b_reg$_DFF_PN0_/SCD", "u_core.u_sram.u_macro/A_DOUT[3]"),
    ("setup", "0.600100", "u_core.u_gate.u_cell/GATE", "u_core.a_reg$_DFF_PN0_/Q"),
    ("setup", "0.500300", "u_core.a_reg$_DFF_PN0_/D", "in_v"),
    ("setup", "0.300000", "u_bus.c_reg$_DFF_PN0_/D", "in_h"),
    ("setup", "4.000100", "u_core.sync_reg$_DFF_PN0_/D", "u_bus.c_reg$_DFF_PN0_/Q"),
    ("latch setup", "0.550100", "u_core.lockup/D", "u_core.a_reg$_DFF_PN0_/Q"),
    ("recovery", "3.000000", "u_core.b_reg$_DFF_PN0_/RESET_B", "rst_in"),
    ("output setup", "1.000400", "out_v", "u_core.b_reg$_DFF_PN0_/Q"),
]
HOLD = [
    ("hold", "0.120000", "u_core.b_reg$_DFF_PN0_/D", "u_core.a_reg$_DFF_PN0_/Q"),
    ("hold", "0.080000", "u_core.a_reg$_DFF_PN0_/D", "in_v"),
]

NETLIST = """module case_level (vclk, hclk, in_v, in_h, out_v, rst_in);
 input vclk;
 input hclk;
 sg13g2_buf_8 clkbuf_0_vclk (.A(vclk),
    .X(clknet_0_vclk));
 sg13g2_inv_4 clkbuf_leaf_1_vclk (.A(clknet_0_vclk),
    .Y(clknet_leaf_1_vclk));
 sg13g2_slgcp_1 \\u_core.u_gate.u_cell  (.GATE(\\u_core.a_reg ),
    .SCE(net1),
    .CLK(clknet_leaf_1_vclk),
    .GCLK(gated_vclk));
 RM_IHPSG13_1P_256x64_c2_bm_bist \\u_core.u_sram.u_macro  (.A_CLK(clknet_0_vclk),
    .A_DOUT({net9, net8}));
 sg13g2_sdfrbpq_1 \\u_core.a_reg$_DFF_PN0_  (.Q(\\u_core.a_reg ),
    .CLK(gated_vclk),
    .D(in_v));
endmodule
"""


def line(fields):
    return "\t".join(fields) + "\n"


def facts(mode, setup=SETUP):
    vclk = "8.417500" if mode == "func" else "40.000000"
    text = "".join(line(tuple(field.format(vclk=vclk) for field in fields)) for fields in HEADER)
    text += "".join(line(("slack", "max", arc, "1" if "output" in arc else "0", value, end, start))
                    for arc, value, end, start in setup)
    text += "".join(line(("slack", "min", arc, "0", value, end, start)) for arc, value, end, start in HOLD)
    worst_max = min(float(value) for _, value, _, _ in setup)
    worst_min = min(float(value) for _, value, _, _ in HOLD)
    text += line(("worst", "max", f"{worst_max:.6f}")) + line(("worst", "min", f"{worst_min:.6f}"))
    return text + "end\n"


def write_run(folder, setup=SETUP, netlist=NETLIST):
    for mode in ("func", "shift"):
        for corner in CORNERS.values():
            path = folder / "timing" / mode / corner
            path.mkdir(parents=True)
            (path / "sta.tsv").write_text(facts(mode, setup))
    (folder / "layout").mkdir()
    (folder / "layout" / "final.v").write_text(netlist)


def change(folder, old, new):
    path = folder / "timing" / "func" / CORNERS["slow"] / "sta.tsv"
    text = path.read_text()
    if old not in text:
        sys.exit(f"generate: no '{old}' in {path}")
    path.write_text(text.replace(old, new, 1))


def main():
    out = pathlib.Path(sys.argv[1])
    if out.exists():
        shutil.rmtree(out)

    # Write the good run
    print(f"generate: good run in {out / 'good'}")
    write_run(out / "good")

    # Write one bad copy for each fault
    bad = {
        "no_report": lambda folder: (folder / "timing" / "func" / CORNERS["slow"] / "sta.tsv").unlink(),
        "no_netlist": lambda folder: (folder / "layout" / "final.v").unlink(),
        "short_slack": lambda folder: change(folder, "\t0.950200\tu_core.b_reg$_DFF_PN0_/D\t",
                                             "\t0.950200\tu_core.b_reg$_DFF_PN0_/D"),
        "bad_number": lambda folder: change(folder, "0.950200", "0.95O200"),
        "cut_short": lambda folder: change(folder, "end\n", ""),
        "unknown_kind": lambda folder: change(folder, "width\t", "widths\t"),
        "worst_off": lambda folder: change(folder, "worst\tmax\t0.300000", "worst\tmax\t0.250000"),
        "no_bound": lambda folder: change(folder, "-from\tclocks:hclk\t-to\tclocks:vclk", "-from\tclocks:hclk\t-to\tclocks:hclk"),
        "gate_clock": lambda folder: (folder / "layout" / "final.v").write_text(
            NETLIST.replace("sg13g2_inv_4 clkbuf_leaf_1_vclk", "sg13g2_nand2_1 clkbuf_leaf_1_vclk")),
    }
    for name, fault in bad.items():
        print(f"generate: {name}")
        write_run(out / name)
        fault(out / name)


if __name__ == "__main__":
    main()
