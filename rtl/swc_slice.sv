// Screech-SWC slice

module swc_slice (
  input  logic         vclk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         req_valid,
  input  logic         req_slot,
  input  logic [4:0]   req_row,
  input  logic [7:0]   req_x,
  input  logic         inv_valid,
  input  logic [3:0]   inv_slot,
  input  logic         flush_clear,
  input  logic         wr_valid,
  input  logic [4:0]   wr_row,
  input  logic [4:0]   wr_group,
  input  logic [63:0]  wr_data,
  output logic [127:0] rsp_data,
  output logic         rsp_ok,
  output logic         slot_req,
  output logic [2:0]   wb_free,
  output logic         wb_empty
);

  // Scan chains are stitched in layout, so the outputs are tied low here.
  assign scan_out = 2'b00;

  // register the reset again
  logic slice_rst_n;

  swc_reset_sync #(
    .STAGES (1)
  ) u_reset_sync (
    .clk       (vclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (slice_rst_n)
  );

  // register the inputs at E1
  logic       read_valid;
  logic       slot_valid;
  logic [4:0] read_row;
  logic [7:0] read_x;
  logic       clear_valid;
  logic [3:0] clear_slot;
  logic       clear_all;

  swc_slice_input u_input (
    .clk         (vclk),
    .rst_n       (slice_rst_n),
    .req_valid   (req_valid),
    .req_slot    (req_slot),
    .req_row     (req_row),
    .req_x       (req_x),
    .inv_valid   (inv_valid),
    .inv_slot    (inv_slot),
    .flush_clear (flush_clear),
    .read_valid  (read_valid),
    .slot_valid  (slot_valid),
    .read_row    (read_row),
    .read_x      (read_x),
    .clear_valid (clear_valid),
    .clear_slot  (clear_slot),
    .clear_all   (clear_all)
  );

  // look up the valid bits in cycle 1
  logic [3:0]      sram_enable;
  logic [3:0]      sram_write;
  logic [3:0][7:0] sram_address;
  logic            lookup_ok;

  swc_valid_array u_valid (
    .clk           (vclk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .flush_clear   (clear_all),
    .inv_valid     (clear_valid),
    .inv_slot      (clear_slot),
    .write_enable  (sram_write),
    .write_address (sram_address),
    .lookup_row    (read_row),
    .lookup_group  (read_x[7:3]),
    .lookup_three  (|read_x[2:0]),
    .lookup_ok     (lookup_ok)
  );

  // buffer the refill entries
  logic [3:0]       entry_ready;
  logic [3:0][7:0]  entry_address;
  logic [3:0][63:0] entry_data;
  logic [3:0]       write_grant;

  swc_write_buffer u_write_buffer (
    .clk           (vclk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_row        (wr_row),
    .wr_group      (wr_group),
    .wr_data       (wr_data),
    .write_grant   (write_grant),
    .held_read     (read_valid & ~lookup_ok),
    .slot_seen     (slot_valid),
    .entry_ready   (entry_ready),
    .entry_address (entry_address),
    .entry_data    (entry_data),
    .slot_req      (slot_req),
    .wb_free       (wb_free),
    .wb_empty      (wb_empty)
  );

  // arbitrate each macro
  logic read_parity;
  logic bank_e2;

  swc_bank_arbiter u_arbiter (
    .clk           (vclk),
    .rst_n         (slice_rst_n),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_x        (read_x),
    .entry_ready   (entry_ready),
    .entry_address (entry_address),
    .sram_enable   (sram_enable),
    .sram_write    (sram_write),
    .sram_address  (sram_address),
    .write_grant   (write_grant),
    .read_parity   (read_parity),
    .first_bank    (bank_e2)
  );

  // place the macros, indexed {bank, row parity}
  logic [3:0][63:0] sram_read_data;

  swc_sram_256x64 u_sram_b0_h0 (
    .clk        (vclk),
    .scan_en    (scan_en),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (entry_data[0]),
    .read_data  (sram_read_data[0])
  );

  swc_sram_256x64 u_sram_b0_h1 (
    .clk        (vclk),
    .scan_en    (scan_en),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (entry_data[1]),
    .read_data  (sram_read_data[1])
  );

  swc_sram_256x64 u_sram_b1_h0 (
    .clk        (vclk),
    .scan_en    (scan_en),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (entry_data[2]),
    .read_data  (sram_read_data[2])
  );

  swc_sram_256x64 u_sram_b1_h1 (
    .clk        (vclk),
    .scan_en    (scan_en),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (entry_data[3]),
    .read_data  (sram_read_data[3])
  );

  // carry the flags from E2 to E4
  logic       ok_e2;
  logic       ok_e3;
  logic       ok_e4;
  logic       bank_e3;
  logic       bank_e4;
  logic [2:0] shift_e2;
  logic [2:0] shift_e3;
  logic [2:0] shift_e4;

  always_ff @(posedge vclk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      ok_e2 <= 1'b0;
      ok_e3 <= 1'b0;
      ok_e4 <= 1'b0;
      bank_e3 <= 1'b0;
      bank_e4 <= 1'b0;
      shift_e2 <= '0;
      shift_e3 <= '0;
      shift_e4 <= '0;
    end else begin
      ok_e2 <= read_valid & lookup_ok;
      ok_e3 <= ok_e2;
      ok_e4 <= ok_e3;
      bank_e3 <= bank_e2;
      bank_e4 <= bank_e3;
      shift_e2 <= read_x[2:0];
      shift_e3 <= shift_e2;
      shift_e4 <= shift_e3;
    end
  end

  // Capture each bank at every edge with no load enable, because only the parity select fits after the macro.
  logic [1:0][63:0] bank_word;

  always_ff @(posedge vclk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      bank_word <= '0;
    end else begin
      bank_word[0] <= read_parity ? sram_read_data[1] : sram_read_data[0];
      bank_word[1] <= read_parity ? sram_read_data[3] : sram_read_data[2];
    end
  end

  // put the first access in group order at E4
  logic [63:0] word_first;
  logic [63:0] word_second;

  always_ff @(posedge vclk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      word_first <= '0;
      word_second <= '0;
    end else begin
      word_first <= bank_e3 ? bank_word[1] : bank_word[0];
      word_second <= bank_e3 ? bank_word[0] : bank_word[1];
    end
  end

  // The second access of an unaligned read lands in the bank of its first group at E4. Its top pixel is never selected.
  logic [55:0]  word_third;
  logic [127:0] aligned_pixels;

  assign word_third = bank_e4 ? bank_word[1][55:0] : bank_word[0][55:0];

  swc_pixel_aligner u_aligner (
    .pixels_in  ({word_third, word_second, word_first}),
    .shift      (shift_e4),
    .pixels_out (aligned_pixels)
  );

  // register the response at E5
  always_ff @(posedge vclk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      rsp_data <= '0;
      rsp_ok <= 1'b0;
    end else begin
      rsp_data <= aligned_pixels;
      rsp_ok <= ok_e4;
    end
  end

endmodule
