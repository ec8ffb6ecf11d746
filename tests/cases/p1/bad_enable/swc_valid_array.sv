// Slice valid array with a gate enable that misses the clear

module swc_valid_array (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            flush_clear,
  input  logic            inv_valid,
  input  logic [3:0]      inv_slot,
  input  logic [3:0]      write_enable,
  input  logic [3:0][7:0] write_address,
  input  logic [4:0]      lookup_row,
  input  logic [4:0]      lookup_group,
  input  logic            lookup_three,
  output logic            lookup_ok
);

  logic [31:0][31:0] valid_bits;
  logic [31:0][31:0] valid_next;
  logic [31:0]       clear_group;
  logic [3:0][15:0]  row_hit;
  logic [3:0][15:0]  group_hit;

  // decode the clears per group
  always_comb begin
    for (int group = 0; group < 32; group++) begin
      clear_group[group] = flush_clear | (inv_valid & (inv_slot == 4'(group >> 1)));
    end
  end

  // decode each macro write
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      for (int pair = 0; pair < 16; pair++) begin
        row_hit[macro][pair] = write_enable[macro] & (write_address[macro][7:4] == 4'(pair));
        group_hit[macro][pair] = write_address[macro][3:0] == 4'(pair);
      end
    end
  end

  // Bit (row, group) is written only through macro {group[0], row[0]}. A write wins over a clear at the same edge.
  always_comb begin
    for (int row = 0; row < 32; row++) begin
      for (int group = 0; group < 32; group++) begin
        valid_next[row][group] = (row_hit[(group % 2) * 2 + row % 2][row / 2] & group_hit[(group % 2) * 2 + row % 2][group / 2])
                                 | (valid_bits[row][group] & ~clear_group[group]);
      end
    end
  end

  // Open each group's gate on a write into the group only. A clear of a closed group is lost, so
  // the clock-gate proof must find a counterexample here.
  logic [31:0] group_enable;

  always_comb begin
    for (int group = 0; group < 32; group++) begin
      group_enable[group] = (write_enable[(group % 2) * 2] & (write_address[(group % 2) * 2][3:0] == 4'(group / 2)))
                            | (write_enable[(group % 2) * 2 + 1] & (write_address[(group % 2) * 2 + 1][3:0] == 4'(group / 2)));
    end
  end

  for (genvar group = 0; group < 32; group++) begin : gen_group
    logic group_clk;

    swc_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar row = 0; row < 32; row++) begin : gen_row
      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_bits[row][group] <= 1'b0;
        end else begin
          valid_bits[row][group] <= valid_next[row][group];
        end
      end
    end
  end

  // look up two or three groups of one row
  logic [31:0] row_bits;
  logic [4:0]  next_group;
  logic [4:0]  far_group;

  assign row_bits = valid_bits[lookup_row];
  assign next_group = lookup_group + 5'd1;
  assign far_group = lookup_group + 5'd2;
  assign lookup_ok = row_bits[lookup_group] & row_bits[next_group] & (~lookup_three | row_bits[far_group]);

endmodule
