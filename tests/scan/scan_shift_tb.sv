// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam real SCAN_PERIOD = 10.0;

  // Tie the functional inputs low, release both resets and select shift
  logic clk_mem = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_mem_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic ch_rd_credit;
  logic ch_cmd_rd_valid;
  logic [23:0] ch_cmd_rd_set;
  logic [7:0] ch_cmd_rd_id;
  logic ch_cmd_wr_valid;
  logic ch_cmd_wr_line;
  logic [23:0] ch_cmd_wr_set;
  logic [511:0] ch_cmd_wr_data;
  logic [63:0] ch_cmd_wr_tag;
  logic msh_req_ready;
  logic msh_wb_ready;
  logic msh_rsp_valid;
  logic [2:0] msh_rsp_status;
  logic [2:0] msh_rsp_socket;
  logic [23:0] msh_rsp_txn;
  logic [5:0] msh_rsp_entry;
  logic [511:0] msh_rsp_data;
  logic msh_vic_valid;
  logic [45:0] msh_vic_addr;
  logic [511:0] msh_vic_data;
  logic msh_snp_valid;
  logic [79:0] msh_snp_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  lionfish_dcc dut (
    .clk_mem(clk_mem),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk),
    .rst_mem_n(rst_mem_n),
    .rst_ring_n(rst_ring_n),
    .ch_rd_valid(1'b0),
    .ch_rd_data(512'd0),
    .ch_rd_tag(64'd0),
    .ch_rd_id(8'd0),
    .ch_rd_credit(ch_rd_credit),
    .ch_cmd_rd_valid(ch_cmd_rd_valid),
    .ch_cmd_rd_set(ch_cmd_rd_set),
    .ch_cmd_rd_id(ch_cmd_rd_id),
    .ch_cmd_credit_rd(1'b0),
    .ch_cmd_wr_valid(ch_cmd_wr_valid),
    .ch_cmd_wr_line(ch_cmd_wr_line),
    .ch_cmd_wr_set(ch_cmd_wr_set),
    .ch_cmd_wr_data(ch_cmd_wr_data),
    .ch_cmd_wr_tag(ch_cmd_wr_tag),
    .ch_cmd_credit_wr(1'b0),
    .msh_req_valid(1'b0),
    .msh_req_ready(msh_req_ready),
    .msh_req_data(96'd0),
    .msh_wb_valid(1'b0),
    .msh_wb_ready(msh_wb_ready),
    .msh_wb_kind(2'd0),
    .msh_wb_entry(6'd0),
    .msh_wb_socket(3'd0),
    .msh_wb_mask(64'd0),
    .msh_wb_data(512'd0),
    .msh_rsp_valid(msh_rsp_valid),
    .msh_rsp_ready(1'b0),
    .msh_rsp_status(msh_rsp_status),
    .msh_rsp_socket(msh_rsp_socket),
    .msh_rsp_txn(msh_rsp_txn),
    .msh_rsp_entry(msh_rsp_entry),
    .msh_rsp_data(msh_rsp_data),
    .msh_vic_valid(msh_vic_valid),
    .msh_vic_ready(1'b0),
    .msh_vic_addr(msh_vic_addr),
    .msh_vic_data(msh_vic_data),
    .msh_snp_valid(msh_snp_valid),
    .msh_snp_ready(1'b0),
    .msh_snp_data(msh_snp_data),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and inversions found in the netlist
  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  int cycles;

  bit driven [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int mismatches [CHAINS];
  int compared [CHAINS];
  logic [15:0] lfsr [CHAINS];

  // Find the delay at which a chain's output follows its input, or -1
  function automatic int follows_at(input int chain, input int invert);
    int cycle;
    bit matched;
    for (int delay = 1; delay + 16 <= cycles; delay++) begin
      matched = 1'b1;
      cycle = delay + 1;
      while (matched && cycle <= cycles) begin
        if (observed[chain][cycle] !== (driven[chain][cycle - delay] ^ invert[0])) begin
          matched = 1'b0;
        end
        cycle++;
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  string chains_file;
  int file;
  int chain;
  int found;
  int failed_chains;
  string verdict;

  initial begin
    // Read the chain table
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan: no +chains= file given");
      $display("SCAN FAIL");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("scan: cannot open %s", chains_file);
      $display("SCAN FAIL");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      found = $fscanf(file, "%d %d %d\n", chain, length[k], inverted[k]);
      if (found != 3 || chain != k || length[k] < 1) begin
        $display("scan: line %0d of %s is not a chain of the table", k + 1, chains_file);
        $display("SCAN FAIL");
        $finish;
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    $fclose(file);

    // Shift 256 cycles past the longest chain, so that every chain is compared for 256 bits
    // or more that have passed through all of its flops
    cycles = longest + 256;
    if (cycles >= MAX_CYCLES) begin
      $display("scan: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end
    $display("scan: %0d chains, longest %0d flops, shifting %0d cycles at scan_clk", CHAINS,
             longest, cycles);
    $fflush();
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 16'h1 + 16'h3b1 * k;
      mismatches[k] = 0;
      compared[k] = 0;
    end

    // Drive each scan input on the falling edge and compare the output there, before the next
    // rising edge, with the bit driven one chain length earlier
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      #(SCAN_PERIOD / 2);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][cycle] = scan_out[k];
        if (cycle > length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (driven[k][cycle - length[k]] ^ inverted[k][0])) begin
            if (mismatches[k] < 3) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", k, cycle,
                       scan_out[k], driven[k][cycle - length[k]] ^ inverted[k][0]);
            end
            mismatches[k]++;
          end
        end
        lfsr[k] = {lfsr[k][14:0], lfsr[k][15] ^ lfsr[k][13] ^ lfsr[k][12] ^ lfsr[k][10]};
        driven[k][cycle] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
      end
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      if (cycle % 256 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
    end
    #(SCAN_PERIOD / 2);

    // summary
    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0) begin
        $display("scan: chain %2d: %4d flops, %s, %0d bits compared, pass", k, length[k],
                 inverted[k] ? "inverting" : "not inverting", compared[k]);
      end else begin
        failed_chains++;
        found = follows_at(k, inverted[k]);
        if (found >= 0) begin
          verdict = $sformatf("follows the input after %0d cycles", found);
        end else begin
          found = follows_at(k, 1 - inverted[k]);
          if (found >= 0) begin
            verdict = $sformatf("follows the input after %0d cycles with the other polarity", found);
          end else begin
            verdict = "does not follow the input at any delay";
          end
        end
        $display("scan: chain %2d: %4d flops, %0d of %0d bits wrong, output %s", k, length[k],
                 mismatches[k], compared[k], verdict);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan: %0d of %0d chains failed", failed_chains, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
