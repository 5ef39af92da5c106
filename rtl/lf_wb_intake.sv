// Mesh writeback intake

module lf_wb_intake
  import lf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_async_n,
  input  logic                  scan_en,

  // mesh port
  input  logic                  msh_wb_valid,
  output logic                  msh_wb_ready,
  input  logic [1:0]            msh_wb_kind,
  input  logic [ENTRY_BITS-1:0] msh_wb_entry,
  input  logic [2:0]            msh_wb_socket,
  input  logic [MASK_BITS-1:0]  msh_wb_mask,
  input  logic [LINE_BITS-1:0]  msh_wb_data,

  // queue head
  output logic                  head_valid,
  output logic [1:0]            head_kind,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic [2:0]            head_socket,
  output logic [MASK_BITS-1:0]  head_mask,
  output logic [LINE_BITS-1:0]  head_data,
  input  logic                  pop
);

  localparam int FIELD_BITS = 2 + ENTRY_BITS + 3 + MASK_BITS + LINE_BITS;

  logic [FIELD_BITS-1:0] incoming;
  logic                  accept;
  logic                  spare_valid;
  logic [FIELD_BITS-1:0] spare_fields;
  logic [FIELD_BITS-1:0] head_fields;
  logic                  head_valid_next;
  logic                  spare_valid_next;
  logic                  head_load;
  logic                  spare_load;
  logic                  head_clk;
  logic                  spare_clk;

  assign incoming = {msh_wb_kind, msh_wb_entry, msh_wb_socket, msh_wb_mask, msh_wb_data};
  assign accept = msh_wb_valid && msh_wb_ready;

  // Queue state, the spare entry is only ever full behind a full head
  assign head_valid_next = (head_valid && !pop) || spare_valid || accept;
  assign spare_valid_next = head_valid && !pop && (spare_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // Raise ready while a place will be free next cycle
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      msh_wb_ready <= 1'b0;
    end else begin
      msh_wb_ready <= !spare_valid_next;
    end
  end

  // Load the head from the spare entry first
  assign head_load = (pop && spare_valid) || (accept && (!head_valid || pop));

  lf_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_fields <= spare_valid ? spare_fields : incoming;
  end

  // Park a second message in the spare entry
  assign spare_load = accept && head_valid && !pop;

  lf_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_fields <= incoming;
  end

  assign {head_kind, head_entry, head_socket, head_mask, head_data} = head_fields;

endmodule
