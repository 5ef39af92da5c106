// Read return and tag word decoder

module lf_tag_decoder
  import lf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // channel port
  input  logic                       ch_rd_valid,
  input  logic [LINE_BITS-1:0]       ch_rd_data,
  input  logic [63:0]                ch_rd_tag,
  // Bits 7:6 of the ID are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ID_BITS-1:0]         ch_rd_id,
  /* verilator lint_on UNUSEDSIGNAL */

  // C0 register
  output logic                       c0_valid,
  output logic [ENTRY_BITS-1:0]      c0_entry,
  output logic [LINE_BITS-1:0]       c0_data,
  output logic                       c0_uncorrectable,
  input  logic                       c0_retry,

  // C1 register
  output logic                       c1_valid,
  output logic [ENTRY_BITS-1:0]      c1_entry,
  output logic [TW_PAYLOAD_BITS-1:0] c1_payload,
  output logic                       c1_corrected,
  output logic                       c1_uncorrectable
);

  logic [63:0]                c0_tag;
  logic [TW_PAYLOAD_BITS-1:0] payload;
  logic                       corrected;
  logic                       uncorrectable;

  // Capture the beat, dropping it while reset is asserted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= ch_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    c0_entry <= ch_rd_id[ENTRY_BITS-1:0];
    c0_data <= ch_rd_data;
    c0_tag <= ch_rd_tag;
  end

  // Correct the tag word
  lf_secded_decode u_decode (
    .word(c0_tag),
    .payload(payload),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  assign c0_uncorrectable = uncorrectable;

  // Drop the beat of a first read that is read again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid && !c0_retry;
    end
  end

  always_ff @(posedge clk) begin
    c1_entry <= c0_entry;
    c1_payload <= payload;
    c1_corrected <= corrected;
    c1_uncorrectable <= uncorrectable;
  end

endmodule
