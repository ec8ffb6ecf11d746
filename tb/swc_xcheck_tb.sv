`timescale 1ns/1ps
// Control outputs known after reset
module swc_xcheck_tb;

  localparam real VCLK_PERIOD = 8.4175;
  localparam real HCLK_PERIOD = 10.0;
  localparam int VRST_MIN_CYCLES = 4;
  localparam int HRST_MIN_CYCLES = 2;
  localparam int SETTLE_EDGES = 3;

  logic vclk = 1'b0;
  logic hclk = 1'b0;
  logic vrst_n;
  logic hrst_n;
  logic ms_req_valid;
  logic ms_req_ready;
  logic [6:0] ms_req_y;
  logic [7:0] ms_req_x;
  logic ms_rsp_valid;
  logic [511:0] ms_rsp_data;
  logic rf_valid;
  logic rf_ready;
  logic [63:0] rf_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [9:0] scan_out;

  always #(VCLK_PERIOD / 2.0) vclk = ~vclk;

  initial begin
    #1.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  swc_top dut (
    .vclk          (vclk),
    .vrst_n        (vrst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .ms_req_valid  (ms_req_valid),
    .ms_req_ready  (ms_req_ready),
    .ms_req_y      (ms_req_y),
    .ms_req_x      (ms_req_x),
    .ms_rsp_valid  (ms_rsp_valid),
    .ms_rsp_data   (ms_rsp_data),
    .rf_valid      (rf_valid),
    .rf_ready      (rf_ready),
    .rf_data       (rf_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'b0),
    .scan_out      (scan_out)
  );

  // Count unknown control outputs
  int vclk_edges = 0;
  int hclk_edges = 0;
  int unknown_count = 0;
  bit checking = 0;

  always @(posedge vclk) begin
    vclk_edges++;
    if (checking && $isunknown({ms_req_ready, ms_rsp_valid, rf_ready})) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("unknown at vclk edge %0d: ms_req_ready %b ms_rsp_valid %b rf_ready %b", vclk_edges,
                 ms_req_ready, ms_rsp_valid, rf_ready);
    end
  end

  always @(posedge hclk) begin
    hclk_edges++;
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("unknown at hclk edge %0d: ahb_hreadyout %b ahb_hresp %b", hclk_edges, ahb_hreadyout,
                 ahb_hresp);
    end
  end

  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= addr;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
  endtask

  initial begin
    vrst_n = 1'b0;
    hrst_n = 1'b0;
    ms_req_valid = 1'b0;
    ms_req_y = '0;
    ms_req_x = '0;
    rf_valid = 1'b0;
    rf_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;

    // apply both resets at their minimum lengths
    $display("both resets low from time 0");
    fork
      begin
        repeat (VRST_MIN_CYCLES) @(posedge vclk);
        vrst_n <= 1'b1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge vclk);
        checking = 1;
      end
      begin
        repeat (HRST_MIN_CYCLES) @(posedge hclk);
        hrst_n <= 1'b1;
      end
    join
    $display("resets released, checking from vclk edge %0d", SETTLE_EDGES);

    // refill slots 0 and 1
    repeat (10) @(posedge vclk);
    $display("refill of slots 0 and 1");
    for (int beat = 0; beat < 512; beat++) begin
      rf_valid <= 1'b1;
      rf_data <= {32'(beat * 7919), 32'(beat)};
      @(posedge vclk);
      while (rf_ready !== 1'b1)
        @(posedge vclk);
    end
    rf_valid <= 1'b0;

    // read slot 0, aligned and unaligned
    $display("reads of slot 0");
    repeat (300) @(posedge vclk);
    for (int index = 0; index < 40; index++) begin
      ms_req_valid <= 1'b1;
      ms_req_y <= 7'(3 * index);
      ms_req_x <= 8'(index % 9);
      @(posedge vclk);
      while (ms_req_ready !== 1'b1)
        @(posedge vclk);
    end
    ms_req_valid <= 1'b0;

    // read registers and flush
    $display("register reads and a flush");
    ahb_transfer(1'b0, 12'h000, 32'h0);
    ahb_transfer(1'b0, 12'h00C, 32'h0);
    ahb_transfer(1'b1, 12'h004, 32'h3);
    ahb_transfer(1'b0, 12'h00C, 32'h0);
    repeat (200) @(posedge vclk);

    // reset each domain alone
    $display("vrst_n alone, then hrst_n alone");
    vrst_n = 1'b0;
    repeat (VRST_MIN_CYCLES) @(posedge vclk);
    vrst_n <= 1'b1;
    repeat (50) @(posedge vclk);
    hrst_n = 1'b0;
    repeat (HRST_MIN_CYCLES) @(posedge hclk);
    hrst_n <= 1'b1;
    repeat (50) @(posedge vclk);

    if (unknown_count == 0) begin
      $display("XCHECK PASS: no unknown control output in %0d vclk and %0d hclk edges", vclk_edges,
               hclk_edges);
    end else begin
      $error("%0d unknown control outputs", unknown_count);
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
