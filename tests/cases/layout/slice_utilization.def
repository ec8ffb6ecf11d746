VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 875000 960000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1802 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1802 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 4800 952560 FS DO 1802 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_sram_b0_h0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 84960 600240 ) N ;
    - u_sram_b0_h1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 84960 400680 ) FS ;
    - u_sram_b1_h0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 84960 132300 ) N ;
    - u_sram_b1_h1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 84960 3780 ) FS ;
    - u_a.q_reg sg13g2_sdfrbpq_1 + PLACED ( 10080 760320 ) N ;
    - u_b.q_reg sg13g2_sdfrbpq_1 + PLACED ( 30080 760320 ) N ;
    - u_c.q_reg sg13g2_sdfrbpq_1 + PLACED ( 50080 760320 ) N ;
    - u_d.q_reg sg13g2_sdfrbpq_1 + PLACED ( 70080 760320 ) N ;
    - scan_out0_buffer sg13g2_buf_1 + PLACED ( 20160 764100 ) FS ;
    - scan_lockup_0 sg13g2_dllrq_1 + PLACED ( 40320 764100 ) FS ;
    - scan_lockup_tie_0 sg13g2_tiehi + PLACED ( 50400 764100 ) FS ;
END COMPONENTS
PINS 10 ;
    - vclk + NET vclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 10080 959500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 14880 959500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 19680 959500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 24480 959500 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 29280 959500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 34080 959500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 38880 959500 ) N ;
    - rsp_ok + NET rsp_ok + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 43680 959500 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -400000 ) ( 1100 400000 )
        + PLACED ( 50000 415000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -400000 ) ( 1100 400000 )
        + PLACED ( 60000 415000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) ( PIN VDD )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 3780 ) ( 869760 * )
      NEW Metal5 1600 + SHAPE STRIPE ( 4800 40000 ) ( 869760 * )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 50000 15000 ) ( * 815000 )
      + USE POWER ;
    - VSS ( * VSS ) ( PIN VSS )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 8780 ) ( 869760 * )
      NEW Metal5 1600 + SHAPE STRIPE ( 4800 45000 ) ( 869760 * )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 60000 15000 ) ( * 815000 )
      + USE GROUND ;
END SPECIALNETS
NETS 12 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_a.q_reg SCD ) + USE SIGNAL ;
    - a_q ( u_a.q_reg Q ) ( u_b.q_reg SCD ) ( u_b.q_reg D ) + USE SIGNAL ;
    - b_q ( u_b.q_reg Q ) ( scan_out0_buffer A ) ( u_c.q_reg D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out0_buffer X ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_c.q_reg SCD ) + USE SIGNAL ;
    - c_q ( u_c.q_reg Q ) ( scan_lockup_0 D ) ( u_d.q_reg D ) + USE SIGNAL ;
    - scan_lockup_0 ( scan_lockup_0 Q ) ( u_d.q_reg SCD ) + USE SIGNAL ;
    - d_q ( u_d.q_reg Q ) ( PIN scan_out[1] ) ( PIN rsp_ok ) + USE SIGNAL ;
    - scan_lockup_tie_0 ( scan_lockup_tie_0 L_HI ) ( scan_lockup_0 RESET_B ) + USE SIGNAL ;
    - vclk ( PIN vclk ) ( u_a.q_reg CLK ) ( u_b.q_reg CLK ) ( u_c.q_reg CLK ) ( u_d.q_reg CLK ) ( scan_lockup_0 GATE_N ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_a.q_reg SCE ) ( u_b.q_reg SCE ) ( u_c.q_reg SCE ) ( u_d.q_reg SCE ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( u_a.q_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
