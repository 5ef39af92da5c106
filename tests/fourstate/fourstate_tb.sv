// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

  localparam real MEM_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.1;
  localparam int MEM_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int DRAIN_CYCLES = 800;
  localparam int READ_LATENCY = 24;
  localparam int ANSWER_DELAY = 6;
  localparam int FILL_DELAY = 10;
  localparam int CHANNEL = 6'd5;
  localparam int REQUESTS = 24;

  // ports
  logic clk_mem = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_mem_n = 1'b1;
  logic rst_ring_n = 1'b1;

  logic ch_rd_valid;
  logic [511:0] ch_rd_data;
  logic [63:0] ch_rd_tag;
  logic [7:0] ch_rd_id;
  logic ch_rd_credit;
  logic ch_cmd_rd_valid;
  logic [23:0] ch_cmd_rd_set;
  logic [7:0] ch_cmd_rd_id;
  logic ch_cmd_credit_rd;
  logic ch_cmd_wr_valid;
  logic ch_cmd_wr_line;
  logic [23:0] ch_cmd_wr_set;
  logic [511:0] ch_cmd_wr_data;
  logic [63:0] ch_cmd_wr_tag;
  logic ch_cmd_credit_wr;

  logic msh_req_valid;
  logic msh_req_ready;
  logic [95:0] msh_req_data;
  logic msh_wb_valid;
  logic msh_wb_ready;
  logic [1:0] msh_wb_kind;
  logic [5:0] msh_wb_entry;
  logic [2:0] msh_wb_socket;
  logic [63:0] msh_wb_mask;
  logic [511:0] msh_wb_data;
  logic msh_rsp_valid;
  logic msh_rsp_ready;
  logic [2:0] msh_rsp_status;
  logic [2:0] msh_rsp_socket;
  logic [23:0] msh_rsp_txn;
  logic [5:0] msh_rsp_entry;
  logic [511:0] msh_rsp_data;
  logic msh_vic_valid;
  logic msh_vic_ready;
  logic [45:0] msh_vic_addr;
  logic [511:0] msh_vic_data;
  logic msh_snp_valid;
  logic msh_snp_ready;
  logic [79:0] msh_snp_data;

  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lionfish_dcc dut (.*);

  // clocks
  always #(MEM_PERIOD / 2) clk_mem = !clk_mem;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) clk_ring = !clk_ring;
  end

  // SEC-DED check byte of a tag word
  function automatic logic [63:0] tag_word(input logic [55:0] payload);
    logic [7:0] column;
    logic [7:0] check;
    int bit_index;
    check = '0;
    bit_index = 0;
    for (int value = 0; value < 256; value++) begin
      column = value[7:0];
      if ($countones(column) == 3) begin
        if (payload[bit_index]) begin
          check = check ^ column;
        end
        bit_index++;
      end
    end
    return {check, payload};
  endfunction

  // Build a payload from its fields
  function automatic logic [55:0] payload_of(input logic [15:0] tag, input logic valid,
                                             input logic dirty, input logic [1:0] state,
                                             input logic [7:0] vector);
    return {28'd0, vector, state, dirty, valid, tag};
  endfunction

  // control outputs, checked in every cycle after reset
  int unknown_count = 0;
  int checked_cycles = 0;
  bit checking = 1'b0;

  task automatic unknown(input string name, input string why);
    if (unknown_count < 20) begin
      $display("four-state: %0t: %s is %s", $realtime, name, why);
    end
    unknown_count++;
  endtask

  task automatic check_known(input string name, input logic [511:0] value, input int width);
    logic [511:0] mask;
    mask = width == 512 ? {512{1'b1}} : (512'd1 << width) - 512'd1;
    if ($isunknown(value & mask)) begin
      unknown(name, "unknown");
    end
  endtask

  always @(negedge clk_mem) begin
    if (checking) begin
      checked_cycles++;
      check_known("ch_rd_credit", ch_rd_credit, 1);
      check_known("ch_cmd_rd_valid", ch_cmd_rd_valid, 1);
      check_known("ch_cmd_wr_valid", ch_cmd_wr_valid, 1);
      check_known("msh_req_ready", msh_req_ready, 1);
      check_known("msh_wb_ready", msh_wb_ready, 1);
      check_known("msh_rsp_valid", msh_rsp_valid, 1);
      check_known("msh_vic_valid", msh_vic_valid, 1);
      check_known("msh_snp_valid", msh_snp_valid, 1);

      // Check the header fields of every valid transfer, but not line data
      if (ch_cmd_rd_valid === 1'b1) begin
        check_known("ch_cmd_rd_set", ch_cmd_rd_set, 24);
        check_known("ch_cmd_rd_id", ch_cmd_rd_id, 8);
      end
      if (ch_cmd_wr_valid === 1'b1) begin
        check_known("ch_cmd_wr_line", ch_cmd_wr_line, 1);
        check_known("ch_cmd_wr_set", ch_cmd_wr_set, 24);
        check_known("ch_cmd_wr_tag", ch_cmd_wr_tag, 64);
      end
      if (msh_rsp_valid === 1'b1) begin
        check_known("msh_rsp_status", msh_rsp_status, 3);
        check_known("msh_rsp_socket", msh_rsp_socket, 3);
        check_known("msh_rsp_txn", msh_rsp_txn, 24);
        check_known("msh_rsp_entry", msh_rsp_entry, 6);
      end
      if (msh_vic_valid === 1'b1) begin
        check_known("msh_vic_addr", msh_vic_addr, 46);
      end
      if (msh_snp_valid === 1'b1) begin
        check_known("msh_snp_data", msh_snp_data, 80);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      check_known("ring_out_valid", ring_out_valid, 1);
      if (ring_out_valid === 1'b1) begin
        check_known("ring_out_data", ring_out_data, 16);
      end
    end
  end

  // Check that the port valids and readies fall at once when reset is asserted
  task automatic check_cleared(input string reset_name);
    if (reset_name == "rst_mem_n") begin
      if ({ch_rd_credit, ch_cmd_rd_valid, ch_cmd_wr_valid, msh_req_ready, msh_wb_ready,
           msh_rsp_valid, msh_vic_valid, msh_snp_valid} !== 8'd0) begin
        unknown("a clk_mem valid or ready", "not 0 while rst_mem_n is asserted");
      end
    end else if (ring_out_valid !== 1'b0) begin
      unknown("ring_out_valid", "not 0 while rst_ring_n is asserted");
    end
  endtask

  // channel controller: tag words of the sets in use, initial credits and read returns
  logic [63:0] hbm_tag [16];
  logic [63:0] return_tag [64];
  logic [7:0] return_id [64];
  logic [23:0] return_set [64];
  bit return_due [64];
  int mem_cycle = 0;
  int release_cycle = 0;
  bit credits_open = 1'b0;
  int credit_delay_rd [4];
  int credit_delay_wr [4];
  int read_commands = 0;
  int write_commands = 0;

  initial begin
    hbm_tag[0] = tag_word('0);
    hbm_tag[1] = tag_word(payload_of(16'h0011, 1'b1, 1'b0, 2'd1, 8'b0000_0100));
    hbm_tag[2] = tag_word(payload_of(16'h0777, 1'b1, 1'b1, 2'd0, 8'b0000_0000));
    hbm_tag[3] = tag_word(payload_of(16'h0033, 1'b1, 1'b0, 2'd2, 8'b0010_0000));
    hbm_tag[4] = tag_word(payload_of(16'h0044, 1'b1, 1'b1, 2'd1, 8'b1000_0001));
    hbm_tag[5] = tag_word(payload_of(16'h0555, 1'b1, 1'b1, 2'd2, 8'b0000_0010));
    hbm_tag[6] = tag_word(payload_of(16'h0066, 1'b1, 1'b0, 2'd0, 8'b0000_0000));
    hbm_tag[7] = {8'hff, payload_of(16'h0077, 1'b1, 1'b0, 2'd1, 8'b0000_0001)};
    for (int set = 8; set < 16; set++) begin
      hbm_tag[set] = tag_word('0);
    end
    for (int slot = 0; slot < 64; slot++) begin
      return_due[slot] = 1'b0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      credit_delay_rd[slot] = 0;
      credit_delay_wr[slot] = 0;
    end
  end

  always @(posedge clk_mem) begin
    int slot;
    mem_cycle <= mem_cycle + 1;

    // Take write commands before reads of the same cycle
    if (credits_open && ch_cmd_wr_valid === 1'b1) begin
      hbm_tag[ch_cmd_wr_set[3:0]] = ch_cmd_wr_tag;
      write_commands++;
      credit_delay_wr[3] = 1;
    end
    if (credits_open && ch_cmd_rd_valid === 1'b1) begin
      slot = (mem_cycle + READ_LATENCY) % 64;
      return_due[slot] = 1'b1;
      return_tag[slot] = hbm_tag[ch_cmd_rd_set[3:0]];
      return_id[slot] = ch_cmd_rd_id;
      return_set[slot] = ch_cmd_rd_set;
      read_commands++;
      credit_delay_rd[3] = 1;
    end

    // Return one read beat when it is due
    slot = mem_cycle % 64;
    if (return_due[slot]) begin
      return_due[slot] = 1'b0;
      ch_rd_valid <= 1'b1;
      ch_rd_data <= {16{8'h00, return_set[slot], return_id[slot][5:0], 26'h2aaaaaa}};
      ch_rd_tag <= return_tag[slot];
      ch_rd_id <= return_id[slot];
    end else begin
      ch_rd_valid <= 1'b0;
      ch_rd_data <= 'x;
      ch_rd_tag <= 'x;
      ch_rd_id <= 'x;
    end

    // Pulse 16 initial credits of each slot from the eighth cycle after release, then return
    // each credit four cycles after its command
    if (credits_open && mem_cycle >= release_cycle + 8 && mem_cycle < release_cycle + 24) begin
      ch_cmd_credit_rd <= 1'b1;
      ch_cmd_credit_wr <= 1'b1;
    end else begin
      ch_cmd_credit_rd <= credit_delay_rd[0];
      ch_cmd_credit_wr <= credit_delay_wr[0];
    end
    for (int stage = 0; stage < 3; stage++) begin
      credit_delay_rd[stage] = credit_delay_rd[stage + 1];
      credit_delay_wr[stage] = credit_delay_wr[stage + 1];
    end
    credit_delay_rd[3] = 0;
    credit_delay_wr[3] = 0;
  end

  // mesh stop: responses, victims, snoop answers and fills
  logic [1:0] answer_kind [64];
  logic [5:0] answer_entry [64];
  logic [2:0] answer_socket [64];
  int answer_due [64];
  int answer_head = 0;
  int answer_tail = 0;
  int responses = 0;
  int fills = 0;
  int snoops = 0;
  int victims = 0;
  int answers = 0;
  int random_state = 1;

  task automatic queue_answer(input logic [1:0] kind, input logic [5:0] entry,
                              input logic [2:0] socket, input int delay);
    answer_kind[answer_tail % 64] = kind;
    answer_entry[answer_tail % 64] = entry;
    answer_socket[answer_tail % 64] = socket;
    answer_due[answer_tail % 64] = mem_cycle + delay;
    answer_tail++;
  endtask

  always @(posedge clk_mem) begin
    int pick;

    if (msh_rsp_valid === 1'b1 && msh_rsp_ready) begin
      responses++;
      if (msh_rsp_status == 3'd1) begin
        fills++;
        queue_answer(2'd3, msh_rsp_entry, 3'd0, FILL_DELAY);
      end
    end
    if (msh_snp_valid === 1'b1 && msh_snp_ready) begin
      snoops++;
      queue_answer(2'd1, msh_snp_data[10:5], msh_snp_data[4:2], ANSWER_DELAY);
    end
    if (msh_vic_valid === 1'b1 && msh_vic_ready) begin
      victims++;
    end

    // Offer the oldest answer once it is due and hold it until it is taken
    if (msh_wb_valid && msh_wb_ready === 1'b1) begin
      answers++;
      answer_head++;
    end
    if (answer_head != answer_tail && answer_due[answer_head % 64] <= mem_cycle &&
        !(msh_wb_valid && msh_wb_ready !== 1'b1)) begin
      msh_wb_valid <= 1'b1;
      msh_wb_kind <= answer_kind[answer_head % 64];
      msh_wb_entry <= answer_entry[answer_head % 64];
      msh_wb_socket <= answer_socket[answer_head % 64];
      msh_wb_mask <= '1;
      msh_wb_data <= {8{answer_entry[answer_head % 64], 58'h155_5555_5555_5555}};
    end else if (!(msh_wb_valid && msh_wb_ready !== 1'b1)) begin
      msh_wb_valid <= 1'b0;
      msh_wb_kind <= 'x;
      msh_wb_entry <= 'x;
      msh_wb_socket <= 'x;
      msh_wb_mask <= 'x;
      msh_wb_data <= 'x;
    end

    // Stall the outgoing links now and then
    random_state = random_state * 1103515245 + 12345;
    pick = (random_state >>> 16) & 7;
    msh_rsp_ready <= pick != 0;
    msh_vic_ready <= pick != 1;
    msh_snp_ready <= pick != 2;
  end

  // Send a request and hold it until it is accepted
  task automatic send_request(input logic [2:0] op, input logic [15:0] tag, input logic [23:0] set,
                              input logic [2:0] socket, input logic [23:0] txn);
    msh_req_valid <= 1'b1;
    msh_req_data <= {20'd0, txn, socket, op, tag, set, CHANNEL[5:0]};
    @(posedge clk_mem);
    while (msh_req_ready !== 1'b1) begin
      @(posedge clk_mem);
    end
    msh_req_valid <= 1'b0;
    msh_req_data <= 'x;
  endtask

  // Send a ring transaction and return the header that comes back
  task automatic ring_access(input logic [15:0] header, input logic [15:0] data,
                             output logic [15:0] returned);
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= header;
    @(posedge clk_ring);
    ring_in_data <= data;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= 'x;
    returned = 'x;
    for (int wait_cycles = 0; wait_cycles < 8; wait_cycles++) begin
      @(posedge clk_ring);
      if (ring_out_valid === 1'b1 && $isunknown(returned)) begin
        returned = ring_out_data;
      end
    end
  endtask

  // stimulus
  string skip_reset;
  logic [15:0] header;
  logic [2:0] ops [REQUESTS];
  logic [15:0] tags [REQUESTS];
  logic [23:0] sets [REQUESTS];
  bit setup_failed = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("skip_reset=%s", skip_reset)) begin
      skip_reset = "none";
    end

    // Hold every input idle, with payloads unknown while their valid is low
    ch_rd_valid = 1'b0;
    ch_rd_data = 'x;
    ch_rd_tag = 'x;
    ch_rd_id = 'x;
    ch_cmd_credit_rd = 1'b0;
    ch_cmd_credit_wr = 1'b0;
    msh_req_valid = 1'b0;
    msh_req_data = 'x;
    msh_wb_valid = 1'b0;
    msh_wb_kind = 'x;
    msh_wb_entry = 'x;
    msh_wb_socket = 'x;
    msh_wb_mask = 'x;
    msh_wb_data = 'x;
    msh_rsp_ready = 1'b1;
    msh_vic_ready = 1'b1;
    msh_snp_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;

    // Start from an unknown state, then assert both resets for their minimum length
    if (skip_reset == "none") begin
      $display("four-state: both resets at their minimum length");
    end else begin
      $display("four-state: leaving rst_%s_n unasserted", skip_reset);
    end
    repeat (5) @(posedge clk_mem);
    #0.3;
    fork
      begin
        if (skip_reset != "mem") begin
          rst_mem_n = 1'b0;
          #0.2;
          check_cleared("rst_mem_n");
          #(MEM_RESET_CYCLES * MEM_PERIOD - 0.2);
          rst_mem_n = 1'b1;
        end
      end
      begin
        if (skip_reset != "ring") begin
          rst_ring_n = 1'b0;
          #0.2;
          check_cleared("rst_ring_n");
          #(RING_RESET_CYCLES * RING_PERIOD - 0.2);
          rst_ring_n = 1'b1;
        end
      end
    join
    release_cycle = mem_cycle;
    credits_open = 1'b1;
    checking = 1'b1;
    $display("four-state: %0t: resets released, checking outputs", $realtime);

    // Idle inputs
    repeat (IDLE_CYCLES) @(posedge clk_mem);
    $display("four-state: %0t: %0d idle cycles, %0d unknown values", $realtime,
             checked_cycles, unknown_count);

    // Write CHANNEL, which has no reset
    header = 'x;
    for (int attempt = 0; attempt < 4 && header[13:12] !== 2'b01; attempt++) begin
      ring_access(16'h8001, {10'd0, CHANNEL[5:0]}, header);
      $display("four-state: %0t: CHANNEL write returned header %h", $realtime, header);
    end
    if (header[13:12] !== 2'b01) begin
      $display("four-state: CHANNEL write was not done");
      setup_failed = 1'b1;
    end
    repeat (20) @(posedge clk_ring);

    // Send reads to sets in every directory state, with repeats to one line and set
    for (int index = 0; index < REQUESTS; index++) begin
      ops[index] = index % 3 == 1 ? 3'd2 : 3'd1;
      sets[index] = 24'h0a0000 | (index % 8);
      tags[index] = 16'h0011 * (index % 8);
      if (index % 5 == 4) begin
        tags[index] = 16'h0abc;
      end
    end
    $display("four-state: %0t: sending %0d requests", $realtime, REQUESTS);
    @(posedge clk_mem);
    for (int index = 0; index < REQUESTS; index++) begin
      send_request(ops[index], tags[index], sets[index], (index * 3) % 8, 24'h100 + index);
    end
    $display("four-state: %0t: requests accepted", $realtime);
    repeat (DRAIN_CYCLES) @(posedge clk_mem);

    // summary
    $display("four-state: %0d read commands, %0d write commands, %0d responses (%0d fills), %0d snoops, %0d victims, %0d answers",
             read_commands, write_commands, responses, fills, snoops, victims, answers);
    $display("four-state: %0d clk_mem cycles checked, %0d unknown values", checked_cycles, unknown_count);
    if (responses != REQUESTS) begin
      $display("four-state: %0d of %0d requests answered, so the stream did not complete", responses, REQUESTS);
      setup_failed = 1'b1;
    end
    if (unknown_count == 0 && !setup_failed) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("four-state: time-out");
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
