// Response join

module swc_join (
  input  logic              vclk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              issue_read,
  input  logic              issue_generation,
  input  logic [1:0]        issue_rotate,
  input  logic [3:0][127:0] rsp_data,
  input  logic [3:0]        rsp_ok,
  output logic [3:0][127:0] join_data,
  output logic [1:0]        join_rotate,
  output logic              accept,
  output logic              hold,
  output logic              generation
);

  // carry each issue from E0 to E5 beside the slices
  logic [4:0]      stage_read;
  logic [4:0]      stage_generation;
  logic [4:0][1:0] stage_rotate;

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read <= '0;
      stage_generation <= '0;
      stage_rotate <= '0;
    end else begin
      stage_read <= {stage_read[3:0], issue_read};
      stage_generation <= {stage_generation[3:0], issue_generation};
      stage_rotate <= {stage_rotate[3:0], issue_rotate};
    end
  end

  // E6 join register
  logic       join_read;
  logic       join_generation;
  logic [3:0] join_ok;

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      join_read <= 1'b0;
      join_generation <= 1'b0;
      join_rotate <= '0;
    end else begin
      join_read <= stage_read[4];
      join_generation <= stage_generation[4];
      join_rotate <= stage_rotate[4];
    end
  end

  // capture slice results only for a read
  logic data_clk;

  swc_clock_gate u_data_gate (
    .clk         (vclk),
    .enable      (stage_read[4]),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      join_ok <= '0;
      join_data <= '0;
    end else begin
      join_ok <= rsp_ok;
      join_data <= rsp_data;
    end
  end

  // Results of an older generation are dropped. The first cleared flag of the current one starts a new generation.
  logic current;

  assign current = join_read & (join_generation == generation);
  assign accept = current & (&join_ok);
  assign hold = current & ~(&join_ok);

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      generation <= 1'b0;
    end else begin
      generation <= generation ^ hold;
    end
  end

endmodule
