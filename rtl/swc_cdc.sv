// Clock-domain crossings

module swc_cdc (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        vclk,
  input  logic        vrst_n,
  input  logic        scan_en,
  input  logic        ctrl_enable,
  input  logic [3:0]  ctrl_first_slot,
  input  logic        flush_busy,
  output logic        flush_ack,
  output logic        vclk_in_reset,
  output logic [3:0]  snapshot_slot,
  output logic [9:0]  snapshot_staged,
  output logic [31:0] snapshot_replay_count,
  output logic [31:0] snapshot_slot_count,
  output logic        video_enable,
  output logic [3:0]  first_slot,
  output logic        flush_request,
  input  logic        flush_done,
  input  logic [3:0]  slot,
  input  logic [9:0]  staged,
  input  logic [31:0] replay_count,
  input  logic [31:0] slot_count
);

  // static settings into vclk
  swc_sync u_enable_sync (
    .clk   (vclk),
    .rst_n (vrst_n),
    .d     (ctrl_enable),
    .q     (video_enable)
  );

  logic [3:0] first_slot_synced;

  swc_sync #(
    .WIDTH (4)
  ) u_first_slot_sync (
    .clk   (vclk),
    .rst_n (vrst_n),
    .d     (ctrl_first_slot),
    .q     (first_slot_synced)
  );

  // Delay RF_SLOT one edge behind ENABLE. Beat 0 taken at an edge was allowed by an ENABLE sample
  // three edges earlier, so the slot then comes from an RF_SLOT sample of that same edge. RF_SLOT
  // changes at least one hclk period after ENABLE falls, which covers any difference of the two
  // crossing paths within their bound, and no bit can be new while ENABLE was still seen at 1.
  always_ff @(posedge vclk or negedge vrst_n) begin
    if (!vrst_n) begin
      first_slot <= '0;
    end else begin
      first_slot <= first_slot_synced;
    end
  end

  // The request rises only once the last acknowledgement has fallen, so an old one never ends a new flush.
  logic flush_request_level;
  logic flush_ack_seen;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      flush_request_level <= 1'b0;
    end else begin
      flush_request_level <= flush_busy & ~flush_ack_seen;
    end
  end

  assign flush_ack = flush_request_level & flush_ack_seen;

  logic flush_request_seen;

  swc_sync u_flush_request_sync (
    .clk   (vclk),
    .rst_n (vrst_n),
    .d     (flush_request_level),
    .q     (flush_request_seen)
  );

  // flush acknowledge level in vclk, raised when the flush takes effect
  logic flush_ack_level;

  always_ff @(posedge vclk or negedge vrst_n) begin
    if (!vrst_n) begin
      flush_ack_level <= 1'b0;
    end else begin
      flush_ack_level <= flush_request_seen & (flush_ack_level | flush_done);
    end
  end

  assign flush_request = flush_request_seen & ~flush_ack_level;

  swc_sync u_flush_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (flush_ack_level),
    .q     (flush_ack_seen)
  );

  // vclk reset state, set while the synchronized reset is asserted
  logic in_reset;

  always_ff @(posedge vclk or negedge vrst_n) begin
    if (!vrst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  swc_sync u_in_reset_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (in_reset),
    .q     (vclk_in_reset)
  );

  // Wait two edges after the vclk reset, until the acknowledgement's synchronizer shows hclk's level
  logic snapshot_settled;

  always_ff @(posedge vclk or negedge vrst_n) begin
    if (!vrst_n) begin
      snapshot_settled <= 1'b0;
    end else begin
      snapshot_settled <= ~in_reset;
    end
  end

  // Snapshot handshake, vclk side. The holding register is loaded one edge before the request rises.
  logic snapshot_request;
  logic snapshot_loaded;
  logic snapshot_ack_seen;
  logic snapshot_ack;
  logic snapshot_idle;
  logic load_holding;

  assign snapshot_idle = ~snapshot_request & ~snapshot_ack_seen & snapshot_settled;
  assign load_holding = snapshot_idle & ~snapshot_loaded;

  always_ff @(posedge vclk or negedge vrst_n) begin
    if (!vrst_n) begin
      snapshot_request <= 1'b0;
      snapshot_loaded <= 1'b0;
    end else begin
      if (snapshot_request & snapshot_ack_seen) begin
        snapshot_request <= 1'b0;
        snapshot_loaded <= 1'b0;
      end else if (snapshot_idle) begin
        snapshot_request <= snapshot_loaded;
        snapshot_loaded <= 1'b1;
      end
    end
  end

  swc_sync u_snapshot_ack_sync (
    .clk   (vclk),
    .rst_n (vrst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_seen)
  );

  logic        holding_clk;
  logic [3:0]  holding_slot;
  logic [9:0]  holding_staged;
  logic [31:0] holding_replay_count;
  logic [31:0] holding_slot_count;

  swc_clock_gate u_holding_gate (
    .clk         (vclk),
    .enable      (load_holding),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  // No reset here: hclk may be capturing when vrst_n falls, and a load always precedes each request
  always_ff @(posedge holding_clk) begin
    holding_slot <= slot;
    holding_staged <= staged;
    holding_replay_count <= replay_count;
    holding_slot_count <= slot_count;
  end

  // Snapshot handshake, hclk side. The holding register is captured on the first cycle the request is seen.
  logic snapshot_request_seen;
  logic capture;

  swc_sync u_snapshot_request_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_seen)
  );

  // A request raised before hrst_n carries holding registers loaded before it. Once the synchronizer
  // has settled after hrst_n, such a request is acknowledged without a capture, and the next is taken.
  logic [1:0] request_settled;
  logic       snapshot_armed;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      request_settled <= 2'b00;
      snapshot_armed <= 1'b0;
    end else begin
      request_settled <= {request_settled[0], 1'b1};
      if (request_settled[1] & ~snapshot_request_seen) begin
        snapshot_armed <= 1'b1;
      end
    end
  end

  assign capture = snapshot_request_seen & ~snapshot_ack & snapshot_armed;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_seen;
    end
  end

  logic snapshot_clk;

  // Clear the copy while hclk sees the vclk reset, so that no value from before it is read after VRESET falls
  swc_clock_gate u_snapshot_gate (
    .clk         (hclk),
    .enable      (capture | vclk_in_reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      snapshot_slot <= '0;
      snapshot_staged <= '0;
      snapshot_replay_count <= '0;
      snapshot_slot_count <= '0;
    end else if (vclk_in_reset) begin
      snapshot_slot <= '0;
      snapshot_staged <= '0;
      snapshot_replay_count <= '0;
      snapshot_slot_count <= '0;
    end else begin
      snapshot_slot <= holding_slot;
      snapshot_staged <= holding_staged;
      snapshot_replay_count <= holding_replay_count;
      snapshot_slot_count <= holding_slot_count;
    end
  end

endmodule
