`timescale 1ns/1ps
// Search window cache testbench
module swc_tb;
  import swc_model_pkg::*;

  // Specification figures
  localparam logic [31:0] ID_VALUE = 32'h5357_4302;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_RF_SLOT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_REPLAY_COUNT = 12'h010;
  localparam logic [11:0] ADDR_SLOT_COUNT = 12'h014;
  localparam int LATENCY = 8;
  localparam int MB_CYCLES = 485;
  localparam int MIN_READ_CYCLES = 448;
  localparam int REPLAY_DEPTH = 8;
  localparam int SLOT_HOLDOFF = 6;
  localparam int WB_ENTRIES = 12;
  localparam int WB_THRESHOLD = WB_ENTRIES / 2 < 2 ? 2 : WB_ENTRIES / 2;
  localparam int WB_AGE_LIMIT = 32;
  localparam int VRST_MIN_CYCLES = 4;
  // vclk cycles of reads and refill before a reset that falls among the write slots
  localparam int WRITE_BACK_WAIT = 300;
  localparam int HRST_MIN_CYCLES = 2;
  localparam int READY_LOW_EDGES = 3;
  localparam int READY_LAST_EDGE = 8;
  // The specification (section Resets) states the edge at which this design
  // takes the first request and the first beat, inside the window above.
  localparam int FIRST_TAKE_EDGE = 7;
  localparam real HCLK_PERIOD = 10.0;

  // Bench limits
  // A word is taken as written once its column has had the refill-to-valid
  // time and its own beat the rest of a macroblock, which also covers
  // columns that the DMA paused.
  localparam int SETTLE_CYCLES = MB_CYCLES - BEATS;
  // ENABLE passes a 2-flop synchronizer and ready falls within 4 cycles after.
  localparam int DISABLE_EDGES = 8;
  // A snapshot is at most 32 vclk cycles old, and the read itself takes 4.
  localparam int SNAPSHOT_LAG = 36;
  localparam int DEADLOCK_EDGES = 4000;
  // Buffered entries are written soon after the age limit. The slack covers
  // the drain, the slot round trip and the replay round of a waiting read.
  localparam int AGE_SLACK = 16;
  localparam int WRITE_BOUND = WB_AGE_LIMIT + 4 * LATENCY;
  // Long enough for the age rule to empty every write buffer
  localparam int QUIET_CYCLES = 3 * WB_AGE_LIMIT;
  // A held read's slot request stays up, so the slot comes within the holdoff
  // and a spacing gap, ahead of the second reissue. Each reissue can still
  // wait for one gap and one slot.
  localparam int REPLAY_ROUND = 8;
  localparam int HELD_UNALIGNED_BOUND = LATENCY + 2 * (REPLAY_ROUND + 2);
  // Give a beat a few cycles to pass the staging into its slice's write buffer.
  localparam int DRAIN_CYCLES = LATENCY;
  localparam real WATCHDOG_NS = 4.0e6;

  // Clocks
  real vclk_period;
  logic vclk;
  logic hclk;

  initial begin
    vclk_period = 8.4175;
    void'($value$plusargs("period_ns=%f", vclk_period));
    vclk = 1'b0;
    forever #(vclk_period / 2.0) vclk = ~vclk;
  end

  initial begin
    hclk = 1'b0;
    #1.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Design under test
  logic         vrst_n;
  logic         hrst_n;
  logic         ms_req_valid;
  logic         ms_req_ready;
  logic [6:0]   ms_req_y;
  logic [7:0]   ms_req_x;
  logic         ms_rsp_valid;
  logic [511:0] ms_rsp_data;
  logic         rf_valid;
  logic         rf_ready;
  logic [63:0]  rf_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;
  logic         fabric_hready;
  logic         fabric_select;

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
    .ahb_hready    (fabric_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Random numbers, the same sequence in every simulator
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Results
  string test_name;
  bit verbose;
  int error_count;
  longint vedge;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR vclk edge %0d, %0.1f ns: %s", vedge, $realtime, message);
  endfunction

  function automatic void finish_bench();
    $display("FIGURE cycles %0d", vedge);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  swc_window window;

  // Request side state
  typedef struct {
    int     y;
    int     x;
    int     tag;
    longint not_before;
  } planned_t;

  typedef struct {
    int     y;
    int     x;
    int     tag;
    longint accept_edge;
    bit     unaligned;
    bit     settled;
    bit     fixed;
  } request_t;

  typedef enum int {GEN_OFF, GEN_SWEEP, GEN_CONSTANT, GEN_RANDOM} gen_rows_t;
  typedef enum int {SELECT_WORKLOAD, SELECT_SETTLED, SELECT_READABLE} gen_select_t;

  planned_t    request_queue[$];
  request_t    outstanding[$];
  bit          offer_active;
  bit          offer_generated;
  planned_t    offer;
  gen_rows_t   gen_rows;
  gen_select_t gen_select;
  int          gen_row;
  int          gen_rate;
  int          gen_unaligned;
  int          gen_wrap;
  int          gen_bank;
  logic [15:0] gen_slots;
  int          sweep_row;
  int          next_tag;
  bit          expect_no_hold;
  longint      tag_accept[int];
  longint      tag_response[int];
  longint      last_accept_edge;
  bit          last_accept_unaligned;
  longint      last_response_edge;
  bit          last_response_unaligned;
  longint      last_progress_edge;
  int          accepted_count;
  int          response_count;
  int          held_count;
  int          fixed_count;
  int          max_latency;
  int          unaligned_count;
  int          wrapped_count;
  longint      max_refill_to_response;
  bit          last_new_data;
  bit          tag_new_data[int];

  // Refill side state
  bit          dma_run;
  bit          dma_paced;
  longint      mb_origin;
  int          columns_due;
  int          dma_columns_left;
  int          dma_slot;
  int          dma_beat;
  int          dma_stop_at;
  int          dma_pause_rate;
  int          dma_pause_max;
  int          dma_pause_left;
  longint      dma_start_edge;
  bit          dma_offer;
  logic [63:0] dma_offer_data;
  int          mb_slot;
  longint      beat0_edge;
  longint      beats_taken;
  bit          flush_pending;
  longint      beat_edges[BEATS];

  // Write slot monitor
  bit          slot_watch;
  longint      slot_edges[$];

  // Reset and enable monitors
  bit          in_vreset;
  longint      vrelease_edge;
  bit          window_check;
  bit          window_exact;
  longint      enable_rise_edge;
  bit          req_ready_seen;
  bit          rf_ready_seen;
  int          first_req_ready_edge;
  int          first_rf_ready_edge;
  int          ready_windows;
  int          exact_windows;
  int          vreset_count;
  bit          disable_check;
  longint      disable_edge_limit;
  bit          measure_on;
  bit          response_trace[$];
  longint      measure_start_edge;
  bit          ahb_check;

  // Register shadows in hclk
  bit          ctrl_enable;
  logic [3:0]  rf_slot_reg;

  event vclk_done;
  event hclk_done;

  // Request selection
  function automatic bit slots_allowed(int x);
    int groups;
    groups = (x & 7) != 0 ? 3 : 2;
    for (int part = 0; part < groups; part++) begin
      int slot;
      slot = (((x >> 3) + part) % GROUPS) >> 1;
      if (!gen_slots[slot])
        return 0;
      if (gen_select == SELECT_WORKLOAD && (slot == mb_slot || slot == dma_slot))
        return 0;
    end
    return 1;
  endfunction

  function automatic bit request_allowed(int y, int x, longint at_edge);
    if (!slots_allowed(x))
      return 0;
    case (gen_select)
      SELECT_SETTLED:
        return !flush_pending && window.request_settled(y, x, at_edge, SETTLE_CYCLES);
      default:
        return window.request_readable(y, x);
    endcase
  endfunction

  function automatic void generate_request();
    int choices[$];
    for (int slot = 0; slot < SLOTS; slot++)
      if (gen_slots[slot])
        choices.push_back(slot);
    if (choices.size() == 0)
      return;
    for (int attempt = 0; attempt < 16; attempt++) begin
      int y;
      int x;
      int offset;
      case (gen_rows)
        GEN_SWEEP: y = sweep_row;
        GEN_CONSTANT: y = gen_row;
        default: y = random_below(ROWS);
      endcase
      if (chance(gen_unaligned)) begin
        // offsets 1 to 7 start in an even group, 9 to 15 in an odd one
        if (gen_bank >= 0) begin
          offset = 8 * gen_bank + 1 + random_below(7);
        end else begin
          offset = 1 + random_below(14);
          if (offset >= 8)
            offset++;
        end
      end else begin
        offset = 8 * random_below(2);
      end
      x = 16 * choices[random_below(choices.size())] + offset;
      if (gen_wrap > 0 && chance(gen_wrap)) begin
        if (gen_rows == GEN_RANDOM)
          y = ROWS - 3 + random_below(3);
        x = 256 - 15 + random_below(15);
      end
      if (request_allowed(y, x, vedge + 1)) begin
        offer.y = y;
        offer.x = x;
        offer.tag = 0;
        offer.not_before = 0;
        offer_active = 1;
        offer_generated = 1;
        if (gen_rows == GEN_SWEEP)
          sweep_row = (sweep_row + 1) % ROWS;
        return;
      end
    end
  endfunction

  function automatic int queue_request(int y, int x, longint not_before = 0);
    planned_t planned;
    next_tag++;
    planned.y = y % ROWS;
    planned.x = x % 256;
    planned.tag = next_tag;
    planned.not_before = not_before;
    request_queue.push_back(planned);
    return next_tag;
  endfunction

  // Reset of the vclk side seen at an edge
  function automatic void enter_vreset();
    if (dma_beat != 0)
      window.abandon_column(dma_slot);
    window.prune_edge = vedge;
    window.clear_all(vedge);
    outstanding.delete();
    if (offer_generated)
      offer_active = 0;
    dma_beat = 0;
    dma_slot = rf_slot_reg;
    dma_offer = 0;
    last_accept_unaligned = 0;
    last_response_unaligned = 0;
    vreset_count++;
  endfunction

  function automatic void record_accept();
    request_t request;
    request.y = offer.y;
    request.x = offer.x;
    request.tag = offer.tag;
    request.accept_edge = vedge;
    request.unaligned = (offer.x & 7) != 0;
    request.settled = !flush_pending && window.request_settled(offer.y, offer.x, vedge, SETTLE_CYCLES);
    // An older read can still be held, and take this one into its round,
    // unless it is fixed or its words were settled before its last issue.
    request.fixed = request.settled;
    foreach (outstanding[index])
      if (!outstanding[index].fixed &&
          (flush_pending || !window.request_settled(outstanding[index].y, outstanding[index].x,
                                                    vedge - 2 * LATENCY, SETTLE_CYCLES)))
        request.fixed = 0;
    outstanding.push_back(request);
    if (verbose)
      $display("accept %0d: y %0d x %0d%s%s", vedge, request.y, request.x, request.settled ? " settled" : "",
               request.fixed ? " fixed" : "");
    if (offer.tag != 0)
      tag_accept[offer.tag] = vedge;
    if (request.unaligned)
      unaligned_count++;
    if (offer.y > ROWS - 4 || offer.x > 256 - 16)
      wrapped_count++;
    accepted_count++;
    last_accept_edge = vedge;
    last_accept_unaligned = request.unaligned;
    last_progress_edge = vedge;
    offer_active = 0;
  endfunction

  function automatic void record_response();
    request_t request;
    string errors;
    int latency;
    if (outstanding.size() == 0) begin
      fail("ms_rsp_valid with no request outstanding");
      return;
    end
    request = outstanding.pop_front();
    latency = int'(vedge - request.accept_edge);
    errors = window.check_response(request.y, request.x, ms_rsp_data, request.accept_edge);
    if (errors != "")
      fail($sformatf("data of request y %0d x %0d accepted at edge %0d, latency %0d:%s",
                     request.y, request.x, request.accept_edge, latency, errors));
    if (verbose)
      $display("response %0d: y %0d x %0d accepted %0d latency %0d", vedge, request.y, request.x,
               request.accept_edge, latency);
    if (latency < LATENCY)
      fail($sformatf("latency %0d of request y %0d x %0d is below %0d", latency, request.y,
                     request.x, LATENCY));
    if ((request.fixed || expect_no_hold) && latency != LATENCY)
      fail($sformatf("latency %0d of request y %0d x %0d accepted at edge %0d, expected %0d (%s)",
                     latency, request.y, request.x, request.accept_edge, LATENCY,
                     request.fixed ? "settled words" : "no held read expected"));
    if (request.fixed)
      fixed_count++;
    if (latency > LATENCY)
      held_count++;
    last_new_data = window.max_data_edge > request.accept_edge;
    if (last_new_data && vedge - window.max_data_edge > max_refill_to_response)
      max_refill_to_response = vedge - window.max_data_edge;
    if (latency > max_latency)
      max_latency = latency;
    if (last_response_unaligned && last_response_edge == vedge - 1)
      fail("response in the cycle after the response of an unaligned read");
    if (request.tag != 0) begin
      tag_response[request.tag] = vedge;
      tag_new_data[request.tag] = window.max_data_edge >= beat0_edge;
    end
    last_response_edge = vedge;
    last_response_unaligned = request.unaligned;
    last_progress_edge = vedge;
    response_count++;
  endfunction

  function automatic void record_beat();
    if (dma_beat == 0) begin
      window.column_start(dma_slot, vedge);
      beat0_edge = vedge;
    end
    beat_edges[dma_beat] = vedge;
    beats_taken++;
    if (verbose && (dma_beat % 32 == 0 || dma_beat == BEATS - 1))
      $display("beat %0d: slot %0d beat %0d", vedge, dma_slot, dma_beat);
    if (!window.beat(dma_slot, dma_beat, rf_data, vedge))
      fail($sformatf("bench: beat %0d of slot %0d has no pending word", dma_beat, dma_slot));
    dma_offer = 0;
    dma_beat++;
    if (dma_beat == BEATS) begin
      dma_beat = 0;
      dma_slot = (dma_slot + 1) % SLOTS;
    end
  endfunction

  // Monitors and drivers on vclk
  always @(posedge vclk) begin
    vedge++;

    // track vclk reset and the ready window
    if (vrst_n !== 1'b1) begin
      if (!in_vreset)
        enter_vreset();
      in_vreset = 1;

      // Judge nothing in the first four edges after power-up, because a netlist that starts from
      // random state sees no falling edge of a reset net that already starts low, and its reset
      // registers then clear on the clock instead.
      if (vedge > 4 && (ms_req_ready !== 1'b0 || rf_ready !== 1'b0))
        fail("ms_req_ready or rf_ready not low while vrst_n is low");
      if (vedge > 4 && ms_rsp_valid !== 1'b0)
        fail("ms_rsp_valid not low while vrst_n is low");
    end else if (in_vreset) begin
      in_vreset = 0;
      vrelease_edge = vedge;
      window_check = ctrl_enable;
      window_exact = ctrl_enable && vedge - enable_rise_edge > DISABLE_EDGES;
      req_ready_seen = 0;
      rf_ready_seen = 0;
      first_req_ready_edge = 0;
      first_rf_ready_edge = 0;
    end
    if (!in_vreset && window_check) begin
      int edge_number;
      edge_number = int'(vedge - vrelease_edge) + 1;
      if (edge_number <= READY_LOW_EDGES && (ms_req_ready !== 1'b0 || rf_ready !== 1'b0))
        fail($sformatf("ready high at edge %0d after vrst_n release", edge_number));
      if (ms_req_ready === 1'b1 && !req_ready_seen) begin
        req_ready_seen = 1;
        first_req_ready_edge = edge_number;
      end
      if (rf_ready === 1'b1 && !rf_ready_seen) begin
        rf_ready_seen = 1;
        first_rf_ready_edge = edge_number;
      end
      if (edge_number == READY_LAST_EDGE) begin
        if (!req_ready_seen || !rf_ready_seen)
          fail($sformatf("ms_req_ready %0s, rf_ready %0s by edge %0d after vrst_n release",
                         req_ready_seen ? "seen" : "never high", rf_ready_seen ? "seen" : "never high",
                         READY_LAST_EDGE));
        if (window_exact && first_req_ready_edge != FIRST_TAKE_EDGE)
          fail($sformatf("first request taken at edge %0d after vrst_n release, expected %0d", first_req_ready_edge,
                         FIRST_TAKE_EDGE));
        // A flush still pending at the release holds rf_ready low until it is done.
        if (window_exact && !flush_pending && first_rf_ready_edge != FIRST_TAKE_EDGE)
          fail($sformatf("first beat taken at edge %0d after vrst_n release, expected %0d", first_rf_ready_edge,
                         FIRST_TAKE_EDGE));
        window_check = 0;
        ready_windows++;
        exact_windows += window_exact;
      end
    end

    // check control outputs for unknowns
    if (!in_vreset && vedge > 4 && $isunknown({ms_req_ready, ms_rsp_valid, rf_ready}))
      fail("unknown value on ms_req_ready, ms_rsp_valid or rf_ready");

    // check spacing after an unaligned accept
    if (last_accept_unaligned && last_accept_edge == vedge - 1 && ms_req_ready === 1'b1)
      fail("ms_req_ready high in the cycle after an unaligned request was accepted");

    // Record the beat first, because a beat 0 taken at this edge bounds a
    // request taken at the same edge.
    if (!in_vreset && rf_valid && rf_ready === 1'b1)
      record_beat();
    if (!in_vreset && ms_req_valid && ms_req_ready === 1'b1)
      record_accept();
    if (!in_vreset && ms_rsp_valid === 1'b1)
      record_response();
    window.prune_edge = outstanding.size() > 0 ? outstanding[0].accept_edge : vedge;

    // With only aligned, settled reads offered, ready is low for a write slot alone.
    if (slot_watch && !in_vreset && ms_req_ready === 1'b0)
      slot_edges.push_back(vedge);

    if (disable_check && vedge >= disable_edge_limit && (ms_req_ready === 1'b1 || rf_ready === 1'b1))
      fail("ms_req_ready or rf_ready high while CTRL.ENABLE is 0");

    if (measure_on)
      response_trace.push_back(ms_rsp_valid === 1'b1);

    if (outstanding.size() > 0 && vedge - last_progress_edge > DEADLOCK_EDGES) begin
      fail($sformatf("no response for %0d cycles with %0d requests outstanding", DEADLOCK_EDGES,
                     outstanding.size()));
      finish_bench();
    end
    if (outstanding.size() == 0)
      last_progress_edge = vedge;

    // pace columns by macroblock
    if (dma_paced && vedge + 1 >= mb_origin && (vedge + 1 - mb_origin) % MB_CYCLES == 0) begin
      columns_due++;
      mb_slot = dma_slot;
    end

    // offer the next request
    if (in_vreset) begin
      if (offer_generated)
        offer_active = 0;
    end else if (!offer_active || offer_generated && !request_allowed(offer.y, offer.x, vedge + 1)) begin
      offer_active = 0;
      if (request_queue.size() > 0 && request_queue[0].not_before <= vedge + 1) begin
        offer = request_queue.pop_front();
        offer_active = 1;
        offer_generated = 0;
      end else if (gen_rows != GEN_OFF && chance(gen_rate)) begin
        generate_request();
      end
    end
    ms_req_valid <= offer_active && !in_vreset;
    ms_req_y <= 7'(offer.y);
    ms_req_x <= 8'(offer.x);

    // offer the next refill beat
    if (in_vreset || flush_pending && !ctrl_enable) begin
      dma_offer = 0;
    end else if (!dma_offer && dma_run) begin
      bit ready_to_offer;
      ready_to_offer = 0;
      if (dma_beat == 0)
        ready_to_offer = !flush_pending && dma_columns_left != 0 && vedge + 1 >= dma_start_edge &&
                         (!dma_paced || columns_due > 0);
      else
        ready_to_offer = dma_beat != dma_stop_at;
      if (ready_to_offer && dma_pause_left > 0) begin
        dma_pause_left--;
        ready_to_offer = 0;
      end else if (ready_to_offer && dma_pause_rate > 0 && chance(dma_pause_rate)) begin
        dma_pause_left = random_below(dma_pause_max);
        ready_to_offer = 0;
      end
      if (ready_to_offer) begin
        dma_offer = 1;
        dma_offer_data[63:32] = random_word();
        dma_offer_data[31:0] = random_word();
        if (dma_beat == 0) begin
          if (dma_paced)
            columns_due--;
          if (dma_columns_left > 0)
            dma_columns_left--;
        end
      end
    end
    rf_valid <= dma_offer;
    rf_data <= dma_offer_data;

    -> vclk_done;
  end

  // Bus fabric
  // The slave in its data phase returns the ready that every slave sees.
  // ahb_hready stands for the ready of the other slaves.
  assign fabric_hready = fabric_select ? ahb_hreadyout : ahb_hready;

  always @(posedge hclk or negedge hrst_n)
    if (!hrst_n)
      fabric_select <= 1'b0;
    else if (fabric_hready)
      fabric_select <= ahb_hsel;

  // Slave response model
  // FLUSH_BUSY cannot fall before the request has passed two vclk stages and
  // the acknowledgement two hclk stages, so it is taken as certain for the
  // address phases of the two edges after the request is released.
  localparam int BUSY_CERTAIN_EDGES = 2;
  localparam int SLOT_HOLD_CYCLES = 5;
  localparam int AHB_WAIT_LIMIT = 8;

  typedef enum int {BUSY_CLEAR, BUSY_SET, BUSY_UNKNOWN} busy_state_t;

  longint      hclk_edge = 0;
  bit          bus_ready;
  bit          bus_select;
  logic        bus_response;
  logic [31:0] bus_read_data;
  bit          phase_active = 0;
  bit          phase_write;
  logic [11:0] phase_addr;
  logic [2:0]  phase_size;
  longint      phase_edge;
  bit          phase_refused;
  bit          phase_undecided;
  busy_state_t phase_busy;
  int          error_cycle = 0;
  busy_state_t busy_state = BUSY_CLEAR;
  longint      busy_until = 0;
  bit          busy_held_by_vreset = 0;
  longint      slot_write_edge = -100;
  longint      flush_write_edge = -100;
  longint      flush_release_edge = -100;
  event        ahb_error_start;
  event        ahb_slot_written;
  event        ahb_flush_written;

  function automatic bit slot_word_write(bit write, logic [11:0] addr, logic [2:0] size);
    return write && size == 3'b010 && addr[11:5] == 0 && addr[4:2] == ADDR_RF_SLOT[4:2];
  endfunction

  function automatic string phase_text();
    string kind;
    if (!phase_active)
      return "no transfer in its data phase";
    if (phase_write)
      kind = "write";
    else
      kind = "read";
    return $sformatf("%s of 0x%03h size %0d sampled at hclk edge %0d", kind, phase_addr, phase_size, phase_edge);
  endfunction

  function automatic string response_name(logic response);
    if (response === 1'b1)
      return "ERROR";
    return "OKAY";
  endfunction

  // Apply a write or check a read at the edge that ends its data phase
  function automatic void finish_transfer(output bit slot_written, output bit flush_written);
    logic [31:0] expected;
    bit checked;
    slot_written = 0;
    flush_written = 0;
    if (phase_addr[11:5] != 0)
      return;
    if (phase_write) begin
      if (phase_size != 3'b010)
        return;
      if (phase_addr[4:2] == ADDR_CTRL[4:2]) begin
        if (ahb_hwdata[0] && !ctrl_enable)
          enable_rise_edge = vedge;
        ctrl_enable = ahb_hwdata[0];
        if (ahb_hwdata[1]) begin
          flush_written = 1;
          if (busy_state == BUSY_CLEAR) begin
            flush_write_edge = hclk_edge;
            flush_release_edge = hclk_edge - slot_write_edge < SLOT_HOLD_CYCLES ? slot_write_edge + SLOT_HOLD_CYCLES :
                                                                                 hclk_edge;
            busy_until = flush_release_edge + BUSY_CERTAIN_EDGES;
          end else if (busy_until < hclk_edge) begin
            busy_until = hclk_edge;
          end
          busy_state = BUSY_SET;
        end
      end
      if (phase_addr[4:2] == ADDR_RF_SLOT[4:2]) begin
        rf_slot_reg = ahb_hwdata[3:0];
        slot_write_edge = hclk_edge;
        slot_written = 1;
        if (phase_busy == BUSY_UNKNOWN)
          busy_state = BUSY_CLEAR;
      end
      return;
    end

    // reads
    checked = 1;
    case (phase_addr[4:2])
      ADDR_ID[4:2]: expected = ID_VALUE;
      ADDR_CTRL[4:2]: expected = {31'b0, ctrl_enable};
      ADDR_RF_SLOT[4:2]: expected = {28'b0, rf_slot_reg};
      default: checked = 0;
    endcase
    if (checked && ahb_hrdata !== expected)
      fail($sformatf("read of 0x%03h sampled at hclk edge %0d gave 0x%08h, expected 0x%08h", phase_addr, phase_edge,
                     ahb_hrdata, expected));
    if (phase_addr[4:2] == ADDR_STATUS[4:2]) begin
      if (phase_busy == BUSY_SET && ahb_hrdata[1] !== 1'b1)
        fail($sformatf("STATUS read at hclk edge %0d shows FLUSH_BUSY 0 while a flush is pending", phase_edge));
      if (phase_busy == BUSY_CLEAR && ahb_hrdata[1] !== 1'b0)
        fail($sformatf("STATUS read at hclk edge %0d shows FLUSH_BUSY 1 with no flush requested", phase_edge));
      if (ahb_hrdata[1] === 1'b0)
        busy_state = BUSY_CLEAR;
      else if (busy_state == BUSY_CLEAR)
        busy_state = BUSY_UNKNOWN;
    end
  endfunction

  // Check the response of the cycle that ends at this edge and predict the next
  function automatic void model_slave(output bit error_started, output bit slot_written, output bit flush_written);
    bit want_ready;
    bit want_error;
    error_started = 0;
    slot_written = 0;
    flush_written = 0;

    // hrst_n ends any response at once
    if (hrst_n !== 1'b1) begin
      if (ahb_check && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("hclk edge %0d: ahb_hreadyout %b ahb_hresp %b while hrst_n is low", hclk_edge, ahb_hreadyout,
                       ahb_hresp));
      if (!ctrl_enable)
        enable_rise_edge = vedge;
      ctrl_enable = 1;
      rf_slot_reg = 0;
      phase_active = 0;
      error_cycle = 0;
      busy_state = BUSY_CLEAR;
      busy_held_by_vreset = 0;
      slot_write_edge = -100;
      return;
    end

    // An RF_SLOT write that met an unknown FLUSH_BUSY takes the outcome it shows.
    if (phase_active && phase_undecided) begin
      phase_undecided = 0;
      phase_refused = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
      error_cycle = phase_refused;
      if (verbose)
        $display("hclk edge %0d: RF_SLOT write with FLUSH_BUSY unknown, response %0s", hclk_edge,
                 response_name(phase_refused));
    end

    // compare the response
    want_ready = error_cycle != 1;
    want_error = error_cycle != 0;
    if (ahb_check && (ahb_hreadyout !== want_ready || ahb_hresp !== want_error))
      fail($sformatf("hclk edge %0d: ahb_hreadyout %b ahb_hresp %b, expected %b %b (%s)", hclk_edge, ahb_hreadyout,
                     ahb_hresp, want_ready, want_error, phase_text()));

    // follow FLUSH_BUSY
    // A flush whose request has not yet reached vclk waits while vrst_n is low.
    if (busy_state == BUSY_SET && vrst_n !== 1'b1 && hclk_edge <= flush_release_edge + 1)
      busy_held_by_vreset = 1;
    if (busy_held_by_vreset) begin
      if (vrst_n !== 1'b1)
        busy_until = hclk_edge + BUSY_CERTAIN_EDGES;
      else
        busy_held_by_vreset = 0;
    end
    if (busy_state == BUSY_SET && hclk_edge > busy_until)
      busy_state = BUSY_UNKNOWN;

    // end the data phase
    // After a reported mismatch the model follows the response that the slave gave.
    if (phase_active) begin
      if (fabric_hready === 1'b1) begin
        if (ahb_hresp !== 1'b1)
          finish_transfer(slot_written, flush_written);
        phase_active = 0;
        error_cycle = 0;
      end else if (error_cycle == 1) begin
        error_cycle = 2;
      end
    end

    // take an address phase
    if (fabric_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1) begin
      phase_active = 1;
      phase_write = ahb_hwrite;
      phase_addr = ahb_haddr;
      phase_size = ahb_hsize;
      phase_edge = hclk_edge;
      phase_busy = busy_state;
      phase_refused = 0;
      phase_undecided = 0;
      if (slot_word_write(ahb_hwrite, ahb_haddr, ahb_hsize)) begin
        if (ctrl_enable || busy_state == BUSY_SET)
          phase_refused = 1;
        else if (busy_state == BUSY_UNKNOWN)
          phase_undecided = 1;
      end
      error_cycle = phase_refused;
      error_started = phase_refused;
    end
  endfunction

  // Monitors on hclk
  always @(posedge hclk) begin
    bit error_started;
    bit slot_written;
    bit flush_written;
    hclk_edge++;
    bus_ready = fabric_hready === 1'b1;
    bus_select = fabric_select === 1'b1;
    bus_response = ahb_hresp;
    bus_read_data = ahb_hrdata;
    model_slave(error_started, slot_written, flush_written);
    if (error_started)
      -> ahb_error_start;
    if (slot_written)
      -> ahb_slot_written;
    if (flush_written)
      -> ahb_flush_written;
    -> hclk_done;
  end

  // AHB-Lite master
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          sel;
    bit          ready;
  } ahb_transfer_t;

  bit ahb_busy;
  logic ahb_responses[$];
  int ahb_waits[$];
  longint ahb_edges[$];

  function automatic ahb_transfer_t ahb_op(bit write, logic [11:0] addr, logic [31:0] data = 0,
                                           logic [2:0] size = 3'b010);
    ahb_transfer_t transfer;
    transfer.write = write;
    transfer.addr = addr;
    transfer.data = data;
    transfer.size = size;
    transfer.trans = 2'b10;
    transfer.sel = 1;
    transfer.ready = 1;
    return transfer;
  endfunction

  task automatic ahb_address(input ahb_transfer_t transfer);
    ahb_hsel <= transfer.sel;
    ahb_haddr <= transfer.addr;
    ahb_htrans <= transfer.trans;
    ahb_hwrite <= transfer.write;
    ahb_hsize <= transfer.size;
    ahb_hready <= transfer.ready;
  endtask

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hready <= 1'b1;
  endtask

  // Run transfers back to back. Both phases wait while this slave holds
  // ahb_hreadyout low. A transfer with ready 0 stands for one cycle in which
  // another slave holds ahb_hready low, and is not taken. this_cycle starts
  // the first address phase in the current hclk cycle instead of the next one.
  // For each transfer the run keeps the read data, the response, the wait
  // cycles and the edge that took its address phase.
  task automatic ahb_run(input ahb_transfer_t transfers[$], output logic [31:0] read_data[$],
                         input bit this_cycle = 0);
    int count;
    int next;
    int current;
    int waits;
    count = transfers.size();
    read_data.delete();
    while (ahb_busy)
      @(hclk_done);
    ahb_busy = 1;
    ahb_responses.delete();
    ahb_waits.delete();
    ahb_edges.delete();
    if (!this_cycle)
      @(hclk_done);
    ahb_address(transfers[0]);
    next = 0;
    current = -1;
    waits = 0;
    while (next < count || current >= 0) begin
      @(hclk_done);

      // hold both phases through a wait state of this slave
      if (!bus_ready && bus_select) begin
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("ahb_hreadyout low for %0d cycles in a data phase", waits));
          finish_bench();
        end
        continue;
      end

      // end the data phase
      if (current >= 0) begin
        read_data.push_back(bus_read_data);
        ahb_responses.push_back(bus_response);
        ahb_waits.push_back(waits);
      end
      waits = 0;
      current = -1;

      // start the next data phase and present the next address
      if (next < count) begin
        ahb_edges.push_back(hclk_edge);
        ahb_hwdata <= transfers[next].write ? transfers[next].data : 32'h0;
        current = next;
        next++;
        if (next < count)
          ahb_address(transfers[next]);
        else
          ahb_idle();
      end
    end
    ahb_busy = 0;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'b010);
    ahb_transfer_t transfers[$];
    logic [31:0] read_data[$];
    transfers.push_back(ahb_op(1, addr, data, size));
    ahb_run(transfers, read_data);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_transfer_t transfers[$];
    logic [31:0] read_data[$];
    transfers.push_back(ahb_op(0, addr));
    ahb_run(transfers, read_data);
    data = read_data[0];
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string what,
                             logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data,
                     expected, mask));
  endtask

  // Waits
  task automatic wait_vclk(int cycles);
    repeat (cycles) @(vclk_done);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(hclk_done);
  endtask

  task automatic wait_until_edge(longint target);
    while (vedge < target)
      @(vclk_done);
  endtask

  task automatic wait_requests_done(int limit = 20000);
    int waited;
    waited = 0;
    while ((request_queue.size() > 0 || offer_active && !offer_generated || outstanding.size() > 0) &&
           waited < limit) begin
      @(vclk_done);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("requests not done after %0d cycles (%0d queued, %0d outstanding)", limit,
                     request_queue.size(), outstanding.size()));
  endtask

  task automatic wait_dma_done(int limit = 30000);
    int waited;
    waited = 0;
    while ((dma_columns_left != 0 || dma_beat != 0 || dma_offer) && waited < limit) begin
      @(vclk_done);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("refill not done after %0d cycles (slot %0d beat %0d)", limit, dma_slot, dma_beat));
  endtask

  task automatic wait_beat(int beat, int limit = 5000);
    int waited;
    waited = 0;
    while (dma_beat != beat && waited < limit) begin
      @(vclk_done);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("refill did not reach beat %0d", beat));
  endtask

  task automatic wait_tag(int tag, int limit);
    int waited;
    waited = 0;
    while (!tag_response.exists(tag) && waited < limit) begin
      @(vclk_done);
      waited++;
    end
  endtask

  // Traffic set-up
  task automatic generator_off();
    gen_rows = GEN_OFF;
    if (offer_generated)
      offer_active = 0;
  endtask

  task automatic generator(gen_rows_t rows, gen_select_t select, int rate, int unaligned = 0,
                           int row = 0, int wrap = 0, logic [15:0] slots = 16'hFFFF, int bank = -1);
    gen_bank = bank;
    gen_rows = rows;
    gen_select = select;
    gen_rate = rate;
    gen_unaligned = unaligned;
    gen_row = row;
    gen_wrap = wrap;
    gen_slots = slots;
  endtask

  task automatic refill(int columns, bit paced = 0, int stop_at = -1, int pause_rate = 0,
                        int pause_max = 1);
    dma_columns_left = columns;
    dma_paced = paced;
    dma_stop_at = stop_at;
    dma_pause_rate = pause_rate;
    dma_pause_max = pause_max;
    dma_pause_left = 0;
    dma_start_edge = 0;
    if (paced) begin
      mb_origin = vedge + 2;
      columns_due = 0;
    end
    dma_run = 1;
  endtask

  task automatic fill_window();
    $display("[%s] filling the window, 16 columns from slot %0d", test_name, dma_slot);
    refill(SLOTS);
    wait_dma_done();
    wait_vclk(SETTLE_CYCLES);
  endtask

  // Resets
  task automatic pulse_vrst(int cycles = VRST_MIN_CYCLES);
    realtime start;
    vrst_n = 1'b0;
    start = $realtime;
    repeat (cycles) @(vclk_done);
    if ($realtime - start < cycles * vclk_period - 0.001)
      @(vclk_done);
    vrst_n <= 1'b1;
  endtask

  // Returns at the hclk edge that releases hrst_n
  task automatic pulse_hrst(int cycles = HRST_MIN_CYCLES);
    realtime start;
    hrst_n = 1'b0;
    start = $realtime;
    repeat (cycles) @(hclk_done);
    if ($realtime - start < cycles * HCLK_PERIOD - 0.001)
      @(hclk_done);
    hrst_n <= 1'b1;
  endtask

  task automatic start_up();
    $display("[%s] applying both resets at their minimum lengths", test_name);
    fork
      begin
        repeat (VRST_MIN_CYCLES) @(vclk_done);
        vrst_n <= 1'b1;
      end
      begin
        repeat (HRST_MIN_CYCLES) @(hclk_done);
        hrst_n <= 1'b1;
      end
    join
    wait_vclk(12);
  endtask

  // Registers
  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
    if (status[31:18] != 0 || status[3:2] != 0)
      fail($sformatf("STATUS reserved bits set: 0x%08h", status));
    if (status[17:8] > 512)
      fail($sformatf("STATUS.STAGED %0d above 512", status[17:8]));
  endtask

  task automatic read_counters(output logic [31:0] replays, output logic [31:0] slots);
    ahb_read(ADDR_REPLAY_COUNT, replays);
    ahb_read(ADDR_SLOT_COUNT, slots);
  endtask

  // Read until two reads agree, for values that are quiet in vclk
  task automatic read_stable(logic [11:0] addr, output logic [31:0] data);
    logic [31:0] previous;
    ahb_read(addr, previous);
    for (int attempt = 0; attempt < 20; attempt++) begin
      wait_hclk(8);
      ahb_read(addr, data);
      if (data == previous)
        return;
      previous = data;
    end
    fail($sformatf("register 0x%03h does not settle", addr));
  endtask

  task automatic set_enable(bit enable);
    ahb_write(ADDR_CTRL, {31'b0, enable});
    if (!enable) begin
      disable_edge_limit = vedge + DISABLE_EDGES;
      disable_check = 1;
    end else begin
      disable_check = 0;
    end
  endtask

  // Change RF_SLOT the way the specification allows, with ENABLE at 0
  task automatic set_rf_slot(int slot);
    bit was_enabled;
    was_enabled = ctrl_enable;
    if (was_enabled)
      set_enable(0);
    ahb_write(ADDR_RF_SLOT, slot);
    wait_hclk(6);
    if (was_enabled)
      set_enable(1);
  endtask

  // Write CTRL.FLUSH and read STATUS in the very next transfer
  task automatic start_flush();
    ahb_transfer_t transfers[$];
    logic [31:0] read_data[$];
    flush_pending = 1;
    transfers.push_back(ahb_op(1, ADDR_CTRL, {30'b0, 1'b1, ctrl_enable}));
    transfers.push_back(ahb_op(0, ADDR_STATUS));
    ahb_run(transfers, read_data);
    if (read_data[1][1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h right after the CTRL.FLUSH write shows FLUSH_BUSY 0", read_data[1]));
  endtask

  function automatic void flush_done();
    if (dma_beat != 0) begin
      if (ctrl_enable)
        fail($sformatf("flush done at beat %0d of a column while ENABLE is 1", dma_beat));
      window.abandon_column(dma_slot);
      dma_beat = 0;
    end
    dma_offer = 0;
    window.clear_all(vedge);
    dma_slot = rf_slot_reg;
    flush_pending = 0;
  endfunction

  task automatic wait_flush_done(int limit_hclk = 2000);
    logic [31:0] status;
    int waited;
    waited = 0;
    status = 32'h2;
    while (status[1] && waited < limit_hclk) begin
      read_status(status);
      waited += 2;
    end
    if (status[1]) begin
      fail($sformatf("FLUSH_BUSY still 1 after %0d hclk cycles", limit_hclk));
      finish_bench();
    end
    flush_done();
    $display("[%s] flush done after about %0d hclk cycles", test_name, waited);
  endtask

  // Least count of response cycles in any macroblock window of the trace
  function automatic int least_window_count();
    int count;
    int least;
    if (response_trace.size() < MB_CYCLES)
      return -1;
    count = 0;
    for (int index = 0; index < MB_CYCLES; index++)
      count += response_trace[index];
    least = count;
    for (int index = MB_CYCLES; index < response_trace.size(); index++) begin
      count += response_trace[index];
      count -= response_trace[index - MB_CYCLES];
      if (count < least)
        least = count;
    end
    return least;
  endfunction

  // No read is held in the throughput runs, so REPLAY_COUNT stays put. Two
  // slots are at least SLOT_HOLDOFF + 1 edges apart and each copy of a counter
  // is at most SNAPSHOT_LAG old, which bounds the growth of SLOT_COUNT
  // between two reads.
  function automatic void check_counter_steps(logic [31:0] first_replays, logic [31:0] replays,
                                              logic [31:0] last_slots, logic [31:0] slots, longint cycles);
    longint most;
    most = (cycles + SNAPSHOT_LAG) / (SLOT_HOLDOFF + 1) + 1;
    if (replays != first_replays)
      fail($sformatf("REPLAY_COUNT went from 0x%08h to 0x%08h with no read held", first_replays, replays));
    if (slots < last_slots)
      fail($sformatf("SLOT_COUNT fell from 0x%08h to 0x%08h", last_slots, slots));
    else if (longint'(slots - last_slots) > most)
      fail($sformatf("SLOT_COUNT went from 0x%08h to 0x%08h in %0d cycles, at most %0d slots fit", last_slots,
                     slots, cycles, most));
  endfunction

  // Macroblock traffic for the throughput runs
  task automatic macroblocks(int sweep_blocks, int constant_blocks, int constant_row, output int least);
    int total;
    bit polling;
    total = sweep_blocks + constant_blocks;
    expect_no_hold = 1;
    refill(total, 1);
    mb_slot = dma_slot;
    sweep_row = 0;
    if (sweep_blocks > 0)
      generator(GEN_SWEEP, SELECT_WORKLOAD, 100);
    else
      generator(GEN_CONSTANT, SELECT_WORKLOAD, 100, 0, constant_row);
    wait_until_edge(mb_origin + LATENCY - 1);
    measure_start_edge = vedge + 1;
    response_trace.delete();
    measure_on = 1;
    polling = 1;
    fork
      begin
        logic [31:0] value;
        logic [31:0] replays;
        logic [31:0] slots;
        logic [31:0] first_replays;
        logic [31:0] last_slots;
        longint last_edge;
        last_edge = -1;
        while (polling) begin
          read_status(value);
          if (value[1:0] != 0)
            fail($sformatf("STATUS 0x%08h shows reset or flush during traffic", value));
          ahb_read(ADDR_REPLAY_COUNT, replays);
          ahb_read(ADDR_SLOT_COUNT, slots);
          if (last_edge < 0) begin
            first_replays = replays;
          end else begin
            check_counter_steps(first_replays, replays, last_slots, slots, vedge - last_edge);
          end
          last_slots = slots;
          last_edge = vedge;
          wait_hclk(40);
        end
      end
    join_none
    for (int block = 0; block < total; block++) begin
      if (block == sweep_blocks)
        generator(GEN_CONSTANT, SELECT_WORKLOAD, 100, 0, constant_row);
      wait_until_edge(mb_origin + (block + 1) * MB_CYCLES - 1);
      $display("[%s] macroblock %0d done, %0d responses so far", test_name, block, response_count);
    end
    generator_off();
    wait_until_edge(mb_origin + total * MB_CYCLES + LATENCY - 1);
    measure_on = 0;
    polling = 0;
    if (test_name == "workload") begin
      $display("FIGURE workload_start_ns %0d", longint'(measure_start_edge * vclk_period));
      $display("FIGURE workload_end_ns %0d", longint'(vedge * vclk_period));
    end
    wait_requests_done();
    wait_hclk(60);
    least = least_window_count();
    expect_no_hold = 0;
  endtask

  // Run 1: sustained workload
  task automatic test_workload();
    int least;
    logic [31:0] replays;
    logic [31:0] slots;
    start_up();
    fill_window();
    $display("[%s] 6 macroblocks with a sweeping row, then 6 with row 64", test_name);
    macroblocks(6, 6, 64, least);
    read_stable(ADDR_REPLAY_COUNT, replays);
    read_stable(ADDR_SLOT_COUNT, slots);
    $display("[%s] %0d responses, %0d held, REPLAY_COUNT %0d, SLOT_COUNT %0d", test_name,
             response_count, held_count, replays, slots);
    if (replays != 0)
      fail($sformatf("REPLAY_COUNT %0d in the workload, no read should be held", replays));
    if (slots == 0)
      fail("SLOT_COUNT did not move under a full-rate refill");
    $display("FIGURE read_cycles_per_mb %0d", least);
    if (least < MIN_READ_CYCLES)
      fail($sformatf("read_cycles_per_mb %0d below %0d", least, MIN_READ_CYCLES));
    wait_vclk(MB_CYCLES);
    read_back_window();
  endtask

  // Run 2: latency without refill contention
  task automatic test_latency();
    start_up();
    fill_window();
    $display("[%s] random reads with gaps, no refill", test_name);
    generator(GEN_RANDOM, SELECT_SETTLED, 60, 30, 0, 10);
    wait_vclk(800);
    $display("[%s] back-to-back reads", test_name);
    generator(GEN_RANDOM, SELECT_SETTLED, 100, 30, 0, 10);
    wait_vclk(200);
    generator_off();
    wait_requests_done();
    $display("[%s] %0d reads, %0d with fixed latency, %0d unaligned", test_name, response_count,
             fixed_count, unaligned_count);
    if (fixed_count != response_count || response_count == 0)
      fail("not every read of the latency run was on settled words");
    $display("FIGURE read_latency_cycles %0d", max_latency);
    if (max_latency > LATENCY)
      fail($sformatf("read_latency_cycles %0d above %0d", max_latency, LATENCY));
  endtask

  // Run 3: constant row at y = 124
  task automatic test_row124();
    int least;
    start_up();
    fill_window();
    $display("[%s] 8 macroblocks with row 124", test_name);
    macroblocks(0, 8, 124, least);
    $display("[%s] row 124: least response cycles per macroblock %0d", test_name, least);
    if (least < MIN_READ_CYCLES)
      fail($sformatf("row 124 gives %0d response cycles per macroblock, below %0d", least,
                     MIN_READ_CYCLES));
    wait_vclk(MB_CYCLES);
    read_back_window();
  endtask

  // Run 4: unaligned and wrapping segments
  task automatic test_unaligned();
    start_up();
    fill_window();
    $display("[%s] random reads, 70%% unaligned, with a paced refill", test_name);
    generator(GEN_RANDOM, SELECT_SETTLED, 90, 70, 0, 30);
    refill(6, 1);
    wait_dma_done();
    wait_vclk(SETTLE_CYCLES);
    generator_off();
    wait_requests_done();
    $display("[%s] held aligned reads of the refilled slot mixed with unaligned reads", test_name);
    generator(GEN_RANDOM, SELECT_READABLE, 80, 50);
    refill(2);
    wait_dma_done();
    generator_off();
    wait_requests_done();
    wait_vclk(MB_CYCLES);
    $display("[%s] every x at y 126, every y at x 249", test_name);
    for (int x = 0; x < 256; x++)
      void'(queue_request(126, x));
    for (int y = 0; y < ROWS; y++)
      void'(queue_request(y, 249));
    wait_requests_done();
    $display("[%s] %0d reads, %0d unaligned, %0d wrapping, %0d with fixed latency", test_name,
             response_count, unaligned_count, wrapped_count, fixed_count);
  endtask

  // Run 5: held reads and replay
  task automatic test_hold();
    int slot;
    int tags[$];
    int tag;
    longint first_reissue;
    logic [31:0] replays0;
    logic [31:0] slots0;
    logic [31:0] replays1;
    logic [31:0] slots1;
    logic [31:0] replays2;
    logic [31:0] slots2;
    longint read_edge;
    int rounds;
    int delays[4];
    int slack;
    int unaligned[4];
    start_up();
    fill_window();

    // hold some slices, with unaligned reads
    slot = dma_slot;
    $display("[%s] slot %0d refilled to row 15, then y 126 and unaligned reads", test_name, slot);
    refill(1, 0, 32);
    wait_beat(32);
    wait_vclk(200);
    tags.push_back(queue_request(126, 16 * slot));
    tags.push_back(queue_request(37, 16 * ((slot + 4) % SLOTS) + 3));
    tags.push_back(queue_request(124, 16 * slot + 8));
    tags.push_back(queue_request(90, 16 * ((slot + 6) % SLOTS) + 7));
    tags.push_back(queue_request(126, 16 * slot + 5));
    tags.push_back(queue_request(2, 16 * ((slot + 9) % SLOTS)));
    tags.push_back(queue_request(127, 16 * ((slot + 12) % SLOTS) + 1));
    tags.push_back(queue_request(0, 16 * slot + 2));
    tags.push_back(queue_request(64, 16 * ((slot + 3) % SLOTS) + 4));
    tags.push_back(queue_request(125, 16 * slot));
    wait_vclk(150);
    foreach (tags[index])
      if (tag_response.exists(tags[index]))
        fail($sformatf("read %0d returned before the rows it waits for were refilled", index));
    dma_stop_at = -1;
    wait_dma_done();
    wait_requests_done();
    foreach (tags[index])
      $display("[%s] read %0d accepted at %0d, latency %0d", test_name, index, tag_accept[tags[index]],
               tag_response[tags[index]] - tag_accept[tags[index]]);

    // measure round delays of held reads
    slot = dma_slot;
    $display("[%s] slot %0d refilled to row 31, then one held read and three younger", test_name, slot);
    refill(1, 0, 64);
    wait_beat(64);
    wait_vclk(300);
    read_stable(ADDR_REPLAY_COUNT, replays0);
    read_stable(ADDR_SLOT_COUNT, slots0);
    tags.delete();
    tags.push_back(queue_request(100, 16 * slot));
    tags.push_back(queue_request(10, 16 * ((slot + 5) % SLOTS) + 3));
    tags.push_back(queue_request(50, 16 * ((slot + 8) % SLOTS)));
    tags.push_back(queue_request(77, 16 * ((slot + 11) % SLOTS) + 6));
    unaligned = '{0, 1, 0, 1};
    wait_requests_accepted(tags);
    first_reissue = tag_accept[tags[0]] + LATENCY;
    wait_vclk(800);
    foreach (tags[index])
      if (tag_response.exists(tags[index]))
        fail($sformatf("read %0d returned while the held read waits", index));
    ahb_read(ADDR_REPLAY_COUNT, replays1);
    read_edge = vedge;
    ahb_read(ADDR_SLOT_COUNT, slots1);
    begin
      int high;
      int low;
      high = 4 * (int'(read_edge - first_reissue) / 8 + 1);
      low = 4 * (int'(read_edge - SNAPSHOT_LAG - first_reissue) / 8);
      $display("[%s] REPLAY_COUNT %0d after %0d cycles held, expected %0d to %0d", test_name,
               replays1 - replays0, read_edge - first_reissue, low, high);
      if (int'(replays1 - replays0) < low || int'(replays1 - replays0) > high)
        fail($sformatf("REPLAY_COUNT grew by %0d while held, expected %0d to %0d for a round of 8 cycles",
                       replays1 - replays0, low, high));
    end
    if (slots1 != slots0)
      fail($sformatf("%0d slots granted with every write buffer empty", slots1 - slots0));
    dma_stop_at = -1;
    wait_dma_done();
    wait_requests_done();
    wait_hclk(60);
    read_stable(ADDR_REPLAY_COUNT, replays2);
    read_stable(ADDR_SLOT_COUNT, slots2);
    if ((replays2 - replays0) % 4 != 0)
      fail($sformatf("REPLAY_COUNT grew by %0d, not whole rounds of 4 reads", replays2 - replays0));
    rounds = int'(replays2 - replays0) / 4;
    foreach (tags[index])
      delays[index] = int'(tag_response[tags[index]] - tag_accept[tags[index]]) - LATENCY;
    slack = int'(slots2 - slots0);
    $display("[%s] %0d rounds, delays %0d %0d %0d %0d, %0d slots", test_name, rounds, delays[0],
             delays[1], delays[2], delays[3], slack);
    if (delays[0] < 8 * rounds || delays[0] > 8 * rounds + slack)
      fail($sformatf("held read delayed %0d cycles in %0d rounds with %0d slots", delays[0], rounds, slack));
    // Slots between the reissues of the last round are spaced by the slot
    // holdoff, so a round this short has room for one at most.
    begin
      int gaps;
      int span;
      int most;
      gaps = 0;
      span = 0;
      for (int index = 0; index < 3; index++)
        span += 1 + unaligned[index];
      most = 1 + span / (SLOT_HOLDOFF + 1);
      if (most > slack)
        most = slack;
      for (int index = 1; index < 4; index++) begin
        int gap;
        gap = delays[index] - delays[index - 1] - (1 + unaligned[index - 1]) +
              int'(tag_accept[tags[index]] - tag_accept[tags[index - 1]]);
        if (gap < 0)
          fail($sformatf("younger read %0d delayed %0d, less than the read before it (%0d)", index,
                         delays[index], delays[index - 1]));
        gaps += gap;
      end
      if (gaps > most)
        fail($sformatf("younger reads delayed %0d cycles beyond the held read, with %0d slots", gaps, slack));
    end

    // hold a read on a buffered word
    slot = dma_slot;
    $display("[%s] row 0 stream while slot %0d rows 0 to 3 wait in the buffers", test_name, slot);
    generator(GEN_CONSTANT, SELECT_SETTLED, 100, 0, 0, 0,
              ~(16'b1 << slot | 16'b1 << ((slot + 1) % SLOTS)));
    wait_vclk(100);
    refill(1, 0, 8);
    wait_beat(8);
    wait_vclk(4);
    tag = queue_request(0, 16 * slot);
    // fill the round with reads of even local rows, whose macros the entries wait for
    for (int index = 1; index < REPLAY_DEPTH; index++)
      void'(queue_request(8 * index, 16 * ((slot + 2 + index) % SLOTS) + 8 * (index % 2)));
    wait_tag(tag, 400);
    if (!tag_response.exists(tag)) begin
      fail("read of a buffered word under a constant-row stream did not return");
    end else begin
      $display("[%s] buffered word read after %0d cycles", test_name, tag_response[tag] - tag_accept[tag]);
      // The held read asks for a slot, which goes ahead of the second reissue at the latest.
      if (tag_response[tag] - tag_accept[tag] > LATENCY + 16)
        fail($sformatf("read of a buffered word took %0d cycles, more than two replay rounds",
                       tag_response[tag] - tag_accept[tag]));
    end
    tag = queue_request(0, 16 * slot + 3);
    wait_tag(tag, 400);
    if (!tag_response.exists(tag))
      fail("unaligned read of buffered words did not return");
    dma_stop_at = -1;
    wait_dma_done();
    generator_off();
    wait_requests_done();

    // hold reads of buffered words behind unaligned reads
    held_unaligned_cases();
    generator_off();
    dma_stop_at = -1;
    wait_dma_done();
    wait_requests_done();
    $display("[%s] %0d reads, %0d held", test_name, response_count, held_count);
  endtask

  task automatic wait_requests_accepted(int tags[$]);
    int waited;
    waited = 0;
    while (!tag_accept.exists(tags[tags.size() - 1]) && waited < 1000) begin
      @(vclk_done);
      waited++;
    end
    if (waited >= 1000)
      fail("directed requests not accepted");
  endtask

  // Run 6: flush
  task automatic test_flush();
    int slot;
    int tag;
    logic [31:0] status;
    start_up();
    fill_window();
    refill(3);
    wait_dma_done();
    wait_vclk(SETTLE_CYCLES);

    // flush with a column in flight
    slot = dma_slot;
    $display("[%s] flush in the middle of slot %0d under a row 124 stream on slot 0", test_name, slot);
    generator(GEN_CONSTANT, SELECT_READABLE, 100, 0, 124, 0, 16'h0001);
    refill(1);
    wait_beat(128);
    start_flush();
    wait_flush_done();
    // The staging holds this column alone, so rf_ready may fall for the flush only at the column boundary.
    if (beat_edges[BEATS - 1] - beat_edges[128] != BEATS - 1 - 128)
      fail($sformatf("beats 128 to %0d of the column in flight took %0d cycles with a flush waiting, expected %0d",
                     BEATS - 1, beat_edges[BEATS - 1] - beat_edges[128], BEATS - 1 - 128));
    read_stable(ADDR_STATUS, status);
    if (status[7:4] != rf_slot_reg || status[17:8] != 0)
      fail($sformatf("STATUS 0x%08h after flush, expected SLOT %0d and STAGED 0", status, rf_slot_reg));
    refill(1);
    wait_dma_done();
    generator_off();
    wait_requests_done();

    // read a cleared slot
    tag = queue_request(40, 80);
    wait_vclk(200);
    if (tag_response.exists(tag))
      fail("read of a flushed slot returned before the slot was refilled");
    refill(5);
    wait_dma_done();
    wait_requests_done();
    wait_vclk(SETTLE_CYCLES);

    // pause the refill with entries waiting
    slot = dma_slot;
    $display("[%s] refill of slot %0d paused at beat 16 under a row 124 stream", test_name, slot);
    generator(GEN_CONSTANT, SELECT_SETTLED, 100, 0, 124, 0, 16'h00FE & ~(16'b1 << slot));
    refill(1, 0, 16);
    wait_beat(16);
    wait_vclk(100);
    tag = queue_request(4, 16 * slot);
    wait_tag(tag, 400);
    if (!tag_response.exists(tag))
      fail("read of rows 4 to 7 after the refill pause did not return");
    else if (tag_response[tag] - tag_accept[tag] != LATENCY)
      fail($sformatf("rows 4 to 7 not written 100 cycles into the pause, read latency %0d",
                     tag_response[tag] - tag_accept[tag]));
    dma_stop_at = -1;
    wait_dma_done();
    generator_off();
    wait_requests_done();

    // clear ENABLE mid-column, then flush
    slot = dma_slot;
    $display("[%s] ENABLE cleared at beat 100 of slot %0d, RF_SLOT 7, flush", test_name, slot);
    generator(GEN_RANDOM, SELECT_SETTLED, 50, 30);
    refill(2);
    wait_beat(100);
    set_enable(0);
    wait_vclk(DISABLE_EDGES + 2);
    generator_off();
    wait_requests_done();
    ahb_write(ADDR_RF_SLOT, 7);
    wait_hclk(6);
    start_flush();
    wait_flush_done();
    read_stable(ADDR_STATUS, status);
    if (status[7:4] != 7 || status[17:8] != 0 || status[1] != 0)
      fail($sformatf("STATUS 0x%08h after the flush with ENABLE 0, expected SLOT 7", status));
    set_enable(1);
    refill(2);
    generator(GEN_RANDOM, SELECT_READABLE, 60, 30, 0, 0, 16'h0180);
    wait_dma_done();
    wait_vclk(SETTLE_CYCLES);
    generator_off();
    wait_requests_done();
    set_rf_slot(0);
    $display("[%s] %0d reads, %0d held", test_name, response_count, held_count);
  endtask

  // Traffic on the readable words while a reset lands
  task automatic background_traffic(bit on);
    if (on) begin
      generator(GEN_RANDOM, SELECT_READABLE, 70, 30);
      refill(-1, 0, -1, 2, 60);
    end else begin
      generator_off();
      dma_columns_left = 0;
    end
  endtask

  // Poll STATUS until VRESET has been seen or the limit passes
  task automatic watch_vreset(output bit seen, input int limit_hclk);
    logic [31:0] status;
    seen = 0;
    for (int count = 0; count < limit_hclk && !seen; count += 2) begin
      ahb_read(ADDR_STATUS, status);
      seen = status[0];
    end
  endtask

  // Wait for a new STATUS snapshot while the refill runs
  task automatic wait_status_change();
    logic [31:0] first;
    logic [31:0] status;
    ahb_read(ADDR_STATUS, first);
    for (int count = 0; count < 200; count++) begin
      ahb_read(ADDR_STATUS, status);
      if (status != first)
        return;
    end
    fail("STATUS does not change while a column is refilled");
  endtask

  task automatic check_after_vreset(int slot, string what, bit counters_zero = 1);
    logic [31:0] status;
    logic [31:0] replays;
    logic [31:0] slots;
    wait_hclk(40);
    read_stable(ADDR_STATUS, status);
    if (status[0] != 0 || status[7:4] != slot || status[17:8] != 0)
      fail($sformatf("%s: STATUS 0x%08h, expected VRESET 0, SLOT %0d, STAGED 0", what, status, slot));
    if (counters_zero) begin
      read_counters(replays, slots);
      if (replays != 0 || slots != 0)
        fail($sformatf("%s: counters %0d and %0d after vrst_n, expected 0", what, replays, slots));
    end
  endtask

  // First transfers after hrst_n, from the first cycle: a write read back.
  // With turn_off set, CTRL is written 0 and RF_SLOT set as the rule allows.
  task automatic first_access_after_hrst(int slot, bit turn_off);
    ahb_transfer_t transfers[$];
    logic [31:0] read_data[$];
    transfers.push_back(ahb_op(1, ADDR_CTRL, turn_off ? 32'h0 : 32'h1));
    transfers.push_back(ahb_op(0, ADDR_CTRL));
    transfers.push_back(ahb_op(0, ADDR_RF_SLOT));
    if (turn_off)
      transfers.push_back(ahb_op(1, ADDR_RF_SLOT, slot));
    transfers.push_back(ahb_op(0, ADDR_RF_SLOT));
    transfers.push_back(ahb_op(0, ADDR_ID));
    ahb_run(transfers, read_data, 1);
    if (turn_off) begin
      disable_edge_limit = vedge + DISABLE_EDGES;
      disable_check = 1;
    end
    if (read_data[1] != !turn_off || read_data[2] != 0 || read_data[read_data.size() - 2] != (turn_off ? slot : 0) ||
        read_data[read_data.size() - 1] != ID_VALUE)
      fail($sformatf("first transfers after hrst_n read CTRL 0x%0h, RF_SLOT 0x%0h then 0x%0h, ID 0x%08h",
                     read_data[1], read_data[2], read_data[read_data.size() - 2],
                     read_data[read_data.size() - 1]));
  endtask

  // hrst_n pulse at minimum length with a write of RF_SLOT while it is low;
  // returns at the releasing hclk edge
  task automatic pulse_hrst_with_write();
    realtime start;
    while (ahb_busy)
      @(hclk_done);
    ahb_busy = 1;
    #(2.3);
    hrst_n = 1'b0;
    start = $realtime;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_RF_SLOT;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    ahb_hready = 1'b1;
    @(hclk_done);
    ahb_hwdata <= 32'h9;
    ahb_idle();
    @(hclk_done);
    if ($realtime - start < HRST_MIN_CYCLES * HCLK_PERIOD - 0.001)
      @(hclk_done);
    hrst_n <= 1'b1;
    ahb_busy = 0;
  endtask

  // Move a quarter period into a cycle that drives a response, so that an
  // asynchronous reset asserted there must clear ms_rsp_valid at once
  task automatic wait_response_driven(int limit = 200);
    for (int waited = 0; waited < limit; waited++) begin
      @(vclk_done);
      #(vclk_period / 4.0);
      if (ms_rsp_valid === 1'b1)
        return;
    end
    fail("no response driven in mid-traffic to assert vrst_n against");
  endtask

  task automatic longest_ready_low(int cycles, output int longest);
    int run;
    run = 0;
    longest = 0;
    for (int count = 0; count < cycles; count++) begin
      @(vclk_done);
      if (ms_req_ready !== 1'b1) begin
        run++;
        if (run > longest)
          longest = run;
      end else begin
        run = 0;
      end
    end
  endtask

  // Run 7: resets
  task automatic test_reset();
    int tag;
    int longest;
    bit seen;
    logic [31:0] status;
    logic [31:0] slots;
    logic [31:0] slots_before;
    logic [31:0] read_data[$];
    ahb_transfer_t transfers[$];

    // reset from the start state, reading STATUS and the counters from the first hclk cycle
    snapshot_at_power_up();
    if (ready_windows != 1)
      fail("ready window after the first vrst_n not checked");
    expect_read(ADDR_ID, ID_VALUE, "ID after reset");
    expect_read(ADDR_CTRL, 32'h1, "CTRL after reset");
    expect_read(ADDR_RF_SLOT, 32'h0, "RF_SLOT after reset");
    check_after_vreset(0, "first reset");
    refill(2);
    generator(GEN_RANDOM, SELECT_READABLE, 70, 30);
    wait_dma_done();
    generator_off();
    wait_requests_done();
    $display("[%s] first reset: %0d reads after it", test_name, response_count);

    // pulse vrst_n in mid-traffic
    $display("[%s] vrst_n alone in mid-traffic, asserted while a response is driven", test_name);
    background_traffic(1);
    wait_vclk(700);
    wait_response_driven();
    fork
      begin
        pulse_vrst();
        tag = queue_request(0, 0);
      end
      watch_vreset(seen, 30);
    join
    if (!seen)
      fail("STATUS.VRESET not seen during a vrst_n pulse");
    wait_tag(tag, 400);
    if (!tag_accept.exists(tag) || tag_accept[tag] - vrelease_edge + 1 > READY_LAST_EDGE)
      fail("first request after vrst_n not accepted by the 8th edge");
    $display("[%s] first ready edges after vrst_n: request %0d, refill %0d", test_name,
             first_req_ready_edge, first_rf_ready_edge);
    wait_vclk(600);
    background_traffic(0);
    wait_dma_done();
    wait_requests_done();
    check_after_vreset(dma_slot, "after mid-traffic vrst_n", 0);

    // pulse hrst_n in mid-traffic
    $display("[%s] hrst_n alone in mid-traffic", test_name);
    background_traffic(1);
    wait_vclk(300);
    read_stable(ADDR_SLOT_COUNT, slots_before);
    pulse_hrst_with_write();
    first_access_after_hrst(5, 1);
    wait_vclk(30);
    ahb_write(ADDR_RF_SLOT, 0);
    set_enable(1);
    wait_vclk(300);
    background_traffic(0);
    wait_requests_done();
    read_stable(ADDR_SLOT_COUNT, slots);
    if (slots < slots_before)
      fail($sformatf("SLOT_COUNT went from %0d to %0d over an hrst_n pulse", slots_before, slots));
    wait_dma_done();

    // pulse hrst_n under a settled stream
    $display("[%s] hrst_n under a stream of settled reads", test_name);
    wait_vclk(SETTLE_CYCLES);
    generator(GEN_RANDOM, SELECT_SETTLED, 100, 0);
    wait_vclk(50);
    fork
      begin
        pulse_hrst();
        first_access_after_hrst(0, 0);
      end
      longest_ready_low(200, longest);
    join
    if (longest > 4)
      fail($sformatf("ms_req_ready low for %0d cycles around an hrst_n pulse", longest));
    generator_off();
    wait_requests_done();

    // pulse both resets together
    $display("[%s] vrst_n and hrst_n together in mid-traffic", test_name);
    background_traffic(1);
    wait_vclk(500);
    fork
      begin
        pulse_vrst();
        tag = queue_request(0, 0);
      end
      begin
        pulse_hrst();
        first_access_after_hrst(0, 0);
      end
    join
    wait_tag(tag, 400);
    if (!tag_accept.exists(tag) || tag_accept[tag] - vrelease_edge + 1 > READY_LAST_EDGE)
      fail("first request after both resets not accepted by the 8th edge");
    wait_vclk(600);
    background_traffic(0);
    wait_dma_done();
    wait_requests_done();
    check_after_vreset(dma_slot, "after both resets", 0);

    // sweep vrst_n across a flush
    $display("[%s] vrst_n at every hclk offset of a flush", test_name);
    for (int offset = 0; offset < 16; offset++) begin
      int slot;
      slot = (3 * offset + 5) % SLOTS;
      set_rf_slot(slot);
      wait_hclk(6);
      start_flush();
      wait_hclk(offset);
      #(0.7 * (offset % 4));
      pulse_vrst();
      wait_flush_done(400);
      check_after_vreset(slot, $sformatf("vrst_n at flush offset %0d", offset));
    end

    // sweep hrst_n across a flush
    $display("[%s] hrst_n at every hclk offset of a flush", test_name);
    for (int offset = 0; offset < 16; offset++) begin
      int slot;
      set_rf_slot((offset + 3) % SLOTS);
      wait_hclk(6);
      start_flush();
      wait_hclk(offset);
      #(1.3 + 0.9 * (offset % 4));
      pulse_hrst();
      slot = (offset + 9) % SLOTS;
      first_access_after_hrst(slot, 1);
      flush_pending = 0;
      wait_hclk(40);
      read_status(status);
      if (status[1] != 0)
        fail($sformatf("FLUSH_BUSY 1 after hrst_n at flush offset %0d", offset));
      set_enable(1);
      start_flush();
      wait_flush_done(400);
      read_stable(ADDR_STATUS, status);
      if (status[7:4] != slot)
        fail($sformatf("flush after hrst_n at offset %0d left SLOT %0d, expected %0d", offset,
                       status[7:4], slot));
    end
    set_rf_slot(0);

    // sweep vrst_n across a snapshot
    $display("[%s] vrst_n at every vclk offset of a status snapshot", test_name);
    for (int offset = 0; offset < 16; offset++) begin
      int slot;
      slot = (5 * offset + 2) % SLOTS;
      set_rf_slot(slot);
      refill(1);
      wait_beat(16);
      wait_status_change();
      wait_vclk(offset);
      fork
        pulse_vrst();
        watch_vreset(seen, 30);
      join
      if (!seen)
        fail($sformatf("STATUS.VRESET not seen, status offset %0d", offset));
      check_after_vreset(slot, $sformatf("vrst_n at status offset %0d", offset));
      refill(1);
      wait_dma_done();
      wait_hclk(40);
      read_stable(ADDR_STATUS, status);
      if (status[7:4] != dma_slot)
        fail($sformatf("STATUS.SLOT %0d after a column, expected %0d", status[7:4], dma_slot));
    end
    set_rf_slot(0);

    // sweep hrst_n across a snapshot
    $display("[%s] hrst_n at every hclk offset of a status snapshot", test_name);
    for (int offset = 0; offset < 16; offset++) begin
      read_stable(ADDR_SLOT_COUNT, slots_before);
      refill(1);
      wait_beat(16);
      wait_status_change();
      wait_hclk(offset);
      #(0.4 + 0.8 * (offset % 4));
      pulse_hrst();
      transfers.delete();
      transfers.push_back(ahb_op(0, ADDR_ID));
      transfers.push_back(ahb_op(0, ADDR_CTRL));
      ahb_run(transfers, read_data, 1);
      if (read_data[0] != ID_VALUE || read_data[1] != 1)
        fail($sformatf("ID 0x%08h CTRL 0x%0h in the first transfers after hrst_n", read_data[0],
                       read_data[1]));
      wait_dma_done();
      wait_hclk(40);
      read_stable(ADDR_STATUS, status);
      if (status[7:4] != dma_slot || status[17:8] != 0 || status[1:0] != 0)
        fail($sformatf("STATUS 0x%08h after hrst_n at status offset %0d, expected SLOT %0d", status,
                       offset, dma_slot));
      read_stable(ADDR_SLOT_COUNT, slots);
      if (slots < slots_before)
        fail($sformatf("SLOT_COUNT fell from %0d to %0d over hrst_n", slots_before, slots));
    end

    // Sweep vrst_n across the write-back of a refill. SLOT_COUNT counts the write slots granted
    // and is cleared by vrst_n (ports and registers, section Registers), and beats taken before
    // the reset are lost (section Where requests meet), so no slot may be counted after it.
    $display("[%s] vrst_n at every vclk offset of a refill's write-back", test_name);
    for (int offset = 0; offset < 24; offset++) begin
      int slot;
      slot = (7 * offset + 3) % SLOTS;
      set_rf_slot(slot);
      background_traffic(1);
      wait_vclk(WRITE_BACK_WAIT + offset);
      // stop the reads and the columns, so that no slot is due after the reset
      background_traffic(0);
      pulse_vrst();
      wait_dma_done();
      wait_requests_done();
      check_after_vreset(slot, $sformatf("vrst_n at write-back offset %0d", offset));
      refill(1);
      wait_dma_done();
    end
    set_rf_slot(0);

    // run traffic after the sweeps
    $display("[%s] traffic after the sweeps", test_name);
    refill(3);
    generator(GEN_RANDOM, SELECT_READABLE, 70, 30);
    wait_dma_done();
    generator_off();
    wait_requests_done();
    $display("[%s] %0d ready windows checked, %0d of them for the first request at edge %0d, %0d vclk resets, %0d reads",
             test_name, ready_windows, exact_windows, FIRST_TAKE_EDGE, vreset_count, response_count);
  endtask

  // Run 8: register map
  task automatic test_regs();
    ahb_transfer_t transfers[$];
    logic [31:0] read_data[$];
    logic [31:0] replays;
    logic [31:0] slots;
    logic [11:0] unmapped[$];
    start_up();

    $display("[%s] reset values", test_name);
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CTRL, 32'h1, "CTRL reset value");
    expect_read(ADDR_RF_SLOT, 32'h0, "RF_SLOT reset value");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after reset");
    expect_read(ADDR_REPLAY_COUNT, 32'h0, "REPLAY_COUNT reset value");
    expect_read(ADDR_SLOT_COUNT, 32'h0, "SLOT_COUNT reset value");

    $display("[%s] read-only registers and write masks", test_name);
    ahb_write(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFD);
    expect_read(ADDR_CTRL, 32'h1, "CTRL after writing all ones but FLUSH");
    set_enable(0);
    expect_read(ADDR_CTRL, 32'h0, "CTRL after writing 0");
    ahb_write(ADDR_RF_SLOT, 32'hFFFF_FFFF);
    expect_read(ADDR_RF_SLOT, 32'hF, "RF_SLOT after writing all ones");
    ahb_write(ADDR_RF_SLOT, 32'hA5);
    expect_read(ADDR_RF_SLOT, 32'h5, "RF_SLOT after writing 0xA5");
    ahb_write(ADDR_RF_SLOT, 32'h0);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_REPLAY_COUNT, 32'hFFFF_FFFF);
    ahb_write(ADDR_SLOT_COUNT, 32'hFFFF_FFFF);
    wait_hclk(10);
    expect_read(ADDR_STATUS, 32'h0, "STATUS after a write");
    expect_read(ADDR_REPLAY_COUNT, 32'h0, "REPLAY_COUNT after a write");
    expect_read(ADDR_SLOT_COUNT, 32'h0, "SLOT_COUNT after a write");

    $display("[%s] transfer size, type, select and ready", test_name);
    ahb_write(ADDR_CTRL, 32'h1, 3'b000);
    expect_read(ADDR_CTRL, 32'h0, "CTRL after a byte write");
    ahb_write(ADDR_CTRL, 32'h1, 3'b001);
    expect_read(ADDR_CTRL, 32'h0, "CTRL after a halfword write");
    ahb_write(ADDR_CTRL, 32'h1, 3'b011);
    expect_read(ADDR_CTRL, 32'h0, "CTRL after a doubleword write");
    ahb_write(ADDR_RF_SLOT, 32'h3, 3'b000);
    expect_read(ADDR_RF_SLOT, 32'h0, "RF_SLOT after a byte write");
    transfers.delete();
    transfers.push_back(ahb_op(1, ADDR_RF_SLOT, 32'h6));
    transfers[0].trans = 2'b00;
    transfers.push_back(ahb_op(1, ADDR_RF_SLOT, 32'h7));
    transfers[1].trans = 2'b01;
    transfers.push_back(ahb_op(1, ADDR_RF_SLOT, 32'h8));
    transfers[2].sel = 0;
    transfers.push_back(ahb_op(1, ADDR_RF_SLOT, 32'h9));
    transfers[3].ready = 0;
    transfers.push_back(ahb_op(0, ADDR_RF_SLOT));
    ahb_run(transfers, read_data);
    if (read_data[4] != 0)
      fail($sformatf("RF_SLOT 0x%0h after IDLE, BUSY, unselected and not-ready writes", read_data[4]));
    transfers.delete();
    transfers.push_back(ahb_op(1, ADDR_RF_SLOT, 32'hC));
    transfers.push_back(ahb_op(1, ADDR_RF_SLOT, 32'hD));
    transfers[1].trans = 2'b11;
    transfers.push_back(ahb_op(0, ADDR_RF_SLOT));
    transfers.push_back(ahb_op(1, ADDR_RF_SLOT, 32'h2));
    transfers.push_back(ahb_op(0, ADDR_RF_SLOT));
    transfers[4].trans = 2'b11;
    ahb_run(transfers, read_data);
    if (read_data[2] != 32'hD || read_data[4] != 32'h2)
      fail($sformatf("back-to-back NONSEQ and SEQ writes read 0x%0h and 0x%0h", read_data[2], read_data[4]));
    ahb_write(ADDR_RF_SLOT, 32'h0);

    $display("[%s] unmapped offsets", test_name);
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h024, 12'h040, 12'h100, 12'h404, 12'h408, 12'h7E4,
                 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      ahb_write(unmapped[index], 32'hFFFF_FFFF);
      expect_read(unmapped[index], 32'h0, $sformatf("unmapped 0x%03h", unmapped[index]));
    end
    expect_read(ADDR_CTRL, 32'h0, "CTRL after writes to unmapped offsets");
    expect_read(ADDR_RF_SLOT, 32'h0, "RF_SLOT after writes to unmapped offsets");
    expect_read(ADDR_ID, ID_VALUE, "ID after writes to unmapped offsets");
    set_enable(1);

    $display("[%s] FLUSH reads 0, FLUSH_BUSY in the next transfer", test_name);
    start_flush();
    expect_read(ADDR_CTRL, 32'h1, "CTRL during a flush", 32'h3);
    wait_flush_done(400);
    expect_read(ADDR_CTRL, 32'h1, "CTRL after a flush");

    $display("[%s] counters move", test_name);
    refill(2);
    wait_dma_done();
    wait_vclk(SETTLE_CYCLES);
    generator(GEN_CONSTANT, SELECT_SETTLED, 100, 0, 0, 0, 16'h0001);
    refill(1, 0, 8);
    wait_beat(8);
    void'(queue_request(40, 32));
    wait_vclk(100);
    dma_stop_at = -1;
    wait_dma_done();
    generator_off();
    wait_requests_done();
    read_stable(ADDR_REPLAY_COUNT, replays);
    read_stable(ADDR_SLOT_COUNT, slots);
    $display("[%s] REPLAY_COUNT %0d, SLOT_COUNT %0d", test_name, replays, slots);
    if (replays == 0)
      fail("REPLAY_COUNT did not move after a held read");
    if (slots == 0)
      fail("SLOT_COUNT did not move under a constant-row stream with refill");
    count_lone_replays();
    pulse_vrst();
    wait_vclk(20);
    check_after_vreset(rf_slot_reg, "counters after vrst_n");
  endtask

  // A lone read waits for the words of slice 0 in local row l. Each round
  // reissues that read alone, so REPLAY_COUNT must grow by the number of rounds
  // that its delay shows. Holds of 8 cycles apart give an odd total.
  task automatic count_lone_replays();
    logic [31:0] first_count;
    logic [31:0] count;
    int expected;
    int slot;
    expected = 0;
    read_stable(ADDR_REPLAY_COUNT, first_count);
    slot = dma_slot;
    refill(1, 0, 32);
    for (int index = 0; index < 2; index++) begin
      int row;
      int tag;
      int latency;
      int tags[$];
      row = 4 + 2 * index;
      deliver_to(8 * row);
      wait_vclk(QUIET_CYCLES);
      tag = queue_request(4 * row - 3, 16 * slot);
      tags = '{tag};
      wait_requests_accepted(tags);
      wait_vclk(12 + REPLAY_ROUND * index);
      deliver_to(8 * row + 2);
      wait_tag(tag, 200);
      if (!tag_response.exists(tag)) begin
        fail($sformatf("lone read of local row %0d of slot %0d did not return", row, slot));
        return;
      end
      latency = int'(tag_response[tag] - tag_accept[tag]);
      if (latency <= LATENCY)
        fail($sformatf("lone read of a word still to come returned at latency %0d", latency));
      expected += (latency - LATENCY) / REPLAY_ROUND;
      wait_hclk(60);
      read_stable(ADDR_REPLAY_COUNT, count);
      $display("[%s] lone read held %0d cycles, REPLAY_COUNT grew by %0d, expected %0d", test_name,
               latency - LATENCY, count - first_count, expected);
      if (count - first_count != 32'(expected))
        fail($sformatf("REPLAY_COUNT went from 0x%08h to 0x%08h, expected %0d reissues of a lone read",
                       first_count, count, expected));
    end
    dma_stop_at = -1;
    wait_dma_done();
  endtask

  // Run 9: slot invalidation bound
  task automatic test_invalidate();
    int rows[2];
    int results[int];
    rows = '{124, 0};
    start_up();
    fill_window();
    $display("[%s] one read per column at each offset from beat 0", test_name);
    for (int column = 0; column < 24; column++) begin
      int offset;
      int slot;
      int tag;
      int x;
      longint start;
      int row;
      offset = column % 12 - 3;
      row = rows[(column / 12 + column) % 2];
      slot = dma_slot;
      x = (column / 12) % 2 == 0 ? 16 * slot : 16 * slot + 3;
      start = vedge + 20;
      refill(1);
      dma_start_edge = start;
      void'(queue_request(row + 40, 16 * ((slot + 8) % SLOTS), start + offset - 6));
      tag = queue_request(row, x, start + offset);
      void'(queue_request(row + 60, 16 * ((slot + 4) % SLOTS) + 1, start + offset + 3));
      wait_dma_done();
      wait_requests_done();
      if (beat0_edge != start)
        fail($sformatf("beat 0 accepted at edge %0d, planned %0d", beat0_edge, start));
      if (tag_accept[tag] != start + offset)
        $display("[%s] read planned at offset %0d accepted at offset %0d", test_name, offset,
                 tag_accept[tag] - beat0_edge);
      $display("[%s] offset %0d row %0d x %0d: %s data, latency %0d", test_name,
               tag_accept[tag] - beat0_edge, row, x,
               tag_new_data[tag] ? "new" : "old", tag_response[tag] - tag_accept[tag]);
      results[int'(tag_accept[tag] - beat0_edge)] = 1;
      wait_vclk(20);
    end
    for (int offset = -3; offset <= 8; offset++)
      if (!results.exists(offset))
        fail($sformatf("no read accepted at offset %0d from beat 0", offset));
    $display("[%s] longest wait from a beat to the response of a read held for it: %0d cycles",
             test_name, max_refill_to_response);
    invalidate_every_group();
  endtask

  // Refill every slot once more. Each word of the slot in local rows 1 to 8 (one group of one slice
  // each) is read while its beat is still to come, beside words that are already written, so only
  // that slice's clear of that group holds the read. The DMA waits long enough for any other word to
  // be written, and every such read must wait for its beat.
  localparam int INV_CHECK_WAIT = 2 * WB_AGE_LIMIT;

  task automatic invalidate_every_group();
    $display("[%s] every slot refilled again, each slice's word of each group read before its beat", test_name);
    for (int column = 0; column < SLOTS; column++) begin
      int slot;
      slot = dma_slot;
      refill(1, 0, 8);
      for (int check = 0; check < 8; check++) begin
        int slice;
        int half;
        int row;
        int beat;
        int y;
        int x;
        int tag;
        int tags[$];
        slice = check / 2;
        half = check % 2;
        row = 1 + check;
        beat = 8 * row + 2 * slice + half;

        // slices up to this one read local row l, the later ones l-1, and the left word goes with the right word of the slot before
        y = 4 * row + slice - 3;
        x = half == 1 ? 16 * slot : (16 * slot + 248) % 256;
        deliver_to(beat);
        tag = queue_request(y, x);
        tags = '{tag};
        wait_requests_accepted(tags);
        wait_vclk(INV_CHECK_WAIT);
        if (tag_response.exists(tag))
          fail($sformatf("slice %0d returned group %0d of local row %0d before its beat, slot %0d", slice,
                         2 * slot + half, row, slot));
        dma_stop_at = beat + 1;
        wait_tag(tag, WRITE_BOUND + 4 * LATENCY);
        expect_latency(tag, 1, $sformatf("slice %0d, group %0d of local row %0d after the slot's invalidation",
                                         slice, 2 * slot + half, row));
      end
      dma_stop_at = -1;
      wait_dma_done();
    end
  endtask

  // Run 10: random traffic
  task automatic test_random();
    int rate;
    int unaligned;
    start_up();
    fill_window();
    $display("[%s] random reads over every readable word with a refill that pauses", test_name);
    rate = 50 + random_below(50);
    unaligned = random_below(60);
    $display("[%s] request rate %0d%%, unaligned %0d%%", test_name, rate, unaligned);
    generator(GEN_RANDOM, SELECT_READABLE, rate, unaligned, 0, 10);
    refill(12, 0, -1, 2, 120);
    fork
      begin
        logic [31:0] status;
        while (dma_columns_left != 0) begin
          wait_hclk(150);
          read_status(status);
        end
      end
    join_none
    wait_dma_done(60000);
    generator_off();
    wait_requests_done();
    $display("[%s] %0d reads, %0d held, %0d with fixed latency, %0d unaligned, %0d wrapping", test_name,
             response_count, held_count, fixed_count, unaligned_count, wrapped_count);
  endtask

  // Buffer and valid-bit checks
  task automatic deliver_to(int beat);
    dma_stop_at = beat;
    wait_beat(beat);
  endtask

  function automatic void expect_latency(int tag, bit held, string what);
    int latency;
    if (!tag_response.exists(tag)) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    latency = int'(tag_response[tag] - tag_accept[tag]);
    if (held && latency <= LATENCY)
      fail($sformatf("%s: latency %0d, the read should have been held", what, latency));
    if (!held && latency != LATENCY)
      fail($sformatf("%s: latency %0d, expected %0d", what, latency, LATENCY));
  endfunction

  task automatic wait_first_slot(int limit, output longint slot_edge);
    int waited;
    waited = 0;
    while (slot_edges.size() == 0 && waited < limit) begin
      @(vclk_done);
      waited++;
    end
    slot_edge = slot_edges.size() > 0 ? slot_edges[0] : -1;
  endtask

  // Aligned settled reads of one row in every cycle, kept off the refilled slot
  task automatic row_stream(int y, int slot);
    generator(GEN_CONSTANT, SELECT_SETTLED, 100, 0, y, 0, ~(16'b1 << slot));
  endtask

  // Start a check at local row l with every write buffer empty
  task automatic quiet_at(int row, int y, int slot);
    row_stream(y, slot);
    deliver_to(8 * row);
    wait_vclk(QUIET_CYCLES);
    slot_edges.delete();
    slot_watch = 1;
  endtask

  // Find the first local row of the given parity for a check that needs
  // rows_needed rows, in the column being refilled or else in a new one
  task automatic start_rows(int parity, int rows_needed, output int row, output int slot);
    row = (dma_beat + 7) / 8;
    if (row % 2 != parity)
      row++;
    if (dma_beat == 0 || row + rows_needed > 32) begin
      if (dma_beat != 0) begin
        dma_stop_at = -1;
        wait_dma_done();
      end
      row = 2 + parity;
      refill(1, 0, 8 * row);
    end
    slot = dma_slot;
  endtask

  // Beat of the nth waiting entry (from 0) of slice s, on local rows l, l+2 and so on
  function automatic int entry_beat(int slice, int row, int entry);
    return 8 * (row + 2 * (entry / 2)) + 2 * slice + entry % 2;
  endfunction

  // Slice s waits with WB_THRESHOLD entries for the macros that its reads use
  // (local rows l, l+2 and so on) and every other slice with fewer. No slot
  // may come before the last of them or the age limit of the first. Where the
  // last arrives well before that limit, the threshold must bring the slot.
  task automatic check_threshold(int parity, int slice);
    int row;
    int slot;
    longint slot_edge;
    longint first;
    longint last;
    longint earliest;
    bit separate;
    start_rows(parity, 2 * ((WB_THRESHOLD - 1) / 2) + 1, row, slot);
    quiet_at(row, 4 * row + slice, slot);
    deliver_to(entry_beat(slice, row, WB_THRESHOLD - 1) + 1);
    wait_first_slot(4 * WB_AGE_LIMIT, slot_edge);
    slot_watch = 0;
    first = beat_edges[entry_beat(slice, row, 0)];
    last = beat_edges[entry_beat(slice, row, WB_THRESHOLD - 1)];
    if (slot_edge < 0) begin
      fail($sformatf("no write slot with %0d entries waiting in slice %0d", WB_THRESHOLD, slice));
      return;
    end
    separate = last - first + SLOT_HOLDOFF < WB_AGE_LIMIT;
    earliest = last + 1 < first + WB_AGE_LIMIT ? last + 1 : first + WB_AGE_LIMIT;
    $display("[%s] slice %0d, %0d entries: slot %0d cycles after the first entry's beat, %0d after the last",
             test_name, slice, WB_THRESHOLD, slot_edge - first, slot_edge - last);
    if (!separate)
      $display("[%s] the last entry arrives too close to the age limit of the first for the threshold to act first",
               test_name);
    if (slot_edge < earliest)
      fail($sformatf("write slot at edge %0d in slice %0d before %0d entries had arrived (edge %0d) or the first had waited %0d cycles",
                     slot_edge, slice, WB_THRESHOLD, last, WB_AGE_LIMIT));
    if (separate && slot_edge >= first + WB_AGE_LIMIT)
      fail($sformatf("write slot at edge %0d, not before the age limit of the entry from edge %0d: slice %0d ignored its threshold",
                     slot_edge, first, slice));
    if (!separate && slot_edge > first + 1 + WB_AGE_LIMIT + AGE_SLACK)
      fail($sformatf("write slot at edge %0d, more than %0d cycles after the age limit of the entry from edge %0d",
                     slot_edge, AGE_SLACK, first));
  endtask

  // Slice s waits with two entries for each macro that its reads use (local
  // rows l and l+2), and the other slices with fewer and younger ones. The
  // first slot writes the older entry of each macro, and the two entries left
  // in slice s ask for nothing until they reach the age limit.
  task automatic check_order(int parity, int slice);
    int row;
    int slot;
    longint slot_edge;
    longint younger;
    int tags[2];
    start_rows(parity, 3, row, slot);
    quiet_at(row, 4 * row + slice, slot);
    deliver_to(entry_beat(slice, row, 3) + 1);
    wait_first_slot(4 * WB_AGE_LIMIT, slot_edge);
    if (slot_edge < 0) begin
      slot_watch = 0;
      fail($sformatf("no write slot with two entries waiting for each macro in slice %0d", slice));
      return;
    end
    tags[0] = queue_request(4 * row, 16 * slot);
    younger = beat_edges[entry_beat(slice, row, 2)];
    wait_until_edge(younger + WB_AGE_LIMIT - LATENCY);
    slot_watch = 0;
    foreach (slot_edges[index])
      if (slot_edges[index] > slot_edge)
        fail($sformatf("second write slot at edge %0d, with two entries waiting since edge %0d in slice %0d",
                       slot_edges[index], younger, slice));
    // slices after s read local row l+1, which is written
    tags[1] = queue_request(4 * (row + 2) + slice - 3, 16 * slot);
    wait_tag(tags[1], 400);
    $display("[%s] slice %0d order: local rows %0d and %0d read %0d and %0d cycles after the first slot", test_name,
             slice, row, row + 2, tag_response.exists(tags[0]) ? tag_response[tags[0]] - slot_edge : -1,
             tag_response.exists(tags[1]) ? tag_response[tags[1]] - slot_edge : -1);
    expect_latency(tags[0], 0, $sformatf("local row %0d, the older entries, after the first slot", row));
    expect_latency(tags[1], 1, $sformatf("local row %0d of slice %0d, the younger entries, before their age limit",
                                         row + 2, slice));
  endtask

  // Slice s waits with one entry fewer than the threshold, so the age rule
  // asks for the slot.
  task automatic check_below(int parity, int slice);
    int row;
    int slot;
    longint slot_edge;
    longint first;
    start_rows(parity, 2 * ((WB_THRESHOLD - 2) / 2) + 1, row, slot);
    quiet_at(row, 4 * row + slice, slot);
    deliver_to(entry_beat(slice, row, WB_THRESHOLD - 2) + 1);
    wait_first_slot(4 * WB_AGE_LIMIT, slot_edge);
    slot_watch = 0;
    first = beat_edges[entry_beat(slice, row, 0)];
    if (slot_edge < 0) begin
      fail($sformatf("no write slot for %0d entries past the age limit in slice %0d", WB_THRESHOLD - 1, slice));
      return;
    end
    $display("[%s] slice %0d, %0d entries: slot %0d cycles after the first entry's beat", test_name, slice,
             WB_THRESHOLD - 1, slot_edge - first);
    if (slot_edge < first + WB_AGE_LIMIT)
      fail($sformatf("write slot at edge %0d with %0d entries in slice %0d, none older than %0d cycles", slot_edge,
                     WB_THRESHOLD - 1, slice, WB_AGE_LIMIT));
    if (slot_edge > first + 1 + WB_AGE_LIMIT + AGE_SLACK)
      fail($sformatf("write slot at edge %0d, more than %0d cycles after the age limit of the entry from edge %0d",
                     slot_edge, AGE_SLACK, first));
  endtask

  // Each slice waits with two entries for the macros that its reads use (local
  // row l) and none for the others (l+1), so the age rule alone asks for a slot.
  task automatic check_age(int parity);
    int row;
    int slot;
    longint slot_edge;
    longint first;
    longint last;
    int tags[2];
    start_rows(parity, 2, row, slot);
    quiet_at(row, 4 * row, slot);
    deliver_to(8 * row + 16);
    wait_first_slot(4 * WB_AGE_LIMIT, slot_edge);
    slot_watch = 0;
    first = beat_edges[8 * row];
    last = beat_edges[8 * row + 7];
    if (slot_edge < 0) begin
      fail("no write slot for entries past the age limit");
      return;
    end
    $display("[%s] age: slot %0d cycles after the first beat of local row %0d", test_name, slot_edge - first, row);
    if (slot_edge < first + WB_AGE_LIMIT)
      fail($sformatf("write slot at edge %0d with fewer than %0d entries, none older than %0d cycles",
                     slot_edge, WB_THRESHOLD, WB_AGE_LIMIT));
    if (slot_edge > last + WB_AGE_LIMIT + AGE_SLACK)
      fail($sformatf("write slot at edge %0d, more than %0d cycles after the age limit of the entries of local row %0d",
                     slot_edge, AGE_SLACK, row));

    // check that the slot wrote every waiting entry
    tags[0] = queue_request(4 * row, 16 * slot);
    tags[1] = queue_request(4 * (row + 1), 16 * slot);
    wait_tag(tags[1], 200);
    expect_latency(tags[0], 0, $sformatf("local row %0d after its slot", row));
    expect_latency(tags[1], 0, $sformatf("local row %0d, written without a slot", row + 1));
  endtask

  // Only local row l arrives, whose macros the stream of row l-1 leaves free.
  // Its entries are written at once and need no slot.
  task automatic check_free(int parity);
    int row;
    int slot;
    longint last;
    int tag;
    start_rows(parity, 1, row, slot);
    quiet_at(row, 4 * (row - 1), slot);
    deliver_to(8 * (row + 1));
    last = beat_edges[8 * row + 7];
    wait_until_edge(last + 2 * LATENCY);
    tag = queue_request(4 * row, 16 * slot);
    wait_until_edge(last + 2 * WB_AGE_LIMIT);
    slot_watch = 0;
    $display("[%s] free macros: %0d slots after local row %0d arrived", test_name, slot_edges.size(), row);
    if (slot_edges.size() != 0)
      fail($sformatf("write slot at edge %0d with entries only for macros that no read uses", slot_edges[0]));
    wait_tag(tag, 200);
    expect_latency(tag, 0, $sformatf("local row %0d, written without a slot", row));
  endtask

  // The reads keep bank 1 busy while local row l arrives, so its right word
  // waits alone. Both banks are then busy for rows l+2 and l+4, which puts the
  // left word of l+4 behind three older entries. After that, slice s alone
  // reads the row parity of those words and keeps bank 0 busy, so once a slot
  // has written the older entries, that word waits for the age rule with no
  // other entry left in any slice.
  task automatic check_lone_entry(int parity, int slice);
    int row;
    int slot;
    int tags[$];
    longint last;
    start_rows(parity, 5, row, slot);
    generator(GEN_CONSTANT, SELECT_SETTLED, 100, 100, 4 * row, 0, ~(16'b1 << slot), 1);
    deliver_to(8 * row);
    wait_vclk(QUIET_CYCLES);
    deliver_to(8 * row + 8);
    row_stream(4 * row, slot);
    deliver_to(8 * row + 40);
    last = beat_edges[8 * row + 39];
    generator(GEN_CONSTANT, SELECT_SETTLED, 100, 100, slice == 0 ? 4 * row - 3 : 4 * row + 3, 0,
              ~(16'b1 << slot), 0);
    wait_until_edge(last + WB_AGE_LIMIT + 2 * AGE_SLACK);
    for (int offset = 0; offset <= 4; offset += 2)
      tags.push_back(queue_request(4 * (row + offset), 16 * slot));
    wait_tag(tags[2], 400);
    $display("[%s] lone entry in slice %0d: local row %0d read %0d cycles after its last beat", test_name, slice,
             row + 4, tag_response.exists(tags[2]) ? tag_response[tags[2]] - last : -1);
    foreach (tags[index])
      expect_latency(tags[index], 0, $sformatf("local row %0d of slot %0d after the age limit", row + 2 * index,
                                               slot));
  endtask

  // The stream reads local row l in slices s to 3 and l+1 in the slices
  // before s, and keeps bank 0 of those rows busy. Only the beats of local row
  // l up to slice s arrive, so the left word of slice s is the first entry of
  // its empty buffer and waits with no other entry in any slice. The age rule
  // alone can ask for its slot.
  task automatic check_first_entry_age(int parity, int slice);
    int row;
    int slot;
    int tag;
    longint last;
    start_rows(parity, 1, row, slot);
    generator(GEN_CONSTANT, SELECT_SETTLED, 100, 100, 4 * row + slice, 0, ~(16'b1 << slot), 0);
    deliver_to(8 * row);
    wait_vclk(QUIET_CYCLES);
    deliver_to(8 * row + 2 * slice + 2);
    last = beat_edges[8 * row + 2 * slice + 1];
    wait_until_edge(last + WB_AGE_LIMIT + 2 * AGE_SLACK);

    // slices up to s read local row l, the later ones l-1
    tag = queue_request(4 * row + slice - 3, 16 * slot);
    wait_tag(tag, 400);
    $display("[%s] first entry of slice %0d alone: local row %0d read %0d cycles after its beat", test_name, slice,
             row, tag_response.exists(tag) ? tag_response[tag] - last : -1);
    expect_latency(tag, 0, $sformatf("local row %0d of slot %0d, the lone first entry of slice %0d, after the age limit",
                                     row, slot, slice));
  endtask

  // One bank of one row parity stays busy while a column arrives at full
  // rate. The last rows wait for the age rule and must be written soon after.
  task automatic busy_bank_column(int bank, int parity);
    int slot;
    int tags[$];
    slot = dma_slot;
    $display("[%s] slot %0d under unaligned reads that keep bank %0d of row parity %0d busy", test_name, slot, bank,
             parity);
    generator(GEN_CONSTANT, SELECT_SETTLED, 100, 100, 4 * (8 * bank + 16 * parity + parity), 0, ~(16'b1 << slot),
              bank);
    refill(1);
    wait_dma_done();
    wait_until_edge(beat_edges[BEATS - 1] + WB_AGE_LIMIT + 2 * AGE_SLACK);
    for (int row = 28; row < 32; row++)
      tags.push_back(queue_request(4 * row, 16 * slot));
    wait_tag(tags[3], 400);
    foreach (tags[index])
      expect_latency(tags[index], 0, $sformatf("local row %0d of slot %0d after the age limit", 28 + index, slot));
  endtask

  // Read every settled segment of the window; each read must keep the fixed latency
  task automatic read_back_window();
    int count;
    int fixed_before;
    fixed_before = fixed_count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      for (int y = 0; y < ROWS; y += 4)
        if (window.request_settled(y, 16 * slot, vedge, SETTLE_CYCLES)) begin
          void'(queue_request(y, 16 * slot));
          count++;
        end
    $display("[%s] reading back %0d settled segments", test_name, count);
    if (count == 0)
      fail("no settled segment to read back");
    wait_requests_done();
    if (fixed_count - fixed_before != count)
      fail($sformatf("%0d of %0d read-back segments checked at the fixed latency", fixed_count - fixed_before,
                     count));
  endtask

  // Run 11: write slots and write order
  task automatic test_buffer();
    start_up();
    fill_window();
    for (int parity = 0; parity < 2; parity++) begin
      $display("[%s] entries waiting on local rows of parity %0d", test_name, parity);
      for (int slice = 0; slice < 4; slice++)
        check_threshold(parity, slice);
      for (int slice = 0; slice < 4; slice++)
        check_order(parity, slice);
      check_below(parity, 1 + parity);
      check_age(parity);
      check_free(parity);
      check_lone_entry(parity, 0);
      check_lone_entry(parity, 3);
      for (int slice = 1; slice < 3; slice++)
        check_first_entry_age(parity, slice);
    end
    dma_stop_at = -1;
    wait_dma_done();
    generator_off();
    wait_requests_done();

    for (int combination = 0; combination < 4; combination++)
      busy_bank_column(combination % 2, combination / 2);
    generator_off();
    wait_requests_done();

    $display("[%s] full-rate refill under constant-row streams with unaligned reads", test_name);
    refill(4);
    for (int column = 0; column < 4; column++) begin
      generator(GEN_CONSTANT, SELECT_SETTLED, 100, 25 * column, 33 * column + column % 2, 0, ~(16'b1 << dma_slot));
      wait_beat(255);
      wait_beat(0);
    end
    generator_off();
    wait_dma_done();
    wait_requests_done();
    wait_vclk(MB_CYCLES);
    read_back_window();
  endtask

  // Refill a column one beat at a time. Before each beat a read looks up the
  // beat's word with every other word of the read already valid, so the read
  // is held until that word has been written, and no longer.
  task automatic sweep_column();
    int slot;
    slot = dma_slot;
    // Words of local row 0 in slices 0 to 2 cannot be read alone, because later slices would read local row 31.
    refill(1, 0, 6);
    wait_beat(6);
    for (int beat = 6; beat < BEATS; beat++) begin
      int row;
      int slice;
      int y;
      int x;
      int tag;
      int waited;
      row = beat >> 3;
      slice = (beat >> 1) & 3;
      // slices up to this one read local row l, the later ones l-1
      y = (4 * row + slice - 3 + ROWS) % ROWS;
      // the left word is read with the right word of the slot before
      x = (beat & 1) != 0 ? 16 * slot : (16 * slot + 248) % 256;
      tag = queue_request(y, x);
      waited = 0;
      while (!tag_accept.exists(tag) && waited < 100) begin
        @(vclk_done);
        waited++;
      end
      if (!tag_accept.exists(tag)) begin
        fail($sformatf("read y %0d x %0d ahead of beat %0d, slot %0d, not accepted", y, x, beat, slot));
        finish_bench();
      end
      dma_stop_at = beat + 1;
      wait_tag(tag, WRITE_BOUND + 4 * LATENCY);
      if (!tag_response.exists(tag)) begin
        fail($sformatf("read y %0d x %0d of the word of beat %0d, slot %0d, did not return", y, x, beat, slot));
        finish_bench();
      end
      expect_latency(tag, 1, $sformatf("read y %0d x %0d ahead of beat %0d, slot %0d", y, x, beat, slot));
      if (tag_response[tag] > beat_edges[beat] + WRITE_BOUND)
        fail($sformatf("read y %0d x %0d returned %0d cycles after beat %0d, slot %0d, was taken", y, x,
                       tag_response[tag] - beat_edges[beat], beat, slot));
      if (error_count > 0)
        finish_bench();
    end
  endtask

  // Run 12: valid bit of every word
  task automatic test_valid();
    start_up();
    $display("[%s] slot %0d refilled at full rate", test_name, dma_slot);
    refill(1);
    wait_dma_done();
    for (int column = 0; column < SLOTS; column++) begin
      $display("[%s] slot %0d refilled one beat at a time, each beat's word read before it", test_name, dma_slot);
      sweep_column();
    end
    wait_vclk(MB_CYCLES);
    read_back_window();
  endtask

  // Slice s waits with the word of bank b in local row l while every read of
  // the stream (y = 4l + s - 3) starts in bank b, so that bank is read in every
  // cycle and only a slot can write the word. A read of the word is held, and
  // its slot request must stay up through the spacing gaps of the stream. An
  // aligned read right behind the held one moves the gaps by one cycle.
  task automatic held_behind_unaligned(int bank, int parity, int slice, bit shifted);
    int row;
    int slot;
    int y;
    int tag;
    int latency;
    int stream_mark;
    int streamed;
    int other;
    if (dma_beat != 0) begin
      dma_stop_at = -1;
      wait_dma_done();
    end
    row = 4 + 2 * random_below(12) + parity;
    slot = dma_slot;
    y = (4 * row + slice - 3 + ROWS) % ROWS;
    $display("[%s] slot %0d, slice %0d waits for bank %0d of local row %0d under unaligned reads of row %0d%s",
             test_name, slot, slice, bank, row, y, shifted ? ", gaps shifted" : "");
    generator(GEN_CONSTANT, SELECT_SETTLED, 100, 100, y, 0, ~(16'b1 << slot), bank);
    refill(1, 0, 8 * row);
    wait_beat(8 * row);
    wait_vclk(QUIET_CYCLES);

    // deliver local row l up to slice s and read it once the entries are in
    deliver_to(8 * row + 2 * slice + 2);
    wait_vclk(DRAIN_CYCLES);
    stream_mark = unaligned_count;
    tag = queue_request(y, 16 * slot);
    if (shifted) begin
      other = -1;
      for (int step = 1; step < SLOTS && other < 0; step++)
        if (window.request_settled(y, 16 * ((slot + step) % SLOTS), vedge, SETTLE_CYCLES))
          other = (slot + step) % SLOTS;
      if (other < 0)
        fail($sformatf("no settled segment on row %0d to follow the held read", y));
      else
        void'(queue_request(y, 16 * other));
    end
    wait_tag(tag, HELD_UNALIGNED_BOUND + 4 * WB_AGE_LIMIT);
    if (!tag_response.exists(tag)) begin
      fail($sformatf("read y %0d x %0d of a buffered word behind unaligned reads did not return", y, 16 * slot));
      return;
    end
    latency = int'(tag_response[tag] - tag_accept[tag]);
    streamed = unaligned_count - stream_mark;
    $display("[%s] held read accepted at %0d, latency %0d, %0d unaligned reads accepted meanwhile", test_name,
             tag_accept[tag], latency, streamed);
    if (streamed < 2)
      fail($sformatf("only %0d unaligned reads accepted while the read of slice %0d was held", streamed, slice));
    if (latency <= LATENCY)
      fail($sformatf("read of the buffered word of slice %0d returned at latency %0d, it should have been held",
                     slice, latency));
    if (latency > HELD_UNALIGNED_BOUND)
      fail($sformatf("held read of slice %0d bank %0d behind unaligned reads took %0d cycles, more than %0d",
                     slice, bank, latency, HELD_UNALIGNED_BOUND));
  endtask

  // Run 13: held read behind unaligned reads
  task automatic test_held_unaligned();
    start_up();
    fill_window();
    held_unaligned_cases();
    generator_off();
    dma_stop_at = -1;
    wait_dma_done();
    wait_requests_done();
    wait_vclk(MB_CYCLES);
    read_back_window();
  endtask

  // Cover each bank, row parity and gap position, and every slice
  task automatic held_unaligned_cases();
    for (int combination = 0; combination < 8; combination++)
      held_behind_unaligned(combination % 2, combination / 4, (combination + combination / 4) % 4, (combination / 2) % 2);
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.0f ns", WATCHDOG_NS));
    finish_bench();
  end

  // Release 1.1 checks
  localparam int FLUSH_POLLS = 48;
  localparam int SLOT_READ_LIMIT = 2000;
  // Beat 0 taken within this many vclk cycles of hrst_n falling may go into any slot.
  localparam int RESET_SLOT_WINDOW = 4;
  localparam int RESET_TEST_SLOT = 5;
  // Flushes a few cycles apart cross at a different phase of vclk, so their
  // completions may differ by one hclk cycle.
  localparam int CROSSING_JITTER = 1;

  function automatic ahb_transfer_t ahb_gap();
    ahb_transfer_t transfer;
    transfer = ahb_op(0, ADDR_ID);
    transfer.sel = 0;
    transfer.trans = 2'b00;
    return transfer;
  endfunction

  function automatic ahb_transfer_t ahb_other_slave();
    ahb_transfer_t transfer;
    transfer = ahb_op(0, ADDR_ID);
    transfer.sel = 0;
    return transfer;
  endfunction

  function automatic ahb_transfer_t ahb_stalled(ahb_transfer_t transfer);
    transfer.ready = 0;
    return transfer;
  endfunction

  // Keep the ready check in step with ENABLE after a raw CTRL write
  function automatic void follow_enable();
    if (ctrl_enable) begin
      disable_check = 0;
    end else if (!disable_check) begin
      disable_edge_limit = vedge + DISABLE_EDGES;
      disable_check = 1;
    end
  endfunction

  // Compare the responses of the last run with a pattern, E for ERROR and O for OKAY
  function automatic void expect_responses(string what, string pattern);
    for (int index = 0; index < pattern.len(); index++) begin
      bit error;
      error = pattern[index] == "E";
      if (index >= ahb_responses.size()) begin
        fail($sformatf("%s: no response for transfer %0d", what, index));
        return;
      end
      if (ahb_responses[index] !== error || ahb_waits[index] != int'(error))
        fail($sformatf("%s: transfer %0d got %s after %0d wait cycles, expected %s after %0d", what, index,
                       response_name(ahb_responses[index]), ahb_waits[index], response_name(error), int'(error)));
    end
  endfunction

  function automatic void expect_word(string what, logic [31:0] data, logic [31:0] expected);
    if (data !== expected)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, expected));
  endfunction

  task automatic run_case(string what, ahb_transfer_t transfers[$], string pattern, output logic [31:0] read_data[$],
                          input bit this_cycle = 0);
    $display("[%s] %s", test_name, what);

    // Readies may rise before the run ends.
    foreach (transfers[index])
      if (transfers[index].write && transfers[index].addr == ADDR_CTRL && transfers[index].data[0])
        disable_check = 0;
    ahb_run(transfers, read_data, this_cycle);
    expect_responses(what, pattern);
    follow_enable();
  endtask

  // Read every row of a slot through the motion-search port
  task automatic read_slot(int slot, string what);
    int tags[$];
    int waited;
    for (int y = 0; y < ROWS; y += 4)
      tags.push_back(queue_request(y, 16 * slot));
    waited = 0;
    while (!tag_response.exists(tags[tags.size() - 1]) && waited < SLOT_READ_LIMIT) begin
      @(vclk_done);
      waited++;
    end
    if (!tag_response.exists(tags[tags.size() - 1])) begin
      fail($sformatf("%s: rows of slot %0d not returned %0d cycles after the reads", what, slot, SLOT_READ_LIMIT));
      finish_bench();
    end
  endtask

  // Refill one column after a flush and read it back
  task automatic column_into(int slot, string what);
    int first_slot;
    first_slot = dma_slot;
    if (first_slot != slot)
      fail($sformatf("%s: the next column goes into slot %0d, expected %0d", what, first_slot, slot));
    set_enable(1);
    refill(1);
    wait_dma_done();
    read_slot(first_slot, what);
    $display("[%s] %s: column read back from slot %0d", test_name, what, first_slot);
  endtask

  // Run transfers that end in a CTRL.FLUSH write, then read STATUS in every
  // cycle until FLUSH_BUSY is 0. Gives the edge that took the first read of 0.
  task automatic run_flush(string what, ahb_transfer_t transfers[$], string pattern, output longint done_edge,
                           input bit this_cycle = 0);
    logic [31:0] read_data[$];
    int first;
    first = transfers.size();
    repeat (FLUSH_POLLS)
      transfers.push_back(ahb_op(0, ADDR_STATUS));
    flush_pending = 1;
    run_case(what, transfers, pattern, read_data, this_cycle);
    if (read_data[first][1] !== 1'b1)
      fail($sformatf("%s: first STATUS 0x%08h after the CTRL.FLUSH write shows FLUSH_BUSY 0", what,
                     read_data[first]));
    done_edge = -1;
    for (int index = first; index < read_data.size() && done_edge < 0; index++)
      if (read_data[index][1] === 1'b0)
        done_edge = ahb_edges[index];
    if (done_edge < 0) begin
      fail($sformatf("%s: FLUSH_BUSY still 1 after %0d reads", what, FLUSH_POLLS));
      wait_flush_done();
    end else begin
      flush_done();
    end
  endtask

  // Guard rows, with ENABLE 1 and around CTRL writes
  task automatic eco_guard();
    ahb_transfer_t transfers[$];
    logic [31:0] data[$];

    // legal write
    set_enable(0);
    transfers = {ahb_op(1, ADDR_RF_SLOT, 32'h3), ahb_op(0, ADDR_RF_SLOT)};
    run_case("RF_SLOT word write with ENABLE 0 and FLUSH_BUSY 0", transfers, "OO", data);
    expect_word("RF_SLOT after a legal write", data[1], 32'h3);
    set_enable(1);
    wait_hclk(8);

    // refused writes and the transfer in the second ERROR cycle
    transfers = {ahb_op(1, ADDR_RF_SLOT, 32'h9), ahb_op(0, ADDR_RF_SLOT)};
    run_case("RF_SLOT write with ENABLE 1, then a read in the second ERROR cycle", transfers, "EO", data);
    expect_word("RF_SLOT after a refused write", data[1], 32'h3);
    transfers = {ahb_op(1, ADDR_RF_SLOT, 32'hA), ahb_op(1, ADDR_CTRL, 32'h1), ahb_op(0, ADDR_CTRL),
                 ahb_op(0, ADDR_RF_SLOT)};
    run_case("RF_SLOT write with ENABLE 1, then an OKAY write in the second ERROR cycle", transfers, "EOOO", data);
    expect_word("CTRL written in the second ERROR cycle", data[2], 32'h1);
    expect_word("RF_SLOT after a refused write", data[3], 32'h3);
    transfers = {ahb_op(1, ADDR_RF_SLOT, 32'hB), ahb_op(1, ADDR_RF_SLOT, 32'hC), ahb_op(1, ADDR_RF_SLOT, 32'hD),
                 ahb_op(0, ADDR_RF_SLOT)};
    transfers[2].trans = 2'b11;
    run_case("three refused RF_SLOT writes back to back, the last one SEQ", transfers, "EEEO", data);
    expect_word("RF_SLOT after three refused writes", data[3], 32'h3);

    // address decode at the guard's boundary
    transfers = {ahb_op(1, 12'h00A, 32'h5), ahb_op(1, 12'h028, 32'h5), ahb_op(1, 12'h808, 32'h5),
                 ahb_op(1, 12'h00C, 32'h5), ahb_op(0, 12'h00B)};
    run_case("word writes to 0x00A, 0x028, 0x808 and 0x00C with ENABLE 1", transfers, "EOOOO", data);
    expect_word("RF_SLOT after writes near its offset", data[4], 32'h3);

    // byte and halfword writes
    transfers = {ahb_op(1, ADDR_RF_SLOT, 32'h5, 3'b000), ahb_op(1, ADDR_RF_SLOT, 32'h5, 3'b001),
                 ahb_op(1, ADDR_RF_SLOT, 32'h5, 3'b011), ahb_op(0, ADDR_RF_SLOT)};
    run_case("byte, halfword and doubleword writes to RF_SLOT with ENABLE 1", transfers, "OOOO", data);
    expect_word("RF_SLOT after narrow writes", data[3], 32'h3);

    // ready low from another slave
    transfers = {ahb_other_slave(), ahb_stalled(ahb_op(1, ADDR_RF_SLOT, 32'h6)),
                 ahb_stalled(ahb_op(1, ADDR_RF_SLOT, 32'h6)), ahb_op(1, ADDR_RF_SLOT, 32'h6), ahb_op(0, ADDR_RF_SLOT)};
    run_case("RF_SLOT write held for two cycles by another slave's wait state, ENABLE 1", transfers, "OOOEO", data);
    expect_word("RF_SLOT after a refused write behind a wait state", data[4], 32'h3);
    transfers = {ahb_other_slave(), ahb_stalled(ahb_op(1, ADDR_RF_SLOT, 32'h6)), ahb_op(0, ADDR_RF_SLOT)};
    run_case("RF_SLOT write presented only while another slave holds ahb_hready low", transfers, "OOO", data);
    expect_word("RF_SLOT after a write that was not taken", data[2], 32'h3);

    // reads with ENABLE 1
    transfers = {ahb_op(0, ADDR_ID), ahb_op(0, ADDR_CTRL), ahb_op(0, ADDR_RF_SLOT), ahb_op(0, ADDR_STATUS),
                 ahb_op(0, ADDR_REPLAY_COUNT), ahb_op(0, ADDR_SLOT_COUNT)};
    run_case("reads of every register with ENABLE 1", transfers, "OOOOOO", data);
    expect_word("ID", data[0], ID_VALUE);

    // CTRL directly followed by RF_SLOT
    transfers = {ahb_op(1, ADDR_CTRL, 32'h0), ahb_op(1, ADDR_RF_SLOT, 32'h6), ahb_op(0, ADDR_RF_SLOT)};
    run_case("CTRL = 0x0 directly followed by an RF_SLOT write", transfers, "OOO", data);
    expect_word("RF_SLOT written right after ENABLE 0", data[2], 32'h6);
    transfers = {ahb_other_slave(), ahb_stalled(ahb_op(1, ADDR_RF_SLOT, 32'h2)), ahb_op(0, ADDR_RF_SLOT)};
    run_case("RF_SLOT write presented only while ahb_hready is low, ENABLE 0", transfers, "OOO", data);
    expect_word("RF_SLOT after a write that was not taken", data[2], 32'h6);
    transfers = {ahb_op(1, ADDR_CTRL, 32'h1), ahb_op(1, ADDR_RF_SLOT, 32'h7), ahb_op(0, ADDR_RF_SLOT)};
    run_case("CTRL = 0x1 directly followed by an RF_SLOT write", transfers, "OEO", data);
    expect_word("RF_SLOT written right after ENABLE 1", data[2], 32'h6);
    set_enable(0);
    wait_hclk(8);
    transfers = {ahb_op(1, ADDR_CTRL, 32'h2), ahb_op(1, ADDR_RF_SLOT, 32'h8), ahb_op(0, ADDR_RF_SLOT),
                 ahb_op(0, ADDR_STATUS)};
    flush_pending = 1;
    run_case("CTRL = 0x2 directly followed by an RF_SLOT write", transfers, "OEOO", data);
    expect_word("RF_SLOT written right after FLUSH", data[2], 32'h6);
    wait_flush_done();
    transfers = {ahb_op(1, ADDR_CTRL, 32'h3), ahb_op(1, ADDR_RF_SLOT, 32'h9), ahb_op(0, ADDR_RF_SLOT)};
    flush_pending = 1;
    run_case("CTRL = 0x3 directly followed by an RF_SLOT write", transfers, "OEO", data);
    expect_word("RF_SLOT written right after ENABLE and FLUSH", data[2], 32'h6);
    wait_flush_done();
  endtask

  // A flush that waits under vrst_n keeps FLUSH_BUSY, and the column goes into the unchanged slot
  task automatic eco_busy_under_vreset();
    ahb_transfer_t transfers[$];
    logic [31:0] data[$];
    set_enable(0);
    wait_hclk(8);
    flush_pending = 1;
    fork
      pulse_vrst(48);
      begin
        wait_vclk(2);
        transfers = {ahb_op(1, ADDR_CTRL, 32'h2), ahb_gap(), ahb_gap(), ahb_gap(), ahb_gap(),
                     ahb_op(1, ADDR_RF_SLOT, 32'h4), ahb_op(0, ADDR_STATUS), ahb_op(0, ADDR_RF_SLOT)};
        run_case("RF_SLOT write while a flush waits under vrst_n, ENABLE 0", transfers, "OOOOOEOO", data);
        expect_word("STATUS while the flush waits", data[6] & 32'h2, 32'h2);
        expect_word("RF_SLOT after a write refused for FLUSH_BUSY", data[7], 32'h6);
      end
    join
    wait_flush_done();
    column_into(6, "flush after vrst_n");
    wait_requests_done();
  endtask

  // Flushes written 0 to 6 cycles after an accepted RF_SLOT write. Cycle j
  // is the CTRL write's address phase at T0 + j, so its data phase ends at
  // T0 + k with k = j + 1, and j = 0 is back to back.
  task automatic eco_flush_timing(output int reference, output int unheld_latency);
    ahb_transfer_t transfers[$];
    int completion[7];
    longint done_edge;
    longint start;
    int slot;
    set_enable(0);
    wait_hclk(8);
    unheld_latency = 0;
    for (int cycle = 0; cycle <= 6; cycle++) begin
      string what;
      string pattern;
      slot = (rf_slot_reg + 5 + cycle) % SLOTS;
      what = $sformatf("flush at T0 + %0d into slot %0d", cycle + 1, slot);
      transfers = {ahb_op(1, ADDR_RF_SLOT, slot)};
      repeat (cycle)
        transfers.push_back(ahb_gap());
      transfers.push_back(ahb_op(1, ADDR_CTRL, 32'h2));
      pattern = "";
      repeat (cycle + 2)
        pattern = {pattern, "O"};

      // A write refused for the held flush must leave the slot alone.
      if (cycle == 1) begin
        transfers.push_back(ahb_gap());
        transfers.push_back(ahb_op(1, ADDR_RF_SLOT, (slot + 8) % SLOTS));
        pattern = {pattern, "OE"};
      end
      run_flush(what, transfers, pattern, done_edge);
      start = ahb_edges[0] + 1;
      if (slot_write_edge != start || flush_write_edge != start + cycle + 1)
        fail($sformatf("%s: RF_SLOT written at hclk edge %0d and CTRL at %0d, planned %0d and %0d", what,
                       slot_write_edge, flush_write_edge, start, start + cycle + 1));
      completion[cycle] = int'(done_edge - start);
      $display("[%s] %s: FLUSH_BUSY 0 at T0 + %0d", test_name, what, completion[cycle]);
      column_into(slot, what);
      wait_requests_done();
      set_enable(0);
      wait_hclk(8);
    end

    // compare with the flush at T0 + 5
    reference = completion[4];
    for (int cycle = 0; cycle <= 6; cycle++) begin
      int late;
      late = cycle + 1 > SLOT_HOLD_CYCLES ? cycle + 1 - SLOT_HOLD_CYCLES : 0;
      if (completion[cycle] < reference + late - CROSSING_JITTER)
        fail($sformatf("flush at T0 + %0d done at T0 + %0d, earlier than the flush at T0 + 5 (T0 + %0d)", cycle + 1,
                       completion[cycle], reference));
      if (completion[cycle] > reference + late + CROSSING_JITTER)
        fail($sformatf("flush at T0 + %0d done at T0 + %0d, expected T0 + %0d within %0d cycle", cycle + 1,
                       completion[cycle], reference + late, CROSSING_JITTER));
      if (cycle + 1 >= SLOT_HOLD_CYCLES && completion[cycle] - cycle - 1 > unheld_latency)
        unheld_latency = completion[cycle] - cycle - 1;
    end
    $display("[%s] flush at T0 + 5 done at T0 + %0d, longest flush without a hold %0d cycles", test_name,
             reference, unheld_latency);
  endtask

  // A second accepted write restarts the hold, and a refused write starts none
  task automatic eco_hold_start(int reference, int unheld_latency);
    ahb_transfer_t transfers[$];
    longint done_edge;
    longint start;
    int slot;

    // second accepted write
    slot = (rf_slot_reg + 3) % SLOTS;
    transfers = {ahb_op(1, ADDR_RF_SLOT, (slot + 1) % SLOTS), ahb_gap(), ahb_op(1, ADDR_RF_SLOT, slot),
                 ahb_op(1, ADDR_CTRL, 32'h2)};
    run_flush("second RF_SLOT write at T0 + 2, flush at T0 + 3", transfers, "OOOO", done_edge);
    start = ahb_edges[2] + 1;
    $display("[%s] flush done at %0d cycles after the second RF_SLOT write", test_name, done_edge - start);
    if (done_edge - start < reference - CROSSING_JITTER || done_edge - start > reference + CROSSING_JITTER)
      fail($sformatf("flush held from the second RF_SLOT write done at T0 + %0d of that write, expected T0 + %0d",
                     done_edge - start, reference));
    column_into(slot, "flush held from a second RF_SLOT write");
    wait_requests_done();

    // refused write
    transfers = {ahb_op(1, ADDR_RF_SLOT, (slot + 4) % SLOTS), ahb_op(1, ADDR_CTRL, 32'h2)};
    run_flush("refused RF_SLOT write, then CTRL = 0x2 in the second ERROR cycle", transfers, "EO", done_edge);
    start = ahb_edges[1] + 1;
    $display("[%s] flush after a refused write done %0d cycles after its CTRL write", test_name, done_edge - start);
    if (done_edge - start > unheld_latency + CROSSING_JITTER)
      fail($sformatf("flush after a refused RF_SLOT write took %0d cycles, a flush without a hold %0d", done_edge - start,
                     unheld_latency));
    column_into(slot, "flush after a refused RF_SLOT write");
    wait_requests_done();
  endtask

  // Assert hrst_n a few ns into the cycle and serve a transfer in the first cycle after it
  task automatic hrst_then(string what, ahb_transfer_t transfers[$], string pattern, output logic [31:0] data[$]);
    longint release_edge;
    #2;
    disable_check = 0;
    fork
      pulse_hrst();
      begin
        #1;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("%s: ahb_hreadyout %b ahb_hresp %b 1 ns after hrst_n fell", what, ahb_hreadyout, ahb_hresp));
      end
    join
    release_edge = hclk_edge;
    run_case($sformatf("%s, first transfers after hrst_n", what), transfers, pattern, data, 1);
    if (ahb_edges[0] != release_edge + 1)
      fail($sformatf("%s: first transfer after hrst_n not taken in the first cycle", what));
  endtask

  // Assert vrst_n a few ns into the cycle and serve a transfer in the hclk cycle in which it rises
  task automatic vrst_then(string what, ahb_transfer_t transfers[$], string pattern, output logic [31:0] data[$]);
    longint release_edge;
    #2;
    pulse_vrst();
    release_edge = hclk_edge;
    run_case($sformatf("%s, first transfers after vrst_n", what), transfers, pattern, data, 1);
    if (ahb_edges[0] != release_edge + 1)
      fail($sformatf("%s: first transfer after vrst_n not taken in the first cycle", what));
  endtask

  // Resets during an ERROR
  task automatic eco_reset_error();
    ahb_transfer_t transfers[$];
    ahb_transfer_t after[$];
    logic [31:0] data[$];
    logic [31:0] ignored[$];
    set_rf_slot(12);
    set_enable(1);
    wait_hclk(8);
    after = {ahb_op(1, ADDR_RF_SLOT, 32'h5), ahb_op(0, ADDR_RF_SLOT), ahb_op(0, ADDR_CTRL), ahb_op(0, ADDR_ID)};

    // hrst_n in each ERROR cycle
    for (int cycle = 1; cycle <= 2; cycle++) begin
      string what;
      what = $sformatf("hrst_n in ERROR cycle %0d", cycle);
      $display("[%s] %s, RF_SLOT %0d", test_name, what, rf_slot_reg);
      transfers = {ahb_op(1, ADDR_RF_SLOT, 32'h1), ahb_op(0, ADDR_RF_SLOT)};
      fork
        ahb_run(transfers, ignored);
        begin
          @(ahb_error_start);
          if (cycle == 2)
            @(hclk_done);
          hrst_then(what, after, "EOOO", data);
        end
      join
      expect_word($sformatf("%s: RF_SLOT", what), data[1], 32'h0);
      expect_word($sformatf("%s: CTRL", what), data[2], 32'h1);
      expect_word($sformatf("%s: ID", what), data[3], ID_VALUE);
    end

    // vrst_n during an ERROR
    transfers = {ahb_op(1, ADDR_RF_SLOT, 32'h1), ahb_op(0, ADDR_RF_SLOT)};
    fork
      run_case("vrst_n asserted in the first ERROR cycle", transfers, "EO", data);
      begin
        @(ahb_error_start);
        vrst_then("vrst_n in ERROR cycle 1", after, "EOOO", ignored);
        expect_word("RF_SLOT after vrst_n", ignored[1], 32'h0);
      end
    join
  endtask

  // Resets during the hold and during a held flush
  task automatic eco_reset_hold(int unheld_latency);
    ahb_transfer_t transfers[$];
    ahb_transfer_t after[$];
    logic [31:0] data[$];
    longint done_edge;
    longint start;
    int slot;
    slot = (rf_slot_reg + 6) % SLOTS;

    // hrst_n during the hold
    set_enable(0);
    wait_hclk(8);
    $display("[%s] hrst_n at T0 + 1 of an RF_SLOT write of %0d", test_name, slot);
    fork
      ahb_write(ADDR_RF_SLOT, slot);
      begin
        @(ahb_slot_written);
        #2;
        disable_check = 0;
        pulse_hrst();
        after = {ahb_op(1, ADDR_CTRL, 32'h2)};
        run_flush("CTRL = 0x2 in the first cycle after hrst_n", after, "O", done_edge, 1);
      end
    join
    start = ahb_edges[0] + 1;
    $display("[%s] flush after hrst_n in the hold done %0d cycles after its CTRL write", test_name, done_edge - start);
    if (done_edge - start > unheld_latency + CROSSING_JITTER)
      fail($sformatf("flush after hrst_n in the hold took %0d cycles, a flush without a hold %0d", done_edge - start,
                     unheld_latency));
    column_into(0, "flush after hrst_n in the hold");
    wait_requests_done();
    wait_vclk(MB_CYCLES);

    // hrst_n during a held flush
    set_enable(0);
    wait_hclk(8);
    transfers = {ahb_op(1, ADDR_RF_SLOT, slot), ahb_op(1, ADDR_CTRL, 32'h2)};
    after = {ahb_op(0, ADDR_STATUS), ahb_op(0, ADDR_RF_SLOT), ahb_op(0, ADDR_CTRL)};
    flush_pending = 1;
    fork
      run_case($sformatf("flush held after an RF_SLOT write of %0d", slot), transfers, "OO", data);
      begin
        @(ahb_flush_written);
        wait_hclk(2);
        hrst_then("hrst_n at T0 + 3 of a held flush", after, "OOO", data);
      end
    join
    flush_pending = 0;
    expect_word("FLUSH_BUSY after hrst_n in a held flush", data[0] & 32'h2, 32'h0);
    expect_word("RF_SLOT after hrst_n in a held flush", data[1], 32'h0);
    expect_word("CTRL after hrst_n in a held flush", data[2], 32'h1);

    // A flush that had left hclk before the reset would clear the window.
    read_back_window();

    // vrst_n during a held flush
    set_enable(0);
    wait_hclk(8);
    after = {ahb_op(0, ADDR_STATUS), ahb_op(1, ADDR_RF_SLOT, (slot + 1) % SLOTS), ahb_op(0, ADDR_RF_SLOT)};
    flush_pending = 1;
    fork
      run_case($sformatf("flush held after an RF_SLOT write of %0d", slot), transfers, "OO", data);
      begin
        @(ahb_flush_written);
        vrst_then("vrst_n at T0 + 1 of a held flush", after, "OEO", data);
        expect_word("FLUSH_BUSY after vrst_n in a held flush", data[0] & 32'h2, 32'h2);
        expect_word("RF_SLOT after vrst_n in a held flush", data[2], slot);
      end
    join
    wait_flush_done();
    column_into(slot, "flush held across vrst_n");
    wait_requests_done();
  endtask

  // Design review E1: hrst_n alone between a flush and beat 0 with RF_SLOT 5.
  // offset is the time from hrst_n falling to the edge that takes beat 0, in vclk cycles.
  task automatic eco_reset_before_beat(real offset);
    longint planned;
    int steps;
    int expected;
    int landed;
    logic [31:0] status;
    string what;
    what = $sformatf("hrst_n %0.2f vclk cycles before beat 0", offset);

    // flush with RF_SLOT 5
    set_enable(0);
    ahb_write(ADDR_RF_SLOT, RESET_TEST_SLOT);
    wait_hclk(6);
    start_flush();
    wait_flush_done();
    set_enable(1);
    wait_vclk(DISABLE_EDGES);

    // plan beat 0 and assert hrst_n ahead of it
    planned = vedge + 40;
    refill(2, 0, 1);
    dma_start_edge = planned;
    steps = int'($ceil(offset));
    wait_until_edge(planned - steps);
    #((steps - offset) * vclk_period);
    if (offset > 0)
      dma_slot = 0;
    pulse_hrst();
    wait_beat(1);
    if (beat0_edge != planned)
      fail($sformatf("%s: beat 0 taken at edge %0d, planned %0d", what, beat0_edge, planned));

    // find the slot from STATUS once a snapshot after hrst_n has come
    wait_vclk(2 * SNAPSHOT_LAG);
    read_stable(ADDR_STATUS, status);
    landed = status[7:4];
    expected = offset <= 0 ? RESET_TEST_SLOT : offset > RESET_SLOT_WINDOW ? 0 : -1;
    if (expected < 0)
      $display("[%s] %s: column in slot %0d, any slot allowed", test_name, what, landed);
    else
      $display("[%s] %s: column in slot %0d, expected %0d", test_name, what, landed, expected);
    if (expected >= 0 && landed != expected)
      fail($sformatf("%s: column in slot %0d, expected %0d", what, landed, expected));

    // Move the bench's copy of the column to that slot. Nothing else is valid after the flush.
    if (landed != dma_slot) begin
      logic [63:0] first_beat;
      first_beat = window.newest(swc_window::word_index(0, 2 * dma_slot)).data;
      window.clear_all(vedge);
      window.column_start(landed, beat0_edge);
      void'(window.beat(landed, 0, first_beat, beat0_edge));
      dma_slot = landed;
    end

    // later columns follow on
    dma_stop_at = -1;
    wait_dma_done();
    read_slot(landed, what);
    read_slot((landed + 1) % SLOTS, what);
    wait_hclk(40);
    read_stable(ADDR_STATUS, status);
    if (status[7:4] != (landed + 2) % SLOTS)
      fail($sformatf("%s: STATUS.SLOT %0d after two columns from slot %0d", what, status[7:4], landed));
    wait_requests_done();
  endtask

  // Run 14: register map, then the release 1.1 register guard and held flush
  task automatic test_eco();
    int reference;
    int unheld_latency;
    int first_outside;
    real offsets[$];
    test_regs();
    $display("[%s] ID 0x%08h", test_name, ID_VALUE);
    expect_read(ADDR_ID, ID_VALUE, "ID");
    eco_guard();
    eco_busy_under_vreset();
    eco_flush_timing(reference, unheld_latency);
    eco_hold_start(reference, unheld_latency);
    eco_reset_error();
    eco_reset_hold(unheld_latency);
    offsets = {-0.5, 0.4, 1.1, 1.6, 2.3, 2.9, 3.3, 3.9, 4.05, 4.5, 4.95, 5.6};

    // The first cycle outside the window must be checked for slot 0.
    first_outside = 0;
    foreach (offsets[index])
      if (offsets[index] > RESET_SLOT_WINDOW && offsets[index] <= RESET_SLOT_WINDOW + 1)
        first_outside++;
    if (first_outside == 0)
      fail($sformatf("bench: no hrst_n offset in the first cycle after the %0d-cycle window", RESET_SLOT_WINDOW));
    foreach (offsets[index])
      eco_reset_before_beat(offsets[index]);
  endtask

  // Snapshot after hrst_n
  localparam int SNAPSHOT_READS = 60;
  localparam int SNAPSHOT_ROW = 20;
  // The design may take a column's slot or a write slot into its counters a
  // cycle or two away from the edge at which the bench sees it.
  localparam int SNAPSHOT_SLACK = 2;
  // hrst_n falls this many beats before the column ends, so that a snapshot
  // taken around the fall holds the old slot while reads a few cycles after
  // even a short reset must show the next one.
  localparam int SNAPSHOT_LEAD = 4;

  bit     snapshot_traffic;
  int     column_slot[longint];
  longint column_beats[longint];
  longint hclk_vedge[longint];

  // Keep the reads off the column being refilled and the next one, so that
  // none is held and ms_req_ready is low for write slots alone.
  task automatic snapshot_monitors();
    fork
      while (snapshot_traffic) begin
        gen_slots = ~(16'b1 << dma_slot | 16'b1 << (dma_slot + 1) % SLOTS);
        column_slot[vedge] = dma_slot;
        column_beats[vedge] = beats_taken;
        @(vclk_done);
      end
      while (snapshot_traffic) begin
        hclk_vedge[hclk_edge] = vedge;
        @(hclk_done);
      end
    join_none
  endtask

  function automatic int grants_between(longint first, longint last);
    int count;
    count = 0;
    foreach (slot_edges[index])
      if (slot_edges[index] > first && slot_edges[index] <= last)
        count++;
    return count;
  endfunction

  function automatic bit slot_seen(int value, longint at, longint first = 0);
    longint oldest;
    oldest = at - SNAPSHOT_LAG - SNAPSHOT_SLACK;
    if (oldest < first)
      oldest = first;
    for (longint edge_index = oldest; edge_index <= at + SNAPSHOT_SLACK; edge_index++)
      if (column_slot.exists(edge_index) && column_slot[edge_index] == value)
        return 1;
    return 0;
  endfunction

  // Each read returns the count of some edge at most SNAPSHOT_LAG before it,
  // and the bench sees each grant on ms_req_ready, so SLOT_COUNT can grow
  // between two reads by no fewer grants than were seen from the first read to
  // the oldest edge of the second, and by no more than from the oldest edge of
  // the first to the second.
  function automatic void check_slot_count(string what, logic [31:0] value, longint at, logic [31:0] reference,
                                           longint reference_edge);
    int least;
    int most;
    least = grants_between(reference_edge + SNAPSHOT_SLACK, at - SNAPSHOT_LAG - SNAPSHOT_SLACK);
    most = grants_between(reference_edge - SNAPSHOT_LAG - SNAPSHOT_SLACK, at + SNAPSHOT_SLACK);
    if (int'(value - reference) < least || int'(value - reference) > most)
      fail($sformatf("%s: SLOT_COUNT %0d at vclk edge %0d, %0d after %0d read at edge %0d, expected %0d to %0d more",
                     what, value, at, int'(value - reference), reference, reference_edge, least, most));
  endfunction

  task automatic read_slot_count(output logic [31:0] value, output longint at);
    ahb_read(ADDR_SLOT_COUNT, value);
    at = vedge;
  endtask

  // Read STATUS and SLOT_COUNT back to back from the first cycle after an
  // hrst_n of the given length, asserted near the end of a column
  task automatic snapshot_after_hrst(int cycles, real fraction);
    ahb_transfer_t transfers[$];
    logic [31:0] data[$];
    logic [31:0] opening;
    logic [31:0] reference;
    logic [31:0] later;
    longint opening_edge;
    longint reference_edge;
    longint later_edge;
    longint release_edge;
    longint first_fresh;
    int old_slot;
    int zero_reads;
    bit status_fresh;
    bit count_fresh;
    string what;

    // reference reads in a column whose slot and the next two are not 0
    while (!(dma_slot >= 1 && dma_slot <= SLOTS - 3 && dma_beat >= 96 && dma_beat < 128))
      @(vclk_done);
    old_slot = dma_slot;
    what = $sformatf("hrst_n low for %0d hclk cycles", cycles);
    read_slot_count(opening, opening_edge);
    wait_beat(232);
    read_slot_count(reference, reference_edge);
    check_slot_count($sformatf("%s, reads before it", what), reference, reference_edge, opening, opening_edge);

    // assert hrst_n a few beats before the column ends
    wait_beat(BEATS - SNAPSHOT_LEAD);
    #(fraction * vclk_period);
    $display("[%s] %s from %0.1f vclk cycles after beat %0d of slot %0d", test_name, what, fraction,
             BEATS - SNAPSHOT_LEAD - 1, old_slot);
    pulse_hrst(cycles);
    release_edge = vedge;

    // read from the first cycle after the release
    repeat (SNAPSHOT_READS / 2) begin
      transfers.push_back(ahb_op(0, ADDR_STATUS));
      transfers.push_back(ahb_op(0, ADDR_SLOT_COUNT));
    end
    ahb_run(transfers, data, 1);
    wait_vclk(2 * SNAPSHOT_SLACK);

    // judge each read against the slots and grants that the bench saw
    zero_reads = 0;
    status_fresh = 0;
    count_fresh = 0;
    first_fresh = -1;
    foreach (data[index]) begin
      longint at;
      bit status;
      string register_name;
      string read_text;
      at = hclk_vedge[ahb_edges[index] + 1];
      status = index % 2 == 0;
      if (status)
        register_name = "STATUS";
      else
        register_name = "SLOT_COUNT";
      read_text = $sformatf("%s, %s read %0d vclk cycles after the release", what, register_name, at - release_edge);
      if (verbose)
        $display("%s: 0x%08h, refill slot %0d", read_text, data[index], column_slot[at]);
      if (status && data[index][3:0] != 0)
        fail($sformatf("%s: STATUS 0x%08h with VRESET or FLUSH_BUSY set", read_text, data[index]));
      if (status ? data[index][17:4] == 0 : data[index] == 0) begin
        zero_reads++;
        if (status ? status_fresh : count_fresh)
          fail($sformatf("%s: 0x%08h, back to 0 after a snapshot had arrived", read_text, data[index]));
        continue;
      end
      if (first_fresh < 0)
        first_fresh = at - release_edge;
      if (status) begin
        status_fresh = 1;
        if (!slot_seen(data[index][7:4], at))
          fail($sformatf("%s: STATUS 0x%08h, SLOT %0d is not the refill slot of the last %0d cycles (%0d at the read)",
                         read_text, data[index], data[index][7:4], SNAPSHOT_LAG, column_slot[at]));
      end else begin
        count_fresh = 1;
        check_slot_count(read_text, data[index], at, reference, reference_edge);
      end
    end
    if (!status_fresh || !count_fresh)
      fail($sformatf("%s: no snapshot in %0d reads after the release", what, SNAPSHOT_READS));
    $display("[%s] %s: %0d reads of 0, first snapshot %0d vclk cycles after the release, slot %0d then %0d",
             test_name, what, zero_reads, first_fresh, old_slot, column_slot[vedge]);

    // a later read keeps to the grants seen across the reset
    wait_vclk(4 * SNAPSHOT_LAG);
    read_slot_count(later, later_edge);
    check_slot_count($sformatf("%s, read %0d cycles later", what, later_edge - release_edge), later, later_edge, reference,
                     reference_edge);
  endtask

  // Snapshot across vrst_n
  localparam int VRST_SLOT = 12;
  localparam int VRST_LEAD_READS = 8;
  localparam int VRST_AFTER_HCLK = 80;
  localparam int VRST_LEAST_COUNT = 32;
  localparam int VRST_CLIMB_CYCLES = 8000;
  // VRESET follows the vclk reset within three hclk cycles and a read returns
  // it one cycle later. After the release the vclk side also stays in reset
  // for the edges of its synchronizer.
  localparam int VRESET_RISE_EDGES = 5;
  localparam int VRESET_FALL_EDGES = 12;

  // Grants seen after a vclk reset, leaving out the ready window, in which
  // ms_req_ready is low for the reset and no beat has reached a write buffer
  function automatic int grants_after_vrst(longint last);
    return grants_between(vrelease_edge + READY_LAST_EDGE, last);
  endfunction

  // Read STATUS and SLOT_COUNT back to back through a vrst_n of the given
  // length in mid-traffic and for VRST_AFTER_HCLK cycles after it
  task automatic snapshot_across_vrst(int cycles);
    ahb_transfer_t transfers[$];
    logic [31:0] data[$];
    logic [31:0] count_before;
    logic [31:0] last_count;
    logic [31:0] later;
    longint count_before_edge;
    longint later_edge;
    longint fall_edge;
    longint fall_hclk;
    longint release_hclk;
    longint first_fresh;
    int old_slot;
    int reads;
    int vreset_reads;
    int zero_reads;
    int least;
    int most;
    int errors;
    bit vreset_seen;
    bit vreset_fell;
    bit status_fresh;
    string what;

    // wait for a column away from the restart slot
    while (dma_slot == rf_slot_reg || dma_slot == (rf_slot_reg + 1) % SLOTS || dma_beat < 96 || dma_beat >= 160)
      @(vclk_done);
    old_slot = dma_slot;
    errors = error_count;
    what = $sformatf("vrst_n low for %0d vclk cycles", cycles);
    read_slot_count(count_before, count_before_edge);
    if (count_before < VRST_LEAST_COUNT)
      fail($sformatf("bench: %s, SLOT_COUNT only %0d before the reset", what, count_before));
    if (vedge - last_accept_edge > 4)
      fail($sformatf("bench: %s, no read accepted in the %0d cycles before the reset", what, vedge - last_accept_edge));

    // read through the reset and after it
    reads = VRST_LEAD_READS + int'($ceil(cycles * vclk_period / HCLK_PERIOD)) + VRST_AFTER_HCLK;
    repeat ((reads + 1) / 2) begin
      transfers.push_back(ahb_op(0, ADDR_STATUS));
      transfers.push_back(ahb_op(0, ADDR_SLOT_COUNT));
    end
    $display("[%s] %s from beat %0d of slot %0d, SLOT_COUNT %0d, %0d reads", test_name, what, dma_beat, old_slot,
             count_before, transfers.size());
    fork
      ahb_run(transfers, data);
      begin
        wait_hclk(VRST_LEAD_READS);
        #(0.35 * HCLK_PERIOD);
        fall_edge = vedge + 1;
        fall_hclk = hclk_edge;
        pulse_vrst(cycles);
        release_hclk = hclk_edge;
      end
    join
    wait_vclk(2 * SNAPSHOT_SLACK);

    // judge each read
    vreset_seen = 0;
    vreset_fell = 0;
    vreset_reads = 0;
    zero_reads = 0;
    first_fresh = -1;
    status_fresh = 0;
    last_count = 0;
    foreach (data[index]) begin
      longint sampled;
      longint at;
      string register_name;
      string read_text;
      sampled = ahb_edges[index] + 1;
      at = hclk_vedge[sampled];
      if (index % 2 == 0)
        register_name = "STATUS";
      else
        register_name = "SLOT_COUNT";
      read_text = $sformatf("%s, %s read in hclk cycle %0d after the fall", what, register_name, sampled - fall_hclk);
      if (verbose)
        $display("%s: 0x%08h", read_text, data[index]);
      if ($isunknown(data[index])) begin
        fail($sformatf("%s: 0x%08h", read_text, data[index]));
        continue;
      end

      // STATUS
      if (index % 2 == 0) begin
        if (data[index][31:18] != 0 || data[index][3:1] != 0 || data[index][17:8] > 512)
          fail($sformatf("%s: STATUS 0x%08h, reserved bits, FLUSH_BUSY or STAGED above 512", read_text, data[index]));
        if (sampled <= fall_hclk && data[index][0])
          fail($sformatf("%s: VRESET 1 before vrst_n fell", read_text));
        if (sampled >= fall_hclk + VRESET_RISE_EDGES && sampled <= release_hclk + 1 && !data[index][0])
          fail($sformatf("%s: VRESET 0 while vrst_n is low", read_text));
        if (sampled >= release_hclk + VRESET_FALL_EDGES && data[index][0])
          fail($sformatf("%s: VRESET still 1, %0d hclk cycles after the release", read_text, sampled - release_hclk));
        if (data[index][0]) begin
          if (vreset_fell)
            fail($sformatf("%s: VRESET 1 again after it fell", read_text));
          if (data[index][17:4] != 0)
            fail($sformatf("%s: STATUS 0x%08h, SLOT %0d and STAGED %0d while VRESET reads 1", read_text, data[index],
                           data[index][7:4], data[index][17:8]));
          vreset_seen = 1;
          vreset_reads++;
          continue;
        end
        if (!vreset_seen)
          continue;
        vreset_fell = 1;
        if (data[index][17:4] == 0) begin
          zero_reads++;
          if (status_fresh)
            fail($sformatf("%s: STATUS 0x%08h, back to 0 after a snapshot had arrived", read_text, data[index]));
          continue;
        end
        if (!slot_seen(data[index][7:4], at, fall_edge)) begin
          fail($sformatf("%s: STATUS 0x%08h, SLOT %0d is not a refill slot since the reset (%0d at the read)",
                         read_text, data[index], data[index][7:4], column_slot[at]));
          continue;
        end
        if (data[index][17:8] > column_beats[at + SNAPSHOT_SLACK] - column_beats[fall_edge]) begin
          fail($sformatf("%s: STATUS 0x%08h, STAGED %0d with %0d beats taken since the reset", read_text, data[index],
                         data[index][17:8], column_beats[at + SNAPSHOT_SLACK] - column_beats[fall_edge]));
          continue;
        end
        if (!status_fresh)
          first_fresh = at - vrelease_edge;
        status_fresh = 1;
        continue;
      end

      // SLOT_COUNT
      if (!vreset_seen)
        continue;
      if (!vreset_fell && index + 1 < data.size() && data[index + 1][0] === 1'b1) begin
        if (data[index] != 0)
          fail($sformatf("%s: SLOT_COUNT %0d while VRESET reads 1, %0d before the reset", read_text, data[index],
                         count_before));
        continue;
      end
      most = grants_between(fall_edge, at + SNAPSHOT_SLACK);
      if (data[index] > most) begin
        fail($sformatf("%s: SLOT_COUNT %0d, %0d before the reset, at most %0d grants seen since it", read_text,
                       data[index], count_before, most));
        continue;
      end
      if (data[index] < last_count)
        fail($sformatf("%s: SLOT_COUNT fell from %0d to %0d", read_text, last_count, data[index]));
      last_count = data[index];
    end
    if (!vreset_seen)
      fail($sformatf("%s: VRESET never read 1", what));
    if (!status_fresh)
      fail($sformatf("%s: no STATUS snapshot in %0d hclk cycles after the release", what, VRST_AFTER_HCLK));
    $display("[%s] %s: VRESET 1 in %0d reads, then %0d reads of STATUS 0, first snapshot %0d vclk cycles after the release, SLOT_COUNT %0d at the end",
             test_name, what, vreset_reads, zero_reads, first_fresh, last_count);

    // check the count once it has climbed again
    for (int waited = 0; grants_after_vrst(vedge) < VRST_LEAST_COUNT; waited++) begin
      if (waited == VRST_CLIMB_CYCLES) begin
        fail($sformatf("bench: %s, only %0d grants in %0d cycles after the reset", what, grants_after_vrst(vedge),
                       waited));
        break;
      end
      @(vclk_done);
    end
    wait_vclk(SNAPSHOT_LAG);
    read_slot_count(later, later_edge);
    least = grants_after_vrst(later_edge - SNAPSHOT_LAG - SNAPSHOT_SLACK);
    most = grants_between(fall_edge, later_edge + SNAPSHOT_SLACK);
    if (later < least || later > most)
      fail($sformatf("%s, read %0d cycles after the release: SLOT_COUNT %0d, expected %0d to %0d", what,
                     later_edge - vrelease_edge, later, least, most));
    $display("[%s] %s: SLOT_COUNT %0d, %0d vclk cycles after the release, %0d errors", test_name, what, later,
             later_edge - vrelease_edge, error_count - errors);
  endtask

  // Read STATUS, REPLAY_COUNT and SLOT_COUNT back to back from the first hclk
  // cycle after both resets at their minimum lengths. With no traffic every
  // field but VRESET stays 0, before the first snapshot and after it.
  localparam int POWER_UP_READS = 30;

  task automatic snapshot_at_power_up();
    ahb_transfer_t transfers[$];
    logic [31:0] data[$];
    int vreset_reads;
    $display("[%s] both resets at their minimum lengths, then STATUS and the counters from the first hclk cycle",
             test_name);
    repeat (POWER_UP_READS) begin
      transfers.push_back(ahb_op(0, ADDR_STATUS));
      transfers.push_back(ahb_op(0, ADDR_REPLAY_COUNT));
      transfers.push_back(ahb_op(0, ADDR_SLOT_COUNT));
    end

    // release both resets and read from the first cycle
    fork
      pulse_vrst();
      begin
        pulse_hrst();
        ahb_run(transfers, data, 1);
      end
    join

    // judge each read
    vreset_reads = 0;
    foreach (data[index]) begin
      string register_name;
      string expected;
      logic [31:0] value;
      value = data[index];
      expected = "0";
      case (index % 3)
        0: begin
          register_name = "STATUS";
          expected = "0 but for VRESET";
          vreset_reads += value[0] === 1'b1;
          value[0] = 1'b0;
        end
        1: register_name = "REPLAY_COUNT";
        default: register_name = "SLOT_COUNT";
      endcase
      if (value !== 0)
        fail($sformatf("%s read in hclk cycle %0d after hrst_n at power-up: 0x%08h, expected %s", register_name,
                       index + 1, data[index], expected));
    end
    if (data[data.size() - 3][0] !== 1'b0)
      fail($sformatf("VRESET still 1 in the last read after power-up, %0d hclk cycles after hrst_n", data.size()));
    $display("[%s] %0d reads after power-up, VRESET 1 in %0d of them, %0d errors", test_name, data.size(), vreset_reads,
             error_count);
    wait_vclk(12);
  endtask

  // Snapshot checks: STATUS and the counters at power-up, and after hrst_n or vrst_n under a full-rate refill
  task automatic test_snapshot();
    snapshot_at_power_up();
    snapshot_under_traffic();
  endtask

  // The reset run ends with the snapshot checks under traffic
  task automatic snapshot_under_traffic();
    fill_window();
    $display("[%s] full-rate refill under a row %0d stream, write slots seen on ms_req_ready", test_name,
             SNAPSHOT_ROW);
    snapshot_traffic = 1;
    snapshot_monitors();
    slot_edges.delete();
    slot_watch = 1;
    generator(GEN_CONSTANT, SELECT_SETTLED, 100, 0, SNAPSHOT_ROW);
    refill(-1);
    wait_vclk(MB_CYCLES);
    snapshot_after_hrst(300, 0.3);
    snapshot_after_hrst(100, 0.5);
    snapshot_after_hrst(30, 0.7);
    $display("[%s] vrst_n alone under the same traffic, with the refill restarting at slot %0d", test_name, VRST_SLOT);
    set_rf_slot(VRST_SLOT);
    snapshot_across_vrst(300);
    snapshot_across_vrst(30);
    snapshot_across_vrst(VRST_MIN_CYCLES);
    $display("[%s] %0d write slots seen", test_name, slot_edges.size());
    generator_off();
    dma_columns_left = 0;
    wait_dma_done();
    wait_requests_done();
    slot_watch = 0;
    snapshot_traffic = 0;
  endtask

  initial begin
    longint unsigned seed;
    window = new();
    error_count = 0;
    vedge = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'h0000_0100_0000_01B3);
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // drive inputs from time 0, with each reset falling at 1 ns, because an asynchronous reset
    // acts on its edge and a netlist that starts from random state must see one
    vrst_n = 1'b1;
    hrst_n = 1'b1;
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
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // clear bench state
    request_queue.delete();
    outstanding.delete();
    offer_active = 0;
    offer_generated = 0;
    offer = '{0, 0, 0, 0};
    gen_rows = GEN_OFF;
    gen_select = SELECT_SETTLED;
    gen_row = 0;
    gen_rate = 0;
    gen_unaligned = 0;
    gen_wrap = 0;
    gen_bank = -1;
    gen_slots = 16'hFFFF;
    sweep_row = 0;
    next_tag = 0;
    expect_no_hold = 0;
    last_accept_edge = -10;
    last_accept_unaligned = 0;
    last_response_edge = -10;
    last_response_unaligned = 0;
    last_progress_edge = 0;
    accepted_count = 0;
    response_count = 0;
    held_count = 0;
    fixed_count = 0;
    max_latency = 0;
    unaligned_count = 0;
    wrapped_count = 0;
    max_refill_to_response = 0;
    dma_run = 0;
    dma_paced = 0;
    mb_origin = 0;
    columns_due = 0;
    dma_columns_left = 0;
    dma_slot = 0;
    dma_beat = 0;
    dma_stop_at = -1;
    dma_pause_rate = 0;
    dma_pause_max = 1;
    dma_pause_left = 0;
    dma_start_edge = 0;
    dma_offer = 0;
    dma_offer_data = '0;
    mb_slot = 0;
    beat0_edge = 0;
    beats_taken = 0;
    flush_pending = 0;
    slot_watch = 0;
    in_vreset = 0;
    vrelease_edge = 0;
    window_check = 0;
    window_exact = 0;
    enable_rise_edge = -100;
    req_ready_seen = 0;
    rf_ready_seen = 0;
    first_req_ready_edge = 0;
    first_rf_ready_edge = 0;
    ready_windows = 0;
    exact_windows = 0;
    vreset_count = 0;
    disable_check = 0;
    disable_edge_limit = 0;
    measure_on = 0;
    measure_start_edge = 0;
    ahb_check = 0;
    ahb_busy = 0;
    ctrl_enable = 1;
    rf_slot_reg = 0;

    $display("[%s] seed %0d, vclk period %0.4f ns, hclk period %0.1f ns", test_name, seed, vclk_period,
             HCLK_PERIOD);

    // assert both resets
    #1;
    vrst_n = 1'b0;
    hrst_n = 1'b0;
    fork
      begin
        repeat (2) @(hclk_done);
        ahb_check = 1;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "row124": test_row124();
      "unaligned": test_unaligned();
      "hold": test_hold();
      "flush": test_flush();
      "reset": begin
        test_reset();
        snapshot_under_traffic();
      end
      "regs": test_regs();
      "invalidate": test_invalidate();
      "random": test_random();
      "buffer": test_buffer();
      "valid": test_valid();
      "heldunaligned": test_held_unaligned();
      "eco": test_eco();
      "snapshot": test_snapshot();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_requests_done();
    wait_vclk(20);
    $display("[%s] %0d requests accepted, %0d responses checked, %0d held, %0d old and %0d new words",
             test_name, accepted_count, response_count, held_count, window.older_returned,
             window.newer_returned);
    finish_bench();
  end

endmodule
