// Directory decision unit testbench

module lf_dir_update_tb;

  import lf_pkg::*;

  // op codes of a tracker entry
  localparam logic [1:0] RD_S = 2'd1;
  localparam logic [1:0] RD_X = 2'd2;
  localparam logic [1:0] WB = 2'd3;

  // directory states
  localparam logic [1:0] I = 2'd0;
  localparam logic [1:0] S = 2'd1;
  localparam logic [1:0] R = 2'd2;

  // tags of the requested line and of another line in the set
  localparam logic [15:0] A = 16'h3a5c;
  localparam logic [15:0] V = 16'h71e2;

  logic [1:0]  op;
  logic [2:0]  socket;
  logic [15:0] tag;
  logic [55:0] payload;
  logic        corrected;
  logic        uncorrectable;
  logic [7:0]  snoop;
  logic        snoop_kind;
  logic        snoop_victim;
  logic [15:0] victim_tag;
  logic [27:0] new_word;
  logic        rsp_todo;
  logic [1:0]  rsp_status;
  logic        write_todo;
  logic        write_line;
  logic        fill_wait;
  logic        victim_todo;
  logic        victim_dirty;
  logic        ue;
  logic        ce;

  lf_dir_update u_dut (
    .op(op),
    .socket(socket),
    .tag(tag),
    .payload(payload),
    .corrected(corrected),
    .uncorrectable(uncorrectable),
    .snoop(snoop),
    .snoop_kind(snoop_kind),
    .snoop_victim(snoop_victim),
    .victim_tag(victim_tag),
    .new_word(new_word),
    .rsp_todo(rsp_todo),
    .rsp_status(rsp_status),
    .write_todo(write_todo),
    .write_line(write_line),
    .fill_wait(fill_wait),
    .victim_todo(victim_todo),
    .victim_dirty(victim_dirty),
    .ue(ue),
    .ce(ce)
  );

  // expected outcome of one case
  typedef struct {
    logic [7:0]  snoop;
    logic        recall;
    logic        old_line;
    logic        rsp;
    logic [1:0]  status;
    logic        write;
    logic        line;
    logic        fill;
    logic        victim;
    logic        dirty_victim;
    logic [27:0] word;
  } outcome_t;

  int passed;
  int failed;

  function automatic logic [55:0] tag_word(
    input logic [15:0] word_tag,
    input logic valid,
    input logic dirty,
    input logic [1:0] state,
    input logic [7:0] vector
  );
    return {28'd0, vector, state, dirty, valid, word_tag};
  endfunction

  function automatic logic [27:0] new_tag_word(
    input logic [15:0] word_tag,
    input logic dirty,
    input logic [1:0] state,
    input logic [7:0] vector
  );
    return {vector, state, dirty, 1'b1, word_tag};
  endfunction

  // Expected outcome of a read that hits
  function automatic outcome_t read_hit(
    input logic [7:0] snoops,
    input logic recall,
    input logic [27:0] word
  );
    outcome_t result;
    result = '{snoop: snoops, recall: recall, old_line: 1'b0, rsp: 1'b1, status: 2'(RSP_DATA),
      write: 1'b1, line: 1'b0, fill: 1'b0, victim: 1'b0, dirty_victim: 1'b0, word: word};
    return result;
  endfunction

  // Expected outcome of a read that misses
  function automatic outcome_t read_miss(
    input logic [7:0] snoops,
    input logic recall,
    input logic victim,
    input logic dirty_victim,
    input logic [27:0] word
  );
    outcome_t result;
    result = '{snoop: snoops, recall: recall, old_line: 1'b1, rsp: 1'b1, status: 2'(RSP_FILL),
      write: 1'b1, line: 1'b1, fill: 1'b1, victim: victim, dirty_victim: dirty_victim, word: word};
    return result;
  endfunction

  // Expected outcome with nothing but a response or a write
  function automatic outcome_t quiet(
    input logic rsp,
    input logic [1:0] status,
    input logic write,
    input logic [27:0] word
  );
    outcome_t result;
    result = '{snoop: 8'd0, recall: 1'b0, old_line: 1'b0, rsp: rsp, status: status,
      write: write, line: write, fill: 1'b0, victim: 1'b0, dirty_victim: 1'b0, word: word};
    return result;
  endfunction

  // Expected outcome of a poisoned request
  function automatic outcome_t poison(
    input logic rsp,
    input logic write
  );
    outcome_t result;
    result = '{snoop: 8'd0, recall: 1'b0, old_line: 1'b0, rsp: rsp, status: 2'(RSP_POISON),
      write: write, line: 1'b0, fill: 1'b0, victim: 1'b0, dirty_victim: 1'b0, word: 28'h00c0000};
    return result;
  endfunction

  // Apply one case and compare every output
  task automatic run_case(
    input string name,
    input logic [1:0] case_op,
    input logic [2:0] case_socket,
    input logic [55:0] word,
    input logic case_corrected,
    input logic case_uncorrectable,
    input outcome_t expect_out
  );
    bit good;
    op = case_op;
    socket = case_socket;
    tag = A;
    payload = word;
    corrected = case_corrected;
    uncorrectable = case_uncorrectable;
    #1;
    good = snoop == expect_out.snoop
      && rsp_todo == expect_out.rsp
      && write_todo == expect_out.write
      && fill_wait == expect_out.fill
      && victim_todo == expect_out.victim
      && victim_dirty == expect_out.dirty_victim
      && ue == (case_uncorrectable || word[19:18] == 2'd3)
      && ce == case_corrected;
    if (expect_out.snoop != 8'd0) begin
      good = good && snoop_kind == expect_out.recall;
    end
    if (expect_out.snoop != 8'd0 || expect_out.victim) begin
      good = good && snoop_victim == expect_out.old_line && victim_tag == word[15:0];
    end
    if (expect_out.rsp) begin
      good = good && rsp_status == expect_out.status;
    end
    if (expect_out.write) begin
      good = good && write_line == expect_out.line && new_word == expect_out.word;
    end
    if (good) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s: snoop %b kind %b old %b rsp %b/%0d write %b line %b fill %b victim %b/%b word %h",
        name, snoop, snoop_kind, snoop_victim, rsp_todo, rsp_status, write_todo, write_line,
        fill_wait, victim_todo, victim_dirty, new_word);
      $display("      expected snoop %b kind %b old %b rsp %b/%0d write %b line %b fill %b victim %b/%b word %h",
        expect_out.snoop, expect_out.recall, expect_out.old_line, expect_out.rsp, expect_out.status,
        expect_out.write, expect_out.line, expect_out.fill, expect_out.victim,
        expect_out.dirty_victim, expect_out.word);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;

    $display("reads that hit");
    run_case("RD_S hit, invalid", RD_S, 3'd2, tag_word(A, 1, 0, I, 8'h00), 0, 0,
      read_hit(8'h00, 0, new_tag_word(A, 0, S, 8'h04)));
    run_case("RD_S hit, invalid, dirty kept", RD_S, 3'd2, tag_word(A, 1, 1, I, 8'h00), 0, 0,
      read_hit(8'h00, 0, new_tag_word(A, 1, S, 8'h04)));
    run_case("RD_S hit, shared", RD_S, 3'd0, tag_word(A, 1, 0, S, 8'h28), 0, 0,
      read_hit(8'h00, 0, new_tag_word(A, 0, S, 8'h29)));
    run_case("RD_S hit, shared, requester already in", RD_S, 3'd3, tag_word(A, 1, 1, S, 8'h88), 0, 0,
      read_hit(8'h00, 0, new_tag_word(A, 1, S, 8'h88)));
    run_case("RD_S hit, remote-owned by requester", RD_S, 3'd6, tag_word(A, 1, 1, R, 8'h40), 0, 0,
      read_hit(8'h00, 0, new_tag_word(A, 1, S, 8'h40)));
    run_case("RD_S hit, remote-owned by another", RD_S, 3'd1, tag_word(A, 1, 0, R, 8'h20), 0, 0,
      read_hit(8'h20, 1, new_tag_word(A, 0, S, 8'h02)));
    run_case("RD_X hit, remote-owned by another", RD_X, 3'd7, tag_word(A, 1, 1, R, 8'h01), 0, 0,
      read_hit(8'h01, 1, new_tag_word(A, 1, R, 8'h80)));
    run_case("RD_X hit, invalid", RD_X, 3'd4, tag_word(A, 1, 0, I, 8'h00), 0, 0,
      read_hit(8'h00, 0, new_tag_word(A, 0, R, 8'h10)));
    run_case("RD_X hit, shared by requester alone", RD_X, 3'd5, tag_word(A, 1, 0, S, 8'h20), 0, 0,
      read_hit(8'h00, 0, new_tag_word(A, 0, R, 8'h20)));
    run_case("RD_X hit, remote-owned by requester", RD_X, 3'd0, tag_word(A, 1, 1, R, 8'h01), 0, 0,
      read_hit(8'h00, 0, new_tag_word(A, 1, R, 8'h01)));
    run_case("RD_X hit, shared with others", RD_X, 3'd2, tag_word(A, 1, 0, S, 8'h8d), 0, 0,
      read_hit(8'h89, 0, new_tag_word(A, 0, R, 8'h04)));
    run_case("RD_X hit, shared with others, requester not in", RD_X, 3'd1, tag_word(A, 1, 1, S, 8'h48), 0, 0,
      read_hit(8'h48, 0, new_tag_word(A, 1, R, 8'h02)));

    $display("reads that miss");
    run_case("RD_S miss, old line not valid", RD_S, 3'd3, tag_word(V, 0, 1, R, 8'h10), 0, 0,
      read_miss(8'h00, 0, 0, 0, new_tag_word(A, 0, S, 8'h08)));
    run_case("RD_X miss, old line invalid, clean", RD_X, 3'd3, tag_word(V, 1, 0, I, 8'h00), 0, 0,
      read_miss(8'h00, 0, 0, 0, new_tag_word(A, 0, R, 8'h08)));
    run_case("RD_S miss, old line invalid, dirty", RD_S, 3'd0, tag_word(V, 1, 1, I, 8'h00), 0, 0,
      read_miss(8'h00, 0, 1, 1, new_tag_word(A, 0, S, 8'h01)));
    run_case("RD_S miss, old line shared, clean", RD_S, 3'd1, tag_word(V, 1, 0, S, 8'h16), 0, 0,
      read_miss(8'h16, 0, 0, 0, new_tag_word(A, 0, S, 8'h02)));
    run_case("RD_X miss, old line shared, dirty", RD_X, 3'd7, tag_word(V, 1, 1, S, 8'h81), 0, 0,
      read_miss(8'h81, 0, 1, 1, new_tag_word(A, 0, R, 8'h80)));
    run_case("RD_S miss, old line remote-owned, clean", RD_S, 3'd2, tag_word(V, 1, 0, R, 8'h08), 0, 0,
      read_miss(8'h08, 1, 1, 0, new_tag_word(A, 0, S, 8'h04)));
    run_case("RD_X miss, old line remote-owned by requester, dirty", RD_X, 3'd5, tag_word(V, 1, 1, R, 8'h20), 0, 0,
      read_miss(8'h20, 1, 1, 1, new_tag_word(A, 0, R, 8'h20)));
    run_case("RD_S miss, same tag but not valid", RD_S, 3'd4, tag_word(A, 0, 0, S, 8'h10), 0, 0,
      read_miss(8'h00, 0, 0, 0, new_tag_word(A, 0, S, 8'h10)));

    $display("writebacks");
    run_case("WB hit, remote-owned by writer", WB, 3'd4, tag_word(A, 1, 0, R, 8'h10), 0, 0,
      quiet(0, 2'(RSP_DATA), 1, new_tag_word(A, 1, I, 8'h00)));
    run_case("WB hit, remote-owned by another", WB, 3'd4, tag_word(A, 1, 1, R, 8'h20), 0, 0,
      quiet(0, 2'(RSP_DATA), 0, 28'd0));
    run_case("WB hit, shared", WB, 3'd4, tag_word(A, 1, 0, S, 8'h10), 0, 0,
      quiet(0, 2'(RSP_DATA), 0, 28'd0));
    run_case("WB hit, invalid", WB, 3'd4, tag_word(A, 1, 1, I, 8'h00), 0, 0,
      quiet(0, 2'(RSP_DATA), 0, 28'd0));
    run_case("WB miss", WB, 3'd4, tag_word(V, 1, 1, R, 8'h10), 0, 0,
      quiet(0, 2'(RSP_DATA), 0, 28'd0));

    $display("tag word errors");
    run_case("RD_S uncorrectable", RD_S, 3'd1, tag_word(A, 1, 1, R, 8'h04), 0, 1,
      poison(1, 1));
    run_case("RD_X uncorrectable", RD_X, 3'd1, tag_word(V, 1, 1, S, 8'h0c), 0, 1,
      poison(1, 1));
    run_case("WB uncorrectable", WB, 3'd2, tag_word(A, 1, 0, R, 8'h04), 0, 1,
      poison(0, 1));
    run_case("RD_S marker", RD_S, 3'd1, tag_word(16'h0, 0, 0, 2'd3, 8'h00), 0, 0, poison(1, 0));
    run_case("RD_X marker, corrected", RD_X, 3'd4, tag_word(16'h0, 0, 0, 2'd3, 8'h00), 1, 0, poison(1, 0));
    run_case("WB marker", WB, 3'd2, tag_word(16'h0, 0, 0, 2'd3, 8'h00), 0, 0, poison(0, 0));
    run_case("RD_S marker with the requested tag", RD_S, 3'd1, tag_word(A, 1, 0, 2'd3, 8'h02), 0, 0, poison(1, 0));
    run_case("RD_S corrected hit", RD_S, 3'd6, tag_word(A, 1, 0, S, 8'h01), 1, 0,
      read_hit(8'h00, 0, new_tag_word(A, 0, S, 8'h41)));

    $display("dir_update: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
