// Write buffer and byte masks

module lf_write_buffer
  import lf_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // K0 read, data in K1
  input  logic                  read_enable,
  input  logic [ENTRY_BITS-1:0] read_address,
  output logic [LINE_BITS-1:0]  read_data,

  // msh_wb head write
  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_address,
  input  logic [LINE_BITS-1:0]  write_data,
  input  logic [MASK_BITS-1:0]  write_mask,

  // mask lookup
  input  logic [ENTRY_BITS-1:0] mask_address,
  output logic [MASK_BITS-1:0]  mask
);

  logic                  enable;
  logic [ENTRY_BITS-1:0] address;

  // Share the single port, a read and a write never meet
  assign enable = read_enable || write_enable;
  assign address = write_enable ? write_address : read_address;

  lf_sram_64x256 u_low (
    .clk(clk),
    .enable(enable),
    .write(write_enable),
    .address(address),
    .write_data(write_data[255:0]),
    .read_data(read_data[255:0])
  );

  lf_sram_64x256 u_high (
    .clk(clk),
    .enable(enable),
    .write(write_enable),
    .address(address),
    .write_data(write_data[511:256]),
    .read_data(read_data[511:256])
  );

  // Keep one mask row per entry, each row behind its own clock gate
  logic [TRACKER_DEPTH-1:0][MASK_BITS-1:0] picked;

  for (genvar e = 0; e < TRACKER_DEPTH; e++) begin : g_row
    logic                 row_clk;
    logic [MASK_BITS-1:0] row;

    lf_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable && write_address == ENTRY_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= write_mask;
    end

    assign picked[e] = row & {MASK_BITS{mask_address == ENTRY_BITS'(e)}};
  end

  // Select the row as an AND-OR tree
  always_comb begin
    mask = '0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      mask = mask | picked[e];
    end
  end

endmodule
