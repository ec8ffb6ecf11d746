// Slice refill write buffer

module swc_write_buffer
  import swc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             wr_valid,
  input  logic [4:0]       wr_row,
  input  logic [4:0]       wr_group,
  input  logic [63:0]      wr_data,
  input  logic [3:0]       write_grant,
  input  logic             held_read,
  input  logic             slot_seen,
  output logic [3:0]       entry_ready,
  output logic [3:0][7:0]  entry_address,
  output logic [3:0][63:0] entry_data,
  output logic             slot_req,
  output logic [2:0]       wb_free,
  output logic             wb_empty
);

  localparam int AGE_BITS = $clog2(WB_AGE_LIMIT + 1);
  localparam int COUNT_BITS = $clog2(WB_ENTRIES + 1);

  logic [WB_ENTRIES-1:0]       entry_valid;
  logic [WB_ENTRIES-1:0]       valid_next;
  logic [WB_ENTRIES-1:0]       load;
  logic [WB_ENTRIES-1:0]       written;
  logic [WB_ENTRIES-1:0][4:0]  entry_row;
  logic [WB_ENTRIES-1:0][4:0]  entry_group;
  logic [WB_ENTRIES-1:0][63:0] entry_word;
  logic [WB_ENTRIES-1:0][1:0]  entry_macro;

  // load the picked free entry
  logic [WB_ENTRIES-1:0] pick;

  assign load = pick & {WB_ENTRIES{wr_valid}};

  // Load each entry through its own clock gate. The data inputs come straight from the slice ports.
  for (genvar entry = 0; entry < WB_ENTRIES; entry++) begin : gen_entry
    logic        entry_clk;
    logic [4:0]  row;
    logic [4:0]  group;
    logic [63:0] word;

    swc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
        group <= '0;
        word <= '0;
      end else begin
        row <= wr_row;
        group <= wr_group;
        word <= wr_data;
      end
    end

    assign entry_row[entry] = row;
    assign entry_group[entry] = group;
    assign entry_word[entry] = word;
    assign entry_macro[entry] = {group[0], row[0]};
  end

  // Keep one age bit per pair of entries (i < j), set when entry i is older. A loaded entry becomes the youngest.
  localparam int PAIRS = WB_ENTRIES * (WB_ENTRIES - 1) / 2;

  function automatic int pair_index(int i, int j);
    return i * WB_ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0] first_older;

  // Clock the order bits only in cycles with a refill write, since only a load changes them
  logic order_clk;

  swc_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_older <= '0;
    end else begin
      for (int i = 0; i < WB_ENTRIES; i++) begin
        for (int j = i + 1; j < WB_ENTRIES; j++) begin
          if (load[j]) begin
            first_older[pair_index(i, j)] <= 1'b1;
          end else if (load[i]) begin
            first_older[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // expand to the full matrix, older[i][j] set when entry i is older than entry j
  logic [WB_ENTRIES-1:0][WB_ENTRIES-1:0] older;

  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      for (int j = 0; j < WB_ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = first_older[pair_index(i, j)];
        end else if (i > j) begin
          older[i][j] = ~first_older[pair_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // pick the oldest entry of each macro
  logic [3:0][WB_ENTRIES-1:0] candidate;
  logic [3:0][WB_ENTRIES-1:0] select;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      for (int i = 0; i < WB_ENTRIES; i++) begin
        candidate[macro][i] = entry_valid[i] & (entry_macro[i] == 2'(macro));
      end
    end
  end

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      for (int i = 0; i < WB_ENTRIES; i++) begin
        select[macro][i] = candidate[macro][i];
        for (int j = 0; j < WB_ENTRIES; j++) begin
          if (candidate[macro][j] & older[j][i]) begin
            select[macro][i] = 1'b0;
          end
        end
      end
    end
  end

  // drive the chosen entry to each macro
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      entry_ready[macro] = |candidate[macro];
      entry_address[macro] = '0;
      entry_data[macro] = '0;
      for (int i = 0; i < WB_ENTRIES; i++) begin
        entry_address[macro] |= {8{select[macro][i]}} & {entry_row[i][4:1], entry_group[i][4:1]};
        entry_data[macro] |= {64{select[macro][i]}} & entry_word[i];
      end
    end
  end

  // retire the entries written this cycle
  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      written[i] = 1'b0;
      for (int macro = 0; macro < 4; macro++) begin
        written[i] |= select[macro][i] & write_grant[macro];
      end
    end
  end

  // keep the entries that are not written
  logic [WB_ENTRIES-1:0] kept;

  assign kept = entry_valid & ~written;
  assign valid_next = kept | load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  // Pick the lowest free entry for the next edge in advance, so wr_valid passes few gates before any register.
  // Bit 0 is stored inverted, because it resets to 1 and no flop with an asynchronous set is in use.
  logic [WB_ENTRIES-1:0] free_idle;
  logic [WB_ENTRIES-1:0] free_loaded;
  logic [WB_ENTRIES-1:0] pick_idle;
  logic [WB_ENTRIES-1:0] pick_loaded;
  logic [WB_ENTRIES-1:0] pick_stored;

  assign free_idle = ~kept;
  assign free_loaded = ~kept & ~pick;
  assign pick_idle = free_idle & (~free_idle + 1'b1);
  assign pick_loaded = free_loaded & (~free_loaded + 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_stored <= '0;
    end else begin
      pick_stored <= (wr_valid ? pick_loaded : pick_idle) ^ WB_ENTRIES'(1);
    end
  end

  assign pick = pick_stored ^ WB_ENTRIES'(1);

  // Count the wait of every entry, saturating at the age limit. A free entry stays at 0, so a new one starts there.
  logic [WB_ENTRIES-1:0][AGE_BITS-1:0] age;
  logic [WB_ENTRIES-1:0][AGE_BITS-1:0] age_step;
  logic                                aged_next;

  always_comb begin
    aged_next = 1'b0;
    for (int i = 0; i < WB_ENTRIES; i++) begin
      age_step[i] = (age[i] == AGE_BITS'(WB_AGE_LIMIT)) ? age[i] : age[i] + 1'b1;
      aged_next |= kept[i] & (age_step[i] == AGE_BITS'(WB_AGE_LIMIT));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      for (int i = 0; i < WB_ENTRIES; i++) begin
        age[i] <= entry_valid[i] ? age_step[i] : '0;
      end
    end
  end

  // count the entries and the writes
  logic [COUNT_BITS-1:0] kept_count;
  logic                  over_threshold;
  logic                  occupied_next;
  logic [2:0]            free_next;

  always_comb begin
    kept_count = '0;
    for (int i = 0; i < WB_ENTRIES; i++) begin
      kept_count += COUNT_BITS'(kept[i]);
    end
  end

  // An arriving entry counts toward the threshold one edge later, to keep wr_valid within the port budget.
  assign over_threshold = kept_count >= COUNT_BITS'(WB_THRESHOLD);
  assign occupied_next = (|kept) | wr_valid;

  always_comb begin
    free_next = '0;
    for (int i = 0; i < WB_ENTRIES; i++) begin
      free_next += 3'(written[i]);
    end
  end

  // A held read keeps its request up until a slot has been seen or the buffer has drained.
  logic held_pending;
  logic held_next;

  assign held_next = (held_read | (held_pending & ~slot_seen)) & occupied_next;

  // Register the occupied flag and invert it, because no flop with an asynchronous set is in use.
  logic occupied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_pending <= 1'b0;
      slot_req <= 1'b0;
      wb_free <= '0;
      occupied <= 1'b0;
    end else begin
      held_pending <= held_next;
      slot_req <= over_threshold | aged_next | held_next;
      wb_free <= free_next;
      occupied <= occupied_next;
    end
  end

  assign wb_empty = ~occupied;

endmodule
