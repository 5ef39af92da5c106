// Victim buffer and msh_vic port

module lf_victim_buffer
  import lf_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_async_n,
  input  logic                  scan_en,

  // K1 victim
  input  logic                  push_valid,
  input  logic [ENTRY_BITS-1:0] push_entry,
  input  logic [ADDR_BITS-1:0]  push_address,
  input  logic [LINE_BITS-1:0]  push_data,

  // address of the drained victim, looked up in the tracker
  output logic [ENTRY_BITS-1:0] drain_entry,
  input  logic [ADDR_BITS-1:0]  drain_address,

  // mesh port
  output logic                  msh_vic_valid,
  input  logic                  msh_vic_ready,
  output logic [ADDR_BITS-1:0]  msh_vic_addr,
  output logic [LINE_BITS-1:0]  msh_vic_data,

  // acceptance to the tracker
  output logic                  accept_valid,
  output logic [ENTRY_BITS-1:0] accept_entry
);

  logic [TRACKER_DEPTH-1:0] stored;
  logic                     draining;
  logic [ENTRY_BITS-1:0]    drain_slot;
  logic [TRACKER_DEPTH-1:0] candidates;
  logic [TRACKER_DEPTH-1:0] later;
  logic [ENTRY_BITS-1:0]    next_slot;
  logic                     read_any;
  logic [ENTRY_BITS-1:0]    read_slot;
  logic                     port_free;
  logic                     port_load;
  logic                     store_if_ready;
  logic                     store_if_stall;
  logic                     push_store;
  logic [ENTRY_BITS-1:0]    address_if_ready;
  logic [ENTRY_BITS-1:0]    address_if_stall;
  logic                     sram_enable;
  logic [ENTRY_BITS-1:0]    sram_address;
  logic [LINE_BITS-1:0]     sram_data;
  logic                     port_clk;
  logic [ENTRY_BITS-1:0]    port_entry;

  assign port_free = !msh_vic_valid || msh_vic_ready;

  // Pick a stored victim to read, skipping the one arriving now. The
  // search starts after the last slot read, because a lowest-first pick
  // would starve high slots under a steady stream of victims.
  always_comb begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      candidates[e] = stored[e] && !(draining && drain_slot == ENTRY_BITS'(e));
      later[e] = candidates[e] && ENTRY_BITS'(e) >= next_slot;
    end
  end

  always_comb begin
    read_any = 1'b0;
    read_slot = '0;
    for (int e = TRACKER_DEPTH - 1; e >= 0; e--) begin
      if (candidates[e]) begin
        read_any = 1'b1;
        read_slot = ENTRY_BITS'(e);
      end
    end
    for (int e = TRACKER_DEPTH - 1; e >= 0; e--) begin
      if (later[e]) begin
        read_slot = ENTRY_BITS'(e);
      end
    end
  end

  // Store the K1 victim when the port register will not take it.
  // msh_vic_ready arrives late, so it selects between two precomputed
  // choices at the last gate before the SRAM pins.
  assign store_if_ready = push_valid && draining;
  assign store_if_stall = push_valid && (draining || msh_vic_valid);
  assign push_store = msh_vic_ready ? store_if_ready : store_if_stall;

  assign address_if_ready = store_if_ready ? push_entry : read_slot;
  assign address_if_stall = store_if_stall ? push_entry : read_slot;
  assign sram_address = msh_vic_ready ? address_if_ready : address_if_stall;

  // Read speculatively in every cycle without a write
  assign sram_enable = push_store || read_any;

  lf_sram_64x256 u_low (
    .clk(clk),
    .enable(sram_enable),
    .write(push_store),
    .address(sram_address),
    .write_data(push_data[255:0]),
    .read_data(sram_data[255:0])
  );

  lf_sram_64x256 u_high (
    .clk(clk),
    .enable(sram_enable),
    .write(push_store),
    .address(sram_address),
    .write_data(push_data[511:256]),
    .read_data(sram_data[511:256])
  );

  // Track the read in flight and the stored slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_slot <= '0;
      next_slot <= '0;
    end else begin
      draining <= read_any && !push_store;
      drain_slot <= read_slot;
      if (read_any && !push_store) begin
        next_slot <= read_slot == ENTRY_BITS'(TRACKER_DEPTH - 1) ? '0 : read_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      for (int e = 0; e < TRACKER_DEPTH; e++) begin
        if (push_store && push_entry == ENTRY_BITS'(e)) begin
          stored[e] <= 1'b1;
        end else if (draining && port_free && drain_slot == ENTRY_BITS'(e)) begin
          stored[e] <= 1'b0;
        end
      end
    end
  end

  assign drain_entry = drain_slot;

  // Load the port register, a drained line ahead of the K1 victim
  assign port_load = port_free && (draining || push_valid);

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      msh_vic_valid <= 1'b0;
    end else begin
      msh_vic_valid <= (msh_vic_valid && !msh_vic_ready) || draining || push_valid;
    end
  end

  lf_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      msh_vic_addr <= '0;
      port_entry <= '0;
    end else begin
      msh_vic_addr <= draining ? drain_address : push_address;
      port_entry <= draining ? drain_slot : push_entry;
    end
  end

  always_ff @(posedge port_clk) begin
    msh_vic_data <= draining ? sram_data : push_data;
  end

  // Report the acceptance in its own cycle
  assign accept_valid = msh_vic_valid && msh_vic_ready;
  assign accept_entry = port_entry;

endmodule
