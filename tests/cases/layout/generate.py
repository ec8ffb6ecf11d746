# Layout check cases

import os
OUT = os.path.dirname(os.path.abspath(__file__))
U = 1000

def um(v):
    return int(round(v * U))

def pin(name, net, direction, layer, box, at, orient="N", use="SIGNAL"):
    return (f"    - {name} + NET {net} + DIRECTION {direction} + USE {use}\n"
            f"      + PORT\n"
            f"        + LAYER {layer} ( {um(box[0])} {um(box[1])} ) ( {um(box[2])} {um(box[3])} )\n"
            f"        + PLACED ( {um(at[0])} {um(at[1])} ) {orient} ;\n")

def comp(name, master, x, y, orient="N", status="PLACED"):
    return f"    - {name} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;\n"

def net(name, conns):
    text = " ".join(f"( {a} {b} )" for a, b in conns)
    return f"    - {name} {text} + USE SIGNAL ;\n"

def section(title, items):
    return f"{title} {len(items)} ;\n" + "".join(items) + f"END {title}\n"

def design(name, die, rows, comps, pins, blockages, specials, nets, extra_nets_text=""):
    text = ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n"
            f"DESIGN {name} ;\nUNITS DISTANCE MICRONS {U} ;\n"
            f"DIEAREA ( 0 0 ) ( {um(die[0])} {um(die[1])} ) ;\n")
    text += "".join(rows)
    text += section("COMPONENTS", comps)
    text += section("PINS", pins)
    if blockages:
        text += section("BLOCKAGES", blockages)
    text += section("SPECIALNETS", specials)
    text += section("NETS", nets)
    text += "END DESIGN\n"
    return text

# ---------------- slice ----------------
def slice_case(variant=None):
    die = (875.0, 836.0)
    core_x0, core_x1 = 4.8, 869.76
    rows_n = 219
    if variant == "utilization":
        rows_n = 252
        die = (875.0, 960.0)
    row_h = 3.78
    sites = int(round((core_x1 - core_x0) / 0.48))
    rows = []
    for i in (0, 1, rows_n - 1):
        orient = "N" if i % 2 == 0 else "FS"
        rows.append(f"ROW ROW_{i} CoreSite {um(core_x0)} {um(3.78 + i * row_h)} {orient} DO {sites} BY 1 STEP 480 0 ;\n")
    sram = "RM_IHPSG13_1P_256x64_c2_bm_bist"
    mx = 84.96
    places = {"b0_h0": (600.24, "N"), "b0_h1": (400.68, "FS"), "b1_h0": (132.30, "N"), "b1_h1": (3.78, "FS")}
    if variant == "orientation":
        places["b0_h1"] = (400.68, "N")
    comps = [comp(f"u_sram_{k}.u_macro", sram, mx, y, o, "FIXED") for k, (y, o) in places.items()]
    if variant == "macros":
        comps.append(comp("u_spare.u_macro", sram, mx, 719.46, "N", "FIXED"))
    flops = ["u_a.q_reg", "u_b.q_reg", "u_c.q_reg", "u_d.q_reg"]
    for i, f in enumerate(flops):
        comps.append(comp(f, "sg13g2_sdfrbpq_1", 10.08 + 20 * i, 760.32, "N"))
    comps.append(comp("scan_out0_buffer", "sg13g2_buf_1", 20.16, 764.10, "FS"))
    comps.append(comp("scan_lockup_0", "sg13g2_dllrq_1", 40.32, 764.10, "FS"))
    comps.append(comp("scan_lockup_tie_0", "sg13g2_tiehi", 50.40, 764.10, "FS"))
    pins = []
    names = [("vclk", "INPUT"), ("scan_en", "INPUT"), ("scan_in[0]", "INPUT"), ("scan_in[1]", "INPUT"),
             ("req_valid", "INPUT"), ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT"), ("rsp_ok", "OUTPUT")]
    for i, (n, d) in enumerate(names):
        x = 10.08 + 4.8 * i
        if variant == "pins" and n == "rsp_ok":
            pins.append(pin(n, n, d, "Metal3", (-0.5, -0.1, 0.5, 0.1), (die[0] - 0.5, 700.0)))
        else:
            pins.append(pin(n, n, d, "Metal4", (-0.1, -0.5, 0.1, 0.5), (x, die[1] - 0.5)))
    grid_pin = "TopMetal2" if variant == "grid" else "TopMetal1"
    pins.append(pin("VDD", "VDD", "INOUT", grid_pin, (-1.1, -400.0, 1.1, 400.0), (50.0, 415.0), use="POWER"))
    pins.append(pin("VSS", "VSS", "INOUT", grid_pin, (-1.1, -400.0, 1.1, 400.0), (60.0, 415.0), use="POWER".replace("POWER", "GROUND")))
    def stripes(netname, offset):
        parts = [f"      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( {um(core_x0)} {um(3.78 + offset)} ) ( {um(core_x1)} * )\n"]
        if variant != "grid":
            parts.append(f"      NEW Metal5 1600 + SHAPE STRIPE ( {um(core_x0)} {um(40.0 + offset)} ) ( {um(core_x1)} * )\n")
        parts.append(f"      NEW {grid_pin} 2200 + SHAPE STRIPE ( {um(50.0 + offset * 2)} {um(15.0)} ) ( * {um(815.0)} )\n")
        return f"    - {netname} ( * {netname} ) ( PIN {netname} )\n" + "".join(parts) + f"      + USE {'POWER' if netname == 'VDD' else 'GROUND'} ;\n"
    specials = [stripes("VDD", 0.0), stripes("VSS", 5.0)]
    # chain 0: scan_in[0] -> a -> b -> buffer -> scan_out[0]
    # chain 1: scan_in[1] -> c -> lockup -> d -> scan_out[1]
    nets = []
    if variant == "unstitched":
        nets.append(net("a_q", [("u_a.q_reg", "Q"), ("u_a.q_reg", "SCD"), ("u_b.q_reg", "D")]))
        nets.append(net("b_q", [("u_b.q_reg", "Q"), ("u_b.q_reg", "SCD"), ("u_c.q_reg", "D")]))
        nets.append(net("c_q", [("u_c.q_reg", "Q"), ("u_c.q_reg", "SCD"), ("u_d.q_reg", "D")]))
        nets.append(net("d_q", [("u_d.q_reg", "Q"), ("u_d.q_reg", "SCD"), ("PIN", "rsp_ok")]))
        nets.append(net("scan_out[0]", [("PIN", "scan_out[0]"), ("scan_out0_buffer", "X")]))
        nets.append(net("tie_lo", [("scan_lockup_tie_0", "L_HI"), ("scan_out0_buffer", "A"), ("PIN", "scan_out[1]")]))
        nets.append(net("scan_in[0]", [("PIN", "scan_in[0]")]))
        nets.append(net("scan_in[1]", [("PIN", "scan_in[1]")]))
    else:
        nets.append(net("scan_in[0]", [("PIN", "scan_in[0]"), ("u_a.q_reg", "SCD")]))
        nets.append(net("a_q", [("u_a.q_reg", "Q"), ("u_b.q_reg", "SCD"), ("u_b.q_reg", "D")]))
        nets.append(net("b_q", [("u_b.q_reg", "Q"), ("scan_out0_buffer", "A"), ("u_c.q_reg", "D")]))
        nets.append(net("scan_out[0]", [("PIN", "scan_out[0]"), ("scan_out0_buffer", "X")]))
        chain1_in = [("PIN", "scan_in[1]")]
        if variant != "chain":
            chain1_in.append(("u_c.q_reg", "SCD"))
        nets.append(net("scan_in[1]", chain1_in))
        nets.append(net("c_q", [("u_c.q_reg", "Q"), ("scan_lockup_0", "D"), ("u_d.q_reg", "D")]))
        nets.append(net("scan_lockup_0", [("scan_lockup_0", "Q"), ("u_d.q_reg", "SCD")]))
        nets.append(net("d_q", [("u_d.q_reg", "Q"), ("PIN", "scan_out[1]"), ("PIN", "rsp_ok")]))
        nets.append(net("scan_lockup_tie_0", [("scan_lockup_tie_0", "L_HI"), ("scan_lockup_0", "RESET_B")]))
    nets.append(net("vclk", [("PIN", "vclk"), ("u_a.q_reg", "CLK"), ("u_b.q_reg", "CLK"), ("u_c.q_reg", "CLK"),
                            ("u_d.q_reg", "CLK"), ("scan_lockup_0", "GATE_N")]))
    nets.append(net("scan_en", [("PIN", "scan_en"), ("u_a.q_reg", "SCE"), ("u_b.q_reg", "SCE"),
                               ("u_c.q_reg", "SCE"), ("u_d.q_reg", "SCE")]))
    nets.append(net("req_valid", [("PIN", "req_valid"), ("u_a.q_reg", "D")]))
    return design("swc_slice", die, rows, comps, pins, [], specials, nets)

# ---------------- top ----------------
def top_case(variant=None):
    W, H = 3650.0, 2281.25
    if variant == "outline":
        H = 2200.0
    side = H / 5
    kx0 = (W - side) / 2
    rows = [f"ROW ROW_0 CoreSite {um(30.0)} {um(11.34)} N DO 7500 BY 1 STEP 480 0 ;\n"]
    comps = []
    slice_x = [30.0, 935.0, 1840.0, 2745.0]
    if variant == "outline":
        slice_x = [30.0, 945.0, 1850.0, 2755.0]
    for s, x in enumerate(slice_x):
        orient = "FS" if variant == "orientation" and s == 2 else "N"
        comps.append(comp(f"u_slice{s}", "swc_slice", x, 476.25, orient, "FIXED"))
    sram = "RM_IHPSG13_1P_256x64_c2_bm_bist"
    comps.append(comp("u_refill.gen_staging[0].u_sram.u_macro", sram, 710.4, 11.34, "FS", "FIXED"))
    comps.append(comp("u_refill.gen_staging[1].u_sram.u_macro", sram, 710.4, 313.74, "N", "FIXED"))
    flops = ["u_regs.a_reg", "u_regs.b_reg", "u_regs.c_reg", "u_regs.d_reg"]
    for i, f in enumerate(flops):
        comps.append(comp(f, "sg13g2_sdfrbpq_1", 100.32 + 20 * i, 1900.08, "N"))
    comps.append(comp("scan_lockup_0", "sg13g2_dllrq_1", 200.16, 1900.08, "N"))
    comps.append(comp("scan_lockup_tie_0", "sg13g2_tiehi", 210.24, 1900.08, "N"))
    if variant == "keepout":
        comps.append(comp("u_stray.buffer", "sg13g2_buf_1", 1800.0, 200.34, "N"))
    # response flops beside their west pins, one through a port buffer; one far off in "response"
    response_x = 600.0 if variant == "response" else 39.84
    comps.append(comp("u_ahb_regs.ahb_hreadyout_reg", "sg13g2_sdfrbpq_1", 45.12, 166.32, "N"))
    comps.append(comp("output_buffer_hreadyout", "sg13g2_buf_2", 33.12, 166.32, "N"))
    comps.append(comp("u_ahb_regs.ahb_hresp_reg", "sg13g2_sdfrbpq_1", response_x, 170.1, "N"))
    pins = []
    # north: lanes of 2 pins over their slices, request pins between lanes 1 and 2
    for b in range(8):
        lane = b // 2
        if variant == "pins":
            lane = [1, 0, 2, 3][lane]
        x = slice_x[lane] + 100.0 + 300.0 * (b % 2)
        pins.append(pin(f"ms_rsp_data[{b}]", f"ms_rsp_data[{b}]", "OUTPUT", "Metal4", (-0.15, -0.5, 0.15, 0.5), (x, H - 0.5)))
    for i, n in enumerate(["ms_req_valid", "ms_req_ready"]):
        pins.append(pin(n, n, "INPUT" if n.endswith("valid") else "OUTPUT", "Metal4", (-0.15, -0.5, 0.15, 0.5), (1822.0 + 1.44 * i, H - 0.5)))
    # west: AHB-Lite low, refill above
    west = [("hclk", 40.0), ("hrst_n", 42.4), ("ahb_hsel", 44.8), ("ahb_hreadyout", 169.6), ("ahb_hresp", 172.0),
            ("rf_valid", 270.0), ("rf_ready", 272.88)]
    for n, y in west:
        side_edge = (W - 0.5, y) if variant == "pins" and n == "rf_valid" else (0.5, y)
        direction = "OUTPUT" if n.startswith("ahb_hre") else "INPUT"
        pins.append(pin(n, n, direction, "Metal3", (-0.5, -0.15, 0.5, 0.15), side_edge))
    for i, n in enumerate(["vrst_n", "vclk"]):
        pins.append(pin(n, n, "INPUT", "Metal4", (-0.15, -0.5, 0.15, 0.5), (kx0 - 30.0 + 15.0 * i, 0.5)))
    east = ["test_mode", "scan_en"] + [f"scan_in[{i}]" for i in range(10)] + [f"scan_out[{i}]" for i in range(10)]
    for i, n in enumerate(east):
        d = "OUTPUT" if n.startswith("scan_out") else "INPUT"
        pins.append(pin(n, n, d, "Metal3", (-0.5, -0.15, 0.5, 0.15), (W - 0.5, 1886.25 + 4.8 * i)))
    pins.append(pin("VDD", "VDD", "INOUT", "TopMetal2", (-4.0, -1100.0, 4.0, 1100.0), (20.0, 1140.0), use="POWER"))
    pins.append(pin("VSS", "VSS", "INOUT", "TopMetal2", (-4.0, -1100.0, 4.0, 1100.0), (3630.0, 1140.0), use="GROUND"))
    # keep-out blockages, rounded out to the site
    bx0, bx1 = kx0 - 0.355, kx0 + side + 0.115
    by1 = side + 0.47
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    blockages = []
    for layer in layers:
        if variant == "blockage" and layer == "TopMetal2":
            continue
        blockages.append(f"    - LAYER {layer} RECT ( {um(bx0)} 0 ) ( {um(bx1)} {um(by1)} ) ;\n")
    px1 = bx1 - (1.0 if variant == "blockage" else 0.0)
    blockages.append(f"    - PLACEMENT RECT ( {um(bx0)} 0 ) ( {um(px1)} {um(by1)} ) ;\n")
    def grid(netname, x):
        return (f"    - {netname} ( * {netname} ) ( PIN {netname} )\n"
                f"      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( {um(x)} {um(40.0)} ) ( * {um(H - 40.0)} )\n"
                f"      NEW TopMetal1 2200 + SHAPE STRIPE ( {um(30.0)} {um(1900.0 + (x % 7))} ) ( {um(3620.0)} * )\n"
                f"      NEW Metal1 440 + SHAPE FOLLOWPIN ( {um(30.0)} {um(11.34 if netname == 'VSS' else 15.12)} ) ( {um(bx0 - 0.22)} * )\n"
                f"      + USE {'POWER' if netname == 'VDD' else 'GROUND'} ;\n")
    specials = [grid("VDD", 20.0), grid("VSS", 3630.0)]
    nets = []
    nets.append(net("hreadyout_q", [("u_ahb_regs.ahb_hreadyout_reg", "Q"), ("output_buffer_hreadyout", "A"),
                                    ("u_ahb_regs.ahb_hresp_reg", "SCD")]))
    nets.append(net("ahb_hreadyout", [("output_buffer_hreadyout", "X"), ("PIN", "ahb_hreadyout")]))
    nets.append(net("scan_in[0]", [("PIN", "scan_in[0]"), ("u_regs.a_reg", "SCD")]))
    nets.append(net("a_q", [("u_regs.a_reg", "Q"), ("u_regs.b_reg", "SCD")]))
    nets.append(net("b_q", [("u_regs.b_reg", "Q"), ("PIN", "scan_out[0]")]))
    nets.append(net("scan_in[1]", [("PIN", "scan_in[1]"), ("u_regs.c_reg", "SCD")]))
    nets.append(net("c_q", [("u_regs.c_reg", "Q"), ("scan_lockup_0", "D")]))
    nets.append(net("scan_lockup_0", [("scan_lockup_0", "Q"), ("u_regs.d_reg", "SCD")]))
    nets.append(net("d_q", [("u_regs.d_reg", "Q"), ("u_ahb_regs.ahb_hreadyout_reg", "SCD")]))
    nets.append(net("ahb_hresp", [("u_ahb_regs.ahb_hresp_reg", "Q"), ("PIN", "ahb_hresp"), ("PIN", "scan_out[1]")]))
    nets.append(net("scan_lockup_tie_0", [("scan_lockup_tie_0", "L_HI"), ("scan_lockup_0", "RESET_B")]))
    for c in range(2, 10):
        s, j = (c - 2) // 2, (c - 2) % 2
        port = j
        if variant == "scan" and c in (4, 5):
            port = 1 - j
        nets.append(net(f"scan_in[{c}]", [("PIN", f"scan_in[{c}]"), (f"u_slice{s}", f"scan_in[{port}]")]))
        if not (variant == "scan" and c == 8):
            nets.append(net(f"scan_out[{c}]", [(f"u_slice{s}", f"scan_out[{j}]"), ("PIN", f"scan_out[{c}]")]))
    route = ""
    if variant == "keepout":
        nets.append(f"    - stray ( u_stray.buffer X ) ( PIN ms_req_valid )\n"
                    f"      + ROUTED Metal4 ( {um(1800.96)} {um(202.0)} ) ( * {um(H - 0.5)} ) ;\n")
    return design("swc_top", (W, H), rows, comps, pins, blockages, specials, nets)

def write(name, text):
    with open(os.path.join(OUT, name), "w") as stream:
        stream.write(text)

write("slice_good.def", slice_case())
for v in ["utilization", "pins", "orientation", "macros", "chain", "unstitched", "grid"]:
    write(f"slice_{v}.def", slice_case(v))
write("top_good.def", top_case())
for v in ["outline", "keepout", "blockage", "pins", "orientation", "scan", "response"]:
    write(f"top_{v}.def", top_case(v))

def sram_inputs():
    import sys
    sys.path.insert(0, "/work/main/scripts")
    import check_floorplan
    library = check_floorplan.Library()
    library.read("/work/main/build/platform/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef")
    return library.signal_pins("RM_IHPSG13_1P_256x64_c2_bm_bist", "INPUT")

# ---------------- placed design for the router-side check ----------------
def placed_case(variant=None):
    die = (900.0, 200.0)
    rows = []
    for i in range(50):
        orient = "N" if i % 2 == 0 else "FS"
        rows.append(f"ROW ROW_{i} CoreSite {um(4.8)} {um(3.78 + 3.78 * i)} {orient} DO 1850 BY 1 STEP 480 0 ;\n")
    sram = "RM_IHPSG13_1P_256x64_c2_bm_bist"
    sx = 150.003 if variant == "macro" else 100.32
    comps = [
        comp("u_tie", "sg13g2_tiehi", 9.60, 3.78),
        comp("u_tie_low", "sg13g2_tielo", 48.00, 3.78),
        comp("u_first", "sg13g2_dfrbpq_1", 14.40, 3.78),
        comp("u_buffer", "sg13g2_buf_1", 28.80, 3.78),
        comp("u_second", "sg13g2_dfrbpq_1", 33.60, 3.78),
        comp("u_sram", sram, sx, 60.48, "N", "FIXED"),
    ]
    if variant == "macro":
        comps.append(comp("u_sram_extra", sram, 100.32, 40.32, "FS", "FIXED"))
    pins = [
        pin("clk", "clk", "INPUT", "Metal4", (-0.15, -0.5, 0.15, 0.5), (10.08, die[1] - 0.5)),
        pin("d_in", "d_in", "INPUT", "Metal4", (-0.15, -0.5, 0.15, 0.5), (20.16, die[1] - 0.5)),
        pin("q_out", "q_out", "OUTPUT", "Metal4", (-0.15, -0.5, 0.15, 0.5), (30.24, die[1] - 0.5)),
    ]
    power = "( * VDD ) ( * VDD! )" + ("" if variant == "supply" else " ( * VDDARRAY! )")
    specials = [f"    - VDD {power} + USE POWER ;\n", "    - VSS ( * VSS ) ( * VSS! ) + USE GROUND ;\n"]
    nets = [
        net("clk", [("PIN", "clk"), ("u_first", "CLK"), ("u_second", "CLK"), ("u_sram", "A_CLK")]),
        net("d_in", [("PIN", "d_in"), ("u_first", "D")]),
        net("first_q", [("u_first", "Q"), ("u_buffer", "A")]),
        net("second_d", [("u_buffer", "X"), ("u_second", "D")]),
        net("q_out", [("u_second", "Q"), ("PIN", "q_out")]),
        net("tie", [("u_tie", "L_HI"), ("u_first", "RESET_B"), ("u_second", "RESET_B")]),
        net("tie_low", [("u_tie_low", "L_LO")] + [("u_sram", p) for p in sram_inputs() if p != "A_CLK"]),
    ]
    return design("placed_case", die, rows, comps, pins, [], specials, nets)

write("placed_good.def", placed_case())
write("placed_macro.def", placed_case("macro"))
write("placed_supply.def", placed_case("supply"))
