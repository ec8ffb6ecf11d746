module swc_sram_256x64 (
  input A_CLK
);
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(A_CLK)
  );
endmodule
