// Reset synchronizer

module swc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] chain;

  // assert at once, release after STAGES edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      chain <= '0;
    end else begin
      chain <= STAGES'({chain, 1'b1});
    end
  end

  // Bypass at the output in test mode, so a scanned chain flop never resets the registers it feeds.
  // The bypass is a mux cell, because a mux built of gates can glitch the reset when both inputs change together.
  sg13g2_mux2_1 u_bypass (
    .A0 (chain[STAGES-1]),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
