// Register ring unit testbench

`timescale 1ps / 100fs

module lf_ring_tb;

  // Bounds in clk_ring cycles, measured with the access time included
  localparam int CLOSE_CYCLES = 10;
  localparam int LAG_CYCLES = 10;
  localparam int READY_CYCLES = 20;

  // header fields
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] DONE = 2'b01;
  localparam logic [1:0] REFUSED = 2'b10;

  // register addresses
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CHANNEL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] UE_SET_LO = 7'h03;
  localparam logic [6:0] UE_SET_HI = 7'h04;
  localparam logic [6:0] CE_COUNT = 7'h05;
  localparam logic [6:0] SCRUB_SET_LO = 7'h06;
  localparam logic [6:0] SCRUB_SET_HI = 7'h07;
  localparam logic [6:0] COMMAND = 7'h08;

  // clocks
  int ring_half_ps;
  logic clk_mem = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    if (!$value$plusargs("ring_half_ps=%d", ring_half_ps)) begin
      ring_half_ps = 5003;
    end
  end

  always #625 clk_mem = !clk_mem;

  // Run clk_ring a little slow, so that its phase slides through every clk_mem offset
  initial begin
    #1;
    forever begin
      #(ring_half_ps) clk_ring = !clk_ring;
    end
  end

  // resets, synchronized as at the top level
  logic rst_ring_raw_n = 1'b0;
  logic rst_mem_raw_n = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_ring_n;
  logic rst_mem_n;
  logic rst_ring_sync_n;
  logic rst_mem_sync_n;

  lf_reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_n_in(rst_ring_raw_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_ring_n),
    .rst_n_sync_out(rst_ring_sync_n)
  );

  lf_reset_sync u_mem_reset (
    .clk(clk_mem),
    .rst_n_in(rst_mem_raw_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_mem_n),
    .rst_n_sync_out(rst_mem_sync_n)
  );

  // device under test
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [5:0]  mem_channel;
  logic        mem_scrub_valid;
  logic [23:0] mem_scrub_set;
  logic        mem_scrub_taken = 1'b0;
  logic        mem_scrub_done = 1'b0;
  logic        mem_ue_valid = 1'b0;
  logic [23:0] mem_ue_set = '0;
  logic        mem_ce_valid = 1'b0;

  lf_ring u_ring (
    .clk_ring(clk_ring),
    .clk_mem(clk_mem),
    .rst_ring_n(rst_ring_sync_n),
    .rst_ring_async_n(rst_ring_n),
    .rst_mem_n(rst_mem_sync_n),
    .rst_ring_raw_n(rst_ring_raw_n),
    .rst_mem_raw_n(rst_mem_raw_n),
    .scan_mode(scan_mode),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .mem_channel(mem_channel),
    .mem_scrub_valid(mem_scrub_valid),
    .mem_scrub_set(mem_scrub_set),
    .mem_scrub_taken(mem_scrub_taken),
    .mem_scrub_done(mem_scrub_done),
    .mem_ue_valid(mem_ue_valid),
    .mem_ue_set(mem_ue_set),
    .mem_ce_valid(mem_ce_valid)
  );

  // Count checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0t: %s", $realtime, what);
      end
    end
  endtask

  // ring words and their expected outputs
  typedef struct {
    logic        valid;
    logic [15:0] data;
    logic [15:0] expected;
    logic [15:0] mask;
    int          id;
    bit          last;
    bit          is_data;
  } word_t;

  typedef enum {SOURCE_NORMAL, SOURCE_URGENT, SOURCE_UPSTREAM} source_t;

  word_t   normal_queue[$];
  word_t   urgent_queue[$];
  word_t   upstream_queue[$];
  word_t   sent[4];
  bit      reset_seen[4];
  int      edge_index = 0;
  int      next_id = 1;
  source_t group_source = SOURCE_NORMAL;
  bit      in_group = 1'b0;
  bit      last_forward = 1'b0;
  int      unframed_drops = 0;
  logic [15:0] result_data[int];
  bit      result_dropped[int];
  bit      result_unframed[int];
  int      sent_edge[int];

  function automatic word_t make_word(input logic valid, input logic [15:0] data, input logic [15:0] expected, input logic [15:0] mask, input bit last);
    word_t word;
    word.valid = valid;
    word.data = data;
    word.expected = expected;
    word.mask = mask;
    word.id = 0;
    word.last = last;
    word.is_data = 1'b0;
    return word;
  endfunction

  // Compare each output word with the word sent two cycles before
  task automatic monitor(input int k);
    word_t word;
    bit live;
    bit forward;
    word = sent[(k + 2) % 4];
    live = reset_seen[(k + 2) % 4] && reset_seen[(k + 3) % 4] && reset_seen[k % 4];

    // Predict the output from the framing sent, so a data word leaves only behind its own header
    forward = live && word.valid && (!word.is_data || last_forward);
    last_forward = forward;
    if (!live) begin
      check(!ring_out_valid, "no word leaves in or just after reset");
    end else begin
      check(ring_out_valid == forward, $sformatf("output valid %0b two cycles after input valid %0b, sent as %0s", ring_out_valid, word.valid, word.is_data ? "data" : "header"));
    end
    if (forward && ((ring_out_data ^ word.expected) & word.mask) != 16'h0) begin
      check(1'b0, $sformatf("word %h left as %h, expected %h", word.data, ring_out_data, word.expected));
    end

    // Count data words that arrive after a reset behind a header that came during it
    if (live && word.valid && !forward) begin
      unframed_drops++;
    end

    // Record the result by word
    if (word.id != 0 && word.valid) begin
      if (forward) begin
        result_data[word.id] = ring_out_data;
      end else begin
        result_dropped[word.id] = 1'b1;
      end
      if (live && !forward) begin
        result_unframed[word.id] = 1'b1;
      end
    end
  endtask

  // Forward framed traffic from upstream while the node is in reset
  bit upstream_on = 1'b1;

  task automatic push_upstream();
    case ($urandom_range(0, 3))
      0, 1: begin
        upstream_queue.push_back(make_word(1'b1, 16'($urandom), '0, '0, 1'b0));
        upstream_queue.push_back(make_word(1'b1, 16'($urandom), '0, '0, 1'b1));
      end
      2: begin
        upstream_queue.push_back(make_word(1'b1, 16'($urandom), '0, '0, 1'b0));
        upstream_queue.push_back(make_word(1'b0, '0, '0, '0, 1'b1));
      end
      default: begin
        upstream_queue.push_back(make_word(1'b0, '0, '0, '0, 1'b1));
      end
    endcase
  endtask

  // Drive one word a cycle, finishing a group before starting another
  initial begin
    for (int i = 0; i < 4; i++) begin
      sent[i] = make_word(1'b0, '0, '0, '0, 1'b1);
      reset_seen[i] = 1'b0;
    end
    forever begin
      word_t word;
      word_t previous;
      @(negedge clk_ring);
      edge_index++;
      reset_seen[edge_index % 4] = rst_ring_n;
      if (edge_index > 2) begin
        monitor(edge_index);
      end
      #1;

      // Hold the queued accesses during reset and send upstream traffic instead
      if (!rst_ring_n && !in_group && upstream_queue.size() == 0 && upstream_on) begin
        push_upstream();
      end

      // Finish a group that either edge of a reset cuts, as the upstream node does
      word = make_word(1'b0, '0, '0, '0, 1'b1);
      if (in_group) begin
        case (group_source)
          SOURCE_URGENT: word = urgent_queue.pop_front();
          SOURCE_UPSTREAM: word = upstream_queue.pop_front();
          default: word = normal_queue.pop_front();
        endcase
      end else if (!rst_ring_n) begin
        if (upstream_queue.size() > 0) begin
          word = upstream_queue.pop_front();
          group_source = SOURCE_UPSTREAM;
        end
      end else if (urgent_queue.size() > 0) begin
        word = urgent_queue.pop_front();
        group_source = SOURCE_URGENT;
      end else if (normal_queue.size() > 0) begin
        word = normal_queue.pop_front();
        group_source = SOURCE_NORMAL;
      end
      in_group = !word.last;
      if (word.id != 0) begin
        sent_edge[word.id] = edge_index;
      end

      // Frame the word: it is a data word when the word before it was a header
      previous = sent[(edge_index + 3) % 4];
      word.is_data = word.valid && previous.valid && !previous.is_data;
      ring_in_valid = word.valid;
      ring_in_data = word.valid ? word.data : 16'($urandom);
      sent[edge_index % 4] = word;
    end
  end

  // Send traffic for other nodes
  bit background_on = 1'b0;

  function automatic logic [15:0] random_data();
    logic [15:0] value;
    value = 16'($urandom);
    value[13:12] = 2'b11;
    return value;
  endfunction

  task automatic push_background();
    logic [15:0] header;
    logic [15:0] data;
    int kind;
    kind = $urandom_range(0, 4);
    header = 16'($urandom);
    data = random_data();
    case (kind)
      0: begin
        header[15:14] = $urandom_range(0, 1) ? OP_READ : OP_WRITE;
        header[13:12] = 2'b00;
        header[11:7] = 5'($urandom_range(1, 31));
        normal_queue.push_back(make_word(1'b1, header, {header[15:12], header[11:7] - 5'd1, header[6:0]}, 16'hFFFF, 1'b0));
        normal_queue.push_back(make_word(1'b1, data, data, 16'hFFFF, 1'b1));
      end
      1: begin
        header[15:14] = $urandom_range(0, 1) ? 2'b00 : 2'b11;
        normal_queue.push_back(make_word(1'b1, header, header, 16'hFFFF, 1'b0));
        normal_queue.push_back(make_word(1'b1, data, data, 16'hFFFF, 1'b1));
      end
      2: begin
        header[15:14] = $urandom_range(0, 1) ? OP_READ : OP_WRITE;
        header[13:12] = 2'($urandom_range(1, 3));
        normal_queue.push_back(make_word(1'b1, header, header, 16'hFFFF, 1'b0));
        normal_queue.push_back(make_word(1'b1, data, data, 16'hFFFF, 1'b1));
      end
      3: begin
        header[15:14] = $urandom_range(0, 1) ? OP_READ : OP_WRITE;
        header[13:12] = 2'b00;
        header[11:7] = 5'd0;
        normal_queue.push_back(make_word(1'b1, header, header, 16'hFFFF, 1'b0));
        normal_queue.push_back(make_word(1'b0, '0, '0, '0, 1'b1));
      end
      default: begin
        normal_queue.push_back(make_word(1'b0, '0, '0, '0, 1'b1));
      end
    endcase
  endtask

  initial begin
    forever begin
      @(negedge clk_ring);
      if (background_on && normal_queue.size() < 2) begin
        push_background();
      end
    end
  end

  // Access the node
  task automatic send_access(input logic [1:0] op, input logic [6:0] address, input logic [15:0] data, input bit urgent, output int id);
    word_t header_word;
    word_t data_word;
    header_word = make_word(1'b1, {op, 2'b00, 5'd0, address}, '0, '0, 1'b0);
    data_word = make_word(1'b1, data, '0, '0, 1'b1);
    header_word.id = next_id;
    data_word.id = next_id + 1;
    id = next_id;
    next_id += 2;
    if (urgent) begin
      urgent_queue.push_back(header_word);
      urgent_queue.push_back(data_word);
    end else begin
      normal_queue.push_back(header_word);
      normal_queue.push_back(data_word);
    end
  endtask

  task automatic collect(input int id, output logic [15:0] header_out, output logic [15:0] data_out, output bit lost);
    int waited;
    waited = 0;
    while (!(result_data.exists(id + 1) || result_dropped.exists(id + 1) || result_dropped.exists(id)) && waited < 200) begin
      @(negedge clk_ring);
      #2;
      waited++;
    end
    lost = !(result_data.exists(id) && result_data.exists(id + 1));
    header_out = lost ? '0 : result_data[id];
    data_out = lost ? '0 : result_data[id + 1];
  endtask

  task automatic access(input logic [1:0] op, input logic [6:0] address, input logic [15:0] data, input bit urgent, output logic [15:0] header_out, output logic [15:0] data_out, output bit lost);
    int id;
    send_access(op, address, data, urgent, id);
    collect(id, header_out, data_out, lost);
  endtask

  // Check the header that came back and return its state
  task automatic transact(input logic [1:0] op, input logic [6:0] address, input logic [15:0] data, output logic [1:0] state, output logic [15:0] value);
    logic [15:0] header_out;
    bit lost;
    access(op, address, data, 1'b0, header_out, value, lost);
    check(!lost, $sformatf("access to %h came back", address));
    check(header_out[15:14] == op && header_out[11:0] == {5'd0, address}, $sformatf("header %h keeps its op, hops and address", header_out));
    check(header_out[13:12] == DONE || header_out[13:12] == REFUSED, $sformatf("header %h is done or refused", header_out));
    state = header_out[13:12];
  endtask

  task automatic read_expect(input logic [6:0] address, input logic [1:0] expected_state, input logic [15:0] expected_value, input string what);
    logic [1:0] state;
    logic [15:0] value;
    transact(OP_READ, address, 16'h3A5C, state, value);
    check(state == expected_state, $sformatf("%s: read of %h has state %b, expected %b", what, address, state, expected_state));
    if (expected_state == DONE) begin
      check(value == expected_value, $sformatf("%s: read of %h gave %h, expected %h", what, address, value, expected_value));
    end else begin
      check(value == 16'h3A5C, $sformatf("%s: refused read of %h passed its data word unchanged", what, address));
    end
  endtask

  task automatic read_value(input logic [6:0] address, output logic [1:0] state, output logic [15:0] value);
    transact(OP_READ, address, 16'h0000, state, value);
  endtask

  task automatic write_expect(input logic [6:0] address, input logic [15:0] data, input logic [1:0] expected_state, input string what);
    logic [1:0] state;
    logic [15:0] value;
    transact(OP_WRITE, address, data, state, value);
    check(state == expected_state, $sformatf("%s: write of %h to %h has state %b, expected %b", what, data, address, state, expected_state));
    check(value == data, $sformatf("%s: write data word passed unchanged", what));
  endtask

  task automatic write_state(input logic [6:0] address, input logic [15:0] data, output logic [1:0] state);
    logic [15:0] value;
    transact(OP_WRITE, address, data, state, value);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // Model the core
  bit          core_hold = 1'b0;
  int          core_wait = 0;
  int          core_state = 0;
  int          scrubs_taken = 0;
  logic [23:0] scrub_expected_set = '0;

  always @(negedge clk_mem) begin
    mem_scrub_taken <= 1'b0;
    mem_scrub_done <= 1'b0;
    if (!rst_mem_n) begin
      core_state <= 0;
    end else if (core_state == 0 && mem_scrub_valid && !core_hold) begin
      core_wait <= $urandom_range(0, 4);
      core_state <= 1;
    end else if (core_state == 1 && core_wait > 0) begin
      core_wait <= core_wait - 1;
    end else if (core_state == 1) begin
      mem_scrub_taken <= 1'b1;
      core_wait <= $urandom_range(1, 12);
      core_state <= 2;
    end else if (core_state == 2 && core_wait > 0) begin
      core_wait <= core_wait - 1;
    end else if (core_state == 2) begin
      mem_scrub_done <= 1'b1;
      core_state <= 0;
    end
  end

  // Model the clk_mem status
  bit          model_ue = 1'b0;
  bit          model_ue_more = 1'b0;
  bit          model_ce = 1'b0;
  logic [23:0] model_ue_set = '0;
  logic [15:0] model_ce_count = '0;
  bit          model_scrub_busy = 1'b0;
  logic [23:0] last_scrub_set = '0;
  logic        last_scrub_valid = 1'b0;

  always @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      model_ue = 1'b0;
      model_ue_more = 1'b0;
      model_ce = 1'b0;
      model_ue_set = '0;
      model_ce_count = '0;
      model_scrub_busy = 1'b0;
    end else begin
      if (mem_ue_valid && model_ue && mem_ue_set != model_ue_set) begin
        model_ue_more = 1'b1;
      end
      if (mem_ue_valid && !model_ue) begin
        model_ue = 1'b1;
        model_ue_set = mem_ue_set;
      end
      if (mem_ce_valid) begin
        model_ce = 1'b1;
        model_ce_count = model_ce_count == 16'hFFFF ? model_ce_count : model_ce_count + 16'd1;
      end
      if (mem_scrub_taken && mem_scrub_valid) begin
        scrubs_taken++;
        check(mem_scrub_set == scrub_expected_set, $sformatf("scrub taken for set %h, expected %h", mem_scrub_set, scrub_expected_set));
      end
      if (mem_scrub_done) begin
        model_scrub_busy = 1'b0;
      end
      if (last_scrub_valid && mem_scrub_valid) begin
        check(mem_scrub_set == last_scrub_set, "scrub set held while the request is valid");
      end
    end
    last_scrub_valid = mem_scrub_valid;
    last_scrub_set = mem_scrub_set;
  end

  // Check that the resets and take enables that the logic reads change only on
  // a rising edge of their own clock, so that a reset never lands inside a take
  realtime mem_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  always @(posedge clk_mem) begin
    mem_edge_time = $realtime;
  end

  always @(posedge clk_ring) begin
    ring_edge_time = $realtime;
  end

  task automatic check_on_edge(input bit mem_side, input string what);
    if ($realtime > 0.0 && mem_side) begin
      check($realtime == mem_edge_time, $sformatf("%s changed between clk_mem edges", what));
    end
    if ($realtime > 0.0 && !mem_side) begin
      check($realtime == ring_edge_time, $sformatf("%s changed between clk_ring edges", what));
    end
  endtask

  always @(u_ring.u_status.rst_mem_n) check_on_edge(1'b1, "clk_mem status reset");
  always @(u_ring.u_status.crossing_rst_n) check_on_edge(1'b1, "clk_mem crossing reset");
  always @(u_ring.u_status.command_take) check_on_edge(1'b1, "command take");
  always @(u_ring.u_status.status_idle) check_on_edge(1'b1, "status send");
  always @(u_ring.u_node.rst_ring_n) check_on_edge(1'b0, "ring node reset");
  always @(u_ring.u_node.crossing_rst_n) check_on_edge(1'b0, "clk_ring crossing reset");
  always @(u_ring.u_node.command_open) check_on_edge(1'b0, "command send");
  always @(u_ring.u_node.status_change) check_on_edge(1'b0, "status take");

  // Allow only channel values that software has written, or 0 after a reset
  bit allowed_channel[logic [5:0]];
  logic [5:0] last_mem_channel = '0;

  always @(posedge clk_mem) begin
    if (mem_channel != last_mem_channel) begin
      check(allowed_channel.exists(mem_channel), $sformatf("mem_channel took %h, which was never written", mem_channel));
    end
    last_mem_channel = mem_channel;
  end

  task automatic mem_event(input bit ue, input logic [23:0] set, input bit ce);
    @(negedge clk_mem);
    mem_ue_valid = ue;
    mem_ue_set = set;
    mem_ce_valid = ce;
    @(negedge clk_mem);
    mem_ue_valid = 1'b0;
    mem_ce_valid = 1'b0;
  endtask

  // Model the clk_ring registers
  logic [5:0]  model_channel = '0;
  logic [23:0] model_scrub_set = '0;
  bit          model_refused = 1'b0;

  function automatic logic [15:0] status_word();
    return {10'd0, 1'b0, model_refused, model_scrub_busy, model_ce, model_ue_more, model_ue};
  endfunction

  // Wait until the clk_mem status is back and the automatic transfer has closed
  task automatic settle(input string what);
    logic [1:0] state;
    logic [15:0] value;
    int tries;
    tries = 0;
    value = 16'h0020;
    while (value[5] && tries < 50) begin
      read_value(STATUS, state, value);
      tries++;
    end
    check(!value[5], $sformatf("%s: MEM_RESET cleared", what));
    ring_cycles(CLOSE_CYCLES + LAG_CYCLES);
  endtask

  task automatic check_registers(input string what);
    read_expect(ID, DONE, 16'h4C46, what);
    read_expect(CHANNEL, DONE, {10'd0, model_channel}, what);
    read_expect(STATUS, DONE, status_word(), what);
    read_expect(UE_SET_LO, DONE, model_ue_set[15:0], what);
    read_expect(UE_SET_HI, DONE, {8'd0, model_ue_set[23:16]}, what);
    read_expect(CE_COUNT, DONE, model_ce_count, what);
    read_expect(SCRUB_SET_LO, DONE, model_scrub_set[15:0], what);
    read_expect(SCRUB_SET_HI, DONE, {8'd0, model_scrub_set[23:16]}, what);
    read_expect(COMMAND, DONE, 16'h0000, what);
    check(mem_channel == model_channel, $sformatf("%s: mem_channel %h, expected %h", what, mem_channel, model_channel));
  endtask

  // Write CHANNEL and expect it accepted
  task automatic set_channel(input logic [5:0] value, input string what);
    allowed_channel[value] = 1'b1;
    write_expect(CHANNEL, {10'h3FF, value}, DONE, what);
    model_channel = value;
  endtask

  task automatic clear_refused();
    write_expect(COMMAND, 16'h0004, DONE, "clear refused");
    model_refused = 1'b0;
  endtask

  task automatic clear_status();
    write_expect(COMMAND, 16'h0002, DONE, "clear");
    model_ue = 1'b0;
    model_ue_more = 1'b0;
    model_ce = 1'b0;
    model_ce_count = '0;
  endtask

  task automatic set_scrub_set(input logic [23:0] value);
    write_expect(SCRUB_SET_LO, value[15:0], DONE, "scrub set low");
    write_expect(SCRUB_SET_HI, {8'hA5, value[23:16]}, DONE, "scrub set high");
    model_scrub_set = value;
  endtask

  task automatic scrub(input string what);
    scrub_expected_set = model_scrub_set;
    write_expect(COMMAND, 16'h0001, DONE, what);
    model_scrub_busy = 1'b1;
  endtask

  // Retry a write until it is accepted and return the cycles it took
  task automatic write_until_done(input logic [6:0] address, input logic [15:0] data, output int cycles);
    logic [1:0] state;
    int start;
    int tries;
    start = edge_index;
    state = REFUSED;
    tries = 0;
    while (state != DONE && tries < 100) begin
      write_state(address, data, state);
      if (state == REFUSED) begin
        model_refused = 1'b1;
      end
      tries++;
    end
    check(state == DONE, "write accepted at last");
    cycles = edge_index - start;
  endtask

  // directed tests
  task automatic test_basic();
    logic [15:0] header_out;
    logic [15:0] data_out;
    bit lost;
    int ids[8];
    logic [15:0] headers[8];
    logic [15:0] values[8];

    $display("ring: registers after power-on reset");
    check_registers("power-on");

    $display("ring: channel, scrub set and unused addresses");
    set_channel(6'h2A, "channel");
    ring_cycles(CLOSE_CYCLES);
    check(mem_channel == 6'h2A, "mem_channel follows CHANNEL");
    set_scrub_set(24'h9A_BCDE);
    write_expect(ID, 16'h1234, DONE, "write to ID");
    write_expect(7'h09, 16'hFFFF, DONE, "write to unused address");
    write_expect(7'h7F, 16'hFFFF, DONE, "write to unused address");
    read_expect(7'h09, DONE, 16'h0000, "unused address");
    read_expect(7'h40, DONE, 16'h0000, "unused address");
    read_expect(7'h7F, DONE, 16'h0000, "unused address");
    write_expect(COMMAND, 16'hFFF8, DONE, "command without action bits");
    ring_cycles(CLOSE_CYCLES);
    check_registers("after writes");

    $display("ring: refusal while a transfer is open");
    allowed_channel[6'h15] = 1'b1;
    allowed_channel[6'h33] = 1'b1;
    send_access(OP_WRITE, CHANNEL, 16'h0015, 1'b0, ids[0]);
    send_access(OP_WRITE, CHANNEL, 16'h0033, 1'b0, ids[1]);
    send_access(OP_WRITE, COMMAND, 16'h0002, 1'b0, ids[2]);
    send_access(OP_WRITE, COMMAND, 16'h0001, 1'b0, ids[3]);
    send_access(OP_WRITE, SCRUB_SET_LO, 16'hBCDE, 1'b0, ids[4]);
    send_access(OP_READ, STATUS, 16'h0000, 1'b0, ids[5]);
    send_access(OP_WRITE, COMMAND, 16'h0004, 1'b0, ids[6]);
    send_access(OP_READ, STATUS, 16'h0000, 1'b0, ids[7]);
    for (int i = 0; i < 8; i++) begin
      collect(ids[i], headers[i], values[i], lost);
      check(!lost, "back-to-back access came back");
    end
    check(headers[0][13:12] == DONE, "first channel write done");
    check(headers[1][13:12] == REFUSED, "second channel write refused");
    check(headers[2][13:12] == REFUSED, "clear while open refused");
    check(headers[3][13:12] == REFUSED, "scrub while open refused");
    check(headers[4][13:12] == DONE, "scrub set while open done");
    check(headers[5][13:12] == DONE && values[5] == (status_word() | 16'h0010), $sformatf("status while open reads %h with REFUSED", values[5]));
    check(headers[6][13:12] == DONE, "clear refused while open done");
    check(headers[7][13:12] == DONE && values[7] == status_word(), $sformatf("status after clear refused reads %h", values[7]));
    model_channel = 6'h15;
    model_scrub_set[15:0] = 16'hBCDE;
    read_expect(CHANNEL, DONE, 16'h0015, "channel after refusal");
    ring_cycles(CLOSE_CYCLES);
    check_registers("after refusal");

    $display("ring: scrub command");
    core_hold = 1'b1;
    set_scrub_set(24'h12_3456);
    scrub("scrub");
    read_expect(STATUS, DONE, status_word(), "scrub busy at once");
    ring_cycles(CLOSE_CYCLES + LAG_CYCLES);
    check(mem_scrub_valid && mem_scrub_set == 24'h12_3456, "scrub request raised with its set");
    write_expect(COMMAND, 16'h0001, REFUSED, "second scrub while busy");
    model_refused = 1'b1;
    set_channel(6'h07, "channel while scrub busy");
    set_scrub_set(24'hFE_DCBA);
    ring_cycles(CLOSE_CYCLES);
    check(mem_scrub_set == 24'h12_3456, "scrub set held while valid");
    core_hold = 1'b0;
    ring_cycles(CLOSE_CYCLES + LAG_CYCLES);
    check(!mem_scrub_valid && scrubs_taken == 1, "scrub taken once");
    clear_refused();
    check_registers("after scrub");
    scrub("second scrub");
    ring_cycles(CLOSE_CYCLES + LAG_CYCLES);
    check(scrubs_taken == 2, "second scrub taken");
    check_registers("after second scrub");

    $display("ring: error status");
    mem_event(1'b0, '0, 1'b1);
    mem_event(1'b0, '0, 1'b1);
    mem_event(1'b1, 24'hA1_B2C3, 1'b1);
    ring_cycles(LAG_CYCLES);
    check_registers("first UE");
    mem_event(1'b1, 24'hA1_B2C3, 1'b0);
    ring_cycles(LAG_CYCLES);
    check_registers("repeated UE at the same set");
    mem_event(1'b1, 24'h00_0001, 1'b0);
    ring_cycles(LAG_CYCLES);
    check(model_ue_more, "model sets UE_MORE");
    check_registers("UE at another set");
    clear_status();
    ring_cycles(CLOSE_CYCLES + LAG_CYCLES);
    check_registers("after clear");
    mem_event(1'b1, 24'h5A_5A5A, 1'b0);
    ring_cycles(LAG_CYCLES);
    check_registers("UE after clear");

    $display("ring: CE_COUNT saturation");
    @(negedge clk_mem);
    mem_ce_valid = 1'b1;
    repeat (65540) @(negedge clk_mem);
    mem_ce_valid = 1'b0;
    ring_cycles(LAG_CYCLES);
    check(model_ce_count == 16'hFFFF, "model saturates");
    check_registers("saturated CE_COUNT");
    clear_status();
    ring_cycles(CLOSE_CYCLES + LAG_CYCLES);
    check_registers("after second clear");

    $display("ring: framing and pass-through");
    normal_queue.push_back(make_word(1'b1, 16'h4381, 16'h4301, 16'hFFFF, 1'b0));
    normal_queue.push_back(make_word(1'b1, 16'h8001, 16'h8001, 16'hFFFF, 1'b1));
    normal_queue.push_back(make_word(1'b1, 16'h8001, 16'h8001, 16'hFFFF, 1'b0));
    normal_queue.push_back(make_word(1'b0, '0, '0, '0, 1'b1));
    normal_queue.push_back(make_word(1'b1, 16'h0001, 16'h0001, 16'hFFFF, 1'b0));
    normal_queue.push_back(make_word(1'b1, 16'h8001, 16'h8001, 16'hFFFF, 1'b1));
    normal_queue.push_back(make_word(1'b1, 16'hC001, 16'hC001, 16'hFFFF, 1'b0));
    normal_queue.push_back(make_word(1'b1, 16'h8001, 16'h8001, 16'hFFFF, 1'b1));
    normal_queue.push_back(make_word(1'b1, 16'h9001, 16'h9001, 16'hFFFF, 1'b0));
    normal_queue.push_back(make_word(1'b1, 16'h8001, 16'h8001, 16'hFFFF, 1'b1));
    normal_queue.push_back(make_word(1'b1, 16'hB001, 16'hB001, 16'hFFFF, 1'b0));
    normal_queue.push_back(make_word(1'b1, 16'h0030, 16'h0030, 16'hFFFF, 1'b1));
    normal_queue.push_back(make_word(1'b1, 16'h4000, 16'h5000, 16'hFFFF, 1'b0));
    normal_queue.push_back(make_word(1'b1, 16'h0000, 16'h4C46, 16'hFFFF, 1'b0));
    normal_queue.push_back(make_word(1'b1, 16'h4000, 16'h4000, 16'hFFFF, 1'b1));
    ring_cycles(24);
    read_expect(CHANNEL, DONE, {10'd0, model_channel}, "no write from a data word or a lone header");

    $display("ring: header and data of a read");
    access(OP_READ, ID, 16'h7777, 1'b0, header_out, data_out, lost);
    check(!lost && header_out == 16'h5000 && data_out == 16'h4C46, "read of ID leaves as done with the ID in the data word");
    access(OP_WRITE, SCRUB_SET_HI, 16'hFF12, 1'b0, header_out, data_out, lost);
    check(!lost && header_out == 16'h9007 && data_out == 16'hFF12, "write leaves as done with its data word");
    model_scrub_set[23:16] = 8'h12;

    $display("ring: accesses among traffic for other nodes");
    background_on = 1'b1;
    for (int n = 0; n < 200; n++) begin
      case ($urandom_range(0, 3))
        0: read_expect(ID, DONE, 16'h4C46, "read among traffic");
        1: read_expect(SCRUB_SET_LO, DONE, model_scrub_set[15:0], "read among traffic");
        2: begin
          model_scrub_set[15:0] = 16'($urandom);
          write_expect(SCRUB_SET_LO, model_scrub_set[15:0], DONE, "write among traffic");
        end
        default: read_expect(CHANNEL, DONE, {10'd0, model_channel}, "read among traffic");
      endcase
    end
    background_on = 1'b0;
    ring_cycles(8);
  endtask

  // Measure how long a transfer stays open and how far the mirror lags
  task automatic test_bounds();
    int cycles;
    int worst_close;
    int worst_lag;
    int start;
    logic [1:0] state;
    logic [15:0] value;
    logic [15:0] count;

    $display("ring: transfer close and mirror lag over 100 trials");
    worst_close = 0;
    worst_lag = 0;
    for (int n = 0; n < 100; n++) begin
      repeat ($urandom_range(0, 9)) @(negedge clk_mem);
      ring_cycles(1);
      set_channel(6'($urandom), "trial");
      write_until_done(CHANNEL, {10'd0, model_channel}, cycles);
      worst_close = cycles > worst_close ? cycles : worst_close;
      repeat ($urandom_range(0, 9)) @(negedge clk_mem);
      count = model_ce_count + 16'd1;
      mem_event(1'b0, '0, 1'b1);
      start = edge_index;
      value = model_ce_count - 16'd1;
      while (value != count && edge_index - start < 40) begin
        read_value(CE_COUNT, state, value);
      end
      cycles = edge_index - start;
      worst_lag = cycles > worst_lag ? cycles : worst_lag;
    end
    $display("ring: worst transfer close %0d cycles, worst mirror lag %0d cycles (read included)", worst_close, worst_lag);
    check(worst_close <= CLOSE_CYCLES, $sformatf("transfer closes within %0d cycles", CLOSE_CYCLES));
    check(worst_lag <= LAG_CYCLES, $sformatf("mirror lags at most %0d cycles", LAG_CYCLES));
    clear_refused();
    clear_status();
    ring_cycles(CLOSE_CYCLES + LAG_CYCLES);
    check_registers("after trials");
  endtask

  // Access the node while the clk_mem side is in reset
  task automatic during_mem_reset();
    int ids[2];
    logic [15:0] headers[2];
    logic [15:0] values[2];
    bit lost;
    ring_cycles(3);
    send_access(OP_READ, STATUS, 16'h0000, 1'b1, ids[0]);
    send_access(OP_WRITE, CHANNEL, {10'd0, model_channel}, 1'b1, ids[1]);
    collect(ids[0], headers[0], values[0], lost);
    check(!lost && headers[0][13:12] == DONE && values[0][5] && values[0][3:0] == 4'd0, $sformatf("STATUS during clk_mem reset reads %h", values[0]));
    collect(ids[1], headers[1], values[1], lost);
    check(!lost && headers[1][13:12] == REFUSED, "write of CHANNEL during clk_mem reset refused");
    model_refused = 1'b1;
  endtask

  // Access the node at the first header after a clk_ring reset, when the mirror is not yet back
  int          ring_first_edge = 0;
  bit          early_status_valid = 1'b0;
  logic [3:0]  early_status = '0;
  bit          early_scrub_busy = 1'b0;

  task automatic first_after_ring(input int kind);
    logic [15:0] header_out;
    logic [15:0] data_out;
    bit lost;
    int id;
    case (kind)
      0: begin
        access(OP_READ, ID, 16'h0000, 1'b1, header_out, data_out, lost);
        check(!lost && header_out[13:12] == DONE && data_out == 16'h4C46, "first read of ID after ring reset");
      end
      1: begin
        send_access(OP_READ, STATUS, 16'h0000, 1'b1, id);
        collect(id, header_out, data_out, lost);
        check(!lost && header_out[13:12] == DONE, $sformatf("first read of STATUS after ring reset done, header %h, lost %0b", header_out, lost));

        // Allow the mirror back when a pair cut by the reset moved the header past edge 3
        if (!lost && (data_out[5] || sent_edge[id] == ring_first_edge)) begin
          check(data_out == 16'h0020, $sformatf("first read of STATUS after ring reset gave %h", data_out));
        end else if (!lost) begin
          check(data_out[15:4] == 12'd0, $sformatf("first read of STATUS after ring reset gave %h with the mirror back", data_out));
          early_status_valid = 1'b1;
          early_status = data_out[3:0];
          early_scrub_busy = model_scrub_busy;
        end
      end
      2: begin
        access(OP_WRITE, CHANNEL, 16'h0011, 1'b1, header_out, data_out, lost);
        check(!lost && header_out[13:12] == REFUSED, "first write of CHANNEL after ring reset refused");
        model_refused = 1'b1;
      end
      3: begin
        access(OP_READ, CE_COUNT, 16'h0000, 1'b1, header_out, data_out, lost);
        check(!lost && header_out[13:12] == REFUSED, "first read of CE_COUNT after ring reset refused");
        model_refused = 1'b1;
      end
      default: begin
        access(OP_WRITE, SCRUB_SET_LO, 16'h00C3, 1'b1, header_out, data_out, lost);
        check(!lost && header_out[13:12] == DONE, "first write of SCRUB_SET_LO after ring reset");
        model_scrub_set[15:0] = 16'h00C3;
      end
    endcase
  endtask

  // Access the node in the first clk_ring cycle after a clk_mem reset that ended last, when the mirror may or may not be back
  task automatic first_after_mem(input int kind);
    logic [15:0] header_out;
    logic [15:0] data_out;
    bit lost;
    case (kind)
      0, 1: begin
        access(OP_READ, STATUS, 16'h0000, 1'b1, header_out, data_out, lost);
        check(!lost && header_out[13:12] == DONE, "first read of STATUS after clk_mem reset");
        check(data_out[3:0] == 4'd0 || data_out[3:0] == 4'd4, $sformatf("first read of STATUS after clk_mem reset gave %h", data_out));
        check(data_out[15:6] == 10'd0 && data_out[4] == model_refused, $sformatf("first read of STATUS after clk_mem reset gave %h", data_out));
      end
      2: begin
        access(OP_WRITE, COMMAND, 16'h0002, 1'b1, header_out, data_out, lost);
        check(!lost && (header_out[13:12] == REFUSED || header_out[13:12] == DONE), "first clear after clk_mem reset");
        if (header_out[13:12] == REFUSED) begin
          model_refused = 1'b1;
        end
        if (header_out[13:12] == DONE) begin
          cleared_after_mem_reset = 1'b1;
        end
      end
      3: begin
        access(OP_READ, UE_SET_LO, 16'h0000, 1'b1, header_out, data_out, lost);
        check(!lost && (header_out[13:12] == REFUSED || (header_out[13:12] == DONE && data_out == 16'h0000)), "first read of UE_SET_LO after clk_mem reset");
        if (header_out[13:12] == REFUSED) begin
          model_refused = 1'b1;
        end
      end
      default: begin
        access(OP_READ, ID, 16'h0000, 1'b1, header_out, data_out, lost);
        check(!lost && header_out[13:12] == DONE && data_out == 16'h4C46, "first read of ID after clk_mem reset");
      end
    endcase
  endtask

  bit cleared_after_mem_reset = 1'b0;

  // End a clk_ring reset between a header and its data word
  task automatic test_cut_pair();
    word_t header_word;
    word_t data_word;
    logic [15:0] header_out;
    logic [15:0] data_out;
    bit lost;

    $display("ring: clk_ring reset that ends between a header and its data word");
    upstream_on = 1'b0;
    while (in_group || normal_queue.size() > 0 || urgent_queue.size() > 0) begin
      ring_cycles(1);
    end

    // Hold the reset for its minimum length with the ring idle
    @(negedge clk_ring);
    #2;
    rst_ring_raw_n = 1'b0;
    ring_cycles(ring_reset_cycles);
    #2;
    rst_ring_raw_n = 1'b1;

    // Send the header at edge 2 and its data word at edge 3. Both are CHANNEL writes, so that
    // a data word taken as a header would write CHANNEL with the next header.
    header_word = make_word(1'b1, {OP_WRITE, 2'b00, 5'd0, CHANNEL}, '0, '0, 1'b0);
    data_word = make_word(1'b1, {OP_WRITE, 2'b00, 5'd0, CHANNEL}, '0, '0, 1'b1);
    header_word.id = next_id;
    data_word.id = next_id + 1;
    next_id += 2;
    ring_cycles(1);
    check(!rst_ring_n, "node still in reset for the word at edge 2");
    upstream_queue.push_back(header_word);
    upstream_queue.push_back(data_word);

    // Offer the next header at edge 4
    ring_cycles(1);
    check(rst_ring_n, "reset ended for the word at edge 3");
    access(OP_READ, ID, 16'h0000, 1'b1, header_out, data_out, lost);
    check(result_dropped.exists(header_word.id) && !result_unframed.exists(header_word.id), "header at edge 2 dropped in reset");
    check(result_unframed.exists(data_word.id), "data word at edge 3 dropped after the reset");
    check(!lost && header_out == 16'h5000 && data_out == 16'h4C46, $sformatf("next header served, read of ID gave %h with header %h, lost %0b", data_out, header_out, lost));
    upstream_on = 1'b1;

    // Expect nothing written by the cut pair
    model_scrub_set = '0;
    model_refused = 1'b0;
    settle("after the cut pair");
    check_registers("after the cut pair");
  endtask

  // Reset one side or both at a given clk_mem offset into a transfer
  task automatic reset_run(input int mode, input int offset, input int command);
    bit reset_ring;
    bit reset_mem;
    logic [5:0] new_channel;
    logic [15:0] header_out;
    logic [15:0] data_out;
    bit lost;
    logic [1:0] state;
    logic [15:0] value;
    int scrubs_before;
    int first_access;
    bit clear_taken;
    logic [15:0] count;
    int release_edge;
    int cycles;

    reset_ring = mode != 1;
    reset_mem = mode != 0;

    // Start from a random state
    set_channel(6'($urandom), "start state");
    set_scrub_set(24'($urandom));
    repeat ($urandom_range(0, 3)) begin
      mem_event($urandom_range(0, 1), 24'($urandom_range(0, 3)), $urandom_range(0, 1));
    end

    // Leave a finished scrub as the held command, so that a replay would show
    if (command == 3 || $urandom_range(0, 1)) begin
      scrub("start scrub");
    end
    ring_cycles(CLOSE_CYCLES + LAG_CYCLES);
    scrubs_before = scrubs_taken;

    // Open a transfer and reset in the middle of it, with traffic running
    background_on = 1'b1;
    new_channel = 6'($urandom);
    allowed_channel[new_channel] = 1'b1;
    fork
      begin
        case (command)
          0: access(OP_WRITE, CHANNEL, {10'd0, new_channel}, 1'b1, header_out, data_out, lost);
          1: access(OP_WRITE, COMMAND, 16'h0002, 1'b1, header_out, data_out, lost);
          2: begin
            scrub_expected_set = model_scrub_set;
            access(OP_WRITE, COMMAND, 16'h0001, 1'b1, header_out, data_out, lost);
          end
          default: begin
            header_out = '0;
            data_out = '0;
            lost = 1'b1;
          end
        endcase
      end
      begin
        ring_cycles(1);
        repeat (offset) @(negedge clk_mem);
        #0.3;
        if (reset_ring) begin
          rst_ring_raw_n = 1'b0;
        end
        if (reset_mem) begin
          rst_mem_raw_n = 1'b0;
        end
      end
    join

    // Ignore an error reported during the clk_mem reset
    if (reset_mem) begin
      mem_event(1'b1, 24'hFF_FFFF, 1'b1);
    end

    // Hold each reset for its minimum length
    fork
      begin
        if (reset_ring) begin
          #(2 * ring_half_ps * ring_reset_cycles);
          rst_ring_raw_n = 1'b1;
        end
      end
      begin
        if (reset_mem) begin
          repeat (mem_reset_cycles) @(negedge clk_mem);
          #0.3;
          rst_mem_raw_n = 1'b1;
        end
      end
      begin
        if (reset_mem && !reset_ring) begin
          during_mem_reset();
        end
      end
    join
    release_edge = edge_index;

    // Work out what the interrupted command did
    if (!lost && header_out[13:12] == DONE) begin
      if (command == 0) begin
        model_channel = new_channel;
      end
      if (command == 2) begin
        model_scrub_busy = 1'b1;
      end
    end
    check(lost || header_out[13:12] == DONE || header_out[13:12] == REFUSED, "interrupted command done or refused");
    if (!lost && header_out[13:12] == REFUSED) begin
      model_refused = 1'b1;
    end
    if (reset_ring) begin
      model_scrub_set = '0;
      model_refused = 1'b0;
    end

    // Access the node in the first cycle after reset
    first_access = (offset + command) % 5;
    fork
      begin
        if (reset_mem) begin
          while (!rst_mem_n) begin
            @(negedge clk_mem);
          end
          mem_ce_valid = 1'b1;
          @(negedge clk_mem);
          mem_ce_valid = 1'b0;
        end
      end
      begin
        if (reset_ring && !rst_ring_n) begin
          while (!rst_ring_n) begin
            @(negedge clk_ring);
          end
          ring_first_edge = edge_index;
          first_after_ring(first_access);
        end else begin
          first_after_mem(first_access);
        end
      end
    join
    background_on = 1'b0;

    // Measure when a write is accepted again
    write_until_done(SCRUB_SET_HI, {8'd0, model_scrub_set[23:16]}, cycles);
    write_until_done(CHANNEL, {10'd0, model_channel}, cycles);
    cycles = edge_index - release_edge;
    check(cycles <= READY_CYCLES, $sformatf("writes accepted %0d cycles after reset", cycles));
    worst_ready = cycles > worst_ready ? cycles : worst_ready;
    settle("after reset");

    // A clear just after the clk_mem reset may come before or after the first CE
    if (cleared_after_mem_reset) begin
      read_value(CE_COUNT, state, value);
      if (value == 16'd0) begin
        model_ce = 1'b0;
        model_ce_count = '0;
      end
      cleared_after_mem_reset = 1'b0;
    end

    // An interrupted clear or scrub either happened once or not at all
    // A clear whose answer was lost in a clk_ring reset may still have reached clk_mem
    if (!reset_mem && command == 1 && (lost || header_out[13:12] == DONE)) begin
      read_value(STATUS, state, value);
      read_value(CE_COUNT, state, count);
      clear_taken = value[2:0] == 3'd0 && count == 16'd0;
      check(clear_taken || (value[2:0] == {model_ce, model_ue_more, model_ue} && count == model_ce_count), $sformatf("interrupted clear left STATUS %h and CE_COUNT %h whole or cleared", value, count));
      if (clear_taken) begin
        model_ue = 1'b0;
        model_ue_more = 1'b0;
        model_ce = 1'b0;
        model_ce_count = '0;
      end
    end

    // Compare a STATUS read that found the mirror back with the status the reset left
    if (early_status_valid) begin
      if (reset_mem) begin
        check(early_status == 4'd0 || early_status == 4'd4, $sformatf("early STATUS bits %b after both resets", early_status));
      end else begin
        check(early_status[2:0] == {model_ce, model_ue_more, model_ue} && (early_status[3] == early_scrub_busy || command == 2), $sformatf("early STATUS bits %b after a clk_ring reset", early_status));
      end
      early_status_valid = 1'b0;
    end

    if (command == 2) begin
      check(scrubs_taken == scrubs_before || scrubs_taken == scrubs_before + 1, "interrupted scrub taken at most once");
      model_scrub_busy = 1'b0;
    end else begin
      check(scrubs_taken == scrubs_before, "no scrub replayed after reset");
    end
    check_registers($sformatf("reset mode %0d offset %0d command %0d", mode, offset, command));
    clear_refused();

    // Keep the allowed channel values to the current one
    allowed_channel.delete();
    allowed_channel[model_channel] = 1'b1;
  endtask

  int worst_ready = 0;
  int cut_pairs;
  int ring_resets = 0;
  int offsets;
  int ring_reset_cycles;
  int mem_reset_cycles;
  int first_mode;
  int last_mode;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("offsets=%d", offsets)) begin
      offsets = 112;
    end
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)) begin
      ring_reset_cycles = 8;
    end
    if (!$value$plusargs("mem_reset_cycles=%d", mem_reset_cycles)) begin
      mem_reset_cycles = 64;
    end
    if (!$value$plusargs("first_mode=%d", first_mode)) begin
      first_mode = 0;
    end
    if (!$value$plusargs("last_mode=%d", last_mode)) begin
      last_mode = 2;
    end
    $display("ring: clk_ring half period %0d ps, clk_mem half period 625 ps, resets of %0d clk_ring and %0d clk_mem cycles", ring_half_ps, ring_reset_cycles, mem_reset_cycles);
    allowed_channel[6'd0] = 1'b1;

    // power-on reset
    #20000;
    #0.3;
    rst_mem_raw_n = 1'b1;
    rst_ring_raw_n = 1'b1;
    @(posedge rst_ring_n);
    settle("power-on");

    test_basic();
    test_bounds();
    test_cut_pair();

    cut_pairs = unframed_drops;
    for (int mode = first_mode; mode <= last_mode; mode++) begin
      $display("ring: %s reset in each of %0d clk_mem cycles of a transfer, for 4 kinds of command", mode == 0 ? "clk_ring" : mode == 1 ? "clk_mem" : "both", offsets);
      for (int offset = 0; offset < offsets; offset++) begin
        for (int command = 0; command < 4; command++) begin
          reset_run(mode, offset, command);
          ring_resets += mode != 1;
        end
      end
      $display("ring: %0d passed, %0d failed so far", passed, failed);
    end
    $display("ring: writes accepted again at most %0d cycles after a reset", worst_ready);
    cut_pairs = unframed_drops - cut_pairs;
    $display("ring: %0d resets ended between a header and its data word", cut_pairs);
    if (ring_resets > 0) begin
      check(cut_pairs > 0, "some random clk_ring reset ended between a header and its data word");
    end

    $display("ring: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ring: test failed");
    end
    $finish;
  end

endmodule
