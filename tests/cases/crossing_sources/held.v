// Holding registers changed only by their clock
module case_top (vclk, vrst_n, d, q);
  input vclk;
  input vrst_n;
  input [3:0] d;
  output [3:0] q;
  wire tie_high;
  wire tie_high_buffered;
  wire tie_low;
  wire tie_low_inverted;
  sg13g2_tiehi tie (
    .L_HI(tie_high)
  );
  sg13g2_buf_1 tie_buffer (
    .A(tie_high),
    .X(tie_high_buffered)
  );
  sg13g2_tielo tie_zero (
    .L_LO(tie_low)
  );
  sg13g2_inv_1 tie_inverter (
    .A(tie_low),
    .Y(tie_low_inverted)
  );
  sg13g2_dfrbpq_1 \u_cdc.holding_slot[0]$_DFF_P_  (
    .Q(q[0]),
    .CLK(vclk),
    .D(d[0]),
    .RESET_B(tie_high)
  );
  sg13g2_sdfrbpq_1 \u_cdc.holding_slot[1]$_DFF_P_  (
    .Q(q[1]),
    .CLK(vclk),
    .D(d[1]),
    .SCD(q[0]),
    .SCE(1'b0),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_cdc.holding_slot[2]$_DFF_P_  (
    .Q(q[2]),
    .CLK(vclk),
    .D(d[2]),
    .RESET_B(tie_high_buffered)
  );
  sg13g2_dfrbpq_1 \u_cdc.holding_slot[3]$_DFF_P_  (
    .Q(q[3]),
    .CLK(vclk),
    .D(d[3]),
    .RESET_B(tie_low_inverted)
  );
endmodule
