VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3650000 2281250 ) ;
ROW ROW_0 CoreSite 30000 11340 N DO 7500 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - u_slice0 swc_slice + FIXED ( 30000 476250 ) N ;
    - u_slice1 swc_slice + FIXED ( 935000 476250 ) N ;
    - u_slice2 swc_slice + FIXED ( 1840000 476250 ) N ;
    - u_slice3 swc_slice + FIXED ( 2745000 476250 ) N ;
    - u_refill.gen_staging[0].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 710400 11340 ) FS ;
    - u_refill.gen_staging[1].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 710400 313740 ) N ;
    - u_regs.a_reg sg13g2_sdfrbpq_1 + PLACED ( 100320 1900080 ) N ;
    - u_regs.b_reg sg13g2_sdfrbpq_1 + PLACED ( 120320 1900080 ) N ;
    - u_regs.c_reg sg13g2_sdfrbpq_1 + PLACED ( 140320 1900080 ) N ;
    - u_regs.d_reg sg13g2_sdfrbpq_1 + PLACED ( 160320 1900080 ) N ;
    - scan_lockup_0 sg13g2_dllrq_1 + PLACED ( 200160 1900080 ) N ;
    - scan_lockup_tie_0 sg13g2_tiehi + PLACED ( 210240 1900080 ) N ;
    - u_ahb_regs.ahb_hreadyout_reg sg13g2_sdfrbpq_1 + PLACED ( 45120 166320 ) N ;
    - output_buffer_hreadyout sg13g2_buf_2 + PLACED ( 33120 166320 ) N ;
    - u_ahb_regs.ahb_hresp_reg sg13g2_sdfrbpq_1 + PLACED ( 39840 170100 ) N ;
END COMPONENTS
PINS 43 ;
    - ms_rsp_data[0] + NET ms_rsp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 130000 2280750 ) N ;
    - ms_rsp_data[1] + NET ms_rsp_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 430000 2280750 ) N ;
    - ms_rsp_data[2] + NET ms_rsp_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 1035000 2280750 ) N ;
    - ms_rsp_data[3] + NET ms_rsp_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 1335000 2280750 ) N ;
    - ms_rsp_data[4] + NET ms_rsp_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 1940000 2280750 ) N ;
    - ms_rsp_data[5] + NET ms_rsp_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 2240000 2280750 ) N ;
    - ms_rsp_data[6] + NET ms_rsp_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 2845000 2280750 ) N ;
    - ms_rsp_data[7] + NET ms_rsp_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 3145000 2280750 ) N ;
    - ms_req_valid + NET ms_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 1822000 2280750 ) N ;
    - ms_req_ready + NET ms_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 1823440 2280750 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 40000 ) N ;
    - hrst_n + NET hrst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 42400 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 44800 ) N ;
    - ahb_hreadyout + NET ahb_hreadyout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 169600 ) N ;
    - ahb_hresp + NET ahb_hresp + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 172000 ) N ;
    - rf_valid + NET rf_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 270000 ) N ;
    - rf_ready + NET rf_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 272880 ) N ;
    - vrst_n + NET vrst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 1566875 500 ) N ;
    - vclk + NET vclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 1581875 500 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1886250 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1891050 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1895850 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1900650 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1905450 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1910250 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1915050 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1919850 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1924650 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1929450 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1934250 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1939050 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1943850 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1948650 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1953450 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1958250 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1963050 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1967850 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1972650 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1977450 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1982250 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 3649500 1987050 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -4000 -1100000 ) ( 4000 1100000 )
        + PLACED ( 20000 1140000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -4000 -1100000 ) ( 4000 1100000 )
        + PLACED ( 3630000 1140000 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER Metal1 RECT ( 1596520 0 ) ( 2053240 456720 ) ;
    - LAYER Metal2 RECT ( 1596520 0 ) ( 2053240 456720 ) ;
    - LAYER Metal3 RECT ( 1596520 0 ) ( 2053240 456720 ) ;
    - LAYER Metal4 RECT ( 1596520 0 ) ( 2053240 456720 ) ;
    - LAYER Metal5 RECT ( 1596520 0 ) ( 2053240 456720 ) ;
    - LAYER TopMetal1 RECT ( 1596520 0 ) ( 2053240 456720 ) ;
    - LAYER TopMetal2 RECT ( 1596520 0 ) ( 2053240 456720 ) ;
    - PLACEMENT RECT ( 1596520 0 ) ( 2053240 456720 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) ( PIN VDD )
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 20000 40000 ) ( * 2241250 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 30000 1906000 ) ( 3620000 * )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 30000 15120 ) ( 1596300 * )
      + USE POWER ;
    - VSS ( * VSS ) ( PIN VSS )
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 3630000 40000 ) ( * 2241250 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 30000 1904000 ) ( 3620000 * )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 30000 11340 ) ( 1596300 * )
      + USE GROUND ;
END SPECIALNETS
NETS 26 ;
    - hreadyout_q ( u_ahb_regs.ahb_hreadyout_reg Q ) ( output_buffer_hreadyout A ) ( u_ahb_regs.ahb_hresp_reg SCD ) + USE SIGNAL ;
    - ahb_hreadyout ( output_buffer_hreadyout X ) ( PIN ahb_hreadyout ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.a_reg SCD ) + USE SIGNAL ;
    - a_q ( u_regs.a_reg Q ) ( u_regs.b_reg SCD ) + USE SIGNAL ;
    - b_q ( u_regs.b_reg Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_regs.c_reg SCD ) + USE SIGNAL ;
    - c_q ( u_regs.c_reg Q ) ( scan_lockup_0 D ) + USE SIGNAL ;
    - scan_lockup_0 ( scan_lockup_0 Q ) ( u_regs.d_reg SCD ) + USE SIGNAL ;
    - d_q ( u_regs.d_reg Q ) ( u_ahb_regs.ahb_hreadyout_reg SCD ) + USE SIGNAL ;
    - ahb_hresp ( u_ahb_regs.ahb_hresp_reg Q ) ( PIN ahb_hresp ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_lockup_tie_0 ( scan_lockup_tie_0 L_HI ) ( scan_lockup_0 RESET_B ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( u_slice0 scan_out[0] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[3] ( u_slice0 scan_out[1] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_slice1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[4] ( u_slice1 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[5] ( u_slice1 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_slice2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[6] ( u_slice2 scan_out[0] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_slice2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[7] ( u_slice2 scan_out[1] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_slice3 scan_in[0] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_slice3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( u_slice3 scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL ;
END NETS
END DESIGN
