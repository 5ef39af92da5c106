// Lionfish-DCC testbench environment

package lf_tb_env;

  import lf_ref_model::*;

  // latency-checked ports
  localparam int PORT_RSP = 0;
  localparam int PORT_SNP = 1;
  localparam int PORT_VIC = 2;
  localparam int PORT_WR = 3;

  // cycle of the decision at the mesh port, from the tag word at ch_rd in cycle 0, with nothing
  // ahead of it, and the latest cycle allowed
  localparam int DECISION_CYCLES = 4;
  localparam int DECISION_LIMIT = 5;

  // due cycle of a request held until released
  localparam longint HELD = 64'h7FFF_FFFF_FFFF;

  // socket line states
  localparam int LINE_I = 0;
  localparam int LINE_S = 1;
  localparam int LINE_M = 2;

  typedef struct {
    logic ch_rd_credit;
    logic rd_valid;
    logic [23:0] rd_set;
    logic [7:0] rd_id;
    logic wr_valid;
    logic wr_line;
    logic [23:0] wr_set;
    line_t wr_data;
    word_t wr_tag;
    logic req_ready;
    logic wb_ready;
    logic rsp_valid;
    logic [2:0] rsp_status;
    logic [2:0] rsp_socket;
    logic [23:0] rsp_txn;
    logic [5:0] rsp_entry;
    line_t rsp_data;
    logic vic_valid;
    addr_t vic_addr;
    line_t vic_data;
    logic snp_valid;
    logic [79:0] snp_data;
  } dut_out_t;

  typedef struct {
    logic ch_rd_valid;
    line_t ch_rd_data;
    word_t ch_rd_tag;
    logic [7:0] ch_rd_id;
    logic rd_credit;
    logic wr_credit;
    logic req_valid;
    logic [95:0] req_data;
    logic wb_valid;
    logic [1:0] wb_kind;
    logic [5:0] wb_entry;
    logic [2:0] wb_socket;
    mask_t wb_mask;
    line_t wb_data;
    logic rsp_ready;
    logic vic_ready;
    logic snp_ready;
  } dut_in_t;

  typedef class lf_mesh;

  // Seeded generator, so a run repeats whatever $urandom does
  class lf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'((next() >> 8) % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function line_t line();
      line_t value;
      for (int k = 0; k < 8; k++) begin
        value[64 * k +: 64] = next();
      end
      return value;
    endfunction
  endclass

  class lf_set_queue;
    lf_txn items [$];
  endclass

  class lf_obligation;
    lf_txn t;
    longint start;
    int port;
  endclass

  // A decision with snoops, until every snoop of it has been at msh_snp
  class lf_snoop_decision;
    lf_txn t;
    longint due;
    bit sending;
    bit waits;
    bit at_once;
    longint first_shown;
    longint last_shown;
    logic [7:0] shown;

    function new(lf_txn t, longint due);
      this.t = t;
      this.due = due;
      sending = 0;
      waits = 0;
      at_once = 0;
      first_shown = -1;
      last_shown = -1;
      shown = '0;
    endfunction

    function bit waiting();
      return waits && first_shown < 0;
    endfunction
  endclass

  // Matches every port event to the transaction the model expects it from
  class lf_scoreboard;
    lf_model model;
    lf_mesh mesh;
    longint cycle = 0;
    int errors = 0;
    string first_error = "";
    int serial = 0;
    int open_count = 0;
    longint last_progress = 0;
    lf_txn by_entry [64];
    lf_txn last_holder [64];
    lf_txn by_request [longint];
    lf_txn accepted [longint];
    lf_set_queue sets [int];
    lf_obligation obligations [$];

    // sets whose scrub a reset may have dropped, written at most once
    bit optional_scrubs [int];
    int optional_scrubs_done = 0;

    // snoop order on msh_snp
    lf_snoop_decision snoop_open [$];
    lf_snoop_decision snoop_picked = null;
    bit snoop_expected = 0;
    longint snoop_expected_cycle = -1;
    string snoop_expected_why = "";
    lf_txn snoop_current = null;

    // port state of the current cycle for the latency check
    longint unready_last [4];
    bit carried [4];
    longint carried_cause [4];

    // statistics
    longint beats = 0;
    longint writes = 0;
    longint tag_writes = 0;
    longint line_writes = 0;
    longint responses = 0;
    longint victims = 0;
    longint snoops = 0;
    longint completed = 0;
    longint latency_checked = 0;
    longint latency_stalled = 0;
    longint latency_worst = 0;
    longint latency_behind = 0;
    longint latency_excepted = 0;
    longint stale_dropped = 0;
    longint poisoned = 0;
    longint hits = 0;
    longint misses = 0;
    longint recalls_with_data = 0;
    longint corrected = 0;
    longint retries = 0;
    longint retried_served = 0;
    longint retried_poisoned = 0;
    longint marker_reads = 0;
    longint retry_latency_count = 0;
    longint retry_latency_total = 0;
    longint retry_latency_best = -1;
    longint retry_latency_worst = 0;
    longint entries_seen = 0;
    longint op_count [5];
    longint fill_gap_count = 0;
    longint fill_gap_total = 0;
    longint wb_go_count = 0;
    longint wb_go_total = 0;
    longint wb_go_worst = 0;
    longint snoop_decisions = 0;
    longint snoop_at_once = 0;
    longint snoop_behind_port = 0;
    longint snoop_next_cycle = 0;
    longint snoop_waited = 0;
    longint snoop_wait_worst = 0;
    int snoop_waiting_most = 0;
    bit entry_used [64];

    function new(lf_model model);
      this.model = model;
      for (int k = 0; k < 64; k++) begin
        by_entry[k] = null;
        last_holder[k] = null;
        entry_used[k] = 0;
      end
      for (int k = 0; k < 5; k++) begin
        op_count[k] = 0;
      end
      for (int p = 0; p < 4; p++) begin
        unready_last[p] = -1;
        carried[p] = 0;
        carried_cause[p] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1) begin
        first_error = $sformatf("cycle %0d: %s", cycle, message);
      end
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    function lf_set_queue set_queue(logic [23:0] set);
      if (!sets.exists(int'(set))) begin
        sets[int'(set)] = new();
      end
      return sets[int'(set)];
    endfunction

    function longint request_key(int socket, logic [23:0] txn);
      return longint'({socket[2:0], txn});
    endfunction

    // Oldest transaction of a set that still holds its entry
    function lf_txn active(logic [23:0] set);
      lf_set_queue q;
      q = set_queue(set);
      foreach (q.items[i]) begin
        if (!q.items[i].freed) begin
          return q.items[i];
        end
      end
      return null;
    endfunction

    function void start_cycle(longint now);
      cycle = now;
      for (int p = 0; p < 4; p++) begin
        carried[p] = 0;
        carried_cause[p] = 0;
      end
    endfunction

    function void port_ready(int port, bit ready);
      if (!ready) begin
        unready_last[port] = cycle;
      end
    endfunction

    function void carry(int port, longint cause);
      carried[port] = 1;
      carried_cause[port] = cause;
    endfunction

    // Check that every earlier transaction of the set has released its entry
    function bit earlier_freed(lf_txn t, string what);
      lf_set_queue q;
      q = set_queue(t.set);
      foreach (q.items[i]) begin
        if (q.items[i] == t) begin
          return 1;
        end
        if (!q.items[i].freed || q.items[i].free_after > cycle) begin
          fail($sformatf("%s of %s while the earlier %s of the set still holds its entry", what, t.name(),
                         q.items[i].name()));
          return 0;
        end
      end
      return 1;
    endfunction

    function lf_txn accept_request(int socket, int op, addr_t addr, logic [23:0] txn);
      lf_txn t;
      lf_set_queue q;
      longint key;
      t = new();
      serial++;
      t.serial = serial;
      t.op = op;
      t.addr = addr;
      t.set = addr[29:6];
      t.tag = addr[45:30];
      t.socket = socket;
      t.txn = txn;
      t.accept_cycle = cycle;
      if (op >= 0 && op < 5) begin
        op_count[op]++;
      end
      key = request_key(socket, txn);
      if (by_request.exists(key)) begin
        fail($sformatf("bench reused socket %0d txn %06h", socket, txn));
      end
      by_request[key] = t;
      accepted[key] = t;
      q = set_queue(t.set);
      q.items.push_back(t);
      open_count++;
      return t;
    endfunction

    function lf_txn accept_scrub(logic [23:0] set);
      lf_txn t;
      lf_set_queue q;
      t = new();
      serial++;
      t.serial = serial;
      t.op = OP_SCRUB;
      t.set = set;
      t.tag = 16'd0;
      t.socket = 0;
      t.accept_cycle = cycle;
      t.decided = 1;
      q = set_queue(set);
      q.items.push_back(t);
      open_count++;
      return t;
    endfunction

    function void claim_entry(lf_txn t, int entry, string what);
      if (by_entry[entry] != null && by_entry[entry] != t) begin
        if (by_entry[entry].op != OP_SCRUB && by_entry[entry].decided && !by_entry[entry].rsp_done) begin
          fail($sformatf("%s names entry %0d before the response of %s was accepted on msh_rsp", what, entry,
                         by_entry[entry].name()));
        end else begin
          fail($sformatf("%s names entry %0d, still held by %s", what, entry, by_entry[entry].name()));
        end
      end
      if (t.entry >= 0 && t.entry != entry) begin
        fail($sformatf("%s names entry %0d, but %s holds entry %0d", what, entry, t.name(), t.entry));
      end

      // An entry is named again no earlier than two cycles after its response was accepted
      if (last_holder[entry] != null && last_holder[entry] != t && last_holder[entry].free_after > cycle) begin
        fail($sformatf("%s names entry %0d too soon after %s released it", what, entry, last_holder[entry].name()));
      end
      t.entry = entry;
      by_entry[entry] = t;
      last_holder[entry] = t;
      if (!entry_used[entry]) begin
        entry_used[entry] = 1;
        entries_seen++;
      end
    endfunction

    // ch_cmd read slot
    function void on_read(logic [23:0] set, logic [7:0] id);
      lf_set_queue q;
      lf_txn t;
      t = null;
      if (id[7:6] != 2'b00) begin
        fail($sformatf("read of set %06h with ID %02h, bits 7:6 not zero", set, id));
      end
      q = set_queue(set);
      foreach (q.items[i]) begin
        if (t == null && !q.items[i].freed && !q.items[i].read_done && q.items[i].op != OP_SCRUB) begin
          t = q.items[i];
        end
      end
      if (t == null) begin
        fail($sformatf("read of set %06h (ID %02h) with no request waiting for it", set, id));
        return;
      end
      void'(earlier_freed(t, "read"));
      claim_entry(t, int'(id[5:0]), $sformatf("%sread of %s", t.retried ? "second " : "", t.name()));
      t.read_done = 1;
      t.read_cycle = cycle;
      if (t.retried) begin
        t.retry_read_cycle = cycle;
      end
      t.model_word = model.word_of(set);
      t.model_line = model.line_of(set);
    endfunction

    // ch_rd beat, with the bits that the channel model flipped
    function void on_beat(logic [7:0] id, word_t flip);
      lf_txn t;
      lf_snoop_decision snoop_decision;
      int code;
      beats++;
      t = by_entry[int'(id[5:0])];
      if (t == null || !t.read_done || t.beat_done) begin
        fail($sformatf("bench channel returned ID %02h with no read open", id));
        return;
      end
      t.beat_done = 1;
      t.beat_cycle = cycle;
      if (t.first_beat_cycle < 0) begin
        t.first_beat_cycle = cycle;
      end
      code = model.decide(t, t.model_word ^ flip, t.model_line);

      // Expect the entry to read its set once more after an uncorrectable first read
      if (!t.decided) begin
        retries++;
        t.read_done = 0;
        t.beat_done = 0;
        return;
      end
      if (code == CODE_PAYLOAD || code == CODE_CHECK) begin
        corrected++;
      end
      if (t.retried) begin
        if (t.poisoned) begin
          retried_poisoned++;
        end else begin
          retried_served++;
        end
      end
      if (t.poisoned && !t.marker) begin
        marker_reads++;
      end
      if (t.poisoned) begin
        poisoned++;
      end else if (t.is_read()) begin
        if (t.hit) begin
          hits++;
        end else begin
          misses++;
        end
      end
      if (t.is_read()) begin
        if (t.snoop_targets == 0) begin
          oblige(t, PORT_RSP);
          if (!t.poisoned && t.hit) begin
            oblige(t, PORT_WR);
          end
          if (!t.poisoned && !t.hit && model.victim_wanted(t)) begin
            oblige(t, PORT_VIC);
          end
        end else begin
          oblige(t, PORT_SNP);
          snoop_decision = new(t, cycle + DECISION_CYCLES);
          snoop_open.push_back(snoop_decision);
          snoop_decisions++;
        end
      end
      try_complete(t);
    endfunction

    function void oblige(lf_txn t, int port);
      lf_obligation o;
      o = new();
      o.t = t;
      o.start = cycle;
      o.port = port;
      obligations.push_back(o);
    endfunction

    function longint obligation_cycle(lf_obligation o);
      case (o.port)
        PORT_RSP: return o.t.rsp_done ? o.t.rsp_cycle : -1;
        PORT_SNP: return o.t.first_snoop_cycle;
        PORT_VIC: return o.t.vic_done ? o.t.vic_cycle : -1;
        default: return o.t.wr_done ? o.t.wr_cycle : -1;
      endcase
    endfunction

    function string port_text(int port);
      case (port)
        PORT_RSP: return "response at msh_rsp";
        PORT_SNP: return "first snoop at msh_snp";
        PORT_VIC: return "victim at msh_vic";
        default: return "tag-word write at ch_cmd";
      endcase
    endfunction

    // Check the decision latency of every output due by now.
    // An output is ahead of the checked one when its cause came no later than the checked tag
    // word: its own tag word at ch_rd, the last snoop answer that released it, its WB request,
    // its WB_DATA or its WB_FILL. With the port ready in every cycle from 0 on (for ch_cmd, five
    // write credits held throughout), a checked output must be at its port in cycle 4, or else in
    // the first later cycle in which the port carries no output ahead of it. Only a first snoop
    // may come later than the 5 cycles of the requirement, in cycle 4 + n, where n counts the
    // snoops of earlier decisions at msh_snp from cycle 4 on, and n is at most 8 for each other
    // entry.
    function void check_latency();
      lf_obligation o;
      longint when;
      longint cycles;
      for (int i = 0; i < obligations.size(); i++) begin
        o = obligations[i];
        if (o.start + DECISION_CYCLES > cycle) begin
          continue;
        end
        when = obligation_cycle(o);
        if (when >= 0) begin
          cycles = when - o.start;
          latency_checked++;
          if (cycles > latency_worst) begin
            latency_worst = cycles;
          end
          if (cycles > DECISION_CYCLES) begin
            latency_behind++;
          end
          if (cycles > DECISION_LIMIT && o.port != PORT_SNP) begin
            fail($sformatf("%s of %s in cycle %0d, %0d cycles after its tag word, more than %0d, behind earlier outputs",
                           port_text(o.port), o.t.name(), when, cycles, DECISION_LIMIT));
          end else if (cycles > DECISION_LIMIT) begin
            latency_excepted++;
            if (cycles - DECISION_CYCLES > 8 * (entries_seen - 1)) begin
              fail($sformatf("%s of %s in cycle %0d, %0d cycles after its tag word, behind more than 8 snoops of each of the %0d other entries used",
                             port_text(o.port), o.t.name(), when, cycles, entries_seen - 1));
            end
          end
          if (o.t.retried && (o.port == PORT_RSP || o.port == PORT_SNP)) begin
            note_retry_latency(when - o.t.first_beat_cycle);
          end
        end else if (unready_last[o.port] >= o.start) begin
          latency_stalled++;
        end else if (carried[o.port] && carried_cause[o.port] <= o.start) begin
          continue;
        end else begin
          fail($sformatf("%s of %s (tag word at ch_rd in cycle %0d) not there in cycle %0d with the port ready and nothing ahead%s",
                         port_text(o.port), o.t.name(), o.start, cycle,
                         carried[o.port] ? $sformatf(" (the port carried an output caused in cycle %0d)", carried_cause[o.port]) : ""));
        end
        obligations.delete(i);
        i--;
      end
    endfunction

    // Count the decision latency of a retried request from its first tag word
    function void note_retry_latency(longint cycles);
      retry_latency_count++;
      retry_latency_total += cycles;
      if (retry_latency_best < 0 || cycles < retry_latency_best) begin
        retry_latency_best = cycles;
      end
      if (cycles > retry_latency_worst) begin
        retry_latency_worst = cycles;
      end
    endfunction

    function longint response_cause(lf_txn t);
      if (t.op == OP_WB || !t.beat_done) begin
        return t.accept_cycle;
      end
      if (t.snoop_targets != 0) begin
        return t.last_answer_cycle;
      end
      return t.beat_cycle;
    endfunction

    // msh_rsp transfer
    function void on_response(int status, int socket, logic [23:0] txn, int entry, line_t data);
      lf_txn t;
      int expected_status;
      line_t expected_data;
      longint key;
      responses++;
      key = request_key(socket, txn);
      if (!by_request.exists(key)) begin
        fail($sformatf("%s to socket %0d txn %06h, which has no open request", status_name(status),
                       socket, txn));
        return;
      end
      t = by_request[key];
      if (t.rsp_done) begin
        fail($sformatf("second response %s for %s", status_name(status), t.name()));
        return;
      end
      if (!t.decided && !t.retried && status == RSP_POISON && t.is_read() && model.ue && model.ue_set == t.set
          && model.set_poisoned(t.set)) begin
        void'(earlier_freed(t, "poisoned response"));
        t.decided = 1;
        t.poisoned = 1;
        poisoned++;
      end
      if (!model.response_ready(t, expected_status, expected_data)) begin
        fail($sformatf("%s for %s before it may leave (decided %0d, snoops sent %02h answered %02h of %02h)",
                       status_name(status), t.name(), t.decided, t.snoops_sent, t.answers_in,
                       t.snoop_targets));
        return;
      end
      if (status != expected_status) begin
        fail($sformatf("%s for %s, expected %s", status_name(status), t.name(),
                       status_name(expected_status)));
      end else if (data != expected_data) begin
        fail($sformatf("%s for %s carries wrong data: %0128h, expected %0128h", status_name(status),
                       t.name(), data, expected_data));
      end
      if (status == RSP_WB_GO) begin
        void'(earlier_freed(t, "RSP_WB_GO"));
        wb_go_count++;
        wb_go_total += cycle - t.accept_cycle;
        if (cycle - t.accept_cycle > wb_go_worst) begin
          wb_go_worst = cycle - t.accept_cycle;
        end
        claim_entry(t, entry, $sformatf("RSP_WB_GO of %s", t.name()));
      end else if (t.entry >= 0 && entry != t.entry) begin
        fail($sformatf("%s for %s names entry %0d", status_name(status), t.name(), entry));
      end
      t.rsp_done = 1;
      t.rsp_cycle = cycle;
      carry(PORT_RSP, response_cause(t));
      try_complete(t);
    endfunction

    // Check a snoop at msh_snp against the responses to its target. Every earlier transaction of
    // the set from that socket must have had its response accepted in an earlier cycle, since the
    // mesh stop delivers to each socket in the order it accepts.
    function void check_snoop_order(logic [79:0] snoop);
      lf_txn t;
      lf_set_queue q;
      int target;
      target = int'(snoop[4:2]);
      t = by_entry[int'(snoop[10:5])];
      if (t == null) begin
        return;
      end
      q = set_queue(t.set);
      foreach (q.items[i]) begin
        if (q.items[i] == t) begin
          return;
        end
        if (q.items[i].socket == target && q.items[i].op != OP_SCRUB && !q.items[i].rsp_done) begin
          fail($sformatf("snoop to socket %0d for %s at msh_snp while the response of the earlier %s waits on msh_rsp",
                         target, t.name(), q.items[i].name()));
          return;
        end
      end
    endfunction

    // Check the start of every decision with snoops at msh_snp, once a cycle. Decisions start in
    // the order of their tag words. The next one is picked in the cycle in which the last snoop
    // of the one before is first at the port, and its first snoop must follow in the cycle after
    // that snoop is taken.
    function void on_snoop_port(bit valid, logic [79:0] snoop, bit ready);
      lf_snoop_decision shown_decision;
      lf_txn t;

      // Start or hold back the decision of this cycle 4
      foreach (snoop_open[i]) begin
        if (snoop_open[i].due == cycle && !snoop_open[i].sending) begin
          classify_start(snoop_open[i], valid, snoop);
        end
      end

      // Find the decision of the snoop at the port
      shown_decision = null;
      if (valid) begin
        t = by_entry[int'(snoop[10:5])];
        foreach (snoop_open[i]) begin
          if (t != null && snoop_open[i].t == t) begin
            shown_decision = snoop_open[i];
          end
        end
      end
      if (shown_decision != null && shown_decision.first_shown < 0) begin
        check_first_snoop(shown_decision);
      end

      // Report an expected first snoop that is not at the port
      if (snoop_expected && snoop_expected_cycle == cycle) begin
        fail($sformatf("no first snoop of %s at msh_snp in cycle %0d (%s)", snoop_expected_why, cycle,
                       port_snoop_text(valid, snoop)));
        drop_expected();
      end

      // Pick the next decision when the last snoop of this one is first at the port
      if (shown_decision != null) begin
        shown_decision.shown[int'(snoop[4:2])] = 1'b1;
        if (shown_decision.last_shown < 0
            && (shown_decision.shown & shown_decision.t.snoop_targets) == shown_decision.t.snoop_targets) begin
          shown_decision.last_shown = cycle;
          pick_next(shown_decision);
        end
      end

      // Expect the picked decision in the cycle after the port takes the snoop it holds
      if (snoop_expected && snoop_expected_cycle < 0 && valid && ready) begin
        snoop_expected_cycle = cycle + 1;
      end

      // Drop the decisions whose snoops have all been at the port
      for (int i = snoop_open.size() - 1; i >= 0; i--) begin
        if (snoop_open[i].last_shown >= 0) begin
          snoop_open.delete(i);
        end
      end
    endfunction

    // A decision starts at once only while no decision is sending or waiting
    function void classify_start(lf_snoop_decision decision, bit valid, logic [79:0] snoop);
      foreach (snoop_open[i]) begin
        if (snoop_open[i] != decision
            && ((snoop_open[i].sending && snoop_open[i].last_shown < 0) || snoop_open[i].waiting())) begin
          decision.waits = 1;
          return;
        end
      end
      decision.sending = 1;
      decision.at_once = 1;
      snoop_at_once++;
      snoop_picked = decision;
      snoop_expected = 1;

      // Wait for a snoop that the port still holds in cycle 4
      if (valid && by_entry[int'(snoop[10:5])] != decision.t) begin
        snoop_behind_port++;
        snoop_expected_cycle = -1;
        snoop_expected_why = $sformatf("%s, which starts at once in cycle %0d (tag word at ch_rd in cycle %0d) behind a snoop held at the port, in the cycle after that snoop was taken",
                                       decision.t.name(), cycle, decision.t.beat_cycle);
      end else begin
        snoop_expected_cycle = cycle;
        snoop_expected_why = $sformatf("%s, which starts at once in its cycle 4 (tag word at ch_rd in cycle %0d) with the port empty",
                                       decision.t.name(), decision.t.beat_cycle);
      end
    endfunction

    // Pick the decision with the earliest tag word among those whose cycle 4 has passed or is
    // the next cycle
    function void pick_next(lf_snoop_decision finished);
      lf_snoop_decision next;
      int count;
      next = null;
      count = 0;
      foreach (snoop_open[i]) begin
        if (!snoop_open[i].sending && snoop_open[i].first_shown < 0 && snoop_open[i].due <= cycle + 1) begin
          count++;
          if (next == null || snoop_open[i].due < next.due) begin
            next = snoop_open[i];
          end
        end
      end
      snoop_picked = next;
      if (next == null) begin
        snoop_expected = 0;
        return;
      end
      if (count > snoop_waiting_most) begin
        snoop_waiting_most = count;
      end
      next.sending = 1;
      if (next.due == cycle + 1) begin
        snoop_next_cycle++;
      end
      snoop_expected = 1;
      snoop_expected_cycle = -1;
      snoop_expected_why = $sformatf("%s (tag word at ch_rd in cycle %0d, the earliest of %0d decisions due), picked in cycle %0d, when the last snoop of %s was first at the port, in the cycle after that snoop was taken",
                                     next.t.name(), next.t.beat_cycle, count, cycle, finished.t.name());
    endfunction

    // Match a first snoop with the decision that is expected to start
    function void check_first_snoop(lf_snoop_decision decision);
      decision.first_shown = cycle;
      if (cycle < decision.due) begin
        fail($sformatf("first snoop of %s at msh_snp in cycle %0d, ahead of its cycle 4 (tag word at ch_rd in cycle %0d)",
                       decision.t.name(), cycle, decision.t.beat_cycle));
        drop_expected();
      end else if (!(snoop_expected && snoop_expected_cycle == cycle && decision == snoop_picked)) begin
        fail($sformatf("first snoop of %s at msh_snp in cycle %0d (tag word at ch_rd in cycle %0d), %s",
                       decision.t.name(), cycle, decision.t.beat_cycle, expected_text()));
        drop_expected();
      end
      snoop_expected = 0;
      snoop_picked = null;
      decision.sending = 1;
      if (decision.waits) begin
        snoop_waited++;
        if (cycle - decision.due > snoop_wait_worst) begin
          snoop_wait_worst = cycle - decision.due;
        end
      end
    endfunction

    function string expected_text();
      if (!snoop_expected) begin
        return "while no decision was picked or due to start at once";
      end
      if (snoop_expected_cycle < 0) begin
        return $sformatf("while the port still holds the snoop ahead of %s", snoop_expected_why);
      end
      return $sformatf("in place of %s", snoop_expected_why);
    endfunction

    // Return a picked decision that did not start to the waiting ones, so that one fault is
    // reported once
    function void drop_expected();
      if (snoop_picked != null && snoop_picked.first_shown < 0) begin
        snoop_picked.sending = 0;
        snoop_picked.waits = 1;
      end
      snoop_expected = 0;
      snoop_picked = null;
    endfunction

    function string port_snoop_text(bit valid, logic [79:0] snoop);
      if (!valid) begin
        return "the port is empty";
      end
      return $sformatf("the port holds a snoop to socket %0d for entry %0d", int'(snoop[4:2]), int'(snoop[10:5]));
    endfunction

    function int lowest_socket(logic [7:0] sockets);
      for (int k = 0; k < 8; k++) begin
        if (sockets[k]) begin
          return k;
        end
      end
      return -1;
    endfunction

    // msh_snp transfer
    function void on_snoop(logic [79:0] snoop);
      lf_txn t;
      int kind;
      int target;
      int entry;
      int lowest;
      addr_t address;
      snoops++;
      kind = int'(snoop[1:0]);
      target = int'(snoop[4:2]);
      entry = int'(snoop[10:5]);
      address = snoop[56:11];
      t = by_entry[entry];
      if (snoop[79:57] != 0) begin
        fail($sformatf("snoop %020h has reserved bits set", snoop));
      end
      if (t == null || !t.decided || !t.beat_done) begin
        fail($sformatf("snoop kind %0d to socket %0d for line %012h names entry %0d with no decided transaction",
                       kind, target, address, entry));
        return;
      end
      if (kind != t.snoop_kind || !t.snoop_targets[target] || t.snoops_sent[target]) begin
        fail($sformatf("snoop kind %0d to socket %0d for %s, expected kind %0d to %02h, sent %02h",
                       kind, target, t.name(), t.snoop_kind, t.snoop_targets, t.snoops_sent));
        return;
      end
      if (address != t.snoop_addr) begin
        fail($sformatf("snoop for %s names line %012h, expected %012h", t.name(), address,
                       t.snoop_addr));
      end

      // Send a decision's snoops back to back, lowest socket first
      if (snoop_current != null && snoop_current != t) begin
        fail($sformatf("snoop to socket %0d for %s between the snoops of %s (sent %02h of %02h)", target, t.name(),
                       snoop_current.name(), snoop_current.snoops_sent, snoop_current.snoop_targets));
      end
      lowest = lowest_socket(t.snoop_targets & ~t.snoops_sent);
      if (target != lowest) begin
        fail($sformatf("snoop to socket %0d for %s ahead of socket %0d (targets %02h, sent %02h)", target, t.name(),
                       lowest, t.snoop_targets, t.snoops_sent));
      end
      t.snoops_sent[target] = 1'b1;
      snoop_current = t.snoops_sent == t.snoop_targets ? null : t;
      if (t.first_snoop_cycle < 0) begin
        t.first_snoop_cycle = cycle;
      end
      carry(PORT_SNP, t.beat_cycle);
    endfunction

    // msh_wb transfer of an answer, writeback data or fill
    function void on_wb(int kind, int entry, int socket, mask_t mask, line_t data);
      lf_txn t;
      t = by_entry[entry];
      if (t == null) begin
        fail($sformatf("bench sent msh_wb kind %0d to entry %0d with nothing open", kind, entry));
        return;
      end
      case (kind)
        WB_DATA: begin
          t.wb_data_done = 1;
          t.wb_data = data;
          t.wb_mask = mask;
          t.wb_data_cycle = cycle;
        end
        WB_FILL: begin
          fill_gap_count++;
          fill_gap_total += cycle - t.rsp_cycle;
          t.fill_done = 1;
          t.fill_data = data;
          t.fill_cycle = cycle;
        end
        default: begin
          t.answers_in[socket] = 1'b1;
          t.last_answer_cycle = cycle;
          if (kind == WB_RECALL) begin
            t.recalled = 1;
            t.recall_data = data;
            recalls_with_data++;
          end
        end
      endcase
      try_complete(t);
    endfunction

    // Victim first at msh_vic: the line write of a recalled victim must have left by now
    function void on_victim_shown(addr_t address);
      lf_txn t;
      t = active(address[29:6]);
      if (t == null || !t.decided) begin
        return;
      end
      t.vic_shown_cycle = cycle;
      if (model.victim_write_wanted(t) && !t.vic_write_done) begin
        fail($sformatf("victim %012h of %s at msh_vic before the line write of its recalled data", address, t.name()));
      end
    endfunction

    // msh_vic transfer
    function void on_victim(addr_t address, line_t data);
      lf_txn t;
      addr_t expected_address;
      line_t expected_data;
      victims++;
      t = active(address[29:6]);
      if (t == null || !t.decided || !t.beat_done) begin
        fail($sformatf("victim %012h with no decided transaction on its set", address));
        return;
      end
      if (t.vic_done) begin
        fail($sformatf("second victim %012h for %s", address, t.name()));
        return;
      end
      if (!model.victim_ready(t, expected_address, expected_data)) begin
        fail($sformatf("victim %012h for %s not expected now (answers %02h of %02h)", address,
                       t.name(), t.answers_in, t.snoop_targets));
        return;
      end
      if (address != expected_address) begin
        fail($sformatf("victim for %s at %012h, expected %012h", t.name(), address, expected_address));
      end
      if (data != expected_data) begin
        fail($sformatf("victim %012h for %s carries wrong data", address, t.name()));
      end
      t.vic_done = 1;
      t.vic_cycle = cycle;
      carry(PORT_VIC, t.snoop_targets != 0 ? t.last_answer_cycle : t.beat_cycle);
      try_complete(t);
    endfunction

    function longint write_cause(lf_txn t);
      longint cause;
      if (t.op == OP_SCRUB) begin
        return 0;
      end
      if (t.marker) begin
        return t.beat_cycle;
      end
      if (t.op == OP_WB) begin
        cause = t.beat_cycle > t.wb_data_cycle ? t.beat_cycle : t.wb_data_cycle;
        return cause;
      end
      if (!t.hit) begin
        return t.fill_cycle;
      end
      if (t.snoop_kind == SNP_RECALL) begin
        return t.last_answer_cycle;
      end
      return t.beat_cycle;
    endfunction

    // ch_cmd write slot
    function void on_write(logic with_line, logic [23:0] set, line_t data, word_t word);
      lf_txn t;
      payload_t payload;
      bit expected_line;
      word_t expected_word;
      line_t expected_data;
      writes++;
      if (with_line) begin
        line_writes++;
      end else begin
        tag_writes++;
      end
      if (decode_word(word, payload) != CODE_CLEAN) begin
        fail($sformatf("write to set %06h with a bad check byte: %016h", set, word));
      end
      if (payload.reserved != 0) begin
        fail($sformatf("write to set %06h sets reserved tag-word bits: %016h", set, word));
      end
      t = active(set);
      if (t == null && optional_scrubs.exists(int'(set))) begin
        optional_scrubs.delete(int'(set));
        optional_scrubs_done++;
        if (with_line || word != encode_word('0)) begin
          fail($sformatf("scrub write to set %06h carries tag word %016h, line %0d", set, word, with_line));
        end
        model.apply_write(set, 1'b0, encode_word('0), '0);
        model.scrubbed(set);
        return;
      end
      if (t == null) begin
        fail($sformatf("write of tag word %016h to set %06h with no open transaction", word, set));
        return;
      end
      if (t.op == OP_SCRUB) begin
        void'(earlier_freed(t, "scrub write"));
      end else if (!t.decided || !t.beat_done) begin
        fail($sformatf("write of tag word %016h for %s before its tag word returned", word, t.name()));
        return;
      end
      if (t.wr_done) begin
        fail($sformatf("second write of tag word %016h for %s", word, t.name()));
        return;
      end

      // Expect the line write of a recalled victim ahead of the fill write
      if (t.op != OP_SCRUB && model.victim_write_wanted(t) && !t.vic_write_done) begin
        if (!model.victim_write_ready(t, expected_word, expected_data)) begin
          fail($sformatf("write of tag word %016h for %s before its recalled victim's answers are in", word, t.name()));
          return;
        end
        if (!with_line || word != expected_word || data != expected_data) begin
          fail($sformatf("write for %s has line %0d and tag word %016h, expected the recalled victim's line write with %016h%s",
                         t.name(), with_line, word, expected_word, with_line && data != expected_data ? ", and other data" : ""));
        end
        model.apply_write(set, 1'b1, expected_word, expected_data);
        t.vic_write_done = 1;
        t.vic_write_cycle = cycle;
        carry(PORT_WR, t.last_answer_cycle);
        try_complete(t);
        return;
      end
      if (!model.write_ready(t, expected_line, expected_word, expected_data)) begin
        fail($sformatf("write of tag word %016h for %s not expected now (drop %0d poison %0d fill %0d wb data %0d)",
                       word, t.name(), t.drop, t.poisoned, t.fill_done, t.wb_data_done));
        return;
      end
      if (with_line != expected_line) begin
        fail($sformatf("write for %s has ch_cmd_wr_line %0d, expected %0d", t.name(), with_line,
                       expected_line));
      end

      // A fill write leaves only after msh_vic has accepted the miss's victim
      if (t.is_read() && !t.hit && !t.poisoned && model.victim_wanted(t) && !(t.vic_done && t.vic_cycle < cycle)) begin
        fail($sformatf("fill write for %s before msh_vic accepted its victim", t.name()));
      end
      if (word != expected_word) begin
        fail($sformatf("write for %s has tag word %016h, expected %016h", t.name(), word, expected_word));
      end
      if (expected_line && data != expected_data) begin
        fail($sformatf("line write for %s carries wrong data", t.name()));
      end
      model.apply_write(set, expected_line, expected_word, expected_data);
      if (t.op == OP_SCRUB) begin
        model.scrubbed(set);
      end
      t.wr_done = 1;
      t.wr_cycle = cycle;
      carry(PORT_WR, write_cause(t));
      try_complete(t);
    endfunction

    function longint later(longint a, longint b);
      return a > b ? a : b;
    endfunction

    // Release the entry once the block may have freed it, which is never before its response
    // has been accepted on msh_rsp
    function void try_complete(lf_txn t);
      lf_set_queue q;
      if (t.complete) begin
        return;
      end
      if (!t.freed) begin
        if (!t.decided) begin
          return;
        end
        if (t.op != OP_SCRUB && !t.poisoned && !t.beat_done) begin
          return;
        end
        if (t.op == OP_SCRUB && !t.wr_done) begin
          return;
        end
        if (!t.answers_complete()) begin
          return;
        end
        if (model.victim_wanted(t) && !t.vic_done) begin
          return;
        end
        if (t.is_read() && !t.poisoned && !t.hit && !t.fill_done) begin
          return;
        end
        if (model.write_wanted(t) && !t.wr_done) begin
          return;
        end
        if (model.victim_write_wanted(t) && !t.vic_write_done) begin
          return;
        end
        if (t.op == OP_WB && !(t.wb_data_done && t.rsp_done)) begin
          return;
        end
        if (t.op != OP_SCRUB && !t.rsp_done) begin
          return;
        end
        t.freed = 1;
        t.free_after = later(t.accept_cycle + 1, t.beat_cycle + 1);
        if (t.rsp_done) begin
          t.free_after = later(t.free_after, t.rsp_cycle + 2);
        end
        if (t.wr_done) begin
          t.free_after = later(t.free_after, t.wr_cycle);
        end
        if (t.vic_done) begin
          t.free_after = later(t.free_after, t.vic_cycle + 1);
        end
        if (t.snoop_targets != 0) begin
          t.free_after = later(t.free_after, t.last_answer_cycle + 1);
        end
        if (t.wb_data_done) begin
          t.free_after = later(t.free_after, t.wb_data_cycle + 1);
        end
        if (t.fill_done) begin
          t.free_after = later(t.free_after, t.fill_cycle + 1);
        end
        if (t.entry >= 0 && by_entry[t.entry] == t) begin
          by_entry[t.entry] = null;
        end
        if (t.op == OP_WB && t.drop) begin
          stale_dropped++;
        end
        if (t.op == OP_WB) begin
          wb_finished(t);
        end
        last_progress = cycle;
      end
      if (t.op != OP_SCRUB && !t.rsp_done) begin
        return;
      end
      t.complete = 1;
      t.complete_cycle = cycle;
      if (t.op != OP_SCRUB) begin
        by_request.delete(request_key(t.socket, t.txn));
      end
      q = set_queue(t.set);
      while (q.items.size() > 0 && q.items[0].complete && q.items[0].free_after < cycle) begin
        void'(q.items.pop_front());
      end
      open_count--;
      completed++;
      last_progress = cycle;
    endfunction

    extern function void wb_finished(lf_txn t);

    // Drop the completed heads left from earlier cycles
    function void tidy();
      lf_set_queue q;
      foreach (sets[s]) begin
        q = sets[s];
        while (q.items.size() > 0 && q.items[0].complete && q.items[0].free_after < cycle) begin
          void'(q.items.pop_front());
        end
      end
    endfunction

    // Forget every open transaction, as rst_mem_n does
    function void reset();
      for (int k = 0; k < 64; k++) begin
        by_entry[k] = null;
        last_holder[k] = null;
      end
      by_request.delete();
      sets.delete();
      obligations.delete();
      snoop_open.delete();
      snoop_picked = null;
      snoop_expected = 0;
      snoop_current = null;
      open_count = 0;
      for (int p = 0; p < 4; p++) begin
        unready_last[p] = -1;
      end
    endfunction

    function void report_open();
      int shown;
      lf_set_queue q;
      lf_txn t;
      shown = 0;
      foreach (sets[s]) begin
        q = sets[s];
        foreach (q.items[i]) begin
          if (!q.items[i].complete && shown < 8) begin
            t = q.items[i];
            $display("  open %s: retried %0d read %0d beat %0d rsp %0d snoops %02h/%02h answers %02h vic %0d wr %0d fill %0d wb data %0d",
                     t.name(), t.retried, t.read_done, t.beat_done, t.rsp_done, t.snoops_sent, t.snoop_targets,
                     t.answers_in, t.vic_done, t.wr_done, t.fill_done, t.wb_data_done);
            shown++;
          end
        end
      end
    endfunction
  endclass

  // Tag-word flips and holds planned for the next reads of one set, oldest first
  class lf_read_plan;
    word_t flips [$];
    bit holds [$];
  endclass

  // Channel controller with HBM behind it
  class lf_channel;
    lf_model model;
    lf_scoreboard sb;
    lf_random rng;
    longint cycle = 0;
    word_t store_word [int];
    line_t store_line [int];

    // read returns waiting for their cycle
    longint return_due [$];
    logic [7:0] return_id [$];
    word_t return_word [$];
    line_t return_data [$];
    word_t return_flip [$];
    word_t flip_next [int];

    int latency_min = 24;
    int latency_max = 24;

    // Drain mode: each cycle without a read command returns every later read one cycle sooner,
    // down to one cycle after its command, as a controller does while it works off a backlog.
    // Beats then stay back to back across a gap in the read commands.
    bit drain_mode = 0;
    int drain_latency = 24;
    longint drain_last_read = 0;

    int credit_delay_min = 1;
    int credit_delay_max = 1;
    int initial_credits = 16;
    int credit_gap_percent = 0;
    bit beats_in_reset = 0;

    // credits held by the block as counted here, and pulses still to send
    int block_rd_credits = 0;
    int block_wr_credits = 0;
    int rd_credits_held = 0;
    longint rd_pulse_due [$];
    longint wr_pulse_due [$];
    int wr_pulses_past [$];
    int credit_low_cycles = 0;
    word_t current_flip;

    // sets whose next read returns only when released
    bit hold_set [int];

    // Link errors: planned ones, and random ones per 1000 reads. A transient error makes one
    // read uncorrectable, a persistent one that read and the set's next read too.
    lf_read_plan plans [int];
    int transient_rate = 0;
    int persistent_rate = 0;
    longint transient_injected = 0;
    longint persistent_injected = 0;
    int writes_to [int];

    function new(lf_model model, lf_scoreboard sb, lf_random rng);
      this.model = model;
      this.sb = sb;
      this.rng = rng;
      current_flip = '0;
    endfunction

    function word_t word_of(logic [23:0] set);
      if (store_word.exists(int'(set))) begin
        return store_word[int'(set)];
      end
      return 64'd0;
    endfunction

    function line_t line_of(logic [23:0] set);
      if (store_line.exists(int'(set))) begin
        return store_line[int'(set)];
      end
      return '0;
    endfunction

    // Queue the initial credits of a fresh link. Pulses before first_cycle are not counted by
    // the block, so with early_pulses the bench sends some there that it does not count either.
    longint counted_from = 0;
    bit early_pulses = 0;

    function void start_link(longint first_cycle);
      counted_from = first_cycle;
      rd_pulse_due.delete();
      wr_pulse_due.delete();
      for (int k = 0; k < initial_credits; k++) begin
        rd_pulse_due.push_back(first_cycle + k);
        wr_pulse_due.push_back(first_cycle + k);
      end
    endfunction

    // Reset the credits at once, and let reads in flight drain while reset lasts
    function void reset_link();
      if (!beats_in_reset) begin
        drop_returns();
      end
      block_rd_credits = 0;
      block_wr_credits = 0;
      rd_credits_held = 0;
      rd_pulse_due.delete();
      wr_pulse_due.delete();
    endfunction

    function void drop_returns();
      return_due.delete();
      return_id.delete();
      return_word.delete();
      return_data.delete();
      return_flip.delete();
    endfunction

    function void release_link(longint first_cycle);
      drop_returns();
      start_link(first_cycle);
    endfunction

    // Flip two different bits, which no SEC-DED code corrects
    function word_t double_flip();
      int first;
      int second;
      first = rng.below(64);
      second = (first + 1 + rng.below(63)) % 64;
      return (word_t'(1) << first) | (word_t'(1) << second);
    endfunction

    // Queue the flip and hold of a later read of a set
    function void plan_read(logic [23:0] set, word_t flip, bit hold);
      if (!plans.exists(int'(set))) begin
        plans[int'(set)] = new();
      end
      plans[int'(set)].flips.push_back(flip);
      plans[int'(set)].holds.push_back(hold);
    endfunction

    function void forget_plans(logic [23:0] set);
      if (plans.exists(int'(set))) begin
        plans.delete(int'(set));
      end
    endfunction

    function int writes_of(logic [23:0] set);
      return writes_to.exists(int'(set)) ? writes_to[int'(set)] : 0;
    endfunction

    function void on_read(logic [23:0] set, logic [7:0] id);
      longint due;
      word_t flip;
      bit hold;
      int draw;
      if (block_rd_credits <= 0) begin
        sb.fail($sformatf("read of set %06h sent without a read-slot credit", set));
      end
      block_rd_credits--;
      flip = '0;
      hold = 0;
      if (plans.exists(int'(set)) && plans[int'(set)].flips.size() > 0) begin
        flip = plans[int'(set)].flips.pop_front();
        hold = plans[int'(set)].holds.pop_front();
      end else if (flip_next.exists(int'(set))) begin
        flip = flip_next[int'(set)];
        flip_next.delete(int'(set));
      end else if (transient_rate + persistent_rate > 0) begin
        draw = rng.below(1000);
        if (draw < transient_rate) begin
          flip = double_flip();
          transient_injected++;
        end else if (draw < transient_rate + persistent_rate) begin
          flip = double_flip();
          plan_read(set, double_flip(), 0);
          persistent_injected++;
        end
      end
      due = cycle + rng.range(latency_min, latency_max);
      if (drain_mode) begin
        drain_latency -= int'(cycle - drain_last_read - 1);
        drain_latency = drain_latency < 1 ? 1 : drain_latency;
        drain_last_read = cycle;
        due = cycle + drain_latency;
      end
      if (hold_set.exists(int'(set)) || hold) begin
        if (hold_set.exists(int'(set))) begin
          hold_set.delete(int'(set));
        end
        due = HELD;
      end
      return_due.push_back(due);
      return_id.push_back(id);
      return_word.push_back(word_of(set) ^ flip);
      return_data.push_back(line_of(set));
      return_flip.push_back(flip);
      rd_pulse_due.push_back(cycle + rng.range(credit_delay_min, credit_delay_max));
    endfunction

    // Start drain mode at the usual latency, counting gaps from the next cycle
    function void start_drain();
      drain_mode = 1;
      drain_latency = latency_max;
      drain_last_read = cycle;
    endfunction

    function void stop_drain();
      drain_mode = 0;
    endfunction

    // Let the held reads return after the usual latency
    function void release_held();
      foreach (return_due[i]) begin
        if (return_due[i] == HELD) begin
          return_due[i] = cycle + latency_min;
        end
      end
    endfunction

    function void on_write(logic with_line, logic [23:0] set, line_t data, word_t word);
      if (block_wr_credits <= 0) begin
        sb.fail($sformatf("write to set %06h sent without a write-slot credit", set));
      end
      block_wr_credits--;
      writes_to[int'(set)] = writes_of(set) + 1;
      store_word[int'(set)] = word;
      if (with_line) begin
        store_line[int'(set)] = data;
      end
      wr_pulse_due.push_back(cycle + rng.range(credit_delay_min, credit_delay_max));
    endfunction

    function void on_rd_credit(logic credit, logic read_sent);
      if (credit !== read_sent) begin
        sb.fail($sformatf("ch_rd_credit is %0d in a cycle where ch_cmd_rd_valid is %0d", credit, read_sent));
      end
      if (credit) begin
        rd_credits_held++;
      end
    endfunction

    // Count credits that the block saw in this cycle
    function void on_cmd_credits(logic rd_credit, logic wr_credit);
      if (cycle < counted_from) begin
        return;
      end
      if (rd_credit) begin
        block_rd_credits++;
      end
      if (wr_credit) begin
        block_wr_credits++;
      end
      if (block_rd_credits > 63 || block_wr_credits > 63) begin
        sb.fail("bench channel holds out more than 63 credits");
      end
    endfunction

    // Pick the inputs of the next cycle
    function void drive(ref dut_in_t next, input bit in_reset);
      int pick;
      pick = -1;
      next.ch_rd_valid = 1'b0;
      next.ch_rd_id = 8'(rng.next());
      next.ch_rd_tag = rng.next();
      next.ch_rd_data = rng.line();
      current_flip = '0;
      for (int i = 0; i < return_due.size(); i++) begin
        if (pick < 0 && return_due[i] <= cycle + 1) begin
          pick = i;
        end
      end
      if (pick >= 0 && (in_reset ? beats_in_reset : rd_credits_held > 0)) begin
        next.ch_rd_valid = 1'b1;
        next.ch_rd_id = {2'(rng.next()), return_id[pick][5:0]};
        next.ch_rd_tag = return_word[pick];
        next.ch_rd_data = return_data[pick];
        current_flip = return_flip[pick];
        return_due.delete(pick);
        return_id.delete(pick);
        return_word.delete(pick);
        return_data.delete(pick);
        return_flip.delete(pick);
        if (!in_reset) begin
          rd_credits_held--;
        end
      end else if (in_reset && beats_in_reset) begin
        next.ch_rd_valid = 1'(rng.below(2));
      end
      next.rd_credit = 1'b0;
      next.wr_credit = 1'b0;
      if (in_reset || cycle + 1 < counted_from) begin
        next.rd_credit = early_pulses && (rng.chance(50) || cycle + 2 == counted_from);
        next.wr_credit = early_pulses && (rng.chance(50) || cycle + 2 == counted_from);
        return;
      end
      if (rd_pulse_due.size() > 0 && rd_pulse_due[0] <= cycle + 1 && !rng.chance(credit_gap_percent)) begin
        next.rd_credit = 1'b1;
        void'(rd_pulse_due.pop_front());
      end
      if (wr_pulse_due.size() > 0 && wr_pulse_due[0] <= cycle + 1 && !rng.chance(credit_gap_percent)) begin
        next.wr_credit = 1'b1;
        void'(wr_pulse_due.pop_front());
      end
    endfunction

    // Load a set directly, as if HBM held it from before
    function void preload(logic [23:0] set, word_t word, line_t line);
      store_word[int'(set)] = word;
      store_line[int'(set)] = line;
    endfunction

    function int pending_returns();
      return return_due.size();
    endfunction
  endclass

  // One socket's cache of lines on this channel
  class lf_socket;
    int id;
    int state [longint];
    line_t data [longint];
    mask_t modified [longint];
    bit busy [longint];
    bit wb_open [longint];
    line_t wb_copy [longint];
    mask_t wb_mask [longint];
    int request_op [logic [23:0]];
    longint request_line [logic [23:0]];
    logic [23:0] next_txn;
    int outstanding = 0;

    function new(int id, longint first_txn);
      this.id = id;
      next_txn = first_txn[23:0];
    endfunction

    function int state_of(longint key);
      if (state.exists(key)) begin
        return state[key];
      end
      return LINE_I;
    endfunction

    function bit is_busy(longint key);
      return busy.exists(key) && busy[key];
    endfunction

    function void drop(longint key);
      state[key] = LINE_I;
      modified[key] = '0;
    endfunction
  endclass

  typedef struct {
    int socket;
    int op;
    addr_t addr;
    logic [23:0] txn;
    logic [19:0] spare;
    longint due;
  } request_t;

  typedef struct {
    int kind;
    int entry;
    int socket;
    mask_t mask;
    line_t data;
    longint due;
    longint key;
    bit spurious;
  } wb_message_t;

  // A response or snoop on its way from the mesh stop to a socket
  typedef struct {
    bit is_snoop;
    int status;
    logic [23:0] txn;
    int entry;
    line_t data;
    logic [79:0] snoop;
    longint due;
  } delivery_t;

  // Mesh stop, the sockets behind it and DDR5
  class lf_mesh;
    lf_model model;
    lf_scoreboard sb;
    lf_random rng;
    longint cycle = 0;
    lf_socket sockets [8];

    request_t requests [$];
    bit req_offered = 0;
    request_t req_current;
    int req_gap_percent = 0;

    wb_message_t wb_pool [$];
    bit wb_offered = 0;
    wb_message_t wb_current;
    bit wb_random_order = 0;

    int rsp_ready_percent = 100;
    int vic_ready_percent = 100;
    int snp_ready_percent = 100;
    bit rsp_hold = 0;
    bit vic_hold = 0;
    bit snp_hold = 0;
    int answer_delay_min = 1;
    int answer_delay_max = 1;
    int wb_delay_min = 1;
    int wb_delay_max = 1;
    int fill_latency_min = 4;
    int fill_latency_max = 4;
    int clean_recall_data_percent = 50;
    int spurious_percent = 0;
    longint watch_key = -1;
    longint spurious_sent = 0;
    bit hold_answers = 0;

    // Each socket receives its responses and snoops in the order that the mesh stop accepted
    // them, after up to deliver_delay_max cycles
    delivery_t inbox [8][$];
    int deliver_delay_max = 0;

    longint requests_sent = 0;
    longint data_checked = 0;
    longint fills_sent = 0;
    longint answers_sent = 0;

    function new(lf_model model, lf_scoreboard sb, lf_random rng);
      this.model = model;
      this.sb = sb;
      this.rng = rng;
      for (int s = 0; s < 8; s++) begin
        sockets[s] = new(s, rng.next());
      end
    endfunction

    function addr_t address_of(longint key);
      logic [39:0] bits;
      bits = 40'(key);
      return {bits[39:24], bits[23:0], 6'(rng.next())};
    endfunction

    function longint key_of(addr_t address);
      return line_key(address[45:30], address[29:6]);
    endfunction

    // Compare what a socket receives with the line's current value
    function void check_golden(int socket, longint key, line_t data, string what);
      data_checked++;
      if (model.lost.exists(key)) begin
        return;
      end
      if (data != model.golden_read(key)) begin
        sb.fail($sformatf("socket %0d received stale data for line %010h in %s", socket, key, what));
      end
    endfunction

    // Queue a request from a socket, offered from cycle due on
    function void request(int socket, int op, longint key, longint due = 0);
      lf_socket s;
      request_t r;
      s = sockets[socket];
      if (s.is_busy(key)) begin
        sb.fail($sformatf("bench error: socket %0d already busy on line %010h", socket, key));
        return;
      end
      s.busy[key] = 1;
      s.outstanding++;
      if (key == watch_key) begin
        $display("watch %0d: socket %0d requests %s txn %06h in state %0d", cycle, socket, op_name(op), s.next_txn,
                 s.state_of(key));
      end
      r.socket = socket;
      r.op = op;
      r.addr = address_of(key);
      r.txn = s.next_txn;
      r.spare = 20'(rng.next());
      r.due = due;
      s.request_op[s.next_txn] = op;
      s.request_line[s.next_txn] = key;
      s.next_txn = s.next_txn + 24'd1;
      if (op == OP_WB) begin
        s.wb_open[key] = 1;
        s.wb_copy[key] = s.data[key];
        s.wb_mask[key] = s.modified.exists(key) ? s.modified[key] : '0;
      end else if (op == OP_RD_S || s.state_of(key) != LINE_S) begin
        s.drop(key);
      end
      requests.push_back(r);
    endfunction

    // Change some bytes of an owned line
    function void modify(int socket, longint key, mask_t mask);
      lf_socket s;
      line_t fresh;
      s = sockets[socket];
      if (s.state_of(key) != LINE_M || s.is_busy(key)) begin
        sb.fail($sformatf("bench error: socket %0d cannot modify line %010h", socket, key));
        return;
      end
      fresh = rng.line();
      s.data[key] = merge_line(s.data[key], fresh, mask);
      s.modified[key] = s.modified[key] | mask;
      model.golden[key] = s.data[key];
      if (key == watch_key) begin
        $display("watch %0d: socket %0d modifies the line", cycle, socket);
      end
    endfunction

    function void silent_drop(int socket, longint key);
      lf_socket s;
      s = sockets[socket];
      if (key == watch_key) begin
        $display("watch %0d: socket %0d drops the line", cycle, socket);
      end
      if (s.state_of(key) == LINE_M && s.modified[key] != 0) begin
        sb.fail($sformatf("bench error: socket %0d dropping modified line %010h", socket, key));
      end
      s.drop(key);
    endfunction

    function void on_request_accepted();
      req_offered = 0;
      requests_sent++;
    endfunction

    // Take a response at the mesh stop: read DDR5 for RSP_FILL and check the data
    function void on_response(int status, int socket, logic [23:0] txn, int entry, line_t data);
      lf_socket s;
      longint key;
      wb_message_t m;
      delivery_t d;
      s = sockets[socket];
      if (!s.request_op.exists(txn)) begin
        return;
      end
      key = s.request_line[txn];
      if (status == RSP_POISON) begin
        model.lost[key] = 1;
      end
      if (status == RSP_FILL) begin
        data = model.ddr_read(key);
        m.kind = WB_FILL;
        m.entry = entry;
        m.socket = int'(rng.below(8));
        m.mask = rng.next();
        m.data = data;
        m.due = cycle + rng.range(fill_latency_min, fill_latency_max);
        wb_pool.push_back(m);
        fills_sent++;
      end
      if (status == RSP_DATA || status == RSP_FILL) begin
        check_golden(socket, key, data, status_name(status));
        if (model.lost.exists(key)) begin
          model.lost.delete(key);
          model.golden[key] = data;
        end
      end
      d.is_snoop = 0;
      d.status = status;
      d.txn = txn;
      d.entry = entry;
      d.data = data;
      d.snoop = '0;
      post(socket, d);
    endfunction

    // Take a snoop at the mesh stop
    function void on_snoop(logic [79:0] snoop);
      delivery_t d;
      d.is_snoop = 1;
      d.status = 0;
      d.txn = '0;
      d.entry = int'(snoop[10:5]);
      d.data = '0;
      d.snoop = snoop;
      post(int'(snoop[4:2]), d);
    endfunction

    // Queue a delivery behind the earlier ones of its socket
    function void post(int socket, delivery_t d);
      int count;
      d.due = cycle + (deliver_delay_max > 0 ? rng.range(0, deliver_delay_max) : 0);
      count = inbox[socket].size();
      if (count > 0 && inbox[socket][count - 1].due > d.due) begin
        d.due = inbox[socket][count - 1].due;
      end
      inbox[socket].push_back(d);
      deliver();
    endfunction

    // Hand each socket what has arrived for it, oldest first
    function void deliver();
      delivery_t d;
      for (int k = 0; k < 8; k++) begin
        while (inbox[k].size() > 0 && inbox[k][0].due <= cycle) begin
          d = inbox[k].pop_front();
          if (d.is_snoop) begin
            receive_snoop(d.snoop);
          end else begin
            receive_response(k, d.status, d.txn, d.entry, d.data);
          end
        end
      end
    endfunction

    function void receive_response(int socket, int status, logic [23:0] txn, int entry, line_t data);
      lf_socket s;
      longint key;
      int op;
      wb_message_t m;
      s = sockets[socket];
      if (!s.request_op.exists(txn)) begin
        return;
      end
      op = s.request_op[txn];
      key = s.request_line[txn];
      if (key == watch_key) begin
        $display("watch %0d: socket %0d gets %s for txn %06h", cycle, socket, status_name(status), txn);
      end
      if (status == RSP_WB_GO) begin
        m.kind = WB_DATA;
        m.entry = entry;
        m.socket = socket;
        m.mask = s.wb_mask[key];
        m.data = s.wb_copy[key];
        m.key = key;
        m.due = cycle + rng.range(wb_delay_min, wb_delay_max);
        wb_pool.push_back(m);
        s.request_op.delete(txn);
        return;
      end
      s.request_op.delete(txn);
      s.request_line.delete(txn);
      s.busy[key] = 0;
      s.outstanding--;
      if (status == RSP_POISON) begin
        s.drop(key);
        return;
      end
      if (status == RSP_DATA || status == RSP_FILL) begin
        s.state[key] = op == OP_RD_S ? LINE_S : LINE_M;
        s.data[key] = data;
        s.modified[key] = '0;
      end
    endfunction

    // Answer a snoop from the socket's present state
    function void receive_snoop(logic [79:0] snoop);
      lf_socket s;
      wb_message_t m;
      longint key;
      int kind;
      int line_state;
      kind = int'(snoop[1:0]);
      s = sockets[int'(snoop[4:2])];
      key = key_of(snoop[56:11]);
      line_state = s.state_of(key);
      m.kind = WB_ACK;
      m.entry = int'(snoop[10:5]);
      m.socket = s.id;
      m.mask = rng.next();
      m.data = rng.line();
      m.due = cycle + rng.range(answer_delay_min, answer_delay_max);
      if (kind == SNP_INV && line_state == LINE_M) begin
        sb.fail($sformatf("SNP_INV to socket %0d, which owns line %010h", s.id, key));
      end
      if (kind == SNP_RECALL && line_state == LINE_S) begin
        sb.fail($sformatf("SNP_RECALL to socket %0d, which only shares line %010h", s.id, key));
      end
      if (kind == SNP_RECALL) begin
        if (s.wb_open.exists(key) && s.wb_open[key]) begin
          m.kind = WB_RECALL;
          m.data = s.wb_copy[key];
        end else if (line_state == LINE_M && (s.modified[key] != 0 || rng.chance(clean_recall_data_percent))) begin
          m.kind = WB_RECALL;
          m.data = s.data[key];
        end
      end
      if (key == watch_key) begin
        $display("watch %0d: socket %0d in state %0d answers snoop %0d with kind %0d", cycle, s.id, line_state, kind, m.kind);
      end
      s.drop(key);
      m.spurious = 0;
      wb_pool.push_back(m);
      add_spurious(m.entry);
    endfunction

    // Send an answer from a socket that was not snooped, which the block must drop. It goes
    // ahead of every real answer, so the entry is still waiting when it arrives.
    function void add_spurious(int entry);
      wb_message_t m;
      lf_txn t;
      int socket;
      t = sb.by_entry[entry];
      if (t == null || !rng.chance(spurious_percent) || t.snoop_targets == 8'hFF) begin
        return;
      end
      socket = rng.below(8);
      while (t.snoop_targets[socket]) begin
        socket = (socket + 1) % 8;
      end
      m.kind = rng.chance(50) ? WB_ACK : WB_RECALL;
      m.entry = entry;
      m.socket = socket;
      m.mask = rng.next();
      m.data = rng.line();
      m.due = cycle;
      m.key = 0;
      m.spurious = 1;
      wb_pool.push_back(m);
    endfunction

    function void on_victim(addr_t address, line_t data);
      if (key_of(address) == watch_key) begin
        $display("watch %0d: victim written to DDR5", cycle);
      end
      model.ddr_write(key_of(address), data);
    endfunction

    function void on_wb_accepted();
      wb_offered = 0;
      if (wb_current.spurious) begin
        spurious_sent++;
      end else if (wb_current.kind == WB_DATA) begin
        sockets[wb_current.socket].wb_open[wb_current.key] = 0;
        sockets[wb_current.socket].drop(wb_current.key);
      end
      if (wb_current.kind == WB_ACK || wb_current.kind == WB_RECALL) begin
        answers_sent++;
      end
    endfunction

    // Free the line for new requests once its writeback has released its entry
    function void wb_finished(lf_txn t);
      lf_socket s;
      longint key;
      s = sockets[t.socket];
      key = line_key(t.tag, t.set);
      if (s.wb_open.exists(key) && s.wb_open[key]) begin
        sb.fail($sformatf("writeback of %s finished before its WB_DATA was sent", t.name()));
      end
      s.busy[key] = 0;
      s.outstanding--;
      s.request_line.delete(t.txn);
    endfunction

    // Let held requests go
    function void release_requests();
      for (int i = 0; i < requests.size(); i++) begin
        requests[i].due = 0;
      end
    endfunction

    function bit idle();
      foreach (requests[i]) begin
        if (requests[i].due != HELD) begin
          return 0;
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (inbox[k].size() > 0) begin
          return 0;
        end
      end
      return !req_offered && wb_pool.size() == 0 && !wb_offered;
    endfunction

    // Pick the inputs of the next cycle
    function void drive(ref dut_in_t next);
      int pick;
      deliver();
      if (!req_offered && requests.size() > 0 && !rng.chance(req_gap_percent)) begin
        pick = -1;
        for (int i = 0; i < requests.size(); i++) begin
          if (pick < 0 && requests[i].due <= cycle + 1) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          req_current = requests[pick];
          requests.delete(pick);
          req_offered = 1;
        end
      end
      next.req_valid = req_offered;
      if (req_offered) begin
        next.req_data = {req_current.spare, req_current.txn, 3'(req_current.socket),
                         3'(req_current.op), req_current.addr};
      end else begin
        next.req_data = {32'(rng.next()), rng.next()};
      end
      if (!wb_offered && wb_pool.size() > 0) begin
        pick = -1;
        for (int i = 0; i < wb_pool.size(); i++) begin
          if (pick < 0 && wb_pool[i].spurious && wb_pool[i].due <= cycle + 1 && !hold_answers) begin
            pick = i;
          end
        end
        for (int i = 0; i < wb_pool.size() && pick < 0; i++) begin
          if (wb_pool[i].due <= cycle + 1 && (pick < 0 || (wb_random_order && rng.chance(40)))) begin
            if (!(hold_answers && (wb_pool[i].kind == WB_ACK || wb_pool[i].kind == WB_RECALL))) begin
              pick = i;
            end
          end
        end
        if (pick >= 0) begin
          wb_current = wb_pool[pick];
          wb_pool.delete(pick);
          wb_offered = 1;
        end
      end
      next.wb_valid = wb_offered;
      if (wb_offered) begin
        next.wb_kind = 2'(wb_current.kind);
        next.wb_entry = 6'(wb_current.entry);
        next.wb_socket = 3'(wb_current.socket);
        next.wb_mask = wb_current.mask;
        next.wb_data = wb_current.data;
      end else begin
        next.wb_kind = 2'(rng.next());
        next.wb_entry = 6'(rng.next());
        next.wb_socket = 3'(rng.next());
        next.wb_mask = rng.next();
        next.wb_data = rng.line();
      end
      next.rsp_ready = !rsp_hold && rng.chance(rsp_ready_percent);
      next.vic_ready = !vic_hold && rng.chance(vic_ready_percent);
      next.snp_ready = !snp_hold && rng.chance(snp_ready_percent);
    endfunction

    function void reset_link();
      for (int k = 0; k < 8; k++) begin
        inbox[k].delete();
      end
      requests.delete();
      req_offered = 0;
      wb_pool.delete();
      wb_offered = 0;
    endfunction
  endclass

  function void lf_scoreboard::wb_finished(lf_txn t);
    if (mesh != null) begin
      mesh.wb_finished(t);
    end
  endfunction

endpackage
