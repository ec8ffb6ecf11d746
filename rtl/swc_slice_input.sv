// Slice input register

module swc_slice_input (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req_valid,
  input  logic       req_slot,
  input  logic [4:0] req_row,
  input  logic [7:0] req_x,
  input  logic       inv_valid,
  input  logic [3:0] inv_slot,
  input  logic       flush_clear,
  output logic       read_valid,
  output logic       slot_valid,
  output logic [4:0] read_row,
  output logic [7:0] read_x,
  output logic       clear_valid,
  output logic [3:0] clear_slot,
  output logic       clear_all
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      slot_valid <= 1'b0;
      read_row <= '0;
      read_x <= '0;
      clear_valid <= 1'b0;
      clear_slot <= '0;
      clear_all <= 1'b0;
    end else begin
      read_valid <= req_valid;
      slot_valid <= req_slot;
      read_row <= req_row;
      read_x <= req_x;
      clear_valid <= inv_valid;
      clear_slot <= inv_slot;
      clear_all <= flush_clear;
    end
  end

endmodule
