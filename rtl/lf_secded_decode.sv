// Tag word SEC-DED decoder

module lf_secded_decode (
  input  logic [63:0] word,
  output logic [55:0] payload,
  output logic        corrected,
  output logic        uncorrectable
);

  // Give payload bit i the i-th smallest byte of weight three
  function automatic logic [447:0] columns();
    logic [447:0] result;
    int index;
    result = '0;
    index = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        result[index*8 +: 8] = 8'(value);
        index++;
      end
    end
    return result;
  endfunction

  localparam logic [447:0] COLUMNS = columns();

  logic [7:0]  syndrome;
  logic [55:0] flip;
  logic        check_error;

  // Add the recomputed check byte to the received one
  always_comb begin
    syndrome = word[63:56];
    for (int i = 0; i < 56; i++) begin
      if (word[i]) begin
        syndrome = syndrome ^ COLUMNS[i*8 +: 8];
      end
    end
  end

  // Match the syndrome against every payload column
  always_comb begin
    for (int i = 0; i < 56; i++) begin
      flip[i] = syndrome == COLUMNS[i*8 +: 8];
    end
  end

  // Weight one points at a check bit, so the payload is good
  assign check_error = syndrome != 8'd0 && (syndrome & (syndrome - 8'd1)) == 8'd0;

  assign payload = word[55:0] ^ flip;
  assign corrected = (|flip) || check_error;
  assign uncorrectable = syndrome != 8'd0 && !corrected;

endmodule
