// Directory decision

module lf_dir_update
  import lf_pkg::*;
(
  input  logic [1:0]  op,
  input  logic [2:0]  socket,
  input  logic [15:0] tag,
  input  logic [55:0] payload,
  input  logic        corrected,
  input  logic        uncorrectable,
  output logic [7:0]  snoop,
  output logic        snoop_kind,
  output logic        snoop_victim,
  output logic [15:0] victim_tag,
  output logic [27:0] new_word,
  output logic        rsp_todo,
  output logic [1:0]  rsp_status,
  output logic        write_todo,
  output logic        write_line,
  output logic        fill_wait,
  output logic        victim_todo,
  output logic        victim_dirty,
  output logic        ue,
  output logic        ce
);

  // tag word fields
  logic [15:0] word_tag;
  logic        word_valid;
  logic        word_dirty;
  logic [1:0]  word_state;
  logic [7:0]  word_vector;

  assign word_tag = payload[TW_TAG_LSB +: TAG_BITS];
  assign word_valid = payload[TW_VALID];
  assign word_dirty = payload[TW_DIRTY];
  assign word_state = payload[TW_STATE_LSB +: 2];
  assign word_vector = payload[TW_VECTOR_LSB +: SOCKETS];

  // request and line
  logic       poisoned;
  logic       is_writeback;
  logic       is_exclusive;
  logic       hit;
  logic       shared;
  logic       owned;
  logic [7:0] requester;
  logic [7:0] others;

  assign poisoned = uncorrectable || word_state == 2'(DIR_POISONED);
  assign is_writeback = op == 2'(OP_WB);
  assign is_exclusive = op == 2'(OP_RD_X);
  assign hit = word_valid && word_tag == tag;
  assign shared = word_state == 2'(DIR_S);
  assign owned = word_state == 2'(DIR_R);
  assign requester = 8'd1 << socket;
  assign others = word_vector & ~requester;

  // Build the state that a read leaves behind
  logic [1:0] read_state;
  logic [7:0] read_vector;

  assign read_state = is_exclusive ? 2'(DIR_R) : 2'(DIR_S);
  assign read_vector = (!is_exclusive && hit && shared) ? (word_vector | requester) : requester;

  // Pick the outcome
  always_comb begin
    snoop = '0;
    snoop_kind = 1'b0;
    snoop_victim = 1'b0;
    new_word = '0;
    rsp_todo = 1'b0;
    rsp_status = 2'(RSP_DATA);
    write_todo = 1'b0;
    write_line = 1'b0;
    fill_wait = 1'b0;
    victim_todo = 1'b0;
    victim_dirty = 1'b0;

    // Mark the set in HBM after an uncorrectable word, so that later reads
    // find it poisoned even when the error was on the link alone
    if (poisoned) begin
      rsp_todo = !is_writeback;
      rsp_status = 2'(RSP_POISON);
      write_todo = uncorrectable;
      new_word = {8'd0, 2'(DIR_POISONED), 18'd0};
    end else if (is_writeback) begin
      // Merge only the owner's writeback, any other one is stale
      if (hit && owned && word_vector[socket]) begin
        write_todo = 1'b1;
        write_line = 1'b1;
        new_word = {8'd0, 2'(DIR_I), 1'b1, 1'b1, tag};
      end
    end else if (hit) begin
      if (owned || (shared && is_exclusive)) begin
        snoop = others;
      end
      snoop_kind = owned;
      rsp_todo = 1'b1;
      rsp_status = 2'(RSP_DATA);
      write_todo = 1'b1;
      new_word = {read_vector, read_state, word_dirty, 1'b1, tag};
    end else begin
      if (word_valid && (owned || shared)) begin
        snoop = word_vector;
      end
      snoop_kind = owned;
      snoop_victim = 1'b1;
      victim_todo = word_valid && (word_dirty || owned);
      victim_dirty = word_valid && word_dirty;
      rsp_todo = 1'b1;
      rsp_status = 2'(RSP_FILL);
      write_todo = 1'b1;
      write_line = 1'b1;
      fill_wait = 1'b1;
      new_word = {read_vector, read_state, 1'b0, 1'b1, tag};
    end
  end

  assign victim_tag = word_tag;
  assign ue = poisoned;
  assign ce = corrected;

endmodule
