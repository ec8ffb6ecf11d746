// Screech-SWC top level

module swc_top (
  input  logic         vclk,
  input  logic         vrst_n,
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         ms_req_valid,
  output logic         ms_req_ready,
  input  logic [6:0]   ms_req_y,
  input  logic [7:0]   ms_req_x,
  output logic         ms_rsp_valid,
  output logic [511:0] ms_rsp_data,
  input  logic         rf_valid,
  output logic         rf_ready,
  input  logic [63:0]  rf_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // vclk reset
  logic video_rst_n;

  swc_reset_sync u_reset_sync (
    .clk       (vclk),
    .rst_n_in  (vrst_n),
    .test_mode (test_mode),
    .rst_n_out (video_rst_n)
  );

  // Register the released reset again for each unit, so that no single net spans the die. The
  // slices register it once more themselves, so every vclk register leaves reset at the same edge.
  logic distributor_rst_n;
  logic refill_rst_n;
  logic join_rst_n;
  logic rotator_rst_n;

  swc_reset_sync #(.STAGES(1)) u_distributor_reset (
    .clk       (vclk),
    .rst_n_in  (video_rst_n),
    .test_mode (test_mode),
    .rst_n_out (distributor_rst_n)
  );

  swc_reset_sync #(.STAGES(1)) u_refill_reset (
    .clk       (vclk),
    .rst_n_in  (video_rst_n),
    .test_mode (test_mode),
    .rst_n_out (refill_rst_n)
  );

  swc_reset_sync #(.STAGES(1)) u_join_reset (
    .clk       (vclk),
    .rst_n_in  (video_rst_n),
    .test_mode (test_mode),
    .rst_n_out (join_rst_n)
  );

  swc_reset_sync #(.STAGES(1)) u_rotator_reset (
    .clk       (vclk),
    .rst_n_in  (video_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rotator_rst_n)
  );

  // Chains 0 and 1 of the top are stitched in layout.
  assign scan_out[1:0] = 2'b00;

  // AHB-Lite registers
  logic        ctrl_enable;
  logic [3:0]  ctrl_first_slot;
  logic        flush_busy;
  logic        flush_ack;
  logic        vclk_in_reset;
  logic [3:0]  snapshot_slot;
  logic [9:0]  snapshot_staged;
  logic [31:0] snapshot_replay_count;
  logic [31:0] snapshot_slot_count;

  swc_ahb_regs u_ahb_regs (
    .hclk                  (hclk),
    .hrst_n                (hrst_n),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .ctrl_enable           (ctrl_enable),
    .ctrl_first_slot       (ctrl_first_slot),
    .flush_busy            (flush_busy),
    .flush_ack             (flush_ack),
    .vclk_in_reset         (vclk_in_reset),
    .snapshot_slot         (snapshot_slot),
    .snapshot_staged       (snapshot_staged),
    .snapshot_replay_count (snapshot_replay_count),
    .snapshot_slot_count   (snapshot_slot_count)
  );

  // crossings between hclk and vclk
  logic        video_enable;
  logic [3:0]  first_slot;
  logic        flush_request;
  logic        flush_done;
  logic [3:0]  slot;
  logic [9:0]  staged;
  logic [31:0] replay_count;
  logic [31:0] slot_count;

  swc_cdc u_cdc (
    .hclk                  (hclk),
    .hrst_n                (hrst_n),
    .vclk                  (vclk),
    .vrst_n                (refill_rst_n),
    .scan_en               (scan_en),
    .ctrl_enable           (ctrl_enable),
    .ctrl_first_slot       (ctrl_first_slot),
    .flush_busy            (flush_busy),
    .flush_ack             (flush_ack),
    .vclk_in_reset         (vclk_in_reset),
    .snapshot_slot         (snapshot_slot),
    .snapshot_staged       (snapshot_staged),
    .snapshot_replay_count (snapshot_replay_count),
    .snapshot_slot_count   (snapshot_slot_count),
    .video_enable          (video_enable),
    .first_slot            (first_slot),
    .flush_request         (flush_request),
    .flush_done            (flush_done),
    .slot                  (slot),
    .staged                (staged),
    .replay_count          (replay_count),
    .slot_count            (slot_count)
  );

  // E0 issue register and replay buffer
  logic [3:0]       slot_req;
  logic             generation;
  logic             accept;
  logic             hold;
  logic             req_valid;
  logic             req_slot;
  logic [3:0][4:0]  req_row;
  logic [7:0]       req_x;
  logic             issue_replay;
  logic             issue_generation;
  logic [1:0]       issue_rotate;

  swc_request_distributor u_distributor (
    .vclk             (vclk),
    .rst_n            (distributor_rst_n),
    .scan_en          (scan_en),
    .enable           (video_enable),
    .ms_req_valid     (ms_req_valid),
    .ms_req_ready     (ms_req_ready),
    .ms_req_y         (ms_req_y),
    .ms_req_x         (ms_req_x),
    .slot_req         (slot_req),
    .generation       (generation),
    .accept           (accept),
    .hold             (hold),
    .req_valid        (req_valid),
    .req_slot         (req_slot),
    .req_row          (req_row),
    .req_x            (req_x),
    .issue_replay     (issue_replay),
    .issue_generation (issue_generation),
    .issue_rotate     (issue_rotate)
  );

  // refill input, staging and drain
  logic             inv_valid;
  logic [3:0]       inv_slot;
  logic             flush_clear;
  logic [3:0]       wr_valid;
  logic [4:0]       wr_row;
  logic [4:0]       wr_group;
  logic [63:0]      wr_data;
  logic [3:0][2:0]  wb_free;
  logic [3:0]       wb_empty;

  swc_refill_staging u_refill (
    .vclk          (vclk),
    .rst_n         (refill_rst_n),
    .scan_en       (scan_en),
    .enable        (video_enable),
    .first_slot    (first_slot),
    .flush_request (flush_request),
    .flush_done    (flush_done),
    .rf_valid      (rf_valid),
    .rf_ready      (rf_ready),
    .rf_data       (rf_data),
    .inv_valid     (inv_valid),
    .inv_slot      (inv_slot),
    .flush_clear   (flush_clear),
    .wr_valid      (wr_valid),
    .wr_row        (wr_row),
    .wr_group      (wr_group),
    .wr_data       (wr_data),
    .wb_free       (wb_free),
    .wb_empty      (wb_empty),
    .slot          (slot),
    .staged        (staged)
  );

  // slices in lane order
  logic [3:0][127:0] rsp_data;
  logic [3:0]        rsp_ok;

  swc_slice u_slice0 (
    .vclk        (vclk),
    .rst_n       (video_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .req_valid   (req_valid),
    .req_slot    (req_slot),
    .req_row     (req_row[0]),
    .req_x       (req_x),
    .inv_valid   (inv_valid),
    .inv_slot    (inv_slot),
    .flush_clear (flush_clear),
    .wr_valid    (wr_valid[0]),
    .wr_row      (wr_row),
    .wr_group    (wr_group),
    .wr_data     (wr_data),
    .rsp_data    (rsp_data[0]),
    .rsp_ok      (rsp_ok[0]),
    .slot_req    (slot_req[0]),
    .wb_free     (wb_free[0]),
    .wb_empty    (wb_empty[0])
  );

  swc_slice u_slice1 (
    .vclk        (vclk),
    .rst_n       (video_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .req_valid   (req_valid),
    .req_slot    (req_slot),
    .req_row     (req_row[1]),
    .req_x       (req_x),
    .inv_valid   (inv_valid),
    .inv_slot    (inv_slot),
    .flush_clear (flush_clear),
    .wr_valid    (wr_valid[1]),
    .wr_row      (wr_row),
    .wr_group    (wr_group),
    .wr_data     (wr_data),
    .rsp_data    (rsp_data[1]),
    .rsp_ok      (rsp_ok[1]),
    .slot_req    (slot_req[1]),
    .wb_free     (wb_free[1]),
    .wb_empty    (wb_empty[1])
  );

  swc_slice u_slice2 (
    .vclk        (vclk),
    .rst_n       (video_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .req_valid   (req_valid),
    .req_slot    (req_slot),
    .req_row     (req_row[2]),
    .req_x       (req_x),
    .inv_valid   (inv_valid),
    .inv_slot    (inv_slot),
    .flush_clear (flush_clear),
    .wr_valid    (wr_valid[2]),
    .wr_row      (wr_row),
    .wr_group    (wr_group),
    .wr_data     (wr_data),
    .rsp_data    (rsp_data[2]),
    .rsp_ok      (rsp_ok[2]),
    .slot_req    (slot_req[2]),
    .wb_free     (wb_free[2]),
    .wb_empty    (wb_empty[2])
  );

  swc_slice u_slice3 (
    .vclk        (vclk),
    .rst_n       (video_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8]),
    .req_valid   (req_valid),
    .req_slot    (req_slot),
    .req_row     (req_row[3]),
    .req_x       (req_x),
    .inv_valid   (inv_valid),
    .inv_slot    (inv_slot),
    .flush_clear (flush_clear),
    .wr_valid    (wr_valid[3]),
    .wr_row      (wr_row),
    .wr_group    (wr_group),
    .wr_data     (wr_data),
    .rsp_data    (rsp_data[3]),
    .rsp_ok      (rsp_ok[3]),
    .slot_req    (slot_req[3]),
    .wb_free     (wb_free[3]),
    .wb_empty    (wb_empty[3])
  );

  // E6 join register and result flags
  logic [3:0][127:0] join_data;
  logic [1:0]        join_rotate;

  swc_join u_join (
    .vclk             (vclk),
    .rst_n            (join_rst_n),
    .scan_en          (scan_en),
    .issue_read       (req_valid),
    .issue_generation (issue_generation),
    .issue_rotate     (issue_rotate),
    .rsp_data         (rsp_data),
    .rsp_ok           (rsp_ok),
    .join_data        (join_data),
    .join_rotate      (join_rotate),
    .accept           (accept),
    .hold             (hold),
    .generation       (generation)
  );

  // E7 response register
  swc_rotator u_rotator (
    .vclk         (vclk),
    .rst_n        (rotator_rst_n),
    .scan_en      (scan_en),
    .join_data    (join_data),
    .rotate       (join_rotate),
    .accept       (accept),
    .ms_rsp_valid (ms_rsp_valid),
    .ms_rsp_data  (ms_rsp_data)
  );

  // event counters for the snapshot
  always_ff @(posedge vclk or negedge distributor_rst_n) begin
    if (!distributor_rst_n) begin
      replay_count <= '0;
      slot_count <= '0;
    end else begin
      if (issue_replay) begin
        replay_count <= replay_count + 1'b1;
      end
      if (req_slot) begin
        slot_count <= slot_count + 1'b1;
      end
    end
  end

endmodule
