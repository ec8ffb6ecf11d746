// Request distributor

module swc_request_distributor
  import swc_pkg::*;
(
  input  logic            vclk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            enable,
  input  logic            ms_req_valid,
  output logic            ms_req_ready,
  input  logic [6:0]      ms_req_y,
  input  logic [7:0]      ms_req_x,
  input  logic [3:0]      slot_req,
  input  logic            generation,
  input  logic            accept,
  input  logic            hold,
  output logic            req_valid,
  output logic            req_slot,
  output logic [3:0][4:0] req_row,
  output logic [7:0]      req_x,
  output logic            issue_replay,
  output logic            issue_generation,
  output logic [1:0]      issue_rotate
);

  localparam int POINTER_BITS = $clog2(REPLAY_DEPTH);
  localparam int COUNT_BITS = $clog2(REPLAY_DEPTH + 1);
  localparam int HOLDOFF_BITS = $clog2(SLOT_HOLDOFF + 1);

  // step a buffer pointer
  function automatic logic [POINTER_BITS-1:0] next_entry(input logic [POINTER_BITS-1:0] entry);
    if (entry == POINTER_BITS'(REPLAY_DEPTH - 1)) begin
      return '0;
    end
    return entry + 1'b1;
  endfunction

  // capture slot requests
  logic [3:0] slot_req_seen;

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_req_seen <= '0;
    end else begin
      slot_req_seen <= slot_req;
    end
  end

  // The plan registers say what the next E0 load holds. ms_req_ready is the plan for a new request.
  logic plan_slot;
  logic plan_replay;

  // replay buffer state
  logic [POINTER_BITS-1:0]      head;
  logic [POINTER_BITS-1:0]      tail;
  logic [POINTER_BITS-1:0]      replay_pointer;
  logic [COUNT_BITS-1:0]        count;
  logic                         round_active;
  logic [REPLAY_DEPTH-1:0][6:0] entry_y;
  logic [REPLAY_DEPTH-1:0][7:0] entry_x;

  // select the read for this load
  logic       load_new;
  logic [6:0] issue_y;
  logic [7:0] issue_x;
  logic       load_unaligned;

  assign load_new = ms_req_ready & ms_req_valid;
  assign issue_y = plan_replay ? entry_y[replay_pointer] : ms_req_y;
  assign issue_x = plan_replay ? entry_x[replay_pointer] : ms_req_x;
  assign load_unaligned = (load_new | plan_replay) & (|issue_x[2:0]);

  // local row of each slice
  logic [3:0][4:0] issue_row;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      issue_row[slice] = issue_y[6:2] + 5'(2'(slice) < issue_y[1:0]);
    end
  end

  // load E0
  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_slot <= 1'b0;
      req_row <= '0;
      req_x <= '0;
      issue_replay <= 1'b0;
      issue_generation <= 1'b0;
      issue_rotate <= '0;
    end else begin
      req_valid <= load_new | plan_replay;
      req_slot <= plan_slot;
      req_row <= issue_row;
      req_x <= issue_x;
      issue_replay <= plan_replay;
      issue_generation <= generation;
      issue_rotate <= issue_y[1:0];
    end
  end

  // Room is judged after this edge's load and result. The pin term selects between two precomputed compares.
  logic [COUNT_BITS-1:0] count_kept;
  logic                  room;

  assign count_kept = count - COUNT_BITS'(accept);
  assign room = load_new ? (count_kept < COUNT_BITS'(REPLAY_DEPTH - 1)) : (count_kept < COUNT_BITS'(REPLAY_DEPTH));

  // reads still to issue again after this load
  logic last_replay;
  logic replay_left;

  assign last_replay = plan_replay & (next_entry(replay_pointer) == tail);
  assign replay_left = hold | (round_active & ~last_replay);

  // plan the load after this one: spacing gap, slot, replay, new
  logic [HOLDOFF_BITS-1:0] holdoff;
  logic                    slot_due;
  logic                    next_slot;
  logic                    next_replay;
  logic                    next_new;

  assign slot_due = (|slot_req_seen) & (holdoff == '0);
  assign next_slot = ~load_unaligned & slot_due;
  assign next_replay = ~load_unaligned & ~slot_due & replay_left;
  assign next_new = ~load_unaligned & ~slot_due & ~replay_left & enable & room;

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      plan_slot <= 1'b0;
      plan_replay <= 1'b0;
      ms_req_ready <= 1'b0;
      holdoff <= '0;
    end else begin
      plan_slot <= next_slot;
      plan_replay <= next_replay;
      ms_req_ready <= next_new;
      if (next_slot) begin
        holdoff <= HOLDOFF_BITS'(SLOT_HOLDOFF);
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end
    end
  end

  // A hold restarts the round at the oldest read, which is still at the head because its result was not accepted.
  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      replay_pointer <= '0;
      round_active <= 1'b0;
    end else begin
      if (load_new) begin
        tail <= next_entry(tail);
      end
      if (accept) begin
        head <= next_entry(head);
      end
      count <= count + COUNT_BITS'(load_new) - COUNT_BITS'(accept);
      if (hold) begin
        replay_pointer <= head;
      end else if (plan_replay) begin
        replay_pointer <= next_entry(replay_pointer);
      end
      if (hold) begin
        round_active <= 1'b1;
      end else if (last_replay) begin
        round_active <= 1'b0;
      end
    end
  end

  // write new reads into the buffer, one clock gate per entry
  for (genvar entry = 0; entry < REPLAY_DEPTH; entry++) begin : gen_entry
    logic       entry_clk;
    logic [6:0] stored_y;
    logic [7:0] stored_x;

    swc_clock_gate u_gate (
      .clk         (vclk),
      .enable      (load_new & (tail == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_y <= '0;
        stored_x <= '0;
      end else begin
        stored_y <= ms_req_y;
        stored_x <= ms_req_x;
      end
    end

    assign entry_y[entry] = stored_y;
    assign entry_x[entry] = stored_x;
  end

endmodule
