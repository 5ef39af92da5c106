// Byte merge of a written line

module lf_line_merge
  import lf_pkg::*;
(
  input  logic [LINE_BITS-1:0] base,
  input  logic [LINE_BITS-1:0] over,
  input  logic [MASK_BITS-1:0] mask,
  input  logic                 use_over,
  output logic [LINE_BITS-1:0] line
);

  // Take each masked byte from the written line
  for (genvar k = 0; k < MASK_BITS; k++) begin : g_byte
    assign line[8*k +: 8] = (use_over && mask[k]) ? over[8*k +: 8] : base[8*k +: 8];
  end

endmodule
