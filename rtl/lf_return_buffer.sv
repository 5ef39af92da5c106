// Return buffer, two SRAM pairs

module lf_return_buffer
  import lf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // C0 write
  input  logic                  write_enable,
  input  logic                  write_pair,
  input  logic [ENTRY_BITS-1:0] write_address,
  input  logic [LINE_BITS-1:0]  write_data,

  // K0 read, data in K1
  input  logic                  read_enable,
  input  logic                  read_pair,
  input  logic [ENTRY_BITS-1:0] read_address,
  output logic [LINE_BITS-1:0]  read_data
);

  logic                  enable_0;
  logic                  enable_1;
  logic                  write_0;
  logic                  write_1;
  logic [ENTRY_BITS-1:0] address_0;
  logic [ENTRY_BITS-1:0] address_1;
  logic [LINE_BITS-1:0]  read_data_0;
  logic [LINE_BITS-1:0]  read_data_1;
  logic                  last_pair;

  // Steer the write and the read to their pairs
  assign write_0 = write_enable && !write_pair;
  assign write_1 = write_enable && write_pair;
  assign enable_0 = write_0 || (read_enable && !read_pair);
  assign enable_1 = write_1 || (read_enable && read_pair);
  assign address_0 = write_0 ? write_address : read_address;
  assign address_1 = write_1 ? write_address : read_address;

  // pair 0
  lf_sram_64x256 u_pair0_low (
    .clk(clk),
    .enable(enable_0),
    .write(write_0),
    .address(address_0),
    .write_data(write_data[255:0]),
    .read_data(read_data_0[255:0])
  );

  lf_sram_64x256 u_pair0_high (
    .clk(clk),
    .enable(enable_0),
    .write(write_0),
    .address(address_0),
    .write_data(write_data[511:256]),
    .read_data(read_data_0[511:256])
  );

  // pair 1
  lf_sram_64x256 u_pair1_low (
    .clk(clk),
    .enable(enable_1),
    .write(write_1),
    .address(address_1),
    .write_data(write_data[255:0]),
    .read_data(read_data_1[255:0])
  );

  lf_sram_64x256 u_pair1_high (
    .clk(clk),
    .enable(enable_1),
    .write(write_1),
    .address(address_1),
    .write_data(write_data[511:256]),
    .read_data(read_data_1[511:256])
  );

  // Remember the pair read last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pair <= 1'b0;
    end else if (read_enable) begin
      last_pair <= read_pair;
    end
  end

  assign read_data = last_pair ? read_data_1 : read_data_0;

endmodule
