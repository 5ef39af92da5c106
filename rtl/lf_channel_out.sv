// Channel command slots and credits

module lf_channel_out
  import lf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_async_n,
  input  logic                  scan_en,

  // read slot from the tracker
  output logic                  read_credit,
  input  logic                  read_issue,
  input  logic [SET_BITS-1:0]   read_set,
  input  logic [ENTRY_BITS-1:0] read_entry,

  // write slot from K0, K1 and the fill bypass
  output logic                  write_credit,
  output logic                  write_spare,
  input  logic                  write_reserve,
  input  logic                  write_push,
  input  logic                  write_line,
  input  logic [SET_BITS-1:0]   write_set,
  input  logic [LINE_BITS-1:0]  write_data,
  input  logic [27:0]           write_word,

  // channel port
  output logic                  ch_rd_credit,
  output logic                  ch_cmd_rd_valid,
  output logic [SET_BITS-1:0]   ch_cmd_rd_set,
  output logic [ID_BITS-1:0]    ch_cmd_rd_id,
  input  logic                  ch_cmd_credit_rd,
  output logic                  ch_cmd_wr_valid,
  output logic                  ch_cmd_wr_line,
  output logic [SET_BITS-1:0]   ch_cmd_wr_set,
  output logic [LINE_BITS-1:0]  ch_cmd_wr_data,
  output logic [63:0]           ch_cmd_wr_tag,
  input  logic                  ch_cmd_credit_wr
);

  logic                  credit_live;
  logic                  read_credit_in;
  logic                  write_credit_in;
  logic [5:0]            read_count;
  (* keep *) logic [5:0] read_count_kept;
  (* keep *) logic [5:0] read_count_taken;
  logic [5:0]            write_count;
  logic                  reserved;
  logic                  unreserved_push;
  logic [63:0]           tag_word;
  logic [ENTRY_BITS-1:0] read_id;
  logic                  read_clk;
  logic                  write_clk;
  logic                  line_clk;

  // Hold the credit capture in reset for one more cycle, so that the first
  // pulse is taken at the fourth clk_mem edge after rst_mem_n rises, together
  // with the first msh_req and msh_wb transfers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_live <= 1'b0;
    end else begin
      credit_live <= 1'b1;
    end
  end

  // Capture the credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n || !credit_live) begin
      read_credit_in <= 1'b0;
      write_credit_in <= 1'b0;
    end else begin
      read_credit_in <= ch_cmd_credit_rd;
      write_credit_in <= ch_cmd_credit_wr;
    end
  end

  // Count read credits, a pulse captured last cycle is usable at once. Both
  // sums are formed ahead of read_issue, which comes late from the set
  // compare, and are kept as nets so that synthesis cannot fold read_issue
  // back into the adder.
  assign read_count_kept = read_count + 6'(read_credit_in);
  assign read_count_taken = read_count_kept - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
    end else begin
      read_count <= read_issue ? read_count_taken : read_count_kept;
    end
  end

  assign read_credit = read_count != '0 || read_credit_in;

  // Count write credits not yet reserved. A push in the cycle after a
  // reservation uses that reservation. Any other push is the fill bypass,
  // which takes its credit directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
    end else begin
      reserved <= write_reserve;
    end
  end

  assign unreserved_push = write_push && !reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 6'(write_credit_in) - 6'(write_reserve) - 6'(unreserved_push);
    end
  end

  assign write_credit = write_count != '0 || write_credit_in;
  assign write_spare = write_count[5:1] != '0 || (write_count[0] && write_credit_in);

  // Send a read credit with each read command
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      ch_cmd_rd_valid <= 1'b0;
      ch_rd_credit <= 1'b0;
    end else begin
      ch_cmd_rd_valid <= read_issue;
      ch_rd_credit <= read_issue;
    end
  end

  lf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_issue || !rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      ch_cmd_rd_set <= '0;
      read_id <= '0;
    end else begin
      ch_cmd_rd_set <= read_set;
      read_id <= read_entry;
    end
  end

  assign ch_cmd_rd_id = {2'b00, read_id};

  // Encode the check byte of the new tag word
  lf_secded_encode u_encode (
    .payload({28'b0, write_word}),
    .word(tag_word)
  );

  // Load the write command
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      ch_cmd_wr_valid <= 1'b0;
    end else begin
      ch_cmd_wr_valid <= write_push;
    end
  end

  lf_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_push || !rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      ch_cmd_wr_line <= 1'b0;
      ch_cmd_wr_set <= '0;
      ch_cmd_wr_tag <= '0;
    end else begin
      ch_cmd_wr_line <= write_line;
      ch_cmd_wr_set <= write_set;
      ch_cmd_wr_tag <= tag_word;
    end
  end

  // Load the line only for a line write, its bus means nothing otherwise
  lf_clock_gate u_line_gate (
    .clk(clk),
    .enable(write_push && write_line),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    ch_cmd_wr_data <= write_data;
  end

endmodule
