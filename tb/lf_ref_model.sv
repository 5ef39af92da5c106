// Lionfish-DCC reference model

package lf_ref_model;

  typedef logic [511:0] line_t;
  typedef logic [63:0] word_t;
  typedef logic [63:0] mask_t;
  typedef logic [45:0] addr_t;

  // request ops, with the scrub as a pseudo-request
  localparam int OP_RD_S = 1;
  localparam int OP_RD_X = 2;
  localparam int OP_WB = 3;
  localparam int OP_SCRUB = 4;

  // msh_wb kinds
  localparam int WB_DATA = 0;
  localparam int WB_ACK = 1;
  localparam int WB_RECALL = 2;
  localparam int WB_FILL = 3;

  // response status
  localparam int RSP_DATA = 0;
  localparam int RSP_FILL = 1;
  localparam int RSP_WB_GO = 2;
  localparam int RSP_POISON = 3;

  // snoop kinds
  localparam int SNP_INV = 1;
  localparam int SNP_RECALL = 2;

  // directory states
  localparam int DIR_I = 0;
  localparam int DIR_S = 1;
  localparam int DIR_R = 2;
  localparam int DIR_POISONED = 3;

  // syndrome classes
  localparam int CODE_CLEAN = 0;
  localparam int CODE_PAYLOAD = 1;
  localparam int CODE_CHECK = 2;
  localparam int CODE_UNCORRECTABLE = 3;

  typedef struct packed {
    logic [27:0] reserved;
    logic [7:0] vector;
    logic [1:0] state;
    logic dirty;
    logic valid;
    logic [15:0] tag;
  } payload_t;

  logic [7:0] code_columns [56];

  // Build the Hsiao columns
  function automatic void build_code();
    int count;
    logic [7:0] column;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      column = 8'(value);
      if ($countones(column) == 3) begin
        code_columns[count] = column;
        count++;
      end
    end
  endfunction

  function automatic logic [7:0] check_byte(logic [55:0] payload);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 56; i++) begin
      if (payload[i]) begin
        check = check ^ code_columns[i];
      end
    end
    return check;
  endfunction

  function automatic word_t encode_word(payload_t payload);
    return {check_byte(payload), payload};
  endfunction

  // Decode a tag word, correcting one payload bit
  function automatic int decode_word(word_t word, output payload_t payload);
    logic [7:0] syndrome;
    logic [55:0] bits;
    bits = word[55:0];
    syndrome = check_byte(bits) ^ word[63:56];
    payload = payload_t'(bits);
    if (syndrome == 8'h00) begin
      return CODE_CLEAN;
    end
    for (int i = 0; i < 56; i++) begin
      if (syndrome == code_columns[i]) begin
        bits[i] = ~bits[i];
        payload = payload_t'(bits);
        return CODE_PAYLOAD;
      end
    end
    if ($countones(syndrome) == 1) begin
      return CODE_CHECK;
    end
    return CODE_UNCORRECTABLE;
  endfunction

  function automatic payload_t make_payload(logic [15:0] tag, logic valid, logic dirty,
                                            int state, logic [7:0] vector);
    payload_t payload;
    payload = '0;
    payload.tag = tag;
    payload.valid = valid;
    payload.dirty = dirty;
    payload.state = 2'(state);
    payload.vector = vector;
    return payload;
  endfunction

  function automatic line_t merge_line(line_t base, line_t over, mask_t mask);
    line_t line;
    line = base;
    for (int k = 0; k < 64; k++) begin
      if (mask[k]) begin
        line[8 * k +: 8] = over[8 * k +: 8];
      end
    end
    return line;
  endfunction

  function automatic logic [7:0] socket_bit(int socket);
    return 8'(1 << socket);
  endfunction

  function automatic int owner_of(logic [7:0] vector);
    for (int k = 0; k < 8; k++) begin
      if (vector == socket_bit(k)) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Line keys drop the channel bits
  function automatic longint line_key(logic [15:0] tag, logic [23:0] set);
    return longint'({tag, set});
  endfunction

  function automatic addr_t line_address(logic [15:0] tag, logic [23:0] set, logic [5:0] channel);
    return {tag, set, channel};
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_RD_S: return "RD_S";
      OP_RD_X: return "RD_X";
      OP_WB: return "WB";
      OP_SCRUB: return "SCRUB";
      default: return "?";
    endcase
  endfunction

  function automatic string status_name(int status);
    case (status)
      RSP_DATA: return "RSP_DATA";
      RSP_FILL: return "RSP_FILL";
      RSP_WB_GO: return "RSP_WB_GO";
      RSP_POISON: return "RSP_POISON";
      default: return "RSP_?";
    endcase
  endfunction

  // One request, scrub or writeback as the model follows it
  class lf_txn;
    int serial;
    int op;
    addr_t addr;
    logic [23:0] set;
    logic [15:0] tag;
    int socket;
    logic [23:0] txn;
    longint accept_cycle;

    int entry = -1;
    bit read_done = 0;
    longint read_cycle = -1;
    bit beat_done = 0;
    longint beat_cycle = -1;
    bit retried = 0;
    longint first_beat_cycle = -1;
    longint retry_read_cycle = -1;
    word_t model_word;
    line_t model_line;

    // decision
    bit decided = 0;
    bit poisoned = 0;
    bit marker = 0;
    bit hit = 0;
    bit drop = 0;
    payload_t stored;
    line_t stored_line;
    addr_t snoop_addr;
    int snoop_kind = 0;
    logic [7:0] snoop_targets = 8'h00;
    logic [7:0] snoops_sent = 8'h00;
    logic [7:0] answers_in = 8'h00;
    longint first_snoop_cycle = -1;
    longint last_answer_cycle = -1;
    bit recalled = 0;
    line_t recall_data;

    // outputs seen
    bit rsp_done = 0;
    longint rsp_cycle = -1;
    bit vic_done = 0;
    longint vic_cycle = -1;
    longint vic_shown_cycle = -1;
    bit vic_write_done = 0;
    longint vic_write_cycle = -1;
    bit wr_done = 0;
    longint wr_cycle = -1;

    // inputs seen
    bit wb_data_done = 0;
    line_t wb_data;
    mask_t wb_mask;
    longint wb_data_cycle = -1;
    bit fill_done = 0;
    line_t fill_data;
    longint fill_cycle = -1;

    bit freed = 0;
    longint free_after = -1;
    bit complete = 0;
    longint complete_cycle = -1;

    function string name();
      return $sformatf("#%0d %s set %06h tag %04h socket %0d txn %06h entry %0d", serial,
                       op_name(op), set, tag, socket, txn, entry);
    endfunction

    function bit is_read();
      return op == OP_RD_S || op == OP_RD_X;
    endfunction

    function bit answers_complete();
      return snoops_sent == snoop_targets && answers_in == snoop_targets;
    endfunction
  endclass

  // HBM, DDR5 and the register state as the specification defines them
  class lf_model;
    word_t hbm_word [int];
    line_t hbm_line [int];
    line_t ddr [longint];
    line_t golden [longint];
    bit lost [longint];

    // latest data of each line that HBM or DDR5 took, which rst_mem_n keeps
    line_t stored [longint];

    logic [5:0] channel = 6'd0;
    bit ue = 0;
    bit ue_more = 0;
    logic [23:0] ue_set = 24'd0;
    bit ce = 0;
    int ce_count = 0;
    int retry_count = 0;
    bit poisoned_sets [int];

    // Give every untouched DDR5 line a value of its own
    function line_t ddr_default(longint key);
      line_t line;
      longint unsigned value;
      value = longint'(key) * 64'h9E3779B97F4A7C15 + 64'h1234_5678;
      for (int k = 0; k < 8; k++) begin
        value = value ^ (value << 13);
        value = value ^ (value >> 7);
        value = value ^ (value << 17);
        line[64 * k +: 64] = value;
      end
      return line;
    endfunction

    function line_t ddr_read(longint key);
      if (ddr.exists(key)) begin
        return ddr[key];
      end
      return ddr_default(key);
    endfunction

    function void ddr_write(longint key, line_t line);
      ddr[key] = line;
      stored[key] = line;
    endfunction

    // Give every line the value that memory holds for it, as after rst_mem_n, which discards
    // the sockets' copies
    function void keep_stored();
      golden.delete();
      foreach (stored[key]) begin
        golden[key] = stored[key];
      end
    endfunction

    // Forget the stored data of a set's lines, which a scrub discards
    function void drop_stored(logic [23:0] set);
      longint keys [$];
      foreach (stored[key]) begin
        if (24'(key) == set) begin
          keys.push_back(key);
        end
      end
      foreach (keys[i]) begin
        stored.delete(keys[i]);
      end
    endfunction

    function line_t golden_read(longint key);
      if (golden.exists(key)) begin
        return golden[key];
      end
      return ddr_read(key);
    endfunction

    function word_t word_of(logic [23:0] set);
      if (hbm_word.exists(int'(set))) begin
        return hbm_word[int'(set)];
      end
      return 64'd0;
    endfunction

    function line_t line_of(logic [23:0] set);
      if (hbm_line.exists(int'(set))) begin
        return hbm_line[int'(set)];
      end
      return '0;
    endfunction

    // Decide a request from the tag word and line that its read returned. An uncorrectable
    // first read decides nothing and leaves the request undecided for its second read.
    function int decide(lf_txn t, word_t word, line_t line);
      payload_t payload;
      int code;
      logic [7:0] mine;
      code = decode_word(word, payload);
      if (code == CODE_UNCORRECTABLE && !t.retried) begin
        t.retried = 1;
        note_retry();
        return code;
      end
      t.decided = 1;
      t.stored = payload;
      t.stored_line = line;
      mine = socket_bit(t.socket);
      if (code == CODE_UNCORRECTABLE) begin
        t.poisoned = 1;
        t.marker = 1;
        t.drop = t.op == OP_WB;
        note_uncorrectable(t.set);
        return code;
      end
      if (code != CODE_CLEAN) begin
        note_corrected();
      end

      // Serve a set whose word is the poison marker as poisoned, with no write
      if (payload.state == 2'(DIR_POISONED)) begin
        t.poisoned = 1;
        t.drop = t.op == OP_WB;
        note_uncorrectable(t.set);
        return code;
      end
      t.hit = payload.valid && payload.tag == t.tag;
      if (t.op == OP_WB) begin
        t.drop = !(t.hit && payload.state == 2'(DIR_R) && payload.vector == mine);
        return code;
      end
      if (t.op == OP_SCRUB) begin
        return code;
      end
      if (t.hit) begin
        t.snoop_addr = line_address(t.tag, t.set, channel);
        if (payload.state == 2'(DIR_R) && payload.vector != mine) begin
          t.snoop_kind = SNP_RECALL;
          t.snoop_targets = payload.vector;
        end else if (t.op == OP_RD_X && payload.state == 2'(DIR_S) && (payload.vector & ~mine) != 0) begin
          t.snoop_kind = SNP_INV;
          t.snoop_targets = payload.vector & ~mine;
        end
      end else begin
        t.snoop_addr = line_address(payload.tag, t.set, channel);
        if (payload.valid && payload.state == 2'(DIR_S) && payload.vector != 0) begin
          t.snoop_kind = SNP_INV;
          t.snoop_targets = payload.vector;
        end else if (payload.valid && payload.state == 2'(DIR_R)) begin
          t.snoop_kind = SNP_RECALL;
          t.snoop_targets = payload.vector;
        end
      end
      return code;
    endfunction

    // Expected response, once it may leave
    function bit response_ready(lf_txn t, output int status, output line_t data);
      status = RSP_DATA;
      data = '0;
      if (t.op == OP_WB) begin
        status = RSP_WB_GO;
        return 1;
      end
      if (!t.decided || t.op == OP_SCRUB) begin
        return 0;
      end
      if (t.poisoned) begin
        status = RSP_POISON;
        return 1;
      end
      if (!t.answers_complete()) begin
        return 0;
      end
      if (!t.hit) begin
        status = RSP_FILL;
        return 1;
      end
      data = t.recalled ? t.recall_data : t.stored_line;
      return 1;
    endfunction

    // Expected victim, once it may leave
    function bit victim_ready(lf_txn t, output addr_t address, output line_t data);
      address = '0;
      data = '0;
      if (!t.is_read() || !t.decided || t.poisoned || t.hit || !t.answers_complete()) begin
        return 0;
      end
      address = line_address(t.stored.tag, t.set, channel);
      if (t.recalled) begin
        data = t.recall_data;
        return 1;
      end
      if (t.stored.valid && t.stored.dirty) begin
        data = t.stored_line;
        return 1;
      end
      return 0;
    endfunction

    function bit victim_wanted(lf_txn t);
      addr_t address;
      line_t data;
      return victim_ready(t, address, data);
    endfunction

    // A victim with the owner's data is also written to HBM as the victim line, dirty
    function bit victim_write_wanted(lf_txn t);
      return t.is_read() && t.decided && !t.poisoned && !t.hit && t.recalled;
    endfunction

    function bit victim_write_ready(lf_txn t, output word_t word, output line_t data);
      word = encode_word(make_payload(t.stored.tag, 1'b1, 1'b1, DIR_I, 8'h00));
      data = t.recall_data;
      return victim_write_wanted(t) && t.answers_complete();
    endfunction

    // Expected write, once it may leave
    function bit write_ready(lf_txn t, output bit with_line, output word_t word, output line_t data);
      payload_t next;
      int state;
      logic [7:0] vector;
      logic [7:0] mine;
      with_line = 0;
      word = '0;
      data = '0;
      mine = socket_bit(t.socket);
      if (t.op == OP_SCRUB) begin
        word = encode_word('0);
        return 1;
      end
      if (t.decided && t.marker) begin
        word = encode_word(make_payload(16'd0, 1'b0, 1'b0, DIR_POISONED, 8'h00));
        return 1;
      end
      if (!t.decided || t.poisoned || t.drop) begin
        return 0;
      end
      if (t.op == OP_WB) begin
        if (!t.wb_data_done) begin
          return 0;
        end
        with_line = 1;
        data = merge_line(t.stored_line, t.wb_data, t.wb_mask);
        word = encode_word(make_payload(t.tag, 1'b1, 1'b1, DIR_I, 8'h00));
        return 1;
      end
      if (!t.hit) begin
        if (!t.fill_done) begin
          return 0;
        end
        with_line = 1;
        data = t.fill_data;
        state = t.op == OP_RD_S ? DIR_S : DIR_R;
        word = encode_word(make_payload(t.tag, 1'b1, 1'b0, state, mine));
        return 1;
      end
      if (t.snoop_kind == SNP_RECALL && !t.answers_complete()) begin
        return 0;
      end
      if (t.op == OP_RD_X) begin
        state = DIR_R;
        vector = mine;
      end else if (t.stored.state == 2'(DIR_S)) begin
        state = DIR_S;
        vector = t.stored.vector | mine;
      end else begin
        state = DIR_S;
        vector = mine;
      end
      next = make_payload(t.tag, 1'b1, t.stored.dirty | t.recalled, state, vector);
      word = encode_word(next);
      with_line = t.recalled;
      if (t.recalled) begin
        data = t.recall_data;
      end
      return 1;
    endfunction

    function bit write_wanted(lf_txn t);
      if (t.op == OP_SCRUB) begin
        return 1;
      end
      return t.decided && (t.marker || (!t.poisoned && !t.drop));
    endfunction

    // Record an uncorrectable word as UE and UE_SET show it
    function void note_uncorrectable(logic [23:0] set);
      poisoned_sets[int'(set)] = 1;
      if (!ue) begin
        ue = 1;
        ue_set = set;
      end else if (ue_set != set) begin
        ue_more = 1;
      end
    endfunction

    function void note_corrected();
      ce = 1;
      ce_count++;
    endfunction

    function void note_retry();
      if (retry_count < 255) begin
        retry_count++;
      end
    endfunction

    // Clear the error status, as COMMAND.CLEAR does
    function void clear_status();
      ue = 0;
      ue_more = 0;
      ce = 0;
      ce_count = 0;
      retry_count = 0;
    endfunction

    function bit set_poisoned(logic [23:0] set);
      return poisoned_sets.exists(int'(set));
    endfunction

    // Apply a write that matched its expectation
    function void apply_write(logic [23:0] set, bit with_line, word_t word, line_t data);
      payload_t payload;
      hbm_word[int'(set)] = word;
      if (with_line) begin
        hbm_line[int'(set)] = data;
        if (decode_word(word, payload) != CODE_UNCORRECTABLE && payload.valid) begin
          stored[line_key(payload.tag, set)] = data;
        end
      end
    endfunction

    function void scrubbed(logic [23:0] set);
      if (poisoned_sets.exists(int'(set))) begin
        poisoned_sets.delete(int'(set));
      end
      drop_stored(set);
    endfunction
  endclass

endpackage
