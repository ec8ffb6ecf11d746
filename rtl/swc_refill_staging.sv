// Refill staging

module swc_refill_staging
  import swc_pkg::*;
(
  input  logic            vclk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            enable,
  input  logic [3:0]      first_slot,
  input  logic            flush_request,
  output logic            flush_done,
  input  logic            rf_valid,
  output logic            rf_ready,
  input  logic [63:0]     rf_data,
  output logic            inv_valid,
  output logic [3:0]      inv_slot,
  output logic            flush_clear,
  output logic [3:0]      wr_valid,
  output logic [4:0]      wr_row,
  output logic [4:0]      wr_group,
  output logic [63:0]     wr_data,
  input  logic [3:0][2:0] wb_free,
  input  logic [3:0]      wb_empty,
  output logic [3:0]      slot,
  output logic [9:0]      staged
);

  localparam int CREDIT_BITS = $clog2(WB_ENTRIES + 1);

  // capture slice returns
  logic [3:0][2:0] free_seen;
  logic [3:0]      empty_seen;

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      free_seen <= '0;
      empty_seen <= '1;
    end else begin
      free_seen <= wb_free;
      empty_seen <= wb_empty;
    end
  end

  // Positions are {column parity, beat}, so the staging macros hold two columns.
  logic       accept_beat;
  logic [8:0] fill_position;
  logic       fresh;
  logic       flush_go;

  assign accept_beat = rf_valid & rf_ready;

  // rf input register
  logic        beat_valid;
  logic [8:0]  beat_position;
  logic [63:0] beat_data;

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_position <= '0;
      beat_data <= '0;
    end else begin
      beat_valid <= accept_beat;
      beat_position <= fill_position;
      beat_data <= rf_data;
    end
  end

  // The slot follows RF_SLOT until the first beat after a reset or flush, so a static setting needs no load strobe.
  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_position <= '0;
      fresh <= 1'b1;
      slot <= '0;
    end else begin
      if (flush_go) begin
        fill_position <= '0;
      end else if (accept_beat) begin
        fill_position <= fill_position + 1'b1;
      end
      if (flush_go) begin
        fresh <= 1'b1;
      end else if (accept_beat) begin
        fresh <= 1'b0;
      end
      if (flush_go | fresh) begin
        slot <= first_slot;
      end else if (accept_beat & (fill_position[7:0] == 8'hff)) begin
        slot <= slot + 1'b1;
      end
    end
  end

  // invalidate the slot when beat 0 is in the input register
  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
      inv_slot <= '0;
      flush_clear <= 1'b0;
    end else begin
      inv_valid <= beat_valid & (beat_position[7:0] == 8'h00);
      inv_slot <= slot;
      flush_clear <= flush_go;
    end
  end

  // credits per slice
  logic [3:0][CREDIT_BITS-1:0] credit;
  logic [8:0]                  drain_position;
  logic [3:0]                  drain_slot;
  logic [9:0]                  written;
  logic [1:0]                  drain_target;
  logic                        drain_go;

  assign drain_target = drain_position[2:1];

  // Drain in beat order from the macro that the fill leaves free, only with a credit for the target slice.
  assign drain_go = (written != '0)
                    & ~(beat_valid & (beat_position[0] == drain_position[0]))
                    & (credit[drain_target] != '0);

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= {4{CREDIT_BITS'(WB_ENTRIES)}};
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        credit[slice] <= credit[slice] + CREDIT_BITS'(free_seen[slice])
                         - CREDIT_BITS'(drain_go & (drain_target == 2'(slice)));
      end
    end
  end

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      drain_position <= '0;
      drain_slot <= '0;
    end else begin
      written <= written + 10'(beat_valid) - 10'(drain_go);
      if (flush_go) begin
        drain_position <= '0;
      end else if (drain_go) begin
        drain_position <= drain_position + 1'b1;
      end
      if (flush_go | fresh) begin
        drain_slot <= first_slot;
      end else if (drain_go & (drain_position[7:0] == 8'hff)) begin
        drain_slot <= drain_slot + 1'b1;
      end
    end
  end

  // staging macros, even beats in macro 0 and odd beats in macro 1
  logic [1:0][63:0] staging_data;

  for (genvar macro = 0; macro < 2; macro++) begin : gen_staging
    logic       fill_write;
    logic       drain_read;
    logic [7:0] address;

    assign fill_write = beat_valid & (beat_position[0] == 1'(macro));
    assign drain_read = drain_go & (drain_position[0] == 1'(macro));
    assign address = fill_write ? beat_position[8:1] : drain_position[8:1];

    swc_sram_256x64 u_sram (
      .clk        (vclk),
      .scan_en    (scan_en),
      .enable     (fill_write | drain_read),
      .write      (fill_write),
      .address    (address),
      .write_data (beat_data),
      .read_data  (staging_data[macro])
    );
  end

  // follow the read through the macro edge
  logic       read_valid;
  logic       read_macro;
  logic [1:0] read_target;
  logic [4:0] read_row;
  logic [4:0] read_group;

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_macro <= 1'b0;
      read_target <= '0;
      read_row <= '0;
      read_group <= '0;
    end else begin
      read_valid <= drain_go;
      read_macro <= drain_position[0];
      read_target <= drain_target;
      read_row <= drain_position[7:3];
      read_group <= {drain_slot, drain_position[0]};
    end
  end

  // Register the entry beside the macros. It drives the ports of all four slices.
  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= '0;
      wr_row <= '0;
      wr_group <= '0;
      wr_data <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        wr_valid[slice] <= read_valid & (read_target == 2'(slice));
      end
      wr_row <= read_row;
      wr_group <= read_group;
      wr_data <= staging_data[read_macro];
    end
  end

  // beats accepted and not yet read by the drain
  assign staged = written + 10'(beat_valid);

  // A flush waits for empty staging, empty buffers and every credit, and while enabled for a column boundary.
  logic all_returned;

  always_comb begin
    all_returned = &empty_seen;
    for (int slice = 0; slice < 4; slice++) begin
      all_returned &= credit[slice] == CREDIT_BITS'(WB_ENTRIES);
    end
  end

  assign flush_go = flush_request
                    & ~rf_ready
                    & ((fill_position[7:0] == 8'h00) | ~enable)
                    & (staged == '0)
                    & all_returned;
  assign flush_done = flush_go;

  // Judge space and the column boundary after this edge's beat. The pin term selects between precomputed terms.
  logic next_boundary;
  logic space;

  assign next_boundary = accept_beat ? (fill_position[7:0] == 8'hff) : (fill_position[7:0] == 8'h00);
  assign space = accept_beat ? (staged < 10'd511) : (staged < 10'd512);

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      rf_ready <= 1'b0;
    end else begin
      rf_ready <= enable & space & ~(flush_request & next_boundary);
    end
  end

endmodule
