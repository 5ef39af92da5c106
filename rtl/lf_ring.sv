// Register ring

module lf_ring (
  // clocks and resets
  input  logic        clk_ring,
  input  logic        clk_mem,
  input  logic        rst_ring_n,
  input  logic        rst_ring_async_n,
  input  logic        rst_mem_n,
  input  logic        rst_ring_raw_n,
  input  logic        rst_mem_raw_n,
  input  logic        scan_mode,

  // ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // core, clk_mem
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

  // Copy each reset into the other clock. Only the copies that assert on
  // an edge are used, so that every register loaded by a take sees one decision.
  logic mem_rst_at_ring_n;
  logic ring_rst_at_mem_n;

  lf_reset_sync u_mem_reset_sync (
    .clk(clk_ring),
    .rst_n_in(rst_mem_raw_n),
    .scan_mode(scan_mode),
    .rst_n_out(),
    .rst_n_sync_out(mem_rst_at_ring_n)
  );

  lf_reset_sync u_ring_reset_sync (
    .clk(clk_mem),
    .rst_n_in(rst_ring_raw_n),
    .scan_mode(scan_mode),
    .rst_n_out(),
    .rst_n_sync_out(ring_rst_at_mem_n)
  );

  // Hold both ends of each crossing while either side is in reset
  logic ring_crossing_rst_n;
  logic mem_crossing_rst_n;

  assign ring_crossing_rst_n = rst_ring_n && mem_rst_at_ring_n;
  assign mem_crossing_rst_n = rst_mem_n && ring_rst_at_mem_n;

  // Synchronize the toggles
  logic        command_toggle;
  logic        command_toggle_sync;
  logic [31:0] command_data;
  logic        status_toggle;
  logic        status_toggle_sync;
  logic [52:0] status_data;
  logic        status_ack;
  logic        status_ack_sync;

  lf_sync u_command_sync (
    .clk(clk_mem),
    .rst_n(rst_mem_n),
    .d(command_toggle),
    .q(command_toggle_sync)
  );

  lf_sync u_status_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d(status_toggle),
    .q(status_toggle_sync)
  );

  lf_sync u_status_ack_sync (
    .clk(clk_mem),
    .rst_n(rst_mem_n),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // Serve the ring in clk_ring
  lf_ring_node u_node (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .rst_ring_async_n(rst_ring_async_n),
    .crossing_rst_n(ring_crossing_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .command_toggle(command_toggle),
    .command_data(command_data),
    .status_toggle_sync(status_toggle_sync),
    .status_data(status_data),
    .status_ack(status_ack)
  );

  // Keep the status in clk_mem
  lf_ring_status u_status (
    .clk_mem(clk_mem),
    .rst_mem_n(rst_mem_n),
    .crossing_rst_n(mem_crossing_rst_n),
    .command_toggle_sync(command_toggle_sync),
    .command_data(command_data),
    .status_toggle(status_toggle),
    .status_data(status_data),
    .status_ack_sync(status_ack_sync),
    .mem_channel(mem_channel),
    .mem_scrub_valid(mem_scrub_valid),
    .mem_scrub_set(mem_scrub_set),
    .mem_scrub_taken(mem_scrub_taken),
    .mem_scrub_done(mem_scrub_done),
    .mem_ue_valid(mem_ue_valid),
    .mem_ue_set(mem_ue_set),
    .mem_ce_valid(mem_ce_valid),
    .mem_retry_valid(mem_retry_valid)
  );

endmodule
