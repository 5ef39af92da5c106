// SEC-DED unit testbench

module lf_secded_tb;

  logic [55:0] payload;
  logic [63:0] word;
  logic [63:0] received;
  logic [55:0] decoded;
  logic        corrected;
  logic        uncorrectable;

  lf_secded_encode u_encode (
    .payload(payload),
    .word(word)
  );

  lf_secded_decode u_decode (
    .word(received),
    .payload(decoded),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  int passed;
  int failed;
  logic [7:0] reference [56];

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // Build the columns from bit triples and sort them by value
  task automatic build_reference();
    int count;
    logic [7:0] value;
    count = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          reference[count] = 8'((1 << a) | (1 << b) | (1 << c));
          count++;
        end
      end
    end
    for (int i = 1; i < 56; i++) begin
      for (int j = i; j > 0 && reference[j-1] > reference[j]; j--) begin
        value = reference[j];
        reference[j] = reference[j-1];
        reference[j-1] = value;
      end
    end
  endtask

  function automatic logic [7:0] reference_check(input logic [55:0] data);
    logic [7:0] sum;
    sum = '0;
    for (int i = 0; i < 56; i++) begin
      if (data[i]) begin
        sum = sum ^ reference[i];
      end
    end
    return sum;
  endfunction

  function automatic logic [55:0] random_payload();
    return {24'($urandom), $urandom};
  endfunction

  // Encode one payload and present it to the decoder with the given error
  task automatic apply(input logic [55:0] data, input logic [63:0] error);
    payload = data;
    #1;
    received = word ^ error;
    #1;
  endtask

  logic [55:0] sample;

  initial begin
    passed = 0;
    failed = 0;
    build_reference();

    // Columns of the unit payloads
    $display("secded: checking the 56 payload columns");
    check(reference[0] == 8'h07 && reference[55] == 8'hE0, "reference ends");
    for (int i = 0; i < 56; i++) begin
      apply(56'd1 << i, '0);
      check(word[63:56] == reference[i], $sformatf("column of payload bit %0d is %h, expected %h", i, word[63:56], reference[i]));
    end

    // Clean words
    $display("secded: checking 2000 random clean words");
    for (int n = 0; n < 2000; n++) begin
      apply(random_payload(), '0);
      check(word[63:56] == reference_check(payload) && word[55:0] == payload, $sformatf("check byte of %h", payload));
      check(decoded == payload && !corrected && !uncorrectable, $sformatf("clean word %h", word));
    end

    // Single-bit errors in every position
    $display("secded: checking every single-bit error over 64 random words");
    for (int n = 0; n < 64; n++) begin
      sample = random_payload();
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        apply(sample, 64'd1 << bit_index);
        check(decoded == payload && corrected && !uncorrectable, $sformatf("single error at bit %0d of %h", bit_index, word));
      end
    end

    // Every double-bit error
    $display("secded: checking all 2016 double-bit errors over the zero word and 5 random words");
    for (int n = 0; n < 6; n++) begin
      sample = (n == 0) ? '0 : random_payload();
      for (int first = 0; first < 64; first++) begin
        for (int second = first + 1; second < 64; second++) begin
          apply(sample, (64'd1 << first) | (64'd1 << second));
          check(uncorrectable && !corrected, $sformatf("double error at bits %0d and %0d of %h", first, second, word));
        end
      end
    end

    $display("secded: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "secded: test failed");
    end
    $finish;
  end

endmodule
