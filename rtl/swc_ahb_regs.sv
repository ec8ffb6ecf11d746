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

  // address phase
  logic       access_valid;
  logic       access_write;
  logic       access_word;
  logic [2:0] access_index;
  logic       slot_error;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_word <= 1'b0;
      access_index <= '0;
    end else if (ahb_hready) begin
      access_valid <= ahb_hsel & ahb_htrans[1] & (ahb_haddr[11:5] == '0) & ~slot_error;
      access_write <= ahb_hwrite;
      access_word <= ahb_hsize == 3'b010;
      access_index <= ahb_haddr[4:2];
    end
  end

  // data phase writes
  logic write_ctrl;
  logic write_first_slot;
  logic flush_write;

  assign write_ctrl = access_valid & access_write & access_word & (access_index == 3'd1);
  assign write_first_slot = access_valid & access_write & access_word & (access_index == 3'd2);
  assign flush_write = write_ctrl & ahb_hwdata[1];

  // RF_SLOT guard
  // The ERROR is decided at the address-phase edge, so both response outputs come straight from
  // flops. ENABLE and FLUSH_BUSY are taken as they will read after this edge, which counts a CTRL
  // write whose data phase ends at the same edge.
  logic flush_pending;
  logic slot_address;
  logic enable_next;
  logic busy_next;

  assign slot_address = ahb_hready & ahb_hsel & ahb_htrans[1] & ahb_hwrite & (ahb_hsize == 3'b010)
    & (ahb_haddr[11:5] == '0) & (ahb_haddr[4:2] == 3'd2);
  assign enable_next = write_ctrl ? ahb_hwdata[0] : ctrl_enable;
  assign busy_next = flush_write | flush_pending | (flush_busy & ~flush_ack);
  assign slot_error = slot_address & (enable_next | busy_next);

  // two-cycle ERROR response
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= ~slot_error;
      ahb_hresp <= slot_error | ~ahb_hreadyout;
    end
  end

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

  // Count five cycles from an accepted RF_SLOT write, the time its synchronizer needs to settle
  logic [2:0] slot_hold;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      slot_hold <= '0;
    end else if (write_first_slot) begin
      slot_hold <= 3'd4;
    end else if (slot_hold != '0) begin
      slot_hold <= slot_hold - 3'd1;
    end
  end

  // A write of CTRL.FLUSH sets the busy flag, and the returning acknowledgement clears it.
  // A flush written while the count runs waits in flush_pending and sets the flag once it is 0.
  logic flush_start;

  assign flush_start = (flush_write | flush_pending) & (slot_hold == '0);

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      flush_busy <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      flush_busy <= flush_start | (flush_busy & ~flush_ack);
      flush_pending <= (flush_write | flush_pending) & (slot_hold != '0);
    end
  end

  // The snapshot reads 0 while VRESET reads 1. Its copy is cleared only from the next edge.
  logic [9:0]  read_staged;
  logic [3:0]  read_slot;
  logic [31:0] read_replay_count;
  logic [31:0] read_slot_count;

  assign read_staged = vclk_in_reset ? '0 : snapshot_staged;
  assign read_slot = vclk_in_reset ? '0 : snapshot_slot;
  assign read_replay_count = vclk_in_reset ? '0 : snapshot_replay_count;
  assign read_slot_count = vclk_in_reset ? '0 : snapshot_slot_count;

  // Read data comes from the registers in the data phase, so a read just after a write sees the new value.
  always_comb begin
    ahb_hrdata = '0;
    if (access_valid & ~access_write) begin
      case (access_index)
        3'd0: ahb_hrdata = ID_VALUE;
        3'd1: ahb_hrdata = {31'd0, ctrl_enable};
        3'd2: ahb_hrdata = {28'd0, ctrl_first_slot};
        3'd3: ahb_hrdata = {14'd0, read_staged, read_slot, 2'd0, flush_busy | flush_pending, vclk_in_reset};
        3'd4: ahb_hrdata = read_replay_count;
        3'd5: ahb_hrdata = read_slot_count;
        default: ahb_hrdata = '0;
      endcase
    end
  end

endmodule
