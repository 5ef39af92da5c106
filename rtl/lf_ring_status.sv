// Register ring status, clk_mem side

module lf_ring_status (
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        crossing_rst_n,

  // command crossing from clk_ring
  input  logic        command_toggle_sync,
  input  logic [31:0] command_data,

  // status crossing to clk_ring
  output logic        status_toggle,
  output logic [52:0] status_data,
  input  logic        status_ack_sync,

  // core
  output logic [5:0]  mem_channel,
  output logic        mem_scrub_valid,
  output logic [23:0] mem_scrub_set,
  input  logic        mem_scrub_taken,
  input  logic        mem_scrub_done,
  input  logic        mem_ue_valid,
  input  logic [23:0] mem_ue_set,
  input  logic        mem_ce_valid,
  input  logic        mem_retry_valid
);

  // Take commands
  logic command_seen;
  logic command_take;
  logic take_scrub;
  logic take_clear;

  assign command_take = crossing_rst_n && command_toggle_sync != command_seen;
  assign take_scrub = command_take && command_data[31];
  assign take_clear = command_take && command_data[30];

  // Follow the synchronized toggle while in reset, so that release never looks like a transfer
  always_ff @(posedge clk_mem) begin
    if (!crossing_rst_n || command_take) begin
      command_seen <= command_toggle_sync;
    end
  end

    // Apply the channel, which has no reset
  always_ff @(posedge clk_mem) begin
    if (command_take) begin
      mem_channel <= command_data[5:0];
    end
  end

  // Raise the scrub request
  logic scrub_busy;

  always_ff @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      mem_scrub_valid <= 1'b0;
      mem_scrub_set <= '0;
      scrub_busy <= 1'b0;
    end else begin
      if (mem_scrub_taken) begin
        mem_scrub_valid <= 1'b0;
      end
      if (mem_scrub_done) begin
        scrub_busy <= 1'b0;
      end
      if (take_scrub) begin
        mem_scrub_valid <= 1'b1;
        mem_scrub_set <= command_data[29:6];
        scrub_busy <= 1'b1;
      end
    end
  end

  // Record errors
  logic        ue;
  logic        ue_more;
  logic        ce;
  logic [23:0] ue_set;
  logic [15:0] ce_count;
  logic [7:0]  retry_count;
  logic        ue_kept;
  logic        ue_more_kept;
  logic        ce_kept;

  // Clear first, so that an error in the cycle of a clear is kept
  assign ue_kept = ue && !take_clear;
  assign ue_more_kept = ue_more && !take_clear;
  assign ce_kept = ce && !take_clear;

  always_ff @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      ue <= 1'b0;
      ue_more <= 1'b0;
      ce <= 1'b0;
      ue_set <= '0;
      ce_count <= '0;
      retry_count <= '0;
    end else begin
      ue <= ue_kept || mem_ue_valid;
      ue_more <= ue_more_kept || (mem_ue_valid && ue_kept && mem_ue_set != ue_set);
      ce <= ce_kept || mem_ce_valid;
      if (mem_ue_valid && !ue_kept) begin
        ue_set <= mem_ue_set;
      end
      if (take_clear) begin
        ce_count <= {15'd0, mem_ce_valid};
      end else if (mem_ce_valid && ce_count != 16'hFFFF) begin
        ce_count <= ce_count + 16'd1;
      end
      if (take_clear) begin
        retry_count <= {7'd0, mem_retry_valid};
      end else if (mem_retry_valid && retry_count != 8'hFF) begin
        retry_count <= retry_count + 8'd1;
      end
    end
  end

  // Send status snapshots
  logic status_idle;

  assign status_idle = crossing_rst_n && status_toggle == status_ack_sync;

  always_ff @(posedge clk_mem) begin
    if (!crossing_rst_n) begin
      status_toggle <= 1'b0;
    end else if (status_idle) begin
      status_toggle <= !status_toggle;
    end
  end

  // Leave the held word without reset, so that a reset here never changes it under a sampling receiver
  always_ff @(posedge clk_mem) begin
    if (status_idle) begin
      status_data <= {retry_count, command_seen, ue, ue_more, ce, scrub_busy, ue_set, ce_count};
    end
  end

endmodule
