// Response queue and msh_rsp port

module lf_rsp_queue
  import lf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_async_n,
  input  logic                  scan_en,

  // K0 reservation
  input  logic                  reserve,
  output logic                  space,

  // K1 push
  input  logic                  push_valid,
  input  logic [2:0]            push_status,
  input  logic [2:0]            push_socket,
  input  logic [TXN_BITS-1:0]   push_txn,
  input  logic [ENTRY_BITS-1:0] push_entry,
  input  logic [LINE_BITS-1:0]  push_data,

  // mesh port
  output logic                  msh_rsp_valid,
  input  logic                  msh_rsp_ready,
  output logic [2:0]            msh_rsp_status,
  output logic [2:0]            msh_rsp_socket,
  output logic [TXN_BITS-1:0]   msh_rsp_txn,
  output logic [ENTRY_BITS-1:0] msh_rsp_entry,
  output logic [LINE_BITS-1:0]  msh_rsp_data,

  // acceptance, to the tracker
  output logic                  accept_valid,
  output logic [ENTRY_BITS-1:0] accept_entry
);

  localparam int HEAD_BITS = 3 + 3 + TXN_BITS + ENTRY_BITS;

  logic [HEAD_BITS-1:0] push_head;
  logic                 reserved;
  logic [1:0]           slot_count;
  logic                 read_pointer;
  logic                 write_pointer;
  logic [HEAD_BITS-1:0] slot_head [2];
  logic [LINE_BITS-1:0] slot_line [2];
  logic                 slots_empty;
  logic                 port_free;
  logic                 port_load;
  logic                 slot_pop;
  logic                 slot_push;
  logic                 port_clk;

  // The queue holds three responses, the port register and two slots
  // behind it. space must not look at msh_rsp_ready, so it assumes no
  // response leaves. A reservation in cycle t pushes in t+1, and the
  // reservation of t-1 pushes in t, so space in t is
  // (msh_rsp_valid + slot_count + reserved) <= 2. With the port ready this
  // still allows one reservation a cycle (one held, one reserved).
  assign space = 3'(msh_rsp_valid) + 3'(slot_count) + 3'(reserved) <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
    end else begin
      reserved <= reserve;
    end
  end

  assign push_head = {push_status, push_socket, push_txn, push_entry};

  assign slots_empty = slot_count == 2'd0;
  assign port_free = !msh_rsp_valid || msh_rsp_ready;
  assign slot_pop = port_free && !slots_empty;

  // Queue the push unless it goes straight to a free port register.
  // msh_rsp_ready arrives late, so it enters at the last gate.
  assign slot_push = push_valid && (!slots_empty || (msh_rsp_valid && !msh_rsp_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      slot_count <= slot_count + 2'(slot_push) - 2'(slot_pop);
      if (slot_pop) begin
        read_pointer <= !read_pointer;
      end
      if (slot_push) begin
        write_pointer <= !write_pointer;
      end
    end
  end

  // Write a slot through its own clock gate
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic                 slot_clk;
    logic [HEAD_BITS-1:0] head;
    logic [LINE_BITS-1:0] line;

    lf_clock_gate u_gate (
      .clk(clk),
      .enable(slot_push && write_pointer == 1'(i)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      head <= push_head;
      line <= push_data;
    end

    assign slot_head[i] = head;
    assign slot_line[i] = line;
  end

  // Load the port register, the oldest slot first
  assign port_load = port_free && (!slots_empty || push_valid);

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      msh_rsp_valid <= 1'b0;
    end else begin
      msh_rsp_valid <= (msh_rsp_valid && !msh_rsp_ready) || !slots_empty || push_valid;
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
      {msh_rsp_status, msh_rsp_socket, msh_rsp_txn, msh_rsp_entry} <= '0;
    end else begin
      {msh_rsp_status, msh_rsp_socket, msh_rsp_txn, msh_rsp_entry} <= slots_empty ? push_head : slot_head[read_pointer];
    end
  end

  always_ff @(posedge port_clk) begin
    msh_rsp_data <= slots_empty ? push_data : slot_line[read_pointer];
  end

  // Report the response that the mesh takes
  assign accept_valid = msh_rsp_valid && msh_rsp_ready;
  assign accept_entry = msh_rsp_entry;

endmodule
