// Pixel aligner

module swc_pixel_aligner (
  input  logic [183:0] pixels_in,
  input  logic [2:0]   shift,
  output logic [127:0] pixels_out
);

  logic [175:0] stage_one;
  logic [159:0] stage_two;

  // shift down by 1, 2 and 4 pixels
  assign stage_one = shift[0] ? pixels_in[183:8] : pixels_in[175:0];
  assign stage_two = shift[1] ? stage_one[175:16] : stage_one[159:0];
  assign pixels_out = shift[2] ? stage_two[159:32] : stage_two[127:0];

endmodule
