`timescale 1ns/1ps
// Slice testbench
module swc_slice_tb;
  import swc_slice_model_pkg::*;

  // Bench limits
  localparam longint WATCHDOG_EDGES = 40000;
  localparam int RESET_CYCLES = 5;
  localparam int SETTLE_CYCLES = 4;
  localparam int WAIT_LIMIT = 400;
  localparam int BASE_GROUPS = 4;
  localparam int MAX_WRITE_DELAY = 4;
  localparam int AGE_LATE_EDGES = 2;

  // Clock
  real period_ns;
  logic vclk;

  initial begin
    period_ns = 8.4175;
    void'($value$plusargs("period_ns=%f", period_ns));
    vclk = 1'b0;
    forever #(period_ns / 2.0) vclk = ~vclk;
  end

  // Design under test
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         req_valid;
  logic         req_slot;
  logic [4:0]   req_row;
  logic [7:0]   req_x;
  logic         inv_valid;
  logic [3:0]   inv_slot;
  logic         flush_clear;
  logic         wr_valid;
  logic [4:0]   wr_row;
  logic [4:0]   wr_group;
  logic [63:0]  wr_data;
  logic [127:0] rsp_data;
  logic         rsp_ok;
  logic         slot_req;
  logic [2:0]   wb_free;
  logic         wb_empty;

  swc_slice dut (
    .vclk        (vclk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_slot    (req_slot),
    .req_row     (req_row),
    .req_x       (req_x),
    .inv_valid   (inv_valid),
    .inv_slot    (inv_slot),
    .flush_clear (flush_clear),
    .wr_valid    (wr_valid),
    .wr_row      (wr_row),
    .wr_group    (wr_group),
    .wr_data     (wr_data),
    .rsp_data    (rsp_data),
    .rsp_ok      (rsp_ok),
    .slot_req    (slot_req),
    .wb_free     (wb_free),
    .wb_empty    (wb_empty)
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

  function automatic logic [63:0] random_data();
    return {random_word(), random_word()};
  endfunction

  function automatic int random_row(int parity);
    return 2 * (1 + random_below(ROWS / 2 - 1)) + parity;
  endfunction

  // Results
  string test_name;
  bit verbose;
  int error_count;
  longint edge_no;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR edge %0d, %0.1f ns: %s", edge_no, $realtime, message);
  endfunction

  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Inputs of one cycle
  typedef struct {
    bit          read;
    int          row;
    int          x;
    bit          slot;
    bit          entry;
    int          entry_row;
    int          entry_group;
    logic [63:0] entry_data;
    bit          invalidate;
    int          inv_slot;
    bit          flush;
    bit          release_reset;
  } cycle_t;

  function automatic cycle_t idle_cycle();
    cycle_t cycle;
    cycle.read = 1'b0;
    cycle.row = 0;
    cycle.x = 0;
    cycle.slot = 1'b0;
    cycle.entry = 1'b0;
    cycle.entry_row = 0;
    cycle.entry_group = 0;
    cycle.entry_data = '0;
    cycle.invalidate = 1'b0;
    cycle.inv_slot = 0;
    cycle.flush = 1'b0;
    cycle.release_reset = 1'b0;
    return cycle;
  endfunction

  cycle_t     plan;
  cycle_t     current;
  cycle_t     taken;
  slice_model model;
  bit         checking;
  bit         in_reset;
  int         credits;
  longint     last_slot;

  // A top may drive any inv_slot while inv_valid is low. Runs that set this drive one from a sequence of their own.
  bit              random_idle_slot;
  longint unsigned idle_slot_state;

  function automatic logic [3:0] idle_slot();
    idle_slot_state ^= idle_slot_state << 13;
    idle_slot_state ^= idle_slot_state >> 7;
    idle_slot_state ^= idle_slot_state << 17;
    return idle_slot_state[63:60];
  endfunction

  // Delays that the specification leaves open, fixed by the calibration
  int wb_free_delay;
  int wb_empty_delay;

  // Outputs seen after the last edge
  bit seen_ok;
  bit seen_slot_req;
  int seen_free;
  bit seen_empty;

  // Words written before the checked part of a run
  logic [63:0] base_word [2][BASE_GROUPS];

  // Legal top rules that the bench keeps
  function automatic void rule_error(string message);
    fail({"bench broke a port rule: ", message});
    finish_bench();
  endfunction

  function automatic void check_plan();
    if (plan.read && plan.slot)
      rule_error("req_slot with req_valid");
    if (current.read && is_unaligned(current.x) && (plan.read || plan.slot))
      rule_error("issue right after an unaligned read");
    if (plan.slot && edge_no - last_slot < SLOT_HOLDOFF + 1)
      rule_error("slot inside the holdoff");
    if (plan.entry && credits <= 0)
      rule_error("entry without a credit");
    if (in_reset && (plan.read || plan.slot || plan.invalidate || plan.flush))
      rule_error("traffic during reset");
    if (in_reset && plan.entry && !(test_mode && plan.release_reset))
      rule_error("entry during reset");
  endfunction

  function automatic void drive_idle_now();
    req_valid = 1'b0;
    req_slot = 1'b0;
    req_row = '0;
    req_x = '0;
    inv_valid = 1'b0;
    inv_slot = '0;
    flush_clear = 1'b0;
    wr_valid = 1'b0;
    wr_row = '0;
    wr_group = '0;
    wr_data = '0;
  endfunction

  function automatic void check_idle_outputs(string when);
    if (rsp_ok !== 1'b0)
      fail($sformatf("rsp_ok %b %s", rsp_ok, when));
    if (slot_req !== 1'b0)
      fail($sformatf("slot_req %b %s", slot_req, when));
    if (wb_empty !== 1'b1)
      fail($sformatf("wb_empty %b %s", wb_empty, when));
    if (wb_free !== 3'd0)
      fail($sformatf("wb_free %0d %s", wb_free, when));
  endfunction

  // Compare the outputs loaded at this edge with the model
  function automatic void compare();
    bit           expect_ok;
    logic [127:0] expect_data;
    bit           must;
    bit           may;
    int           expect_free;
    bit           expect_empty;

    void'(model.result_at(edge_no, expect_ok, expect_data));
    if (rsp_ok !== expect_ok)
      fail($sformatf("rsp_ok %b, expected %b", rsp_ok, expect_ok));
    else if (expect_ok && rsp_data !== expect_data)
      fail($sformatf("rsp_data %h, expected %h", rsp_data, expect_data));

    must = model.slot_must.exists(edge_no) ? model.slot_must[edge_no] : 1'b0;
    may = model.slot_may.exists(edge_no) ? model.slot_may[edge_no] : 1'b0;
    if (must && slot_req !== 1'b1)
      fail($sformatf("slot_req %b, a rule asks for a slot (%0d entries)", slot_req, model.count_after(edge_no - 1)));
    if (!may && slot_req !== 1'b0)
      fail($sformatf("slot_req %b with no rule asking (%0d entries)", slot_req, model.count_after(edge_no - 1)));

    expect_free = model.written_at(edge_no - wb_free_delay);
    if (wb_free !== 3'(expect_free))
      fail($sformatf("wb_free %0d, expected %0d", wb_free, expect_free));
    expect_empty = model.count_after(edge_no - wb_empty_delay) == 0;
    if (wb_empty !== expect_empty)
      fail($sformatf("wb_empty %b, expected %b", wb_empty, expect_empty));
  endfunction

  function automatic void observe();
    if (taken.entry && !in_reset)
      model.add_entry(taken.entry_row, taken.entry_group, taken.entry_data, edge_no);
    if (in_reset)
      model.reset(edge_no);
    else
      model.step(edge_no);

    seen_ok = rsp_ok === 1'b1;
    seen_slot_req = slot_req === 1'b1;
    seen_free = int'(wb_free);
    seen_empty = wb_empty === 1'b1;
    if (!in_reset && !$isunknown(wb_free))
      credits += int'(wb_free);
    if (credits > WB_ENTRIES)
      fail($sformatf("wb_free returned %0d credits, more than %0d", credits, WB_ENTRIES));

    if (verbose)
      $display("edge %0d: read %b %0d/%0d slot %b entry %b %0d/%0d | ok %b slot_req %b free %0d empty %b | entries %0d oldest %0d must %b may %b",
               edge_no, taken.read, taken.row, taken.x, taken.slot, taken.entry, taken.entry_row, taken.entry_group,
               rsp_ok, slot_req, wb_free, wb_empty, model.entries.size(),
               model.entries.size() > 0 ? model.entries[0].enter : -1,
               model.slot_must.exists(edge_no) ? model.slot_must[edge_no] : 1'b0,
               model.slot_may.exists(edge_no) ? model.slot_may[edge_no] : 1'b0);
    if (in_reset)
      check_idle_outputs("during reset");
    else if (checking)
      compare();
  endfunction

  // Drive the planned inputs after each edge, as registers in the top would
  event observed;

  always @(posedge vclk) begin
    edge_no++;
    if (edge_no > WATCHDOG_EDGES) begin
      fail("watchdog");
      finish_bench();
    end
    taken = current;
    check_plan();
    current = plan;
    plan = idle_cycle();

    req_valid <= current.read;
    req_slot <= current.slot;
    req_row <= 5'(current.row);
    req_x <= 8'(current.x);
    inv_valid <= current.invalidate;
    if (random_idle_slot && !current.invalidate)
      inv_slot <= idle_slot();
    else
      inv_slot <= 4'(current.inv_slot);
    flush_clear <= current.flush;
    wr_valid <= current.entry;
    wr_row <= 5'(current.entry_row);
    wr_group <= 5'(current.entry_group);
    wr_data <= current.entry_data;
    if (current.release_reset)
      rst_n <= 1'b1;

    if (current.read)
      model.add_read(current.row, current.x, edge_no);
    if (current.slot) begin
      model.add_slot(edge_no);
      last_slot = edge_no;
    end
    if (current.invalidate)
      model.add_invalidate(current.inv_slot, edge_no);
    if (current.flush)
      model.add_flush(edge_no);
    if (current.entry)
      credits--;
  end

  // Check the outputs at the falling edge
  always @(negedge vclk) begin
    if (edge_no > 0) begin
      observe();
      -> observed;
    end
  end

  task automatic tick();
    @(observed);
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      tick();
  endtask

  // Plans for the next cycle
  function automatic void plan_read(int row, int x);
    plan.read = 1'b1;
    plan.row = (row % ROWS + ROWS) % ROWS;
    plan.x = (x % 256 + 256) % 256;
  endfunction

  function automatic void plan_slot();
    plan.slot = 1'b1;
  endfunction

  function automatic void plan_entry(int row, int group, logic [63:0] data);
    plan.entry = 1'b1;
    plan.entry_row = (row % ROWS + ROWS) % ROWS;
    plan.entry_group = (group % GROUPS + GROUPS) % GROUPS;
    plan.entry_data = data;
  endfunction

  function automatic void plan_invalidate(int slot);
    plan.invalidate = 1'b1;
    plan.inv_slot = slot;
  endfunction

  // A read of the base words keeps both macros of a parity busy without holding
  function automatic void busy_read(int parity);
    plan_read(parity, 0);
  endfunction

  // An unaligned base read whose second access keeps one bank busy
  function automatic void unaligned_busy_read(int parity, int bank);
    plan_read(parity, 8 * bank + 3);
  endfunction

  function automatic bit slot_allowed();
    return edge_no + 1 - last_slot >= SLOT_HOLDOFF + 1 && !(current.read && is_unaligned(current.x));
  endfunction

  // Resets
  task automatic reset_now(string when, bit check_now);
    rst_n = 1'b0;
    in_reset = 1'b1;
    drive_idle_now();
    plan = idle_cycle();
    current = idle_cycle();
    model.reset(edge_no);
    credits = WB_ENTRIES;
    #(period_ns / 8.0);
    if (check_now)
      check_idle_outputs({"right after the reset asserted ", when});
  endtask

  // In test mode the reset comes straight from the pin, so an entry offered with the release is taken at the next edge
  task automatic finish_reset(int cycles, bit entry_with_release = 1'b0);
    idle(cycles);
    plan.release_reset = 1'b1;
    if (entry_with_release) begin
      $display("reset: an entry offered with the release in test mode");
      plan_entry(random_row(random_below(2)), random_below(GROUPS), random_data());
    end
    tick();
    in_reset = 1'b0;
    idle(SETTLE_CYCLES);
  endtask

  task automatic wait_credits();
    int waited = 0;
    while (credits < WB_ENTRIES || model.entries.size() > 0) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("credits stay at %0d with %0d entries", credits, model.entries.size()));
        finish_bench();
      end
    end
  endtask

  // Measure the delays that the specification leaves open
  task automatic calibrate();
    int sum_delay;
    int low_edges;
    int empty_delay;
    int write_delay;
    int age_edges;
    int free_delay;
    int leave_delay;
    longint enter;
    longint rise;
    longint free_cycle;
    logic [63:0] held_data;

    checking = 1'b0;
    sum_delay = -1;
    low_edges = -1;
    empty_delay = -1;

    // Write each base word with no read in the way
    for (int i = 0; i < 2 * BASE_GROUPS; i++) begin
      int row = i / BASE_GROUPS;
      int group = i % BASE_GROUPS;
      int first_free = -1;
      int first_low = -1;
      int freed = 0;
      int low = 0;
      base_word[row][group] = random_data();
      plan_entry(row, group, base_word[row][group]);
      tick();
      enter = edge_no + 1;
      repeat (MAX_WRITE_DELAY + 6) begin
        tick();
        freed += seen_free;
        if (seen_free != 0 && first_free < 0)
          first_free = int'(edge_no - enter);
        if (!seen_empty) begin
          low++;
          if (first_low < 0)
            first_low = int'(edge_no - enter);
        end
      end
      if (freed != 1 || first_free < 1)
        fail($sformatf("calibration: a free macro wrote %0d entries, first wb_free %0d edges after entry", freed, first_free));
      if (first_low < 0 || first_low > 1)
        fail($sformatf("calibration: wb_empty fell %0d edges after the entry", first_low));
      if (sum_delay < 0) begin
        sum_delay = first_free;
        low_edges = low;
        empty_delay = first_low;
      end else if (first_free != sum_delay || low != low_edges || first_low != empty_delay) begin
        fail($sformatf("calibration: base word %0d gave wb_free at %0d, wb_empty low for %0d from %0d",
                       i, first_free, low, first_low));
      end
    end

    // The entry stays in the buffer for exactly its write delay, so wb_empty low for that long
    write_delay = low_edges;
    free_delay = sum_delay - write_delay;
    if (write_delay < 1 || write_delay > MAX_WRITE_DELAY || free_delay < 0 || free_delay > 1)
      fail($sformatf("calibration: write delay %0d, wb_free delay %0d", write_delay, free_delay));

    // Hold one entry under reads until the age rule asks for a slot
    idle(4);
    repeat (3) begin
      busy_read(0);
      tick();
    end
    held_data = random_data();
    busy_read(0);
    plan_entry(2, 0, held_data);
    tick();
    enter = edge_no + 1;
    rise = -1;
    for (int i = 0; i < WB_AGE_LIMIT + 8 && rise < 0; i++) begin
      busy_read(0);
      tick();
      if (seen_slot_req)
        rise = edge_no;
    end
    age_edges = int'(rise - enter);
    if (rise < 0 || age_edges < WB_AGE_LIMIT || age_edges > WB_AGE_LIMIT + AGE_LATE_EDGES)
      fail($sformatf("calibration: age rule raised slot_req %0d edges after the entry", age_edges));

    // One cycle without a read writes it at E2, and slot_req falls
    busy_read(0);
    tick();
    tick();
    free_cycle = edge_no;
    leave_delay = -1;
    for (int i = 0; i < 6; i++) begin
      busy_read(0);
      tick();
      if (seen_free != 0 && edge_no != free_cycle + 2 + free_delay)
        fail($sformatf("calibration: the free cycle at %0d wrote with wb_free at %0d", free_cycle, edge_no));
      if (!seen_slot_req && leave_delay < 0)
        leave_delay = int'(edge_no - free_cycle - 2);
    end
    if (leave_delay < 0 || leave_delay > 1)
      fail($sformatf("calibration: slot_req fell %0d edges after the write", leave_delay));
    idle(10);
    if (seen_slot_req || !seen_empty)
      fail("calibration: the buffer did not drain");

    $display("calibration: entry written %0d edges after it enters, wb_free %0d, wb_empty %0d and slot_req %0d edges after the write, age rule %0d edges",
             write_delay, free_delay, empty_delay, leave_delay, age_edges);
    model.write_delay = write_delay;
    model.leave_delay = leave_delay;
    model.age_edges = age_edges;
    wb_free_delay = free_delay;
    wb_empty_delay = empty_delay;
    wait_credits();
    model.reset(edge_no);
    for (int row = 0; row < 2; row++)
      for (int group = 0; group < BASE_GROUPS; group++)
        model.preload(row, group, base_word[row][group]);
    model.preload(2, 0, held_data);
    checking = 1'b1;
  endtask

  // Fill the buffer under reads of one parity, then empty it by slots
  task automatic fill_parity(int parity, int last_bank);
    int rows[3];
    int first_group[3];
    int order[$];
    int last_two[$];
    int sent;
    int total;
    int guard;
    longint sixth_enter;

    $display("fill: parity %0d, last two entries in bank %0d", parity, last_bank);
    foreach (rows[i]) begin
      rows[i] = 2 * (1 + 5 * i + random_below(5)) + parity;
      first_group[i] = 2 * random_below(GROUPS / 2);
    end

    // Send the last two entries to one macro, so that their order decides a write
    for (int i = 0; i < WB_ENTRIES; i++) begin
      if ((first_group[i / 4] + i % 4) % 2 == last_bank && last_two.size() < 2)
        last_two.push_back(i);
      else
        order.push_back(i);
    end
    order.shuffle();
    order = {order, last_two};

    // Five entries stay below the threshold
    for (int i = 0; i < WB_THRESHOLD - 1; i++) begin
      busy_read(parity);
      plan_entry(rows[order[i] / 4], first_group[order[i] / 4] + order[i] % 4, random_data());
      tick();
      busy_read(parity);
      tick();
    end
    repeat (12) begin
      busy_read(parity);
      tick();
    end

    // The sixth raises slot_req one edge after it enters
    for (int i = WB_THRESHOLD - 1; i < WB_ENTRIES; i++) begin
      busy_read(parity);
      plan_entry(rows[order[i] / 4], first_group[order[i] / 4] + order[i] % 4, random_data());
      tick();
      if (i == WB_THRESHOLD - 1)
        sixth_enter = edge_no + 1;
    end
    busy_read(parity);
    tick();
    busy_read(parity);
    tick();
    if (credits != 0 || model.entries.size() != WB_ENTRIES)
      fail($sformatf("fill: %0d credits and %0d entries after the fill", credits, model.entries.size()));
    if (!seen_slot_req || seen_empty)
      fail("fill: full buffer without slot_req or with wb_empty");
    $display("fill: %0d entries waiting, the sixth entered at edge %0d", model.entries.size(), sixth_enter);

    // Slots write the oldest entry of each macro, refills follow the credits
    sent = WB_ENTRIES;
    total = 3 * WB_ENTRIES;
    guard = 0;
    while ((sent < total || model.entries.size() > 0) && guard < 3000) begin
      guard++;
      if (slot_allowed() && model.entries.size() > 0 && (seen_slot_req || chance(20))) begin
        plan_slot();
      end else if (chance(30)) begin
        busy_read(parity);
      end else begin
        int pick = random_below(3);
        plan_read(rows[pick], 8 * (first_group[pick] + random_below(8)));
      end
      if (sent < total && credits > 0 && chance(50)) begin
        if (chance(30) && model.entries.size() > 0) begin
          entry_t older = model.entries[random_below(model.entries.size())];
          plan_entry(older.row, older.group, random_data());
        end else begin
          int pick = random_below(3);
          plan_entry(rows[pick], first_group[pick] + random_below(8), random_data());
        end
        sent++;
      end
      tick();
    end
    if (guard >= 3000)
      fail("fill: the buffer did not empty");

    // Read every word back
    idle(4);
    foreach (rows[i]) begin
      for (int j = 0; j < 8; j++) begin
        plan_read(rows[i], 8 * (first_group[i] + j));
        tick();
        plan_read(rows[i], 8 * (first_group[i] + j) + 1 + random_below(7));
        tick();
        tick();
      end
    end
    idle(8);
  endtask

  task automatic run_fill();
    calibrate();
    for (int macro = 0; macro < MACROS; macro++)
      fill_parity(macro % 2, macro / 2);
  endtask

  // Leave a single entry waiting under reads
  task automatic run_age();
    int sizes[12] = '{1, 2, 3, 4, 5, 12, 6, 9, 12, 2, 4, 11};
    calibrate();
    foreach (sizes[round]) begin
      int size = sizes[round];
      int parity = random_below(2);
      bit keep_first = size <= 5 && size > 1 && round % 2 == 1;
      int keep_bank = random_below(2);
      int words_row[$];
      int words_group[$];
      int on_keep;
      int on_other;
      longint keep_enter;

      wait_credits();

      // Pick distinct words, the kept one on its own macro
      while (words_row.size() < size) begin
        int row = random_row(parity);
        int group;
        bit last = words_row.size() == (keep_first ? 0 : size - 1);
        if (keep_first)
          group = 2 * random_below(GROUPS / 2) + (last ? keep_bank : 1 - keep_bank);
        else if (last)
          group = 2 * random_below(GROUPS / 2) + keep_bank;
        else
          group = random_below(GROUPS);
        if (model.pending_word(row, group))
          continue;
        words_row.push_back(row);
        words_group.push_back(group);
      end
      on_keep = 0;
      on_other = 0;
      foreach (words_group[i])
        if (words_group[i] % 2 == keep_bank)
          on_keep++;
        else
          on_other++;
      if (keep_first)
        $display("age: round %0d, %0d entries, parity %0d, the first one kept", round, size, parity);
      else
        $display("age: round %0d, %0d entries, parity %0d, the last one kept", round, size, parity);

      foreach (words_row[i]) begin
        busy_read(parity);
        plan_entry(words_row[i], words_group[i], random_data());
        tick();
        if (keep_first ? i == 0 : i == size - 1)
          keep_enter = edge_no + 1;
      end

      // Write all others, oldest first on each macro
      for (int i = 0; i < on_other; i++) begin
        unaligned_busy_read(parity, keep_bank);
        tick();
        tick();
      end
      idle(on_keep - 1);
      repeat (2) begin
        busy_read(parity);
        tick();
      end
      if (model.entries.size() != 1)
        fail($sformatf("age: %0d entries left after the drain", model.entries.size()));

      // The age rule alone raises slot_req
      while (edge_no < keep_enter + model.age_edges + 3) begin
        busy_read(parity);
        tick();
      end
      if (!seen_slot_req)
        fail("age: no slot_req from the age rule");
      if (slot_allowed() && round % 3 == 0)
        plan_slot();
      tick();
      repeat (6) begin
        busy_read(parity);
        tick();
      end
      idle(2);
    end
  endtask

  // Read words that wait in the buffer or were never written
  task automatic run_held();
    int row_a;
    int row_b;
    calibrate();
    for (int parity = 0; parity < 2; parity++) begin
      longint start;
      row_a = random_row(parity);
      row_b = row_a;
      while (row_b == row_a)
        row_b = random_row(parity);

      // Write both rows but the target words
      $display("held: parity %0d, rows %0d and %0d", parity, row_a, row_b);
      for (int group = 0; group < GROUPS; group++) begin
        if (!(group inside {4, 9, 12, 22})) begin
          while (credits == 0)
            tick();
          plan_entry(row_a, group, random_data());
          tick();
        end
        if (!(group inside {6, 14, 20, 26})) begin
          while (credits == 0)
            tick();
          plan_entry(row_b, group, random_data());
          tick();
        end
      end
      wait_credits();

      // A slot releases the request while another entry waits
      $display("held: released by a slot");
      busy_read(parity);
      plan_entry(row_a, 4, random_data());
      tick();
      busy_read(parity);
      plan_entry(row_b, 6, random_data());
      tick();
      repeat (3) begin
        busy_read(parity);
        tick();
      end
      plan_read(row_a, 32);
      tick();
      start = edge_no;
      while (edge_no < start + 16 || !slot_allowed()) begin
        busy_read(parity);
        tick();
      end
      if (!seen_slot_req)
        fail("held: no slot_req for the held read");
      plan_slot();
      tick();
      repeat (6) begin
        busy_read(parity);
        tick();
      end
      plan_read(row_a, 32);
      tick();
      idle(8);

      // The buffer empties with no slot
      $display("held: released by an empty buffer");
      busy_read(parity);
      plan_entry(row_a, 9, random_data());
      tick();
      repeat (2) begin
        busy_read(parity);
        tick();
      end
      plan_read(row_a, 64);
      tick();
      repeat (10) begin
        busy_read(parity);
        tick();
      end
      repeat (8) begin
        busy_read(1 - parity);
        tick();
      end
      plan_read(row_a, 64);
      tick();
      idle(8);

      // A word that is not in the buffer, with other entries waiting
      $display("held: word not buffered");
      busy_read(parity);
      plan_entry(row_b, 14, random_data());
      tick();
      busy_read(parity);
      plan_entry(row_b, 20, random_data());
      tick();
      busy_read(parity);
      tick();
      plan_read(row_a, 96);
      tick();
      start = edge_no;
      while (edge_no < start + 10 || !slot_allowed()) begin
        busy_read(parity);
        tick();
      end
      plan_slot();
      tick();
      repeat (6) begin
        busy_read(parity);
        tick();
      end
      idle(4);
      wait_credits();

      // With the buffer empty a held read asks for nothing
      $display("held: empty buffer");
      plan_read(row_a, 96);
      tick();
      repeat (10) begin
        busy_read(parity);
        tick();
      end

      // Unaligned reads on one row keep the held word's bank busy
      $display("held: unaligned reads on the held word's row");
      busy_read(parity);
      plan_entry(row_b, 26, random_data());
      tick();
      repeat (2) begin
        busy_read(parity);
        tick();
      end
      plan_read(row_b, 8 * 26);
      tick();
      start = edge_no;
      while (edge_no < start + 16 || !slot_allowed()) begin
        if (!(current.read && is_unaligned(current.x)))
          plan_read(row_b, 3 + 2 * random_below(3));
        tick();
      end
      if (!seen_slot_req)
        fail("held: slot_req lost behind unaligned reads");
      plan_slot();
      tick();
      repeat (6) begin
        busy_read(parity);
        tick();
      end
      plan_read(row_b, 8 * 26);
      tick();
      idle(8);

      // The third word of an unaligned read
      $display("held: third word of an unaligned read");
      busy_read(parity);
      plan_entry(row_a, 22, random_data());
      tick();
      repeat (2) begin
        busy_read(parity);
        tick();
      end
      plan_read(row_a, 8 * 20 + 5);
      tick();
      tick();
      start = edge_no;
      while (edge_no < start + 10 || !slot_allowed()) begin
        busy_read(parity);
        tick();
      end
      plan_slot();
      tick();
      repeat (6) begin
        busy_read(parity);
        tick();
      end
      plan_read(row_a, 8 * 20 + 5);
      tick();
      idle(8);
    end
  endtask

  // Random legal traffic
  int     mix_rows[8];
  int     read_rate;
  int     unaligned_share;
  int     entry_rate;
  int     focus;
  int     inv_rate;
  longint entry_block [SLOTS];
  longint entry_block_all;

  function automatic void mix_segment();
    read_rate = 30 + random_below(70);
    unaligned_share = random_below(60);
    entry_rate = 10 + random_below(80);
    focus = random_below(4) - 2;
    inv_rate = random_below(3);
  endfunction

  function automatic int mix_row(int parity);
    for (int tries = 0; tries < 16; tries++) begin
      int row = mix_rows[random_below(8)];
      if (parity < 0 || row % 2 == parity)
        return row;
    end
    return mix_rows[0];
  endfunction

  task automatic mix_cycle();
    longint next = edge_no + 1;
    bit clearing = 1'b0;

    // Invalidate a slot with no entries on the way, or flush an empty buffer
    if (chance(inv_rate)) begin
      int slot = random_below(SLOTS);
      if (model.pending_for_slot(slot) == 0 && !(current.entry && current.entry_group / 2 == slot)) begin
        plan_invalidate(slot);
        entry_block[slot] = next;
        clearing = 1'b1;

        // Let a new entry of the slot be written at the edge of the clear
        if (credits > 0 && chance(50))
          plan_entry(mix_row(-1), 2 * slot + random_below(2), random_data());
      end
    end else if (random_below(1000) < 3 && model.entries.size() == 0 && credits == WB_ENTRIES && !current.entry) begin
      plan.flush = 1'b1;
      entry_block_all = next + 1;
      clearing = 1'b1;
    end

    // Grant a slot or issue a read, never right after an unaligned read
    if (slot_allowed() && (seen_slot_req ? chance(60) : chance(2))) begin
      plan_slot();
    end else if (!clearing && chance(read_rate) && !(current.read && is_unaligned(current.x))) begin
      int row = mix_row(focus >= 0 ? focus : -1);
      int x = chance(unaligned_share) ? random_below(256) : 8 * random_below(GROUPS);
      plan_read(row, x);
    end

    // Send entries while a credit is held
    if (!plan.entry && credits > 0 && chance(entry_rate) && next >= entry_block_all) begin
      int row = mix_row(focus >= 0 && chance(70) ? focus : -1);
      int group = random_below(GROUPS);
      if (next >= entry_block[group / 2])
        plan_entry(row, group, random_data());
    end
    tick();
  endtask

  task automatic mix_read_back();
    int waited = 0;
    idle(2);
    while (model.entries.size() > 0 && waited < WAIT_LIMIT) begin
      tick();
      waited++;
    end
    if (model.entries.size() > 0)
      fail("mix: the buffer did not drain");
    foreach (mix_rows[i]) begin
      for (int group = 0; group < GROUPS; group++) begin
        plan_read(mix_rows[i], 8 * group);
        tick();
        if (chance(25)) begin
          plan_read(mix_rows[i], 8 * group + 1 + random_below(7));
          tick();
          tick();
        end
      end
    end
    idle(8);
  endtask

  task automatic mix_setup();
    for (int i = 0; i < 8; i++) begin
      int row;
      do
        row = random_row(i % 2);
      while (row inside {mix_rows});
      mix_rows[i] = row;
    end
    foreach (entry_block[slot])
      entry_block[slot] = 0;
    entry_block_all = 0;
  endtask

  task automatic write_slot(int slot);
    for (int row = 0; row < ROWS; row++) begin
      for (int group = 2 * slot; group < 2 * slot + 2; group++) begin
        while (credits == 0)
          tick();
        plan_entry(row, group, random_data());
        tick();
      end
    end
    wait_credits();
  endtask

  // Fill and read the window, then invalidate each slot and read each of its words beside a valid one
  task automatic mix_invalidate_sweep();
    idle(2);
    for (int slot = 0; slot < SLOTS; slot++)
      write_slot(slot);
    for (int row = 0; row < ROWS; row++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        plan_read(row, 16 * slot);
        tick();
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      plan_invalidate(slot);
      tick();
      for (int row = 0; row < ROWS; row++) begin
        plan_read(row, 16 * slot - 8);
        tick();
        plan_read(row, 16 * slot + 8);
        tick();
      end
      write_slot(slot);
    end
    idle(8);
  endtask

  task automatic run_mix();
    calibrate();
    mix_setup();
    for (int segment = 0; segment < 12; segment++) begin
      mix_segment();
      $display("mix: segment %0d, reads %0d%%, unaligned %0d%%, entries %0d%%, focus %0d", segment,
               read_rate, unaligned_share, entry_rate, focus);
      repeat (200)
        mix_cycle();
    end
    $display("mix: reading back");
    mix_read_back();
    $display("mix: invalidating each slot");
    mix_invalidate_sweep();
  endtask

  // Sustained load of one slice under the top's full-rate refill
  localparam int MB_CYCLES = 485;
  localparam int SWEEP_BLOCKS = 3;
  localparam int CONSTANT_BLOCKS = 3;
  localparam int MIN_READ_CYCLES = 448;
  localparam int CONSTANT_Y = 64;
  localparam int DRAIN_LAG = 4;

  typedef struct {
    int          row;
    int          group;
    logic [63:0] data;
  } pending_entry_t;

  int workload_slice;
  int sweep_y;

  // Local row of this slice for row y, as the top maps it
  function automatic int local_row(int y);
    return ((y >> 2) + (workload_slice < y % 4 ? 1 : 0)) % ROWS;
  endfunction

  function automatic bit slot_readable(int slot, int refill_slot);
    int wrapped = slot % SLOTS;
    return wrapped != refill_slot && wrapped != (refill_slot + 1) % SLOTS;
  endfunction

  // Pick an aligned read that stays off the slot being refilled and the next one
  function automatic void plan_workload_read(bit sweep, int refill_slot);
    int y = sweep ? sweep_y : CONSTANT_Y;
    int slot;
    int offset;
    do begin
      slot = random_below(SLOTS);
      offset = 8 * random_below(2);
    end while (!slot_readable(slot, refill_slot) || (offset != 0 && !slot_readable(slot + 1, refill_slot)));
    plan_read(local_row(y), 16 * slot + offset);
    if (sweep)
      sweep_y = (sweep_y + 1) % (4 * ROWS);
  endfunction

  function automatic int least_window(bit trace[$], int window);
    int count = 0;
    int least = 0;
    foreach (trace[i]) begin
      count += trace[i];
      if (i >= window)
        count -= trace[i - window];
      if (i == window - 1 || (i >= window && count < least))
        least = count;
    end
    return least;
  endfunction

  task automatic run_workload();
    int blocks = SWEEP_BLOCKS + CONSTANT_BLOCKS;
    int refill_slot;
    int reads;
    int held;
    int slots;
    int least;
    bit slot_req_before;
    bit trace[$];
    pending_entry_t queue[$];
    longint origin;
    longint column_done;

    calibrate();
    workload_slice = random_below(4);
    refill_slot = random_below(SLOTS);
    sweep_y = 0;

    // Fill the whole window before the macroblocks start
    $display("workload: filling the window as slice %0d", workload_slice);
    for (int slot = 0; slot < SLOTS; slot++)
      write_slot(slot);
    idle(4);

    $display("workload: %0d macroblocks with a sweeping row, then %0d with row %0d, first column in slot %0d",
             SWEEP_BLOCKS, CONSTANT_BLOCKS, CONSTANT_Y, refill_slot);
    origin = edge_no + 1;
    reads = 0;
    held = 0;
    slots = 0;
    slot_req_before = 1'b0;
    column_done = -1;
    for (longint cycle = 0; cycle < blocks * MB_CYCLES; cycle++) begin
      int block = int'(cycle / MB_CYCLES);
      int offset = int'(cycle % MB_CYCLES);
      bit sweep = block < SWEEP_BLOCKS;
      bit request_before;

      // Start a column at each macroblock, invalidating its slot first
      if (offset == 0) begin
        if (block > 0)
          refill_slot = (refill_slot + 1) % SLOTS;
        plan_invalidate(refill_slot);
        column_done = -1;
      end

      // Queue this slice's two beats of every eight, as the drain sends them
      if (offset >= DRAIN_LAG && offset < DRAIN_LAG + 8 * ROWS) begin
        int beat = offset - DRAIN_LAG;
        if (beat % 8 / 2 == workload_slice) begin
          pending_entry_t entry;
          entry.row = beat / 8;
          entry.group = 2 * refill_slot + beat % 2;
          entry.data = random_data();
          queue.push_back(entry);
        end
      end
      if (queue.size() > 0 && credits > 0) begin
        plan_entry(queue[0].row, queue[0].group, queue[0].data);
        void'(queue.pop_front());
      end

      // A slot request goes first, one edge later than the slice raises it, as in the top
      if (slot_req_before && slot_allowed()) begin
        plan_slot();
        slots++;
      end else begin
        plan_workload_read(sweep, refill_slot);
        reads++;
      end
      request_before = seen_slot_req;
      tick();
      slot_req_before = request_before;

      if (edge_no >= origin + RESULT_EDGES)
        trace.push_back(seen_ok);
      if (column_done < 0 && offset > DRAIN_LAG + 8 * ROWS && queue.size() == 0 && model.pending_for_slot(refill_slot) == 0)
        column_done = offset;

      // Every word of the column is valid within one macroblock of its first entry
      if (offset == MB_CYCLES - 1) begin
        int missing = 0;
        for (int row = 0; row < ROWS; row++)
          for (int group = 2 * refill_slot; group < 2 * refill_slot + 2; group++)
            if (!model.valid[row][group])
              missing++;
        if (column_done < 0 || missing > 0)
          fail($sformatf("workload: column for slot %0d not written within the macroblock, %0d words missing",
                         refill_slot, missing));
        $display("workload: macroblock %0d done, column valid %0d cycles after its start, %0d slots so far",
                 block, column_done, slots);
      end
    end

    // Let the last results arrive
    repeat (RESULT_EDGES) begin
      tick();
      trace.push_back(seen_ok);
    end
    $display("FIGURE workload_start_ns %0d", longint'((origin + RESULT_EDGES) * period_ns));
    $display("FIGURE workload_end_ns %0d", longint'(edge_no * period_ns));
    held = reads;
    foreach (trace[i])
      held -= trace[i];
    least = least_window(trace, MB_CYCLES);
    $display("workload: %0d reads, %0d held, %0d slots", reads, held, slots);
    if (queue.size() > 0)
      fail($sformatf("workload: %0d entries never got a credit", queue.size()));
    if (held != 0)
      fail($sformatf("workload: %0d reads held, none should be", held));
    if (slots == 0)
      fail("workload: no slot under a full-rate refill");
    $display("FIGURE read_cycles_per_mb %0d", least);
    if (least < MIN_READ_CYCLES)
      fail($sformatf("workload: read_cycles_per_mb %0d below %0d", least, MIN_READ_CYCLES));

    // Read the whole window back
    wait_credits();
    $display("workload: reading the window back");
    for (int row = 0; row < ROWS; row++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        plan_read(row, 16 * slot);
        tick();
      end
    end
  endtask

  // Reset in mid-traffic, each time with an output away from its reset value
  task automatic run_reset();
    string targets[4] = '{"rsp_ok", "wb_free", "slot_req", "wb_empty"};
    calibrate();
    mix_setup();
    foreach (targets[round]) begin
      int waited = 0;
      bit found = 1'b0;
      mix_segment();
      read_rate = 60 + random_below(30);
      entry_rate = 50 + random_below(40);
      focus = round % 2;
      repeat (60 + random_below(120))
        mix_cycle();
      while (!found && waited < WAIT_LIMIT) begin
        mix_cycle();
        waited++;
        case (round)
          0: found = seen_ok;
          1: found = seen_free != 0;
          2: found = seen_slot_req;
          default: found = !seen_empty;
        endcase
      end
      if (!found)
        fail($sformatf("reset: %s never left its reset value", targets[round]));
      $display("reset: round %0d at edge %0d with %s away from its reset value, %0d entries waiting",
               round, edge_no, targets[round], model.entries.size());
      reset_now({"with ", targets[round], " set"}, 1'b1);
      finish_reset(RESET_CYCLES + random_below(3), test_mode);
      mix_segment();
      repeat (150)
        mix_cycle();
    end
    $display("reset: reading back");
    mix_read_back();
  endtask

  // Reads of one row parity and rewrites of valid words, mostly of that parity, with slots as the slice asks
  task automatic rewrite_cycle(int parity);
    if (slot_allowed() && seen_slot_req && chance(50))
      plan_slot();
    else if (!(current.read && is_unaligned(current.x)) && chance(85))
      plan_read(2 * random_below(ROWS / 2) + parity, chance(30) ? random_below(256) : 8 * random_below(GROUPS));
    if (credits > 0 && chance(60))
      plan_entry(2 * random_below(ROWS / 2) + (chance(80) ? parity : 1 - parity), random_below(GROUPS),
                 random_data());
    tick();
  endtask

  // Run the traffic for a while, then until entries wait and a read is in flight
  task automatic rewrite_traffic(int parity, int cycles);
    int waited = 0;
    repeat (cycles)
      rewrite_cycle(parity);
    while ((model.entries.size() < 2 || model.reads.size() + model.results.size() == 0) && waited < WAIT_LIMIT) begin
      rewrite_cycle(parity);
      waited++;
    end
  endtask

  // Write one group of each slot in every row, left (0) or right (1)
  task automatic write_half(int half);
    for (int row = 0; row < ROWS; row++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        while (credits == 0)
          tick();
        plan_entry(row, 2 * slot + half, random_data());
        tick();
      end
    end
    wait_credits();
  endtask

  // Read every word of one half beside a written word of the other half, and count the results that were valid
  task automatic read_half(int half, output int valid_results);
    valid_results = 0;
    for (int row = 0; row < ROWS; row++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        plan_read(row, half == 1 ? 16 * slot : 16 * slot - 8);
        tick();
        valid_results += seen_ok;
      end
    end
    repeat (RESULT_EDGES + 1) begin
      tick();
      valid_results += seen_ok;
    end
  endtask

  // A vclk reset clears every valid bit. Fill the window, reset it in mid-traffic and read each word
  // beside a word written after the reset, so that only the word's own bit decides. Every read must wait.
  task automatic run_restart();
    calibrate();
    random_idle_slot = 1'b1;
    $display("restart: filling the window");
    for (int slot = 0; slot < SLOTS; slot++)
      write_slot(slot);
    for (int half = 0; half < 2; half++) begin
      int other = 1 - half;
      string checked = half == 0 ? "left" : "right";
      string written = half == 0 ? "right" : "left";
      int valid_results;
      rewrite_traffic(half, 100 + random_below(100));
      $display("restart: reset at edge %0d with every word valid, %0d entries waiting and %0d reads in flight",
               edge_no, model.entries.size(), model.reads.size() + model.results.size());
      reset_now("in mid-traffic", 1'b1);
      finish_reset(RESET_CYCLES + random_below(3));

      $display("restart: writing the %s words, then reading each %s word beside one", written, checked);
      write_half(other);
      read_half(half, valid_results);
      if (valid_results != 0)
        fail($sformatf("restart: %0d reads of words not written since the reset found them valid", valid_results));

      $display("restart: writing the %s words and reading the window back", checked);
      write_half(half);
      for (int row = 0; row < ROWS; row++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          plan_read(row, 16 * slot + 8 * random_below(2));
          tick();
        end
      end
      idle(RESULT_EDGES + 1);
    end
    random_idle_slot = 1'b0;
  endtask

  // Main
  initial begin
    int seed;
    error_count = 0;
    edge_no = 0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fill";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    repeat (4)
      void'(random_word());
    $display("swc_slice_tb: test %s, seed %0d, test_mode %0d", test_name, seed, $test$plusargs("test_mode=1"));

    model = new();
    plan = idle_cycle();
    current = idle_cycle();
    taken = idle_cycle();
    checking = 1'b0;
    credits = WB_ENTRIES;
    last_slot = -100;
    random_idle_slot = 1'b0;
    idle_slot_state = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 32);
    wb_free_delay = 0;
    wb_empty_delay = 0;

    // Functional mode unless +test_mode=1, held for the whole run. Reset is
    // asserted before the first edge, and the outputs are judged from the
    // first edge on, because a register that starts at a random value sees
    // no reset edge if its reset also starts low.
    test_mode = $test$plusargs("test_mode=1");
    scan_en = 1'b0;
    scan_in = 2'b00;
    drive_idle_now();
    rst_n = 1'b1;
    #(period_ns / 8.0);
    reset_now("before the first edge", 1'b0);
    finish_reset(RESET_CYCLES);

    case (test_name)
      "workload": run_workload();
      "fill": run_fill();
      "age": run_age();
      "held": run_held();
      "mix": run_mix();
      "reset": run_reset();
      "restart": run_restart();
      default: fail({"unknown test ", test_name});
    endcase
    idle(8);
    $display("%s: %0d edges, %0d entries written", test_name, edge_no, model.writes_total);
    $display("FIGURE cycles %0d", edge_no);
    finish_bench();
  end

endmodule
