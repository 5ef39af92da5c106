// Snoop issuer

module lf_snoop_issuer
  import lf_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_async_n,

  // decision
  input  logic                       c1_valid,
  input  logic [5:0]                 c1_entry,
  input  logic [TRACKER_DEPTH-1:0]   c1_select,
  input  logic [7:0]                 dir_snoop,

  // tracker
  input  logic [8*TRACKER_DEPTH-1:0] snoop_todo,
  output logic [TRACKER_DEPTH-1:0]   snoop_select,
  input  logic                       snoop_kind,
  input  logic [15:0]                snoop_tag,
  input  logic [23:0]                snoop_set,
  output logic                       snoop_sent,
  output logic [7:0]                 snoop_sent_bits,
  input  logic [5:0]                 mem_channel,

  // mesh snoops
  output logic                       msh_snp_valid,
  input  logic                       msh_snp_ready,
  output logic [79:0]                msh_snp_data
);

  localparam int E = TRACKER_DEPTH;

  // entry being snooped
  logic         current_valid;
  logic [E-1:0] current_select;
  logic [5:0]   current_entry;
  logic [7:0]   current_bits;

  // Send the lowest socket of the current entry
  logic       port_free;
  logic       send;
  logic [7:0] current_shifted;
  logic [7:0] current_below;
  logic [7:0] current_first;
  logic [7:0] remaining;
  logic [2:0] target;
  logic       current_done;

  assign port_free = !msh_snp_valid || msh_snp_ready;
  assign send = current_valid && port_free;

  assign current_shifted = {current_bits[6:0], 1'b0};

  always_comb begin
    current_below = current_shifted;
    for (int level = 0; level < 3; level++) begin
      current_below = current_below | (current_below << (1 << level));
    end
  end

  assign current_first = current_bits & ~current_below;
  assign remaining = current_bits & ~current_first;
  assign current_done = !current_valid || (send && remaining == '0);

  always_comb begin
    target = '0;
    for (int k = 0; k < 8; k++) begin
      target = target | (current_first[k] ? 3'(k) : 3'd0);
    end
  end

  assign snoop_select = current_select;
  assign snoop_sent = send;
  assign snoop_sent_bits = current_first;

  // Queue the decisions that wait, oldest first. At most TRACKER_DEPTH - 1
  // can wait, because the current entry is live as well, so equal pointers
  // always mean an empty queue.
  localparam int INDEX_BITS = $clog2(E);

  logic [INDEX_BITS-1:0] queue_entry [E];
  logic [INDEX_BITS-1:0] queue_head;
  logic [INDEX_BITS-1:0] queue_tail;
  logic                  waiting;
  logic [INDEX_BITS-1:0] head_entry;
  logic [E-1:0]          head_select;
  logic [7:0]            head_bits;

  assign waiting = queue_head != queue_tail;
  assign head_entry = queue_entry[queue_head];

  always_comb begin
    head_bits = '0;
    for (int e = 0; e < E; e++) begin
      head_select[e] = head_entry == INDEX_BITS'(e);
      head_bits = head_bits | (snoop_todo[8*e +: 8] & {8{head_select[e]}});
    end
  end

  // Choose the next entry without msh_snp_ready, which then only selects the
  // load. A waiting decision goes first, so a fresh one starts at once only
  // when none waits.
  logic         fresh_wanted;
  logic         next_valid;
  logic [E-1:0] next_select;
  logic [5:0]   next_entry;
  logic [7:0]   next_bits;
  logic         push;
  logic         pop;

  assign fresh_wanted = c1_valid && dir_snoop != '0;
  assign next_valid = waiting || fresh_wanted;
  assign next_select = waiting ? head_select : c1_select;
  assign next_entry = waiting ? 6'(head_entry) : c1_entry;
  assign next_bits = waiting ? head_bits : dir_snoop;
  assign pop = current_done && waiting;
  assign push = fresh_wanted && (waiting || !current_done);

  // Step the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (pop) begin
        queue_head <= queue_head == INDEX_BITS'(E - 1) ? '0 : queue_head + 1'b1;
      end
      if (push) begin
        queue_tail <= queue_tail == INDEX_BITS'(E - 1) ? '0 : queue_tail + 1'b1;
      end
    end
  end

  // Write every decision at the tail, which only a push keeps. The slot
  // enables then leave out dir_snoop and msh_snp_ready, which arrive late.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < E; slot++) begin
      if (c1_valid && queue_tail == INDEX_BITS'(slot)) begin
        queue_entry[slot] <= INDEX_BITS'(c1_entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_select <= '0;
    end else if (current_done) begin
      current_valid <= next_valid;
      current_select <= next_select;
    end
  end

  always_ff @(posedge clk) begin
    if (current_done) begin
      current_entry <= next_entry;
      current_bits <= next_bits;
    end else if (send) begin
      current_bits <= remaining;
    end
  end

  // Load the port register
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      msh_snp_valid <= 1'b0;
    end else if (send) begin
      msh_snp_valid <= 1'b1;
    end else if (msh_snp_ready) begin
      msh_snp_valid <= 1'b0;
    end
  end

  logic [79:0] snoop_word;

  always_comb begin
    snoop_word = '0;
    snoop_word[SNP_KIND_LSB +: 2] = snoop_kind ? 2'(SNP_RECALL) : 2'(SNP_INV);
    snoop_word[SNP_TARGET_LSB +: 3] = target;
    snoop_word[SNP_ENTRY_LSB +: ENTRY_BITS] = current_entry;
    snoop_word[SNP_ADDR_LSB +: ADDR_BITS] = {snoop_tag, snoop_set, mem_channel};
  end

  always_ff @(posedge clk) begin
    if (send) begin
      msh_snp_data <= snoop_word;
    end
  end

endmodule
