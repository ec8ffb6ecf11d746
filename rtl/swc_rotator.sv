// Lane rotator

module swc_rotator (
  input  logic              vclk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0][127:0] join_data,
  input  logic [1:0]        rotate,
  input  logic              accept,
  output logic              ms_rsp_valid,
  output logic [511:0]      ms_rsp_data
);

  // rotate down by one lane, then by two
  logic [3:0][127:0] by_one;
  logic [3:0][127:0] by_two;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      by_one[lane] = rotate[0] ? join_data[(lane + 1) % 4] : join_data[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      by_two[lane] = rotate[1] ? by_one[(lane + 2) % 4] : by_one[lane];
    end
  end

  // E7 response register, which keeps the last response between reads
  logic data_clk;

  swc_clock_gate u_data_gate (
    .clk         (vclk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ms_rsp_data <= '0;
    end else begin
      ms_rsp_data <= by_two;
    end
  end

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      ms_rsp_valid <= 1'b0;
    end else begin
      ms_rsp_valid <= accept;
    end
  end

endmodule
