// Mesh request intake

module lf_req_intake
  import lf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_async_n,
  input  logic                scan_en,

  // mesh port
  input  logic                msh_req_valid,
  output logic                msh_req_ready,
  // Channel bits and the reserved field are not used by this block
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]         msh_req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // queue head to the tracker
  output logic                head_valid,
  output logic [2:0]          head_op,
  output logic [2:0]          head_socket,
  output logic [TXN_BITS-1:0] head_txn,
  output logic [SET_BITS-1:0] head_set,
  output logic [TAG_BITS-1:0] head_tag,
  input  logic                pop
);

  localparam int FIELD_BITS = 3 + 3 + TXN_BITS + SET_BITS + TAG_BITS;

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

  // Select the used request fields
  assign incoming = {
    msh_req_data[REQ_OP_LSB +: 3],
    msh_req_data[REQ_SOCKET_LSB +: 3],
    msh_req_data[REQ_TXN_LSB +: TXN_BITS],
    msh_req_data[ADDR_SET_LSB +: SET_BITS],
    msh_req_data[ADDR_TAG_LSB +: TAG_BITS]
  };

  assign accept = msh_req_valid && msh_req_ready;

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
      msh_req_ready <= 1'b0;
    end else begin
      msh_req_ready <= !spare_valid_next;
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

  // Park a second request in the spare entry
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

  assign {head_op, head_socket, head_txn, head_set, head_tag} = head_fields;

endmodule
