// One holding register cleared by the vclk reset
module case_top (vclk, vrst_n, d, q);
  input vclk;
  input vrst_n;
  input [1:0] d;
  output [1:0] q;
  wire tie_high;
  sg13g2_tiehi tie (
    .L_HI(tie_high)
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
    .RESET_B(vrst_n)
  );
endmodule
