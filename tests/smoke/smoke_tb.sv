// Top-level smoke test

`timescale 1ps / 1ps

module smoke_tb;

  localparam int PERIOD = 1250;
  localparam int READ_LATENCY = 24;

  // ports
  logic         clk_mem = 1'b0;
  logic         clk_ring = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_mem_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         ch_rd_valid = 1'b0;
  logic [511:0] ch_rd_data = '0;
  logic [63:0]  ch_rd_tag = '0;
  logic [7:0]   ch_rd_id = '0;
  logic         ch_rd_credit;
  logic         ch_cmd_rd_valid;
  logic [23:0]  ch_cmd_rd_set;
  logic [7:0]   ch_cmd_rd_id;
  logic         ch_cmd_credit_rd = 1'b0;
  logic         ch_cmd_wr_valid;
  logic         ch_cmd_wr_line;
  logic [23:0]  ch_cmd_wr_set;
  logic [511:0] ch_cmd_wr_data;
  logic [63:0]  ch_cmd_wr_tag;
  logic         ch_cmd_credit_wr = 1'b0;
  logic         msh_req_valid = 1'b0;
  logic         msh_req_ready;
  logic [95:0]  msh_req_data = '0;
  logic         msh_wb_valid = 1'b0;
  logic         msh_wb_ready;
  logic [1:0]   msh_wb_kind = '0;
  logic [5:0]   msh_wb_entry = '0;
  logic [2:0]   msh_wb_socket = '0;
  logic [63:0]  msh_wb_mask = '0;
  logic [511:0] msh_wb_data = '0;
  logic         msh_rsp_valid;
  logic         msh_rsp_ready = 1'b1;
  logic [2:0]   msh_rsp_status;
  logic [2:0]   msh_rsp_socket;
  logic [23:0]  msh_rsp_txn;
  logic [5:0]   msh_rsp_entry;
  logic [511:0] msh_rsp_data;
  logic         msh_vic_valid;
  logic         msh_vic_ready = 1'b1;
  logic [45:0]  msh_vic_addr;
  logic [511:0] msh_vic_data;
  logic         msh_snp_valid;
  logic         msh_snp_ready = 1'b1;
  logic [79:0]  msh_snp_data;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  lionfish_dcc dut (.*);

  always #(PERIOD / 2) clk_mem = !clk_mem;
  always #5000 clk_ring = !clk_ring;

  // results
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("smoke: pass  %s", what);
    end else begin
      failed++;
      $display("smoke: FAIL  %s", what);
    end
  endtask

  // tag word code, column of payload bit i is the i-th byte of weight three
  function automatic logic [63:0] encode(input logic [55:0] payload);
    logic [7:0] check_byte;
    int         index;
    check_byte = '0;
    index = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (payload[index]) begin
          check_byte = check_byte ^ 8'(value);
        end
        index++;
      end
    end
    return {check_byte, payload};
  endfunction

  function automatic logic [55:0] word(input logic [15:0] tag, input bit valid, input bit dirty,
                                       input logic [1:0] state, input logic [7:0] vector);
    return {28'b0, vector, state, dirty, valid, tag};
  endfunction

  function automatic logic [511:0] pattern(input logic [31:0] seed);
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = seed * 32'h9E3779B1 + 32'(i) * 32'h01000193;
    end
    return line;
  endfunction

  // channel controller model
  logic [63:0]  hbm_tag [int];
  logic [511:0] hbm_line [int];
  int           read_set [$];
  int           read_id [$];
  int           read_due [$];
  int           rd_credits = 0;
  int           cmd_rd_owed = 0;
  int           cmd_wr_owed = 0;
  int           writes = 0;
  logic [23:0]  last_write_set;
  logic         last_write_line;
  logic [511:0] last_write_data;
  logic [63:0]  last_write_tag;
  int           last_beat_cycle;

  // mesh observations
  int           responses = 0;
  logic [2:0]   last_rsp_status;
  logic [2:0]   last_rsp_socket;
  logic [23:0]  last_rsp_txn;
  logic [5:0]   last_rsp_entry;
  logic [511:0] last_rsp_data;
  int           last_rsp_cycle;
  int           victims = 0;
  logic [45:0]  last_vic_addr;
  logic [511:0] last_vic_data;
  int           snoops = 0;

  // Work at the falling edge, so every output is settled and every input
  // change lands before the next rising edge
  always @(negedge clk_mem) begin
    cycle++;
    if (rst_mem_n) begin
      if (ch_rd_credit) begin
        rd_credits++;
      end
      if (ch_cmd_rd_valid) begin
        read_set.push_back(int'(ch_cmd_rd_set));
        read_id.push_back(int'(ch_cmd_rd_id));
        read_due.push_back(cycle + READ_LATENCY);
        cmd_rd_owed++;
      end
      if (ch_cmd_wr_valid) begin
        writes++;
        last_write_set = ch_cmd_wr_set;
        last_write_line = ch_cmd_wr_line;
        last_write_data = ch_cmd_wr_data;
        last_write_tag = ch_cmd_wr_tag;
        hbm_tag[int'(ch_cmd_wr_set)] = ch_cmd_wr_tag;
        if (ch_cmd_wr_line) begin
          hbm_line[int'(ch_cmd_wr_set)] = ch_cmd_wr_data;
        end
        cmd_wr_owed++;
        $display("smoke: cycle %0d write set %h line %0b tag %h", cycle, ch_cmd_wr_set, ch_cmd_wr_line, ch_cmd_wr_tag);
      end
      if (msh_rsp_valid && msh_rsp_ready) begin
        responses++;
        last_rsp_status = msh_rsp_status;
        last_rsp_socket = msh_rsp_socket;
        last_rsp_txn = msh_rsp_txn;
        last_rsp_entry = msh_rsp_entry;
        last_rsp_data = msh_rsp_data;
        last_rsp_cycle = cycle;
        $display("smoke: cycle %0d response status %0d socket %0d txn %h entry %0d", cycle, msh_rsp_status, msh_rsp_socket, msh_rsp_txn, msh_rsp_entry);
      end
      if (msh_vic_valid && msh_vic_ready) begin
        victims++;
        last_vic_addr = msh_vic_addr;
        last_vic_data = msh_vic_data;
        $display("smoke: cycle %0d victim %h", cycle, msh_vic_addr);
      end
      if (msh_snp_valid && msh_snp_ready) begin
        snoops++;
      end

      // Return one beat when it is due and a credit is held
      ch_rd_valid = 1'b0;
      if (read_due.size() > 0 && read_due[0] <= cycle && rd_credits > 0) begin
        ch_rd_valid = 1'b1;
        ch_rd_id = 8'(read_id[0]);
        ch_rd_tag = hbm_tag.exists(read_set[0]) ? hbm_tag[read_set[0]] : encode('0);
        ch_rd_data = hbm_line.exists(read_set[0]) ? hbm_line[read_set[0]] : '0;
        last_beat_cycle = cycle;
        rd_credits--;
        void'(read_set.pop_front());
        void'(read_id.pop_front());
        void'(read_due.pop_front());
      end

      // Hand back command credits one a cycle
      ch_cmd_credit_rd = cmd_rd_owed > 0;
      if (cmd_rd_owed > 0) begin
        cmd_rd_owed--;
      end
      ch_cmd_credit_wr = cmd_wr_owed > 0;
      if (cmd_wr_owed > 0) begin
        cmd_wr_owed--;
      end
    end
  end

  // mesh senders
  task automatic send_request(input logic [2:0] op, input logic [2:0] socket, input logic [23:0] txn,
                              input logic [15:0] tag, input logic [23:0] set);
    msh_req_data = '0;
    msh_req_data[45:0] = {tag, set, 6'd0};
    msh_req_data[48:46] = op;
    msh_req_data[51:49] = socket;
    msh_req_data[75:52] = txn;
    msh_req_valid = 1'b1;
    while (!msh_req_ready) begin
      @(negedge clk_mem);
    end
    @(negedge clk_mem);
    msh_req_valid = 1'b0;
  endtask

  task automatic send_wb(input logic [1:0] kind, input logic [5:0] entry, input logic [2:0] socket,
                         input logic [63:0] mask, input logic [511:0] data);
    msh_wb_kind = kind;
    msh_wb_entry = entry;
    msh_wb_socket = socket;
    msh_wb_mask = mask;
    msh_wb_data = data;
    msh_wb_valid = 1'b1;
    while (!msh_wb_ready) begin
      @(negedge clk_mem);
    end
    @(negedge clk_mem);
    msh_wb_valid = 1'b0;
  endtask

  task automatic wait_for(ref int counter, input int target, input string what);
    int limit;
    limit = cycle + 200;
    while (counter < target && cycle < limit) begin
      @(negedge clk_mem);
    end
    check(counter >= target, what);
  endtask

  // cases
  localparam logic [23:0] HIT_SET = 24'h000100;
  localparam logic [15:0] HIT_TAG = 16'h1234;
  localparam logic [23:0] MISS_SET = 24'h000200;
  localparam logic [15:0] MISS_OLD_TAG = 16'h0BBB;
  localparam logic [15:0] MISS_NEW_TAG = 16'h0CCC;
  localparam logic [23:0] WB_SET = 24'h000300;
  localparam logic [15:0] WB_TAG = 16'h0DDD;

  logic [511:0] merged;
  logic [63:0]  wb_mask;
  logic [511:0] wb_data;
  logic [5:0]   entry;

  initial begin
    $display("smoke: start");
    hbm_tag[int'(HIT_SET)] = encode(word(HIT_TAG, 1'b1, 1'b0, 2'd0, 8'h00));
    hbm_line[int'(HIT_SET)] = pattern(1);
    hbm_tag[int'(MISS_SET)] = encode(word(MISS_OLD_TAG, 1'b1, 1'b1, 2'd0, 8'h00));
    hbm_line[int'(MISS_SET)] = pattern(2);
    hbm_tag[int'(WB_SET)] = encode(word(WB_TAG, 1'b1, 1'b0, 2'd2, 8'h10));
    hbm_line[int'(WB_SET)] = pattern(3);

    // Hold both resets for their minimum lengths
    repeat (64) @(negedge clk_mem);
    rst_mem_n = 1'b1;
    rst_ring_n = 1'b1;
    cmd_rd_owed = 8;
    cmd_wr_owed = 8;
    $display("smoke: reset released at cycle %0d", cycle);
    while (!msh_req_ready) begin
      @(negedge clk_mem);
    end
    repeat (10) @(negedge clk_mem);

    // Read shared that hits an unshared line
    $display("smoke: read hit");
    send_request(3'd1, 3'd2, 24'h000111, HIT_TAG, HIT_SET);
    wait_for(responses, 1, "hit response arrives");
    check(last_rsp_status == 3'd0 && last_rsp_socket == 3'd2 && last_rsp_txn == 24'h000111, "hit response is RSP_DATA for socket 2 txn 111");
    check(last_rsp_data == pattern(1), "hit response carries the HBM line");
    check(last_rsp_cycle - last_beat_cycle == 4, "hit response at the port in cycle 4");
    wait_for(writes, 1, "hit tag-word write arrives");
    check(last_write_set == HIT_SET && !last_write_line, "hit writes the tag word alone");
    check(last_write_tag == encode(word(HIT_TAG, 1'b1, 1'b0, 2'd1, 8'h04)), "hit writes shared by socket 2 with a good check byte");

    // Ownership read that misses a dirty line
    $display("smoke: read miss with fill");
    send_request(3'd2, 3'd1, 24'h000222, MISS_NEW_TAG, MISS_SET);
    wait_for(responses, 2, "miss response arrives");
    check(last_rsp_status == 3'd1 && last_rsp_socket == 3'd1 && last_rsp_txn == 24'h000222, "miss response is RSP_FILL for socket 1 txn 222");
    check(last_rsp_data == '0, "miss response carries zero data");
    entry = last_rsp_entry;
    wait_for(victims, 1, "dirty victim leaves");
    check(last_vic_addr == {MISS_OLD_TAG, MISS_SET, 6'd0}, "victim address is the old line");
    check(last_vic_data == pattern(2), "victim carries the HBM line");
    send_wb(2'd3, entry, 3'd0, '0, pattern(4));
    wait_for(writes, 2, "fill line write arrives");
    check(last_write_set == MISS_SET && last_write_line && last_write_data == pattern(4), "fill writes the DDR5 line");
    check(last_write_tag == encode(word(MISS_NEW_TAG, 1'b1, 1'b0, 2'd2, 8'h02)), "fill writes owned by socket 1, clean");

    // Writeback from the owner
    $display("smoke: writeback");
    send_request(3'd3, 3'd4, 24'h000333, WB_TAG, WB_SET);
    wait_for(responses, 3, "writeback go-ahead arrives");
    check(last_rsp_status == 3'd2 && last_rsp_socket == 3'd4 && last_rsp_txn == 24'h000333, "go-ahead is RSP_WB_GO for socket 4 txn 333");
    entry = last_rsp_entry;
    wb_mask = 64'h00FF_0000_F0F0_0001;
    wb_data = pattern(5);
    send_wb(2'd0, entry, 3'd4, wb_mask, wb_data);
    for (int k = 0; k < 64; k++) begin
      merged[8*k +: 8] = wb_mask[k] ? wb_data[8*k +: 8] : pattern(3) >> (8 * k);
    end
    wait_for(writes, 3, "writeback line write arrives");
    check(last_write_set == WB_SET && last_write_line && last_write_data == merged, "writeback merges the masked bytes over HBM");
    check(last_write_tag == encode(word(WB_TAG, 1'b1, 1'b1, 2'd0, 8'h00)), "writeback writes dirty with no holder");

    // Nothing more may leave
    repeat (50) @(negedge clk_mem);
    check(responses == 3 && writes == 3 && victims == 1 && snoops == 0, "no extra response, write, victim or snoop");
    check(read_due.size() == 0, "every read returned");

    $display("smoke: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 5000);
    $display("smoke: FAIL  watchdog expired");
    $display("smoke: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
