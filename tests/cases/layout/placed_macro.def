VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN placed_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 200000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 45360 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 49140 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 52920 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 56700 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 60480 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 64260 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 68040 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 71820 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 75600 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4800 79380 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 4800 83160 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 4800 86940 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 4800 90720 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 4800 94500 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 4800 98280 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 4800 102060 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 4800 105840 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 4800 109620 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 4800 113400 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 4800 117180 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 4800 120960 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 4800 124740 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 4800 128520 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 4800 132300 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 4800 136080 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 4800 139860 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 4800 143640 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 4800 147420 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 4800 151200 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 4800 154980 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 4800 158760 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 4800 162540 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 4800 166320 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 4800 170100 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 4800 173880 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 4800 177660 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 4800 181440 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 4800 185220 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 4800 189000 FS DO 1850 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_tie sg13g2_tiehi + PLACED ( 9600 3780 ) N ;
    - u_tie_low sg13g2_tielo + PLACED ( 48000 3780 ) N ;
    - u_first sg13g2_dfrbpq_1 + PLACED ( 14400 3780 ) N ;
    - u_buffer sg13g2_buf_1 + PLACED ( 28800 3780 ) N ;
    - u_second sg13g2_dfrbpq_1 + PLACED ( 33600 3780 ) N ;
    - u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 150003 60480 ) N ;
    - u_sram_extra RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100320 40320 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 10080 199500 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 20160 199500 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + PLACED ( 30240 199500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER ;
    - VSS ( * VSS ) ( * VSS! ) + USE GROUND ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( u_first CLK ) ( u_second CLK ) ( u_sram A_CLK ) + USE SIGNAL ;
    - d_in ( PIN d_in ) ( u_first D ) + USE SIGNAL ;
    - first_q ( u_first Q ) ( u_buffer A ) + USE SIGNAL ;
    - second_d ( u_buffer X ) ( u_second D ) + USE SIGNAL ;
    - q_out ( u_second Q ) ( PIN q_out ) + USE SIGNAL ;
    - tie ( u_tie L_HI ) ( u_first RESET_B ) ( u_second RESET_B ) + USE SIGNAL ;
    - tie_low ( u_tie_low L_LO ) ( u_sram A_DIN[32] ) ( u_sram A_DIN[31] ) ( u_sram A_BIST_DIN[32] ) ( u_sram A_BIST_DIN[31] ) ( u_sram A_BM[32] ) ( u_sram A_BM[31] ) ( u_sram A_BIST_BM[32] ) ( u_sram A_BIST_BM[31] ) ( u_sram A_DIN[33] ) ( u_sram A_DIN[30] ) ( u_sram A_BIST_DIN[33] ) ( u_sram A_BIST_DIN[30] ) ( u_sram A_BM[33] ) ( u_sram A_BM[30] ) ( u_sram A_BIST_BM[33] ) ( u_sram A_BIST_BM[30] ) ( u_sram A_DIN[34] ) ( u_sram A_DIN[29] ) ( u_sram A_BIST_DIN[34] ) ( u_sram A_BIST_DIN[29] ) ( u_sram A_BM[34] ) ( u_sram A_BM[29] ) ( u_sram A_BIST_BM[34] ) ( u_sram A_BIST_BM[29] ) ( u_sram A_DIN[35] ) ( u_sram A_DIN[28] ) ( u_sram A_BIST_DIN[35] ) ( u_sram A_BIST_DIN[28] ) ( u_sram A_BM[35] ) ( u_sram A_BM[28] ) ( u_sram A_BIST_BM[35] ) ( u_sram A_BIST_BM[28] ) ( u_sram A_DIN[36] ) ( u_sram A_DIN[27] ) ( u_sram A_BIST_DIN[36] ) ( u_sram A_BIST_DIN[27] ) ( u_sram A_BM[36] ) ( u_sram A_BM[27] ) ( u_sram A_BIST_BM[36] ) ( u_sram A_BIST_BM[27] ) ( u_sram A_DIN[37] ) ( u_sram A_DIN[26] ) ( u_sram A_BIST_DIN[37] ) ( u_sram A_BIST_DIN[26] ) ( u_sram A_BM[37] ) ( u_sram A_BM[26] ) ( u_sram A_BIST_BM[37] ) ( u_sram A_BIST_BM[26] ) ( u_sram A_DIN[38] ) ( u_sram A_DIN[25] ) ( u_sram A_BIST_DIN[38] ) ( u_sram A_BIST_DIN[25] ) ( u_sram A_BM[38] ) ( u_sram A_BM[25] ) ( u_sram A_BIST_BM[38] ) ( u_sram A_BIST_BM[25] ) ( u_sram A_DIN[39] ) ( u_sram A_DIN[24] ) ( u_sram A_BIST_DIN[39] ) ( u_sram A_BIST_DIN[24] ) ( u_sram A_BM[39] ) ( u_sram A_BM[24] ) ( u_sram A_BIST_BM[39] ) ( u_sram A_BIST_BM[24] ) ( u_sram A_DIN[40] ) ( u_sram A_DIN[23] ) ( u_sram A_BIST_DIN[40] ) ( u_sram A_BIST_DIN[23] ) ( u_sram A_BM[40] ) ( u_sram A_BM[23] ) ( u_sram A_BIST_BM[40] ) ( u_sram A_BIST_BM[23] ) ( u_sram A_DIN[41] ) ( u_sram A_DIN[22] ) ( u_sram A_BIST_DIN[41] ) ( u_sram A_BIST_DIN[22] ) ( u_sram A_BM[41] ) ( u_sram A_BM[22] ) ( u_sram A_BIST_BM[41] ) ( u_sram A_BIST_BM[22] ) ( u_sram A_DIN[42] ) ( u_sram A_DIN[21] ) ( u_sram A_BIST_DIN[42] ) ( u_sram A_BIST_DIN[21] ) ( u_sram A_BM[42] ) ( u_sram A_BM[21] ) ( u_sram A_BIST_BM[42] ) ( u_sram A_BIST_BM[21] ) ( u_sram A_DIN[43] ) ( u_sram A_DIN[20] ) ( u_sram A_BIST_DIN[43] ) ( u_sram A_BIST_DIN[20] ) ( u_sram A_BM[43] ) ( u_sram A_BM[20] ) ( u_sram A_BIST_BM[43] ) ( u_sram A_BIST_BM[20] ) ( u_sram A_DIN[44] ) ( u_sram A_DIN[19] ) ( u_sram A_BIST_DIN[44] ) ( u_sram A_BIST_DIN[19] ) ( u_sram A_BM[44] ) ( u_sram A_BM[19] ) ( u_sram A_BIST_BM[44] ) ( u_sram A_BIST_BM[19] ) ( u_sram A_DIN[45] ) ( u_sram A_DIN[18] ) ( u_sram A_BIST_DIN[45] ) ( u_sram A_BIST_DIN[18] ) ( u_sram A_BM[45] ) ( u_sram A_BM[18] ) ( u_sram A_BIST_BM[45] ) ( u_sram A_BIST_BM[18] ) ( u_sram A_DIN[46] ) ( u_sram A_DIN[17] ) ( u_sram A_BIST_DIN[46] ) ( u_sram A_BIST_DIN[17] ) ( u_sram A_BM[46] ) ( u_sram A_BM[17] ) ( u_sram A_BIST_BM[46] ) ( u_sram A_BIST_BM[17] ) ( u_sram A_DIN[47] ) ( u_sram A_DIN[16] ) ( u_sram A_BIST_DIN[47] ) ( u_sram A_BIST_DIN[16] ) ( u_sram A_BM[47] ) ( u_sram A_BM[16] ) ( u_sram A_BIST_BM[47] ) ( u_sram A_BIST_BM[16] ) ( u_sram A_DIN[48] ) ( u_sram A_DIN[15] ) ( u_sram A_BIST_DIN[48] ) ( u_sram A_BIST_DIN[15] ) ( u_sram A_BM[48] ) ( u_sram A_BM[15] ) ( u_sram A_BIST_BM[48] ) ( u_sram A_BIST_BM[15] ) ( u_sram A_DIN[49] ) ( u_sram A_DIN[14] ) ( u_sram A_BIST_DIN[49] ) ( u_sram A_BIST_DIN[14] ) ( u_sram A_BM[49] ) ( u_sram A_BM[14] ) ( u_sram A_BIST_BM[49] ) ( u_sram A_BIST_BM[14] ) ( u_sram A_DIN[50] ) ( u_sram A_DIN[13] ) ( u_sram A_BIST_DIN[50] ) ( u_sram A_BIST_DIN[13] ) ( u_sram A_BM[50] ) ( u_sram A_BM[13] ) ( u_sram A_BIST_BM[50] ) ( u_sram A_BIST_BM[13] ) ( u_sram A_DIN[51] ) ( u_sram A_DIN[12] ) ( u_sram A_BIST_DIN[51] ) ( u_sram A_BIST_DIN[12] ) ( u_sram A_BM[51] ) ( u_sram A_BM[12] ) ( u_sram A_BIST_BM[51] ) ( u_sram A_BIST_BM[12] ) ( u_sram A_DIN[52] ) ( u_sram A_DIN[11] ) ( u_sram A_BIST_DIN[52] ) ( u_sram A_BIST_DIN[11] ) ( u_sram A_BM[52] ) ( u_sram A_BM[11] ) ( u_sram A_BIST_BM[52] ) ( u_sram A_BIST_BM[11] ) ( u_sram A_DIN[53] ) ( u_sram A_DIN[10] ) ( u_sram A_BIST_DIN[53] ) ( u_sram A_BIST_DIN[10] ) ( u_sram A_BM[53] ) ( u_sram A_BM[10] ) ( u_sram A_BIST_BM[53] ) ( u_sram A_BIST_BM[10] ) ( u_sram A_DIN[54] ) ( u_sram A_DIN[9] ) ( u_sram A_BIST_DIN[54] ) ( u_sram A_BIST_DIN[9] ) ( u_sram A_BM[54] ) ( u_sram A_BM[9] ) ( u_sram A_BIST_BM[54] ) ( u_sram A_BIST_BM[9] ) ( u_sram A_DIN[55] ) ( u_sram A_DIN[8] ) ( u_sram A_BIST_DIN[55] ) ( u_sram A_BIST_DIN[8] ) ( u_sram A_BM[55] ) ( u_sram A_BM[8] ) ( u_sram A_BIST_BM[55] ) ( u_sram A_BIST_BM[8] ) ( u_sram A_DIN[56] ) ( u_sram A_DIN[7] ) ( u_sram A_BIST_DIN[56] ) ( u_sram A_BIST_DIN[7] ) ( u_sram A_BM[56] ) ( u_sram A_BM[7] ) ( u_sram A_BIST_BM[56] ) ( u_sram A_BIST_BM[7] ) ( u_sram A_DIN[57] ) ( u_sram A_DIN[6] ) ( u_sram A_BIST_DIN[57] ) ( u_sram A_BIST_DIN[6] ) ( u_sram A_BM[57] ) ( u_sram A_BM[6] ) ( u_sram A_BIST_BM[57] ) ( u_sram A_BIST_BM[6] ) ( u_sram A_DIN[58] ) ( u_sram A_DIN[5] ) ( u_sram A_BIST_DIN[58] ) ( u_sram A_BIST_DIN[5] ) ( u_sram A_BM[58] ) ( u_sram A_BM[5] ) ( u_sram A_BIST_BM[58] ) ( u_sram A_BIST_BM[5] ) ( u_sram A_DIN[59] ) ( u_sram A_DIN[4] ) ( u_sram A_BIST_DIN[59] ) ( u_sram A_BIST_DIN[4] ) ( u_sram A_BM[59] ) ( u_sram A_BM[4] ) ( u_sram A_BIST_BM[59] ) ( u_sram A_BIST_BM[4] ) ( u_sram A_DIN[60] ) ( u_sram A_DIN[3] ) ( u_sram A_BIST_DIN[60] ) ( u_sram A_BIST_DIN[3] ) ( u_sram A_BM[60] ) ( u_sram A_BM[3] ) ( u_sram A_BIST_BM[60] ) ( u_sram A_BIST_BM[3] ) ( u_sram A_DIN[61] ) ( u_sram A_DIN[2] ) ( u_sram A_BIST_DIN[61] ) ( u_sram A_BIST_DIN[2] ) ( u_sram A_BM[61] ) ( u_sram A_BM[2] ) ( u_sram A_BIST_BM[61] ) ( u_sram A_BIST_BM[2] ) ( u_sram A_DIN[62] ) ( u_sram A_DIN[1] ) ( u_sram A_BIST_DIN[62] ) ( u_sram A_BIST_DIN[1] ) ( u_sram A_BM[62] ) ( u_sram A_BM[1] ) ( u_sram A_BIST_BM[62] ) ( u_sram A_BIST_BM[1] ) ( u_sram A_DIN[63] ) ( u_sram A_DIN[0] ) ( u_sram A_BIST_DIN[63] ) ( u_sram A_BIST_DIN[0] ) ( u_sram A_BM[63] ) ( u_sram A_BM[0] ) ( u_sram A_BIST_BM[63] ) ( u_sram A_BIST_BM[0] ) ( u_sram A_ADDR[0] ) ( u_sram A_BIST_ADDR[0] ) ( u_sram A_ADDR[1] ) ( u_sram A_BIST_ADDR[1] ) ( u_sram A_ADDR[2] ) ( u_sram A_BIST_ADDR[2] ) ( u_sram A_ADDR[3] ) ( u_sram A_BIST_ADDR[3] ) ( u_sram A_ADDR[4] ) ( u_sram A_BIST_ADDR[4] ) ( u_sram A_ADDR[5] ) ( u_sram A_BIST_ADDR[5] ) ( u_sram A_ADDR[6] ) ( u_sram A_BIST_ADDR[6] ) ( u_sram A_ADDR[7] ) ( u_sram A_BIST_ADDR[7] ) ( u_sram A_REN ) ( u_sram A_WEN ) ( u_sram A_MEN ) ( u_sram A_DLY ) ( u_sram A_BIST_EN ) ( u_sram A_BIST_CLK ) ( u_sram A_BIST_REN ) ( u_sram A_BIST_WEN ) ( u_sram A_BIST_MEN ) + USE SIGNAL ;
END NETS
END DESIGN
