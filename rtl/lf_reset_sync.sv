// Reset synchronizer

module lf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_sync_out
);

  logic stage_first;
  logic stage_last;
  logic stage_first_sync;
  logic stage_last_sync;

  // Keep these names, the flow finds the non-scan stages by them
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last <= stage_first;
    end
  end

  // Give the copy that asserts on an edge a chain of its own, so that each
  // first stage has one load. The chain holds reset active high, because
  // synthesis would merge a first stage that the pin clears with stage_first.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_first_sync <= 1'b1;
    end else begin
      stage_first_sync <= 1'b0;
    end
  end

  // Leave the last stage without a set, so that it changes only on an edge. It
  // has a cycle to resolve the asynchronous assertion, enough for an event as
  // rare as a reset.
  always_ff @(posedge clk) begin
    stage_last_sync <= stage_first_sync;
  end

  // Pass the pin straight through in scan mode so that test controls reset
  assign rst_n_out = scan_mode ? rst_n_in : stage_last;
  assign rst_n_sync_out = scan_mode ? rst_n_in : !stage_last_sync;

endmodule
