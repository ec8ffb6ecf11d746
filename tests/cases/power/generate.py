# Power split cases

import json
import os
import shutil

OUT = os.path.dirname(os.path.abspath(__file__))
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"

# Instance, cell, internal and switching power in mW
SLICE = [
    ("u_sram_b0_h0.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", 2.400, 0.010),
    ("u_sram_b0_h0.u_macro_1", "sg13g2_tielo", 0.0, 0.0),
    ("u_valid.valid_bits[0]$_DFF_PNN_", "sg13g2_sdfrbpq_1", 0.035, 0.005),
    ("u_valid.valid_bits[1]$_DFF_PNN_", "sg13g2_sdfrbpq_1", 0.035, 0.005),
    ("u_valid.valid_bits[2]$_DFF_PNN_", "sg13g2_sdfrbpq_1", 0.035, 0.005),
    ("u_valid.valid_bits[3]$_DFF_PNN_", "sg13g2_sdfrbpq_2", 0.036, 0.006),
    ("u_write_buffer.gen_entry[0].word[0]$_DFF_PNN_", "sg13g2_sdfrbpq_1", 0.025, 0.005),
    ("u_write_buffer.gen_entry[0].word[1]$_DFF_PNN_", "sg13g2_sdfrbpq_1", 0.025, 0.005),
    ("u_write_buffer.gen_entry[1].word[0]$_DFF_PNN_", "sg13g2_sdfrbpq_1", 0.025, 0.005),
    ("u_write_buffer.gen_entry[1].word[1]$_DFF_PNN_", "sg13g2_sdfrbpq_1", 0.025, 0.005),
    ("u_write_buffer.age[0]$_DFF_PNN_", "sg13g2_dfrbpq_1", 0.008, 0.002),
    ("u_write_buffer.gen_entry[0].u_gate.u_cell", "sg13g2_slgcp_1", 0.004, 0.001),
    ("bank_word[0]$_DFF_PNN_", "sg13g2_sdfrbpq_1", 0.015, 0.003),
    ("clkbuf_0_vclk", "sg13g2_buf_16", 0.080, 0.020),
    ("clkbuf_leaf_1_vclk", "sg13g2_buf_8", 0.040, 0.010),
    ("clkbuf_leaf_2__0123_", "sg13g2_inv_4", 0.010, 0.002),
    ("hold1", "sg13g2_dlygate4sd3_1", 0.003, 0.001),
    ("hold2", "sg13g2_buf_1", 0.002, 0.0),
    ("rebuffer3", "sg13g2_buf_2", 0.008, 0.002),
    ("input4", "sg13g2_buf_2", 0.002, 0.001),
    ("output5", "sg13g2_buf_1", 0.005, 0.001),
    ("fanout6", "sg13g2_buf_1", 0.001, 0.0),
    ("_0456_", "sg13g2_a22oi_1", 0.015, 0.005),
    ("_0457_", "sg13g2_nand2_1", 0.007, 0.003),
    ("FILLER_0_0", "sg13g2_fill_2", 0.0, 0.0),
    ("ANTENNA_1", "sg13g2_antennanp", 0.0, 0.0),
]

TOP = [
    ("u_slice0", "swc_slice", 0.0, 0.0),
    ("u_slice1", "swc_slice", 0.0, 0.0),
    ("u_refill.gen_staging[0].u_sram.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", 3.800, 0.004),
    ("u_join.join_data[0]$_DFF_PNN_", "sg13g2_sdfrbpq_1", 0.050, 0.010),
    ("u_join.join_data[1]$_DFF_PNN_", "sg13g2_sdfrbpq_1", 0.050, 0.010),
    ("u_join.u_data_gate.u_cell", "sg13g2_slgcp_1", 0.004, 0.001),
    ("u_ahb_regs.flush_busy$_DFF_PNN_", "sg13g2_sdfrbpq_2", 0.004, 0.0),
    ("vclk_trunk_0", "sg13g2_buf_16", 0.020, 0.008),
    ("clkbuf_leaf_0_vclk_spine", "sg13g2_inv_4", 0.003, 0.001),
    ("scan_lockup_0", "sg13g2_dllrq_1", 0.0004, 0.0),
    ("hold7", "sg13g2_dlygate4sd1_1", 0.0005, 0.0001),
    ("_06445_", "sg13g2_o21ai_1", 0.0010, 0.0005),
]

LEAKAGE_MW = 2e-7


def table(rows, broken=None):
    """Write rows as the sign-off power check does, in W, with a broken line after the third if asked."""
    lines = [HEADER]
    for index, (instance, cell, internal, switching) in enumerate(rows):
        figures = [internal * 1e-3, switching * 1e-3, LEAKAGE_MW * 1e-3]
        figures.append(sum(figures))
        lines.append("\t".join([instance, cell] + [repr(figure) for figure in figures]) + "\n")
        if broken and index == 2:
            lines.append(broken)
    return "".join(lines)


def total_mw(rows):
    return sum(internal + switching + LEAKAGE_MW for _, _, internal, switching in rows)


def report(top, power_mw, notes=()):
    figures = {} if power_mw is None else {"power_mw": {"value": power_mw, "recorded": True, "scale": None}}
    return json.dumps({"name": top, "top": top, "checks": {"power": {"status": "pass", "figures": figures,
                                                                      "notes": list(notes)}}}, indent=1) + "\n"


def run(folder, top=None, power_mw=None, rows=None, notes=(), broken=None):
    path = os.path.join(OUT, folder)
    os.makedirs(path)
    if top:
        with open(os.path.join(path, "report.json"), "w") as stream:
            stream.write(report(top, power_mw, notes))
    if rows:
        os.makedirs(os.path.join(path, "power"))
        with open(os.path.join(path, "power", "instances.tsv"), "w") as stream:
            stream.write(table(rows, broken))


def main():
    for name in os.listdir(OUT):
        if os.path.isdir(os.path.join(OUT, name)):
            shutil.rmtree(os.path.join(OUT, name))

    # Good slice and top, whose report counts each slice at its own run
    slice_mw = total_mw(SLICE)
    top_mw = total_mw(TOP) + 2 * slice_mw
    note = f"each swc_slice counts with the {slice_mw:.2f} mW of its own run"
    run("good/swc_slice", "swc_slice", slice_mw, SLICE)
    run("good/swc_top", "swc_top", top_mw, TOP, [note])

    # Bad runs, one finding each
    run("sum_off", "swc_slice", slice_mw * 1.01, SLICE)
    run("unparsed", "swc_slice", slice_mw, SLICE, broken="_0999_\tsg13g2_inv_1\t1.0e-6\t2.0e-7\n")
    run("no_report", rows=SLICE)
    run("no_figure", "swc_slice", None, SLICE)
    run("no_table", "swc_slice", slice_mw)
    run("note_off", "swc_top", top_mw, TOP, [f"each swc_slice counts with the {slice_mw + 1:.2f} mW of its own run"])
    print(f"generate.py: slice {slice_mw:.6f} mW, top {top_mw:.6f} mW, cases in {OUT}")


if __name__ == "__main__":
    main()
