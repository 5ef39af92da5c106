// Completion passes

module lf_completion
  import lf_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // tag decoder
  input  logic                     c0_valid,
  input  logic                     c1_valid,
  input  logic [5:0]               c1_entry,
  input  logic [TRACKER_DEPTH-1:0] c1_select,
  input  logic                     c1_wdata,

  // decision
  input  logic [7:0]               dir_snoop,
  input  logic [15:0]              dir_victim_tag,
  input  logic [27:0]              dir_new_word,
  input  logic                     dir_rsp_todo,
  input  logic [1:0]               dir_rsp_status,
  input  logic                     dir_write_todo,
  input  logic                     dir_write_line,
  input  logic                     dir_fill_wait,
  input  logic                     dir_victim_todo,
  input  logic                     dir_victim_dirty,
  input  logic                     dir_ue,
  input  logic                     dir_ce,

  // tracker
  output logic [TRACKER_DEPTH-1:0] pass_select,
  output logic                     pass_carry_rsp,
  output logic                     pass_carry_write,
  output logic                     pass_carry_victim,
  output logic                     pass_victim_sent,
  input  logic                     pass_scrub,
  input  logic [2:0]               pass_socket,
  input  logic [23:0]              pass_txn,
  input  logic [23:0]              pass_set,
  input  logic [15:0]              pass_victim_tag,
  input  logic [27:0]              pass_word,
  input  logic                     pass_line,
  input  logic [1:0]               pass_rsp_status,
  input  logic                     pass_victim_send,
  input  logic                     pass_rsp_ready,
  input  logic                     pass_write_ready,
  input  logic                     pass_victim_ready,
  input  logic                     pass_victim_write,
  input  logic [TRACKER_DEPTH-1:0] ready_rsp,
  input  logic [TRACKER_DEPTH-1:0] ready_go,
  input  logic [TRACKER_DEPTH-1:0] ready_write,
  input  logic [TRACKER_DEPTH-1:0] ready_victim,
  input  logic [TRACKER_DEPTH-1:0] entry_pair,
  input  logic [TRACKER_DEPTH-1:0] entry_wdata,

  // writeback intake head
  input  logic                     wb_head_valid,
  input  logic [1:0]               wb_head_kind,
  input  logic [5:0]               wb_head_entry,
  input  logic                     wb_head_live,
  input  logic [63:0]              wb_head_mask,
  input  logic [511:0]             fill_data,
  output logic                     wb_pop,
  output logic                     fill_bypass,
  input  logic                     fill_ready,
  input  logic [27:0]              fill_word,
  input  logic [23:0]              fill_set,

  // return buffer
  output logic                     rbuf_read_enable,
  output logic                     rbuf_read_pair,
  output logic [5:0]               rbuf_read_address,
  output logic                     rbuf_write_pair,

  // write buffer
  output logic                     wbuf_read_enable,
  output logic [5:0]               wbuf_read_address,
  output logic                     wbuf_write_enable,
  output logic [5:0]               wbuf_write_address,
  output logic [63:0]              wbuf_write_mask,
  output logic [5:0]               wbuf_mask_address,
  input  logic [63:0]              wbuf_mask,

  // line merge
  output logic [63:0]              merge_mask,
  output logic                     merge_use_over,
  input  logic [511:0]             merge_line,

  // response queue
  input  logic                     rsp_space,
  output logic                     rsp_reserve,
  output logic                     rsp_push_valid,
  output logic [2:0]               rsp_push_status,
  output logic [2:0]               rsp_push_socket,
  output logic [23:0]              rsp_push_txn,
  output logic [5:0]               rsp_push_entry,
  output logic [511:0]             rsp_push_data,

  // write slot
  input  logic                     write_credit,
  input  logic                     write_spare,
  output logic                     write_reserve,
  output logic                     write_push,
  output logic                     write_line,
  output logic [23:0]              write_set,
  output logic [511:0]             write_data,
  output logic [27:0]              write_word,

  // victim buffer
  output logic                     vic_push_valid,
  output logic [5:0]               vic_push_entry,
  output logic [45:0]              vic_push_address,

  // ring
  input  logic [5:0]               mem_channel,
  output logic                     mem_ue_valid,
  output logic [23:0]              mem_ue_set,
  output logic                     mem_ce_valid,
  output logic                     mem_scrub_done
);

  localparam int E = TRACKER_DEPTH;

  // parked pass, selected one cycle ahead
  logic         park_valid;
  logic [E-1:0] park_select;
  logic [5:0]   park_entry;
  logic         park_pair;
  logic         park_wdata;
  logic         park_line;

  // pair written in C0, read by the fresh pass
  logic         fresh_pair;

  // K1 register
  logic         k1_rsp;
  logic         k1_write;
  logic         k1_victim;
  logic         k1_scrub;
  logic         k1_ue;
  logic         k1_ce;
  logic [1:0]   k1_status;
  logic [2:0]   k1_socket;
  logic [23:0]  k1_txn;
  logic [5:0]   k1_entry;
  logic [23:0]  k1_set;
  logic [27:0]  k1_word;
  logic         k1_line;
  logic [15:0]  k1_victim_tag;
  logic [63:0]  k1_mask;
  logic         k1_use_over;

  // Give the fresh pass of the C1 entry priority
  logic         fresh;
  logic         k0_valid;
  logic [5:0]   k0_entry;
  logic         k0_wdata;

  assign fresh = c1_valid;
  assign k0_valid = c1_valid || park_valid;
  assign k0_entry = fresh ? c1_entry : park_entry;
  assign pass_select = fresh ? c1_select : park_select;
  assign k0_wdata = fresh ? c1_wdata : park_wdata;

  // Read the buffers at the K0 entry
  assign rbuf_read_enable = k0_valid;
  assign rbuf_read_pair = fresh ? fresh_pair : park_pair;
  assign rbuf_read_address = k0_entry;
  assign rbuf_write_pair = k0_valid && !rbuf_read_pair;
  assign wbuf_read_enable = fresh ? c1_wdata : park_valid && park_wdata && park_line;
  assign wbuf_read_address = k0_entry;
  assign wbuf_mask_address = k0_entry;

  always_ff @(posedge clk) begin
    fresh_pair <= rbuf_write_pair;
  end

  // Take from a fresh decision only what needs no snoop
  logic no_snoop;
  logic fresh_rsp;
  logic fresh_write;
  logic fresh_victim;

  assign no_snoop = dir_snoop == '0;
  assign fresh_rsp = fresh && dir_rsp_todo && no_snoop;
  assign fresh_write = fresh && dir_write_todo && no_snoop && !dir_fill_wait
    && (!dir_write_line || k0_wdata);
  assign fresh_victim = fresh && dir_victim_todo && no_snoop;

  // Hold a victim with recalled data, and the RSP_FILL that must not pass it,
  // until a write credit is free for its line write to HBM
  logic victim_held;

  assign victim_held = pass_victim_write && !write_credit;

  // Reserve queue space and a write credit for K1
  assign pass_carry_rsp = k0_valid && (pass_rsp_ready || fresh_rsp) && rsp_space && !victim_held;
  assign pass_carry_write = k0_valid && (pass_write_ready || fresh_write || pass_victim_write) && write_credit;
  assign pass_carry_victim = k0_valid && (pass_victim_ready || fresh_victim) && !victim_held;
  assign pass_victim_sent = pass_carry_victim
    && (fresh_victim ? (dir_victim_dirty || k0_wdata) : pass_victim_send);
  assign rsp_reserve = pass_carry_rsp;
  assign write_reserve = pass_carry_write;

  // Load K1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1_rsp <= 1'b0;
      k1_write <= 1'b0;
      k1_victim <= 1'b0;
      k1_scrub <= 1'b0;
      k1_ue <= 1'b0;
      k1_ce <= 1'b0;
    end else begin
      k1_rsp <= pass_carry_rsp;
      k1_write <= pass_carry_write;
      k1_victim <= pass_victim_sent;
      k1_scrub <= pass_carry_write && pass_scrub;
      k1_ue <= fresh && dir_ue;
      k1_ce <= fresh && dir_ce;
    end
  end

  always_ff @(posedge clk) begin
    k1_status <= fresh_rsp ? dir_rsp_status : pass_rsp_status;
    k1_socket <= pass_socket;
    k1_txn <= pass_txn;
    k1_entry <= k0_entry;
    k1_set <= pass_set;
    k1_word <= fresh ? dir_new_word : pass_word;
    k1_line <= (fresh && dir_write_line) || pass_line;
    k1_victim_tag <= fresh ? dir_victim_tag : pass_victim_tag;
    k1_mask <= wbuf_mask;
    k1_use_over <= wbuf_read_enable;
  end

  // Merge the write buffer line only where it holds data
  assign merge_mask = k1_mask;
  assign merge_use_over = k1_use_over;

  // Push the response
  assign rsp_push_valid = k1_rsp;
  assign rsp_push_status = {1'b0, k1_status};
  assign rsp_push_socket = k1_socket;
  assign rsp_push_txn = k1_txn;
  assign rsp_push_entry = k1_entry;
  assign rsp_push_data = merge_line & {512{k1_status == 2'(RSP_DATA)}};

  // Push the victim
  assign vic_push_valid = k1_victim;
  assign vic_push_entry = k1_entry;
  assign vic_push_address = {k1_victim_tag, k1_set, mem_channel};

  // Send a fill straight to a write slot that K1 leaves free
  logic wb_is_ack;
  logic wb_is_data;
  logic wb_is_fill;
  logic wb_drop;
  logic bypass_allowed;
  logic wb_to_buffer;

  assign wb_is_ack = wb_head_kind == WB_ACK;
  assign wb_is_data = wb_head_kind == WB_DATA;
  assign wb_is_fill = wb_head_kind == WB_FILL;

  // Count K0 as reserving whenever it runs a pass, which keeps the credit check off the decision path
  assign bypass_allowed = !k1_write && (write_spare || (write_credit && !k0_valid));
  assign fill_bypass = wb_head_valid && wb_is_fill && fill_ready && bypass_allowed;

  // Pop an acknowledgement or an unexpected message without the wbuf port
  assign wb_drop = wb_head_valid && (wb_is_ack || !wb_head_live);
  assign wb_to_buffer = wb_head_valid && wb_head_live && !wb_is_ack && !fill_bypass && !wbuf_read_enable;
  assign wb_pop = wb_drop || fill_bypass || wb_to_buffer;

  assign wbuf_write_enable = wb_to_buffer;
  assign wbuf_write_address = wb_head_entry;
  assign wbuf_write_mask = wb_is_data ? wb_head_mask : '1;

  // Share the write slot between K1 and the fill bypass
  assign write_push = k1_write || fill_bypass;
  assign write_line = k1_write ? k1_line : 1'b1;
  assign write_set = k1_write ? k1_set : fill_set;
  assign write_word = k1_write ? k1_word : fill_word;
  assign write_data = k1_write ? merge_line : fill_data;

  // Report tag word errors and the scrub write to the ring
  assign mem_ue_valid = k1_ue;
  assign mem_ue_set = k1_set;
  assign mem_ce_valid = k1_ce;
  assign mem_scrub_done = k1_scrub;

  // Select the next parked pass among entries with an action ready
  logic [E-1:0] park_ready;
  logic [E-1:0] go_ready;
  logic [E-1:0] other_ready;
  logic [E-1:0] go_grant;
  logic         go_grant_valid;
  logic [E-1:0] other_grant;
  logic         other_grant_valid;
  logic         go_first;
  logic         take_go;
  logic [E-1:0] park_grant;
  logic         park_grant_valid;
  logic [5:0]   park_grant_entry;

  assign park_ready = ((ready_rsp & {E{rsp_space}}) | (ready_write & {E{write_credit}}) | ready_victim)
    & ~pass_select;
  assign go_ready = ready_go & {E{rsp_space}} & ~pass_select;
  assign other_ready = park_ready & ~go_ready;

  // Choose nothing while C0 holds a beat, because its fresh pass takes K0 in
  // the next cycle and the round robin would otherwise pass over the choice
  lf_arbiter #(
    .WIDTH(E)
  ) u_go_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(go_ready),
    .advance(!c0_valid && take_go),
    .grant(go_grant),
    .valid(go_grant_valid)
  );

  lf_arbiter #(
    .WIDTH(E)
  ) u_other_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(other_ready),
    .advance(!c0_valid && !take_go),
    .grant(other_grant),
    .valid(other_grant_valid)
  );

  // Let RSP_WB_GO go first, except right after it went first over another
  // waiting action. A new WB takes the lowest free entry and its data and
  // release wait for the go-ahead, but a steady WB stream must not starve
  // the other parked actions.
  assign take_go = go_grant_valid && (go_first || !other_grant_valid);
  assign park_grant = take_go ? go_grant : other_grant;
  assign park_grant_valid = go_grant_valid || other_grant_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_first <= 1'b1;
    end else if (!c0_valid && park_grant_valid) begin
      go_first <= !take_go || !other_grant_valid;
    end
  end

  always_comb begin
    park_grant_entry = '0;
    for (int e = 0; e < E; e++) begin
      park_grant_entry = park_grant_entry | (park_grant[e] ? 6'(e) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
      park_select <= '0;
    end else begin
      park_valid <= park_grant_valid && !c0_valid;
      park_select <= park_grant;
    end
  end

  always_ff @(posedge clk) begin
    park_entry <= park_grant_entry;
    park_pair <= |(park_grant & entry_pair);
    park_wdata <= |(park_grant & entry_wdata);
  end

  // Read wbuf in a parked pass only for an action that carries the line.
  // The ready flags are looked up in K0 itself, so a flag that rises after
  // the selection cannot send a line without its wbuf bytes.
  logic rsp_needs_line;

  assign rsp_needs_line = pass_rsp_status == 2'(RSP_DATA);
  assign park_line = (pass_rsp_ready && rsp_needs_line) || (pass_write_ready && pass_line)
    || (pass_victim_ready && pass_victim_send);

endmodule
