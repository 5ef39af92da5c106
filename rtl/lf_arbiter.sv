// Round-robin arbiter

module lf_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic             valid
);

  logic [WIDTH-2:0]   last;
  logic [WIDTH-1:0]   above;
  logic [2*WIDTH-1:0] doubled;
  logic [2*WIDTH-1:0] doubled_below;
  logic [2*WIDTH-1:0] doubled_first;

  // Mark every position above the last grant, from its register so that the
  // prefix stays off the grant path
  always_comb begin
    above = {last, 1'b0};
    for (int span = 1; span < WIDTH; span = span * 2) begin
      above = above | (above << span);
    end
  end

  // Put the requests above the last grant in the low half
  assign doubled = {request, request & above};

  // Find the lowest request by a log-depth prefix OR
  always_comb begin
    doubled_below = {doubled[2*WIDTH-2:0], 1'b0};
    for (int span = 1; span < 2 * WIDTH; span = span * 2) begin
      doubled_below = doubled_below | (doubled_below << span);
    end
  end

  assign doubled_first = doubled & ~doubled_below;
  assign grant = doubled_first[WIDTH-1:0] | doubled_first[2*WIDTH-1:WIDTH];
  assign valid = |request;

  // Remember a grant that was taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
    end else if (advance && valid) begin
      last <= grant[WIDTH-2:0];
    end
  end

endmodule
