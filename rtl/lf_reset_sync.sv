// Reset synchronizer

module lf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_last;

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

  // Pass the pin straight through in scan mode so that test controls reset
  assign rst_n_out = scan_mode ? rst_n_in : stage_last;

endmodule
