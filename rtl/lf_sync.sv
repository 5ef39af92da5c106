// Two-flop synchronizer

module lf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last;

  // Keep these names, the flow finds the non-scan stages by them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_first <= d;
      stage_last <= stage_first;
    end
  end

  assign q = stage_last;

endmodule
