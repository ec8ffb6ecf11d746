// Slice macro arbiter

module swc_bank_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            read_valid,
  input  logic [4:0]      read_row,
  input  logic [7:0]      read_x,
  input  logic [3:0]      entry_ready,
  input  logic [3:0][7:0] entry_address,
  output logic [3:0]      sram_enable,
  output logic [3:0]      sram_write,
  output logic [3:0][7:0] sram_address,
  output logic [3:0]      write_grant,
  output logic            read_parity,
  output logic            first_bank
);

  // split the request into its groups
  logic [3:0]      pair;
  logic            unaligned;
  logic [1:0][7:0] first_address;

  assign pair = read_x[7:4];
  assign unaligned = |read_x[2:0];

  // Bank 0 takes whichever of g and g+1 is even, so its pair moves up when g is odd. Bank 1 always reads pair g[4:1].
  assign first_address[0] = {read_row[4:1], pair + {3'd0, read_x[3]}};
  assign first_address[1] = {read_row[4:1], pair};

  // Hold the second access of an unaligned read. The bank of the first group also steers the read data.
  logic       second_valid;
  logic       second_parity;
  logic [7:0] second_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      first_bank <= 1'b0;
      second_parity <= 1'b0;
      second_address <= '0;
      read_parity <= 1'b0;
    end else begin
      second_valid <= read_valid & unaligned;
      first_bank <= read_x[3];
      second_parity <= read_row[0];
      second_address <= {read_row[4:1], pair + 4'd1};
      read_parity <= second_valid ? second_parity : read_row[0];
    end
  end

  // One operation per macro and cycle, reads first. The second access owns its macro even if the spacing rule was broken.
  logic [3:0] first_read;
  logic [3:0] second_read;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      first_read[macro] = read_valid & (read_row[0] == macro[0]);
      second_read[macro] = second_valid & (first_bank == macro[1]) & (second_parity == macro[0]);
      write_grant[macro] = entry_ready[macro] & ~first_read[macro] & ~second_read[macro];
      sram_enable[macro] = first_read[macro] | second_read[macro] | write_grant[macro];
      sram_write[macro] = write_grant[macro];
      if (second_read[macro]) begin
        sram_address[macro] = second_address;
      end else if (first_read[macro]) begin
        sram_address[macro] = first_address[macro / 2];
      end else begin
        sram_address[macro] = entry_address[macro];
      end
    end
  end

endmodule
