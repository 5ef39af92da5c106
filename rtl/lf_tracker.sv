// Tracker entries

module lf_tracker
  import lf_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // request intake
  input  logic                       req_head_valid,
  input  logic [2:0]                 req_head_op,
  input  logic [2:0]                 req_head_socket,
  input  logic [23:0]                req_head_txn,
  input  logic [23:0]                req_head_set,
  input  logic [15:0]                req_head_tag,
  output logic                       req_pop,

  // ring
  input  logic                       mem_scrub_valid,
  input  logic [23:0]                mem_scrub_set,
  output logic                       mem_scrub_taken,
  input  logic [5:0]                 mem_channel,

  // read slot
  input  logic                       read_credit,
  output logic                       read_issue,
  output logic [23:0]                read_set,
  output logic [5:0]                 read_entry,

  // tag decoder
  input  logic                       c0_valid,
  input  logic [5:0]                 c0_entry,
  input  logic                       c0_uncorrectable,
  output logic                       c0_retry,
  output logic                       retry_seen,
  input  logic                       rbuf_write_pair,
  output logic [TRACKER_DEPTH-1:0]   c1_select,
  output logic [1:0]                 c1_op,
  output logic [2:0]                 c1_socket,
  output logic [15:0]                c1_tag,
  output logic                       c1_wdata,

  // decision
  input  logic [7:0]                 dir_snoop,
  input  logic                       dir_snoop_kind,
  input  logic                       dir_snoop_victim,
  input  logic [15:0]                dir_victim_tag,
  input  logic [27:0]                dir_new_word,
  input  logic                       dir_rsp_todo,
  input  logic [1:0]                 dir_rsp_status,
  input  logic                       dir_write_todo,
  input  logic                       dir_write_line,
  input  logic                       dir_fill_wait,
  input  logic                       dir_victim_todo,
  input  logic                       dir_victim_dirty,

  // completion pass
  input  logic [TRACKER_DEPTH-1:0]   pass_select,
  input  logic                       pass_carry_rsp,
  input  logic                       pass_carry_write,
  input  logic                       pass_carry_victim,
  input  logic                       pass_victim_sent,
  output logic                       pass_scrub,
  output logic [2:0]                 pass_socket,
  output logic [23:0]                pass_txn,
  output logic [23:0]                pass_set,
  output logic [15:0]                pass_victim_tag,
  output logic [27:0]                pass_word,
  output logic                       pass_line,
  output logic [1:0]                 pass_rsp_status,
  output logic                       pass_victim_send,
  output logic                       pass_rsp_ready,
  output logic                       pass_write_ready,
  output logic                       pass_victim_ready,
  output logic                       pass_victim_write,
  output logic [TRACKER_DEPTH-1:0]   ready_rsp,
  output logic [TRACKER_DEPTH-1:0]   ready_go,
  output logic [TRACKER_DEPTH-1:0]   ready_write,
  output logic [TRACKER_DEPTH-1:0]   ready_victim,
  output logic [TRACKER_DEPTH-1:0]   entry_pair,
  output logic [TRACKER_DEPTH-1:0]   entry_wdata,

  // writeback intake head
  input  logic                       wb_pop,
  input  logic [1:0]                 wb_head_kind,
  input  logic [5:0]                 wb_head_entry,
  input  logic [2:0]                 wb_head_socket,
  output logic                       wb_head_live,
  input  logic                       fill_bypass,
  output logic                       fill_ready,
  output logic [27:0]                fill_word,
  output logic [23:0]                fill_set,

  // snoop issuer
  output logic [8*TRACKER_DEPTH-1:0] snoop_todo,
  input  logic [TRACKER_DEPTH-1:0]   snoop_select,
  output logic                       snoop_kind,
  output logic [15:0]                snoop_tag,
  output logic [23:0]                snoop_set,
  input  logic                       snoop_sent,
  input  logic [7:0]                 snoop_sent_bits,

  // response queue
  input  logic                       rsp_accept_valid,
  input  logic [5:0]                 rsp_accept_entry,

  // victim buffer
  input  logic                       accept_valid,
  input  logic [5:0]                 accept_entry,
  input  logic [5:0]                 drain_entry,
  output logic [45:0]                drain_address
);

  localparam int E = TRACKER_DEPTH;

  // entry op codes, requests keep their msh_req code
  localparam logic [1:0] ENTRY_SCRUB = 2'd0;
  localparam logic [1:0] ENTRY_WB = 2'(OP_WB);

  // dynamic fields
  logic [E-1:0]        valid;
  logic [E-1:0]        issued;
  logic [E-1:0]        decided;
  logic [E-1:0]        pair;
  logic [E-1:0][E-1:0] dep;
  logic [E-1:0][7:0]   snp_todo;
  logic [E-1:0][7:0]   snp_wait;
  logic [E-1:0]        rsp_todo;
  logic [E-1:0]        rsp_pend;
  logic [E-1:0]        write_todo;
  logic [E-1:0]        write_line;
  logic [E-1:0]        fill_wait;
  logic [E-1:0]        victim_todo;
  logic [E-1:0]        victim_pend;
  logic [E-1:0]        wdata;
  logic [E-1:0]        retried;

  // static fields, written at allocation
  logic [E-1:0][1:0]   op;
  logic [E-1:0][2:0]   socket;
  logic [E-1:0][23:0]  txn;
  logic [E-1:0][23:0]  set;
  logic [E-1:0][15:0]  tag;

  // decision fields, written once by the decision
  logic [E-1:0][15:0]  victim_tag;
  logic [E-1:0][27:0]  new_word;
  logic [E-1:0][1:0]   rsp_status;
  logic [E-1:0]        snoop_recall;
  logic [E-1:0]        snoop_victim;
  logic [E-1:0]        victim_dirty;

  // Decode the entry numbers of this cycle's events
  logic [E-1:0] c0_select;
  logic [E-1:0] decide_select;
  logic [E-1:0] wdata_next;
  logic [E-1:0] wb_select;
  logic [E-1:0] fill_select;
  logic [E-1:0] accept_select;
  logic [E-1:0] rsp_accept_select;
  logic [E-1:0] drain_select;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      c0_select[e] = c0_valid && c0_entry == 6'(e);
      fill_select[e] = wb_head_entry == 6'(e);
      wb_select[e] = wb_pop && wb_head_live && fill_select[e];
      accept_select[e] = accept_valid && accept_entry == 6'(e);
      rsp_accept_select[e] = rsp_accept_valid && rsp_accept_entry == 6'(e);
      drain_select[e] = drain_entry == 6'(e);
    end
  end

  // entry conditions
  logic [E-1:0] is_scrub;
  logic [E-1:0] is_writeback;
  logic [E-1:0] dep_empty;
  logic [E-1:0] snoops_done;
  logic [E-1:0] settled;
  logic [E-1:0] release_now;
  logic [E-1:0] release_last;
  logic         fresh_done;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      is_scrub[e] = op[e] == ENTRY_SCRUB;
      is_writeback[e] = op[e] == ENTRY_WB;
      dep_empty[e] = dep[e] == '0;
      snoops_done[e] = snp_todo[e] == '0 && snp_wait[e] == '0;
      settled[e] = valid[e] && decided[e] && snoops_done[e];
      release_now[e] = (settled[e] && dep_empty[e] && !rsp_todo[e] && !write_todo[e]
        && !victim_todo[e] && !victim_pend[e] && !fill_wait[e]
        && (!rsp_pend[e] || rsp_accept_select[e])
        && (!is_writeback[e] || wdata[e]))
        || (c1_select[e] && fresh_done);
    end
  end

  // Find the lowest free entry
  logic [E-1:0] free;
  logic [E-1:0] free_shifted;
  logic [E-1:0] free_below;
  logic [E-1:0] free_first;
  logic         any_free;

  assign free = ~valid;
  assign any_free = |free;

  assign free_shifted = {free[E-2:0], 1'b0};

  always_comb begin
    free_below = free_shifted;
    for (int level = 0; level < $clog2(E); level++) begin
      free_below = free_below | (free_below << (1 << level));
    end
  end

  assign free_first = free & ~free_below;

  // Leave one read and allocation slot empty for a waiting parked action
  // A beat in C0 every cycle keeps K0 on fresh passes. The empty slot comes
  // back as a cycle without a beat, in which a parked pass is chosen, and only
  // one is on its way at a time. A go-ahead rides on its WB's beat until decided.
  // The channel may return later reads early and fill that cycle. At most
  // TRACKER_DEPTH beats can follow the empty slot at any fixed latency, so after
  // that many, reads and allocations stop until C0 is empty.
  logic [E-1:0] park_waiting;
  logic         hold_start;
  logic         hold_stop;
  logic         hold_slot;
  logic         hold_pending;
  logic [5:0]   hold_beats;
  logic         read_hold;
  logic         read_open;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      park_waiting[e] = ((ready_rsp[e] && decided[e]) || ready_write[e] || ready_victim[e]) && !pass_select[e];
    end
  end

  assign hold_start = c0_valid && |park_waiting && !hold_slot && !hold_pending;
  assign hold_stop = hold_pending && c0_valid && hold_beats == 6'(E);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_slot <= 1'b0;
      hold_pending <= 1'b0;
      hold_beats <= '0;
      read_hold <= 1'b0;
    end else begin
      hold_slot <= hold_start;
      hold_pending <= hold_slot || (hold_pending && c0_valid);
      if (hold_slot) begin
        hold_beats <= '0;
      end else if (hold_pending && c0_valid && hold_beats != 6'(E)) begin
        hold_beats <= hold_beats + 6'd1;
      end
      read_hold <= hold_start || hold_stop;
    end
  end

  assign read_open = read_credit && !read_hold;

  // Take a scrub ahead of the request at the head
  logic        scrub_turn;
  logic        alloc_scrub;
  logic        alloc_request;
  logic [E-1:0] alloc_select;
  logic [23:0] alloc_set;
  logic [1:0]  alloc_op;
  logic [1:0]  request_op;
  logic [5:0]  alloc_index;

  assign alloc_scrub = scrub_turn && any_free;
  assign alloc_request = !scrub_turn && req_head_valid && any_free && !read_hold;
  assign alloc_select = (alloc_scrub || alloc_request) ? free_first : '0;
  assign alloc_set = scrub_turn ? mem_scrub_set : req_head_set;
  assign req_pop = alloc_request;
  assign mem_scrub_taken = alloc_scrub;

  // Give a scrub its turn one cycle after it is raised, so that the set
  // select comes from a local register and stays off the compare path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_turn <= 1'b0;
    end else begin
      scrub_turn <= mem_scrub_valid && !alloc_scrub;
    end
  end

  // Serve a request op code outside RD_S, RD_X and WB as RD_S, so it never acts as a scrub
  assign request_op = req_head_op[1:0];

  always_comb begin
    if (scrub_turn) begin
      alloc_op = ENTRY_SCRUB;
    end else if (req_head_op == OP_RD_X || req_head_op == OP_WB) begin
      alloc_op = request_op;
    end else begin
      alloc_op = 2'(OP_RD_S);
    end
  end

  always_comb begin
    alloc_index = '0;
    for (int e = 0; e < E; e++) begin
      alloc_index = alloc_index | (free_first[e] ? 6'(e) : 6'd0);
    end
  end

  // Compare the new set with every live entry
  logic [E-1:0] dep_new;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      dep_new[e] = valid[e] && set[e] == alloc_set;
    end
  end

  // Pick the next read, older waiting entries first
  logic [E-1:0] read_ready;
  logic [E-1:0] read_grant;
  logic         read_grant_valid;
  logic         candidate_valid;
  logic [5:0]   candidate_entry;
  logic [E-1:0] candidate_select;
  logic         candidate_free;
  logic         load_grant;
  logic         issue_alloc;
  logic [5:0]   grant_index;
  logic [23:0]  candidate_set;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      read_ready[e] = valid[e] && !issued[e] && dep_empty[e];
    end
  end

  lf_arbiter #(
    .WIDTH(E)
  ) u_read_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(read_ready),
    .advance(load_grant),
    .grant(read_grant),
    .valid(read_grant_valid)
  );

  always_comb begin
    grant_index = '0;
    for (int e = 0; e < E; e++) begin
      grant_index = grant_index | (read_grant[e] ? 6'(e) : 6'd0);
    end
  end

  // Let the request being allocated read at once when nothing older waits
  assign candidate_free = !candidate_valid || read_open;
  assign load_grant = candidate_free && read_grant_valid;
  assign issue_alloc = !candidate_valid && !read_grant_valid && read_credit && alloc_request
    && dep_new == '0;
  assign read_issue = (candidate_valid && read_open) || issue_alloc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= load_grant || !candidate_free;
    end
  end

  always_ff @(posedge clk) begin
    if (load_grant) begin
      candidate_entry <= grant_index;
      candidate_select <= read_grant;
    end
  end

  // Look up the set of the candidate
  always_comb begin
    candidate_set = '0;
    for (int e = 0; e < E; e++) begin
      candidate_set = candidate_set | (set[e] & {24{candidate_select[e]}});
    end
  end

  // Select by the candidate register alone, so the set compare only decides read_issue
  assign read_set = candidate_valid ? candidate_set : req_head_set;
  assign read_entry = candidate_valid ? candidate_entry : alloc_index;

  // Decode the head of the writeback intake
  logic [7:0] wb_socket_bit;
  logic       wb_is_ack;
  logic       wb_is_recall;
  logic       wb_is_data;
  logic       wb_is_fill;
  logic       wb_to_buffer;

  assign wb_socket_bit = 8'd1 << wb_head_socket;
  assign wb_is_ack = wb_head_kind == WB_ACK;
  assign wb_is_recall = wb_head_kind == WB_RECALL;
  assign wb_is_data = wb_head_kind == WB_DATA;
  assign wb_is_fill = wb_head_kind == WB_FILL;
  assign wb_to_buffer = !wb_is_ack && !(wb_is_fill && fill_bypass);

  // Check that the named entry waits for this message, others are dropped
  logic [E-1:0] wb_expected;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      wb_expected[e] = valid[e] && (((wb_is_ack || wb_is_recall) && (snp_wait[e] & wb_socket_bit) != '0)
        || (wb_is_data && is_writeback[e] && !wdata[e])
        || (wb_is_fill && fill_wait[e]));
    end
  end

  assign wb_head_live = |(fill_select & wb_expected);

  // Show written data at once to the C1 and parked lookups
  always_comb begin
    for (int e = 0; e < E; e++) begin
      wdata_next[e] = wdata[e] || (wb_select[e] && wb_to_buffer);
    end
  end

  assign entry_wdata = wdata_next;

  // Update the dynamic fields
  // An uncorrectable first read decides nothing. Its beat never reaches C1, so
  // no decision, pass or release sees it, and the entry reads once more. The
  // retry flag is held clear while the entry is free, so each request gets one.
  assign c0_retry = c0_uncorrectable && |(c0_select & ~retried);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retried <= '0;
      retry_seen <= 1'b0;
    end else begin
      retried <= valid & (retried | (c0_select & {E{c0_retry}}));
      retry_seen <= c0_retry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      issued <= '0;
      decided <= '0;
      pair <= '0;
      dep <= '0;
      snp_todo <= '0;
      snp_wait <= '0;
      rsp_todo <= '0;
      rsp_pend <= '0;
      write_todo <= '0;
      write_line <= '0;
      fill_wait <= '0;
      victim_todo <= '0;
      victim_pend <= '0;
      wdata <= '0;
      release_last <= '0;
    end else begin
      release_last <= release_now;

      for (int e = 0; e < E; e++) begin
        valid[e] <= alloc_select[e] || (valid[e] && !release_now[e]);

        if (c0_select[e]) begin
          pair[e] <= rbuf_write_pair;
        end

        if (alloc_select[e]) begin
          issued[e] <= alloc_scrub || issue_alloc;
          decided[e] <= alloc_scrub;
          dep[e] <= dep_new;
          snp_todo[e] <= '0;
          snp_wait[e] <= '0;
          rsp_todo[e] <= alloc_op == ENTRY_WB;
          rsp_pend[e] <= 1'b0;
          write_todo[e] <= alloc_scrub;
          write_line[e] <= 1'b0;
          fill_wait[e] <= 1'b0;
          victim_todo[e] <= 1'b0;
          victim_pend[e] <= 1'b0;
          wdata[e] <= 1'b0;
        end else begin
          issued[e] <= issued[e] || (load_grant && read_grant[e]);
          decided[e] <= decided[e] || decide_select[e];
          dep[e] <= dep[e] & ~release_last;

          if (decide_select[e]) begin
            snp_todo[e] <= dir_snoop;
            snp_wait[e] <= dir_snoop;
            write_line[e] <= dir_write_line;
          end else begin
            if (snoop_sent && snoop_select[e]) begin
              snp_todo[e] <= snp_todo[e] & ~snoop_sent_bits;
            end
            if (wb_select[e] && (wb_is_ack || wb_is_recall)) begin
              snp_wait[e] <= snp_wait[e] & ~wb_socket_bit;
            end
          end

          rsp_todo[e] <= (rsp_todo[e] || (decide_select[e] && dir_rsp_todo))
            && !(pass_select[e] && pass_carry_rsp);
          rsp_pend[e] <= (rsp_pend[e] || (pass_select[e] && pass_carry_rsp))
            && !rsp_accept_select[e];
          // A write carried while the victim is still to do is the victim's
          // own line write, and the fill write stays owed
          write_todo[e] <= (write_todo[e] || (decide_select[e] && dir_write_todo))
            && !(pass_select[e] && pass_carry_write && !victim_todo[e])
            && !(wb_select[e] && wb_is_fill && fill_bypass);
          fill_wait[e] <= (fill_wait[e] || (decide_select[e] && dir_fill_wait))
            && !(wb_select[e] && wb_is_fill);
          victim_todo[e] <= (victim_todo[e] || (decide_select[e] && dir_victim_todo))
            && !(pass_select[e] && pass_carry_victim);
          victim_pend[e] <= (victim_pend[e] || (pass_select[e] && pass_victim_sent))
            && !accept_select[e];
          wdata[e] <= wdata_next[e];
        end

        // Send the read again after a retry, over either branch above
        if (c0_select[e] && c0_retry) begin
          issued[e] <= 1'b0;
        end
      end
    end
  end

  // Gate the static and decision fields of each entry
  for (genvar e = 0; e < E; e++) begin : g_entry
    logic static_clk;
    logic decision_clk;

    lf_clock_gate u_static_gate (
      .clk(clk),
      .enable(alloc_select[e]),
      .test_enable(scan_en),
      .gated_clk(static_clk)
    );

    lf_clock_gate u_decision_gate (
      .clk(clk),
      .enable(decide_select[e]),
      .test_enable(scan_en),
      .gated_clk(decision_clk)
    );

    logic [1:0]  op_q;
    logic [2:0]  socket_q;
    logic [23:0] txn_q;
    logic [23:0] set_q;
    logic [15:0] tag_q;
    logic [15:0] victim_tag_q;
    logic [27:0] new_word_q;
    logic [1:0]  rsp_status_q;
    logic        snoop_recall_q;
    logic        snoop_victim_q;
    logic        victim_dirty_q;

    always_ff @(posedge static_clk) begin
      op_q <= alloc_op;
      socket_q <= req_head_socket;
      txn_q <= req_head_txn;
      set_q <= alloc_set;
      tag_q <= req_head_tag;
    end

    always_ff @(posedge decision_clk) begin
      victim_tag_q <= dir_victim_tag;
      new_word_q <= dir_new_word;
      rsp_status_q <= dir_rsp_status;
      snoop_recall_q <= dir_snoop_kind;
      snoop_victim_q <= dir_snoop_victim;
      victim_dirty_q <= dir_victim_dirty;
    end

    assign op[e] = op_q;
    assign socket[e] = socket_q;
    assign txn[e] = txn_q;
    assign set[e] = set_q;
    assign tag[e] = tag_q;
    assign victim_tag[e] = victim_tag_q;
    assign new_word[e] = new_word_q;
    assign rsp_status[e] = rsp_status_q;
    assign snoop_recall[e] = snoop_recall_q;
    assign snoop_victim[e] = snoop_victim_q;
    assign victim_dirty[e] = victim_dirty_q;
  end

  // Look up the static fields of the C0 entry
  logic [1:0]  c0_op;
  logic [2:0]  c0_socket;
  logic [15:0] c0_tag;

  always_comb begin
    c0_op = '0;
    c0_socket = '0;
    c0_tag = '0;
    for (int e = 0; e < E; e++) begin
      c0_op = c0_op | (op[e] & {2{c0_select[e]}});
      c0_socket = c0_socket | (socket[e] & {3{c0_select[e]}});
      c0_tag = c0_tag | (tag[e] & {16{c0_select[e]}});
    end
  end

  logic c0_wdata;

  assign c0_wdata = |(c0_select & wdata_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_select <= '0;
    end else begin
      c1_select <= c0_select & ~{E{c0_retry}};
    end
  end

  always_ff @(posedge clk) begin
    c1_op <= c0_op;
    c1_socket <= c0_socket;
    c1_tag <= c0_tag;
    c1_wdata <= c0_wdata;
  end

  assign decide_select = c1_select;

  // Report what each entry could send in a parked pass
  always_comb begin
    for (int e = 0; e < E; e++) begin
      ready_rsp[e] = rsp_todo[e] && (is_writeback[e] ? valid[e] && dep_empty[e] : settled[e]);
      ready_go[e] = rsp_todo[e] && is_writeback[e] && valid[e] && dep_empty[e];
      ready_write[e] = write_todo[e] && settled[e] && !fill_wait[e] && !victim_pend[e]
        && (!write_line[e] || wdata[e]) && dep_empty[e];
      ready_victim[e] = victim_todo[e] && settled[e];
    end
  end

  assign entry_pair = pair;

  // Release the C1 entry after its fresh pass when that pass carries every
  // action. A response holds the entry until msh_rsp takes it, so only an
  // entry whose response has already left can go here.
  logic c1_rsp_todo;
  logic c1_rsp_pend;

  assign c1_rsp_todo = |(c1_select & rsp_todo);
  assign c1_rsp_pend = |(c1_select & rsp_pend);
  assign fresh_done = dir_snoop == '0 && !dir_fill_wait && !dir_victim_todo
    && (!dir_write_todo || pass_carry_write)
    && !dir_rsp_todo && !c1_rsp_todo && !c1_rsp_pend
    && (c1_op != ENTRY_WB || c1_wdata);

  // Look up the entry of the completion pass. A WB entry carries its line
  // only when it merges, so a poisoned WB with its data in writes the marker alone.
  logic        pass_writeback;
  logic        pass_recalled;
  logic [27:0] pass_new_word;
  logic [1:0]  pass_status;

  always_comb begin
    pass_scrub = 1'b0;
    pass_writeback = 1'b0;
    pass_socket = '0;
    pass_txn = '0;
    pass_set = '0;
    pass_victim_tag = '0;
    pass_new_word = '0;
    pass_status = '0;
    pass_line = 1'b0;
    pass_victim_send = 1'b0;
    pass_recalled = 1'b0;
    pass_rsp_ready = 1'b0;
    pass_write_ready = 1'b0;
    pass_victim_ready = 1'b0;
    pass_victim_write = 1'b0;
    for (int e = 0; e < E; e++) begin
      pass_scrub = pass_scrub | (pass_select[e] & is_scrub[e]);
      pass_writeback = pass_writeback | (pass_select[e] & is_writeback[e]);
      pass_socket = pass_socket | (socket[e] & {3{pass_select[e]}});
      pass_txn = pass_txn | (txn[e] & {24{pass_select[e]}});
      pass_set = pass_set | (set[e] & {24{pass_select[e]}});
      pass_victim_tag = pass_victim_tag | (victim_tag[e] & {16{pass_select[e]}});
      pass_new_word = pass_new_word | (new_word[e] & {28{pass_select[e]}});
      pass_status = pass_status | (rsp_status[e] & {2{pass_select[e]}});
      pass_line = pass_line | (pass_select[e] & (write_line[e] | (wdata[e] & !is_writeback[e])));
      pass_victim_send = pass_victim_send | (pass_select[e] & (victim_dirty[e] | wdata[e]));
      pass_recalled = pass_recalled | (pass_select[e] & wdata[e] & !snoop_victim[e] & !is_writeback[e]);
      pass_rsp_ready = pass_rsp_ready | (pass_select[e] & ready_rsp[e]);
      pass_write_ready = pass_write_ready | (pass_select[e] & ready_write[e]);
      pass_victim_ready = pass_victim_ready | (pass_select[e] & ready_victim[e]);
      pass_victim_write = pass_victim_write | (pass_select[e] & ready_victim[e] & wdata[e]);
    end
  end

  // Write recalled data back dirty, and a scrub as an all-zero word. A victim
  // with recalled data is also written to HBM as its own line, dirty and held
  // by no socket, because a reset after DDR5 takes the victim would otherwise
  // leave the older HBM copy marked valid.
  logic [27:0] victim_word;

  assign victim_word = {8'd0, 2'(DIR_I), 1'b1, 1'b1, pass_victim_tag};
  assign pass_word = pass_scrub ? '0
    : pass_victim_write ? victim_word
    : (pass_new_word | (28'(pass_recalled) << TW_DIRTY));

  assign pass_rsp_status = pass_writeback ? 2'(RSP_WB_GO) : pass_status;

  // Look up the entry of the fill at the writeback head. Its line write waits
  // until msh_vic has taken the entry's victim, since a reset in between would
  // clear the victim's only copy.
  always_comb begin
    fill_ready = 1'b0;
    fill_word = '0;
    fill_set = '0;
    for (int e = 0; e < E; e++) begin
      fill_ready = fill_ready | (fill_select[e] & valid[e] & fill_wait[e] & !victim_pend[e]);
      fill_word = fill_word | (new_word[e] & {28{fill_select[e]}});
      fill_set = fill_set | (set[e] & {24{fill_select[e]}});
    end
  end

  // Look up the entry of the snoop issuer
  always_comb begin
    snoop_kind = 1'b0;
    snoop_tag = '0;
    snoop_set = '0;
    for (int e = 0; e < E; e++) begin
      snoop_kind = snoop_kind | (snoop_select[e] & snoop_recall[e]);
      snoop_tag = snoop_tag | ((snoop_victim[e] ? victim_tag[e] : tag[e]) & {16{snoop_select[e]}});
      snoop_set = snoop_set | (set[e] & {24{snoop_select[e]}});
    end
  end

  assign snoop_todo = snp_todo;

  // Look up the address of a drained victim
  logic [15:0] drain_tag;
  logic [23:0] drain_set;

  always_comb begin
    drain_tag = '0;
    drain_set = '0;
    for (int e = 0; e < E; e++) begin
      drain_tag = drain_tag | (victim_tag[e] & {16{drain_select[e]}});
      drain_set = drain_set | (set[e] & {24{drain_select[e]}});
    end
  end

  assign drain_address = {drain_tag, drain_set, mem_channel};

endmodule
