module swc_sram_512x64 (
  input A_CLK
);
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(A_CLK)
  );
endmodule
