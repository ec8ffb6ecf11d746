`timescale 1ns/1fs
// ENABLE and RF_SLOT crossing into the refill unit
module swc_crossing_tb;

  localparam real VCLK_PERIOD = 8.4175;
  localparam real HCLK_PERIOD = 10.0;
  localparam real CROSSING_BOUND = 8.0;
  localparam real DELAY_STEP = 0.25;
  localparam real PHASE_STEP = 0.25;
  localparam int VRST_CYCLES = 4;
  localparam int SLOT_WRITE_LEAD = 6;
  localparam int READY_LAST_EDGE = 8;
  localparam int OFFER_STEPS = 6;
  localparam int DROP_EDGES = 8;
  localparam int TAKE_LIMIT = 40;
  localparam int RANDOM_CASES = 2000;

  // Clocks
  logic vclk = 1'b0;
  logic hclk = 1'b0;
  real hclk_low = HCLK_PERIOD / 2.0;

  always #(VCLK_PERIOD / 2.0) vclk = ~vclk;

  // The low phase can be stretched once, to move the next hclk edge against vclk.
  initial
    forever begin
      #(hclk_low);
      hclk = 1'b1;
      hclk_low = HCLK_PERIOD / 2.0;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
    end

  // Registers on hclk and their paths to vclk
  logic       vrst_n;
  logic       hrst_n;
  logic       enable_next;
  logic [3:0] slot_next;
  logic       enable_register;
  logic [3:0] slot_register;
  logic       enable_crossing;
  logic [3:0] slot_crossing;
  real        enable_delay;
  real        slot_delay[4];

  always @(posedge hclk) begin
    enable_register <= enable_next;
    slot_register <= slot_next;
  end

  // Transport delays, so that a change is never swallowed by a later one
  always @(enable_register)
    enable_crossing <= #(enable_delay) enable_register;

  for (genvar index = 0; index < 4; index++) begin : slot_paths
    always @(slot_register[index])
      slot_crossing[index] <= #(slot_delay[index]) slot_register[index];
  end

  // Units under test
  logic            video_enable;
  logic [3:0]      first_slot;
  logic            flush_request;
  logic            flush_done;
  logic            flush_ack;
  logic            rf_valid;
  logic            rf_ready;
  logic [63:0]     rf_data;
  logic            inv_valid;
  logic [3:0]      inv_slot;
  logic            flush_clear;
  logic [3:0]      wr_valid;
  logic [4:0]      wr_row;
  logic [4:0]      wr_group;
  logic [63:0]     wr_data;
  logic [3:0][2:0] wb_free;
  logic [3:0]      wb_empty;
  logic [3:0]      slot;
  logic [9:0]      staged;
  logic [3:0]      written;

  swc_cdc u_cdc (
    .hclk                  (hclk),
    .hrst_n                (hrst_n),
    .vclk                  (vclk),
    .vrst_n                (vrst_n),
    .scan_en               (1'b0),
    .ctrl_enable           (enable_crossing),
    .ctrl_first_slot       (slot_crossing),
    .flush_busy            (1'b0),
    .flush_ack             (flush_ack),
    .vclk_in_reset         (),
    .snapshot_slot         (),
    .snapshot_staged       (),
    .snapshot_replay_count (),
    .snapshot_slot_count   (),
    .video_enable          (video_enable),
    .first_slot            (first_slot),
    .flush_request         (flush_request),
    .flush_done            (flush_done),
    .slot                  (slot),
    .staged                (staged),
    .replay_count          (32'h0),
    .slot_count            (32'h0)
  );

  swc_refill_staging u_refill (
    .vclk          (vclk),
    .rst_n         (vrst_n),
    .scan_en       (1'b0),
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

  // Slices that write every entry at once and return its credit a cycle later
  always @(posedge vclk or negedge vrst_n)
    if (!vrst_n)
      written <= '0;
    else
      written <= wr_valid;

  for (genvar index = 0; index < 4; index++) begin : slices
    assign wb_free[index] = {2'b0, written[index]};
  end
  assign wb_empty = ~(wr_valid | written);

  // DMA and invalidation monitor on vclk
  longint  vedge = 0;
  realtime vclk_rise;
  longint  offer_edge;
  longint  taken_edge;
  int      inv_count;
  logic [3:0] landed;

  always @(posedge vclk) begin
    vedge++;
    vclk_rise = $realtime;
    if (vrst_n === 1'b1 && rf_valid && rf_ready === 1'b1) begin
      taken_edge = vedge;
      rf_valid <= 1'b0;
    end
    if (vrst_n === 1'b1 && inv_valid === 1'b1) begin
      landed = inv_slot;
      inv_count++;
    end
    if (offer_edge > 0 && vedge + 1 == offer_edge)
      rf_valid <= 1'b1;
  end

  // Results
  int error_count = 0;
  int case_count = 0;
  int early_count;
  int drop_count;
  int late_count;
  int split_count;
  int mixed_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // First vclk edge at or after a later time, counted like vedge
  function automatic longint edge_after(realtime moment);
    return vedge + longint'($ceil((moment - vclk_rise) / VCLK_PERIOD));
  endfunction

  // Restart the refill from a vclk reset with RF_SLOT at old_slot and ENABLE 1
  task automatic restart(int old_slot);
    @(posedge vclk);
    #0.5;
    vrst_n = 1'b0;
    rf_valid = 1'b0;
    offer_edge = 0;
    enable_next = 1'b1;
    slot_next = 4'(old_slot);
    repeat (SLOT_WRITE_LEAD) @(posedge hclk);
    repeat (VRST_CYCLES) @(posedge vclk);
    #0.5;
    vrst_n = 1'b1;
    for (int count = 0; count < READY_LAST_EDGE && rf_ready !== 1'b1; count++)
      @(posedge vclk);
    #0.5;
    if (rf_ready !== 1'b1)
      fail($sformatf("rf_ready not high %0d edges after vrst_n with ENABLE 1", READY_LAST_EDGE));
    taken_edge = 0;
    inv_count = 0;
  endtask

  // One case. The CTRL = 0x0 write ends at hclk edge T1, phase ns after a vclk
  // edge, and the RF_SLOT write at T1 + 10 ns. Beat 0 is offered from the
  // offer_step-th vclk edge after T1 until it is taken, with ENABLE set again
  // once the ready has dropped.
  task automatic run_case(int old_slot, int new_slot, real phase, int offer_step, string what);
    realtime edge_time;
    realtime target;
    longint first_edge;
    longint enable_edge;
    longint slot_edges[4];
    int position;
    bit early_bit;
    bit late_bit;

    restart(old_slot);

    // move the next hclk edge to T1
    @(posedge hclk);
    edge_time = $realtime;
    #0.1;
    target = vclk_rise + phase;
    while (target < edge_time + HCLK_PERIOD)
      target += VCLK_PERIOD;
    hclk_low = target - edge_time - HCLK_PERIOD / 2.0;
    enable_next = 1'b0;
    @(posedge hclk);
    if ($realtime - target > 0.001 || target - $realtime > 0.001)
      fail($sformatf("%s: T1 at %0.3f ns, planned %0.3f ns", what, $realtime, target));

    // CTRL = 0x0 ends here, RF_SLOT follows one hclk period later
    first_edge = vedge + 1;
    enable_edge = edge_after(target + enable_delay);
    for (int index = 0; index < 4; index++)
      slot_edges[index] = edge_after(target + HCLK_PERIOD + slot_delay[index]);
    offer_edge = first_edge + offer_step;
    if (offer_step == 0)
      rf_valid = 1'b1;
    #0.1;
    slot_next = 4'(new_slot);

    // give the ready time to drop, then set ENABLE again if beat 0 waits
    while (vedge < first_edge + OFFER_STEPS + DROP_EDGES)
      @(posedge vclk);
    if (taken_edge == 0) begin
      @(posedge hclk);
      #0.1;
      enable_next = 1'b1;
      for (int count = 0; count < TAKE_LIMIT && inv_count == 0; count++)
        @(posedge vclk);
    end
    repeat (3) @(posedge vclk);
    #0.1;
    offer_edge = 0;
    case_count++;

    // judge the slot
    if (taken_edge == 0) begin
      fail($sformatf("%s: beat 0 never taken", what));
      return;
    end
    if (inv_count != 1) begin
      fail($sformatf("%s: %0d invalidations after beat 0", what, inv_count));
      return;
    end
    position = int'(taken_edge - enable_edge);
    early_bit = 0;
    late_bit = 0;
    for (int index = 0; index < 4; index++)
      if (((old_slot ^ new_slot) >> index) & 1) begin
        early_bit |= slot_edges[index] <= taken_edge - 2;
        late_bit |= slot_edges[index] > taken_edge - 2;
      end
    if (position <= 0)
      early_count++;
    else if (position <= DROP_EDGES)
      drop_count++;
    else
      late_count++;
    // Split: one changed bit has passed both stages at the take and another has not.
    if (position > 0 && position <= DROP_EDGES && early_bit && late_bit)
      split_count++;
    if (landed != old_slot && landed != new_slot) begin
      mixed_count++;
      fail($sformatf({"%s: column went into slot %0d, RF_SLOT was %0d and then %0d. Counted from ENABLE's first ",
                      "sample, beat 0 was taken at vclk edge %0d and RF_SLOT bits 0 to 3 first sampled at %0d %0d %0d %0d"},
                     what, landed, old_slot, new_slot, position, slot_edges[0] - enable_edge,
                     slot_edges[1] - enable_edge, slot_edges[2] - enable_edge, slot_edges[3] - enable_edge));
    end
  endtask

  // Every phase and offer edge for one set of delays. The phases start off the
  // grid of the delays, so that no crossing lands exactly on a vclk edge.
  task automatic sweep_phases(int old_slot, int new_slot, string what);
    for (real phase = 0.0371; phase < VCLK_PERIOD; phase += PHASE_STEP)
      for (int offer_step = 0; offer_step < OFFER_STEPS; offer_step++)
        run_case(old_slot, new_slot, phase, offer_step,
                 $sformatf("%s, phase %0.3f ns, beat 0 offered at edge %0d after T1", what, phase, offer_step + 1));
  endtask

  function automatic void clear_counts();
    early_count = 0;
    drop_count = 0;
    late_count = 0;
    split_count = 0;
    mixed_count = 0;
  endfunction

  function automatic string counts_text();
    return $sformatf({"beat 0 taken %0d times before ENABLE's first sample, %0d after it (%0d with the RF_SLOT bits ",
                      "split), %0d after ENABLE was set again, %0d in a mixed slot"},
                     early_count, drop_count, split_count, late_count, mixed_count);
  endfunction

  int total_splits = 0;
  int total_mixed = 0;

  initial begin
    int pairs[2][2];
    pairs = '{'{0, 15}, '{10, 5}};
    vrst_n = 1'b0;
    hrst_n = 1'b0;
    rf_valid = 1'b0;
    rf_data = 64'h0123_4567_89AB_CDEF;
    offer_edge = 0;
    taken_edge = 0;
    inv_count = 0;
    enable_next = 1'b1;
    slot_next = 4'h0;
    enable_register = 1'b1;
    slot_register = 4'h0;
    enable_crossing = 1'b1;
    slot_crossing = 4'h0;
    enable_delay = CROSSING_BOUND;
    foreach (slot_delay[index])
      slot_delay[index] = CROSSING_BOUND;
    repeat (3) @(posedge hclk);
    #1;
    hrst_n = 1'b1;

    // one RF_SLOT bit faster than ENABLE and the others
    foreach (pairs[pair]) begin
      for (int fast = 0; fast < 4; fast++) begin
        clear_counts();
        for (real difference = 0.0; difference <= CROSSING_BOUND + 0.001; difference += DELAY_STEP) begin
          enable_delay = CROSSING_BOUND;
          foreach (slot_delay[index])
            slot_delay[index] = CROSSING_BOUND;
          slot_delay[fast] = CROSSING_BOUND - difference;
          sweep_phases(pairs[pair][0], pairs[pair][1],
                       $sformatf("RF_SLOT %0d to %0d, bit %0d %0.2f ns ahead of ENABLE", pairs[pair][0], pairs[pair][1],
                                 fast, difference));
        end
        total_splits += split_count;
        total_mixed += mixed_count;
        $display("RF_SLOT %0d to %0d, bit %0d ahead of ENABLE by 0 to %0.1f ns: %s", pairs[pair][0], pairs[pair][1],
                 fast, CROSSING_BOUND, counts_text());
      end
    end

    // every path at its own delay
    clear_counts();
    for (int count = 0; count < RANDOM_CASES; count++) begin
      int old_slot;
      int new_slot;
      real phase;
      old_slot = $urandom_range(15);
      new_slot = (old_slot + 1 + $urandom_range(14)) % 16;
      enable_delay = CROSSING_BOUND * $urandom_range(1000) / 1000.0;
      foreach (slot_delay[index])
        slot_delay[index] = CROSSING_BOUND * $urandom_range(1000) / 1000.0;
      phase = VCLK_PERIOD * $urandom_range(999) / 1000.0 + 0.001;
      run_case(old_slot, new_slot, phase, $urandom_range(OFFER_STEPS - 1),
               $sformatf("random case %0d, ENABLE %0.3f ns, bits %0.3f %0.3f %0.3f %0.3f ns", count, enable_delay,
                         slot_delay[0], slot_delay[1], slot_delay[2], slot_delay[3]));
      if ((count + 1) % 500 == 0)
        $display("random delays, %0d cases: %s", count + 1, counts_text());
    end
    total_splits += split_count;
    total_mixed += mixed_count;

    // A sweep without split cases could not see the fault.
    $display("%0d cases, %0d with RF_SLOT bits split at beat 0, %0d in a mixed slot", case_count, total_splits,
             total_mixed);
    if (total_splits == 0)
      fail("no case took beat 0 with the RF_SLOT bits split, so the sweep cannot show a mixed slot");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
