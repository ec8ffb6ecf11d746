// AHB-Lite registers

module swc_ahb_regs
  import swc_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ctrl_enable,
  output logic [3:0]  ctrl_first_slot,
  output logic        flush_busy,
  input  logic        flush_ack,
  input  logic        vclk_in_reset,
  input  logic [3:0]  snapshot_slot,
  input  logic [9:0]  snapshot_staged,
  input  logic [31:0] snapshot_replay_count,
  input  logic [31:0] snapshot_slot_count
);

  // zero wait states, always OKAY
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // address phase
  logic       access_valid;
  logic       access_write;
  logic       access_word;
  logic [2:0] access_index;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_word <= 1'b0;
      access_index <= '0;
    end else if (ahb_hready) begin
      access_valid <= ahb_hsel & ahb_htrans[1] & (ahb_haddr[11:5] == '0);
      access_write <= ahb_hwrite;
      access_word <= ahb_hsize == 3'b010;
      access_index <= ahb_haddr[4:2];
    end
  end

  // data phase writes
  logic write_ctrl;
  logic write_first_slot;

  assign write_ctrl = access_valid & access_write & access_word & (access_index == 3'd1);
  assign write_first_slot = access_valid & access_write & access_word & (access_index == 3'd2);

  // Keep the five setting bits on the free-running clock, so ENABLE takes its reset value of 1 without a clock edge.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_first_slot <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= ahb_hwdata[0];
      end
      if (write_first_slot) begin
        ctrl_first_slot <= ahb_hwdata[3:0];
      end
    end
  end

  // A write of CTRL.FLUSH sets the busy flag, and the returning acknowledgement clears it.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      flush_busy <= 1'b0;
    end else begin
      flush_busy <= (write_ctrl & ahb_hwdata[1]) | (flush_busy & ~flush_ack);
    end
  end

  // Read data comes from the registers in the data phase, so a read just after a write sees the new value.
  always_comb begin
    ahb_hrdata = '0;
    if (access_valid & ~access_write) begin
      case (access_index)
        3'd0: ahb_hrdata = ID_VALUE;
        3'd1: ahb_hrdata = {31'd0, ctrl_enable};
        3'd2: ahb_hrdata = {28'd0, ctrl_first_slot};
        3'd3: ahb_hrdata = {14'd0, snapshot_staged, snapshot_slot, 2'd0, flush_busy, vclk_in_reset};
        3'd4: ahb_hrdata = snapshot_replay_count;
        3'd5: ahb_hrdata = snapshot_slot_count;
        default: ahb_hrdata = '0;
      endcase
    end
  end

endmodule
