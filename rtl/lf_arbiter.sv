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
  logic [WIDTH-1:0]   last_shifted;
  logic [WIDTH-1:0]   above;
  logic [2*WIDTH-1:0] doubled;
  logic [2*WIDTH-1:0] doubled_shifted;
  logic [2*WIDTH-1:0] doubled_below;
  logic [2*WIDTH-1:0] doubled_first;

  // Mark every position above the last grant, from its register so that the
  // prefix stays off the grant path
  assign last_shifted = {last, 1'b0};

  always_comb begin
    above = last_shifted;
    for (int level = 0; level < $clog2(WIDTH); level++) begin
      above = above | (above << (1 << level));
    end
  end

  // Put the requests above the last grant in the low half
  assign doubled = {request, request & above};

  // Find the lowest request by a log-depth prefix OR
  assign doubled_shifted = {doubled[2*WIDTH-2:0], 1'b0};

  always_comb begin
    doubled_below = doubled_shifted;
    for (int level = 0; level < $clog2(2 * WIDTH); level++) begin
      doubled_below = doubled_below | (doubled_below << (1 << level));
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
