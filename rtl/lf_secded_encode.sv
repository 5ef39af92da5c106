// Tag word SEC-DED encoder

module lf_secded_encode (
  input  logic [55:0] payload,
  output logic [63:0] word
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

  logic [7:0] check;

  // Sum the columns of the set payload bits
  always_comb begin
    check = '0;
    for (int i = 0; i < 56; i++) begin
      if (payload[i]) begin
        check = check ^ COLUMNS[i*8 +: 8];
      end
    end
  end

  assign word = {check, payload};

endmodule
