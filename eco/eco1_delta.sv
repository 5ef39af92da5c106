// ECO 1 logic added to release 1.2

module eco1_delta (
  input  logic        mem_clk,
  input  logic        ring_clk,
  input  logic        mem_rst_n,
  input  logic        ring_rst_n,
  input  logic        rst_mem_pin_n,
  input  logic        rst_ring_pin_n,
  input  logic        scan_mode,

  // tag decoder and tracker, release 1.2 nets
  input  logic        uncorrectable,
  input  logic        c1_valid_d,
  input  logic [29:0] c1_select_d,
  input  logic [29:0] issued_d,
  input  logic [29:0] alloc_select,
  output logic        c1_valid_d_eco,
  output logic [29:0] c1_select_d_eco,
  output logic [29:0] issued_d_eco,

  // ring status, clk_mem side
  input  logic        command_toggle_sync_qn,
  input  logic        command_seen_qn,
  input  logic        command_clear_qn,
  input  logic        status_toggle_qn,
  input  logic        status_ack_sync_qn,
  input  logic        ring_reset_last_qn,

  // ring node, clk_ring side
  input  logic        status_toggle_sync_qn,
  input  logic        status_ack_qn,
  input  logic        mem_reset_last_qn,
  input  logic        access_valid_qn,
  input  logic        access_write_qn,
  input  logic [6:0]  access_address_qn,
  input  logic [7:0]  ring_out_data_d,
  output logic [7:0]  ring_out_data_d_eco
);

  // Find an uncorrectable first read in C0. The C1 select loads carry the
  // synchronous reset and the C0 entry decode of release 1.2.
  logic [29:0] retried;
  logic        c0_retry;
  logic        retry_seen;

  assign c0_retry = uncorrectable && |(c1_select_d & ~retried);

  // Drop its beat from C1 and send its read again
  assign c1_valid_d_eco = c1_valid_d && !c0_retry;
  assign c1_select_d_eco = c1_select_d & ~{30{c0_retry}};
  assign issued_d_eco = issued_d & ~(c1_select_d & {30{c0_retry}});

  always_ff @(posedge mem_clk) begin
    retried <= {30{mem_rst_n}} & ~alloc_select & (retried | (c1_select_d & {30{c0_retry}}));
    retry_seen <= c0_retry;
  end

  // Count retries, cleared like CE_COUNT
  logic       ring_reset_at_mem_n;
  logic       mem_crossing_rst_n;
  logic       take_clear;
  logic [7:0] retry_count;

  assign ring_reset_at_mem_n = scan_mode ? rst_ring_pin_n : !ring_reset_last_qn;
  assign mem_crossing_rst_n = mem_rst_n && ring_reset_at_mem_n;
  assign take_clear = mem_crossing_rst_n && (command_toggle_sync_qn != command_seen_qn) && !command_clear_qn;

  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      retry_count <= '0;
    end else if (take_clear) begin
      retry_count <= {7'd0, retry_seen};
    end else if (retry_seen && retry_count != 8'hFF) begin
      retry_count <= retry_count + 8'd1;
    end
  end

  // Send the count with each status snapshot
  logic       status_idle;
  logic [7:0] status_count;

  assign status_idle = mem_crossing_rst_n && status_toggle_qn == status_ack_sync_qn;

  always_ff @(posedge mem_clk) begin
    if (status_idle) begin
      status_count <= retry_count;
    end
  end

  // Mirror it in clk_ring
  logic       mem_reset_at_ring_n;
  logic       ring_crossing_rst_n;
  logic       status_change;
  logic [7:0] mirror_count;

  assign mem_reset_at_ring_n = scan_mode ? rst_mem_pin_n : !mem_reset_last_qn;
  assign ring_crossing_rst_n = ring_rst_n && mem_reset_at_ring_n;
  assign status_change = status_toggle_sync_qn != status_ack_qn;

  always_ff @(posedge ring_clk) begin
    if (!ring_crossing_rst_n) begin
      mirror_count <= '0;
    end else if (status_change) begin
      mirror_count <= status_count;
    end
  end

  // Read it at address 0x09, which reads 0 in release 1.2
  logic read_count;

  assign read_count = ring_rst_n && !access_valid_qn && access_write_qn && ~access_address_qn == 7'h09;
  assign ring_out_data_d_eco = ring_out_data_d | (mirror_count & {8{read_count}});

endmodule
