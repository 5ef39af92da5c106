// ECO 1 logic added to release 1.2

module eco1_delta (
  input  logic        mem_clk,
  input  logic        ring_clk,
  input  logic        rst_mem_pin_n,
  input  logic        rst_ring_pin_n,
  input  logic        scan_mode,
  input  logic        mem_sync_qn,
  input  logic        ring_sync_qn,

  // tag decoder and tracker, release 1.2 nets
  input  logic        uncorrectable,
  input  logic        c0_valid_qn,
  input  logic [5:0]  c0_entry_qn,
  input  logic        c1_valid_d,
  input  logic [29:0] c1_select_d,
  input  logic [29:0] issued_d,
  input  logic [29:0] valid_qn,
  output logic        c1_valid_d_eco,
  output logic [29:0] c1_select_d_eco,
  output logic [29:0] issued_d_eco,

  // ring status, clk_mem side
  input  logic        command_toggle_sync_qn,
  input  logic        command_seen_qn,
  input  logic        command_clear_qn,
  input  logic        status_toggle_qn,
  input  logic        status_ack_sync_qn,
  input  logic        ring_at_mem_qn,

  // ring node, clk_ring side
  input  logic        status_toggle_sync_qn,
  input  logic        status_ack_qn,
  input  logic        mem_at_ring_qn,
  input  logic        access_valid_qn,
  input  logic        access_write_qn,
  input  logic [6:0]  access_address_qn,
  input  logic [7:0]  ring_out_data_d,
  output logic [7:0]  ring_out_data_d_eco
);

  // Rebuild the synchronized resets from their synchronizers, as lf_reset_sync
  // gives them: the flow's repair buffered and renamed the release's reset nets
  logic mem_rst_n;
  logic ring_rst_n;

  assign mem_rst_n = scan_mode ? rst_mem_pin_n : !mem_sync_qn;
  assign ring_rst_n = scan_mode ? rst_ring_pin_n : !ring_sync_qn;

  // Find an uncorrectable first read in C0, from the C0 registers alone,
  // since the C1 select loads come late through the reset tree
  logic [29:0] retried;
  logic        c0_valid;
  logic [5:0]  c0_entry;
  logic        c0_retry;
  logic        c0_keep;
  logic        retry_seen;

  // Take the decoder's flag through a buffer of its own beside its driver,
  // which is a small gate whose C1 register was its only load
  logic ue;

  BUFx4f_ASAP7_75t_L u_tap_buffer (
    .A(uncorrectable),
    .Y(ue)
  );

  // Decide early whether the C0 beat is an entry's first read, so that the
  // late flag passes one gate to each of its two polarities
  logic c0_first;

  assign c0_valid = !c0_valid_qn;
  assign c0_entry = ~c0_entry_qn;
  assign c0_first = c0_valid && c0_entry < 6'd30 && !retried[c0_entry[4:0]];

  AND2x2_ASAP7_75t_L u_retry_gate (
    .A(ue),
    .B(c0_first),
    .Y(c0_retry)
  );

  NAND2x1_ASAP7_75t_L u_keep_gate (
    .A(ue),
    .B(c0_first),
    .Y(c0_keep)
  );

  // Drop its beat from C1 and send its read again. The last gate ahead of
  // each D pin is placed by hand, so that the release's late D logic passes
  // one AND gate only. The C1 select loads carry the release's synchronous
  // reset and C0 entry decode.
  logic [29:0] issued_keep;

  AND2x2_ASAP7_75t_L u_c1_valid_gate (
    .A(c1_valid_d),
    .B(c0_keep),
    .Y(c1_valid_d_eco)
  );

  for (genvar e = 0; e < 30; e++) begin : g_entry
    AND2x2_ASAP7_75t_L u_select_gate (
      .A(c1_select_d[e]),
      .B(c0_keep),
      .Y(c1_select_d_eco[e])
    );

    NAND2x1_ASAP7_75t_L u_issued_keep (
      .A(c1_select_d[e]),
      .B(c0_retry),
      .Y(issued_keep[e])
    );

    AND2x2_ASAP7_75t_L u_issued_gate (
      .A(issued_d[e]),
      .B(issued_keep[e]),
      .Y(issued_d_eco[e])
    );
  end

  always_ff @(posedge mem_clk) begin
    retried <= {30{mem_rst_n}} & ~valid_qn & (retried | (c1_select_d & {30{c0_retry}}));
    retry_seen <= mem_rst_n && c0_retry;
  end

  // Count retries, cleared like CE_COUNT
  logic       ring_reset_at_mem_n;
  logic       mem_crossing_rst_n;
  logic       take_clear;
  logic [7:0] retry_count;

  assign ring_reset_at_mem_n = scan_mode ? rst_ring_pin_n : !ring_at_mem_qn;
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

  assign mem_reset_at_ring_n = scan_mode ? rst_mem_pin_n : !mem_at_ring_qn;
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
