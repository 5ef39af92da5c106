// Register ring node, clk_ring side

module lf_ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        rst_ring_async_n,
  input  logic        crossing_rst_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // command crossing to clk_mem
  output logic        command_toggle,
  output logic [31:0] command_data,

  // status crossing from clk_mem
  input  logic        status_toggle_sync,
  input  logic [52:0] status_data,
  output logic        status_ack
);

  // header fields
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] HEADER_PENDING = 2'b00;
  localparam logic [1:0] HEADER_DONE = 2'b01;
  localparam logic [1:0] HEADER_REFUSED = 2'b10;

  // register addresses
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CHANNEL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_UE_SET_LO = 7'h03;
  localparam logic [6:0] ADDRESS_UE_SET_HI = 7'h04;
  localparam logic [6:0] ADDRESS_CE_COUNT = 7'h05;
  localparam logic [6:0] ADDRESS_SCRUB_SET_LO = 7'h06;
  localparam logic [6:0] ADDRESS_SCRUB_SET_HI = 7'h07;
  localparam logic [6:0] ADDRESS_COMMAND = 7'h08;
  localparam logic [6:0] ADDRESS_RETRY_COUNT = 7'h09;

  localparam logic [15:0] ID_VALUE = 16'h4C46;

  // Register the input port
  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // Follow the header and data framing through reset as well. Upstream
  // nodes keep forwarding while this node alone is reset, so the first word
  // after the reset can be the data word of a transaction already under way.
  logic seen_valid;
  logic in_is_data;

  always_ff @(posedge clk_ring) begin
    seen_valid <= ring_in_valid;
    in_is_data <= ring_in_valid && seen_valid && !in_is_data;
  end

  // Mirror the clk_mem status
  logic        status_change;
  logic        mirror_valid;
  logic        mirror_command_ack;
  logic        mirror_ue;
  logic        mirror_ue_more;
  logic        mirror_ce;
  logic        mirror_scrub_busy;
  logic [23:0] mirror_ue_set;
  logic [15:0] mirror_ce_count;
  logic [7:0]  mirror_retry_count;

  assign status_change = status_toggle_sync != status_ack;

  // Follow the synchronized toggle while in reset, so that release never looks like a transfer
  always_ff @(posedge clk_ring) begin
    if (!crossing_rst_n) begin
      status_ack <= status_toggle_sync;
      mirror_valid <= 1'b0;
      {mirror_command_ack, mirror_ue, mirror_ue_more, mirror_ce, mirror_scrub_busy, mirror_ue_set, mirror_ce_count} <= '0;
      mirror_retry_count <= '0;
    end else if (status_change) begin
      status_ack <= status_toggle_sync;
      mirror_valid <= 1'b1;
      {mirror_command_ack, mirror_ue, mirror_ue_more, mirror_ce, mirror_scrub_busy, mirror_ue_set, mirror_ce_count} <= status_data[44:0];
      mirror_retry_count <= status_data[52:45];
    end
  end

  // Track the open command
  logic        command_idle;
  logic        command_busy;
  logic        auto_pending;
  logic        scrub_busy;

  // A command is complete once a snapshot taken after it has come back
  assign command_idle = mirror_valid && mirror_command_ack == command_toggle;
  assign command_busy = !command_idle || auto_pending;
  assign scrub_busy = mirror_scrub_busy || (command_data[31] && command_toggle != mirror_command_ack);

  // Decode the header
  logic       header_valid;
  logic [1:0] header_op;
  logic [1:0] header_state;
  logic [4:0] header_hops;
  logic [6:0] header_address;
  logic       header_live;
  logic       header_forward;
  logic       header_here;

  assign header_valid = in_valid && !in_is_data;
  assign header_op = in_data[15:14];
  assign header_state = in_data[13:12];
  assign header_hops = in_data[11:7];
  assign header_address = in_data[6:0];
  assign header_live = header_valid && header_state == HEADER_PENDING && (header_op == OP_READ || header_op == OP_WRITE);
  assign header_forward = header_live && header_hops != 5'd0;

  // The header leaves before its data word is registered, so the port is looked at directly
  assign header_here = header_live && header_hops == 5'd0 && ring_in_valid;

  // Decide refusal
  logic starts_command;
  logic starts_scrub;
  logic reads_mirror;
  logic refuse;

  assign starts_command = header_address == ADDRESS_CHANNEL || (header_address == ADDRESS_COMMAND && ring_in_data[1:0] != 2'b00);
  assign starts_scrub = header_address == ADDRESS_COMMAND && ring_in_data[0];
  assign reads_mirror = header_address >= ADDRESS_UE_SET_LO && header_address <= ADDRESS_CE_COUNT;

  always_comb begin
    if (header_op == OP_WRITE) begin
      refuse = (starts_command && command_busy) || (starts_scrub && scrub_busy);
    end else begin
      refuse = reads_mirror && !mirror_valid;
    end
  end

  // Execute in the data word cycle
  logic       access_valid;
  logic       access_write;
  logic [6:0] access_address;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
    end else begin
      access_valid <= header_here && !refuse;
      access_write <= header_op == OP_WRITE;
      access_address <= header_address;
    end
  end

  // Write the registers
  logic        write_valid;
  logic        write_channel;
  logic        write_command;
  logic [5:0]  channel;
  logic [23:0] scrub_set;
  logic        refused;

  assign write_valid = access_valid && access_write;
  assign write_channel = write_valid && access_address == ADDRESS_CHANNEL;
  assign write_command = write_valid && access_address == ADDRESS_COMMAND;

    // Keep CHANNEL through both resets. Clearing it would send channel 0 to the
  // clk_mem side with the automatic transfer while traffic runs.
  always_ff @(posedge clk_ring) begin
    if (write_channel) begin
      channel <= in_data[5:0];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      scrub_set <= '0;
      refused <= 1'b0;
    end else begin
      if (write_valid && access_address == ADDRESS_SCRUB_SET_LO) begin
        scrub_set[15:0] <= in_data;
      end
      if (write_valid && access_address == ADDRESS_SCRUB_SET_HI) begin
        scrub_set[23:16] <= in_data[7:0];
      end
      if (write_command && in_data[2]) begin
        refused <= 1'b0;
      end
      if (header_here && refuse) begin
        refused <= 1'b1;
      end
    end
  end

  // Send commands
  logic       command_open;
  logic [5:0] command_channel;

  assign command_open = crossing_rst_n && (write_channel || (write_command && in_data[1:0] != 2'b00) || (auto_pending && command_idle));
  assign command_channel = write_channel ? in_data[5:0] : channel;

  always_ff @(posedge clk_ring) begin
    if (!crossing_rst_n) begin
      command_toggle <= 1'b0;
      auto_pending <= 1'b1;
    end else if (command_open) begin
      command_toggle <= !command_toggle;
      auto_pending <= 1'b0;
    end
  end

  // Leave the held word without reset, so that a reset here never changes it under a sampling receiver
  always_ff @(posedge clk_ring) begin
    if (command_open) begin
      command_data <= {write_command && in_data[0], write_command && in_data[1], scrub_set, command_channel};
    end
  end

  // Select read data
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CHANNEL: read_value[5:0] = channel;
      ADDRESS_STATUS: read_value[5:0] = {!mirror_valid, refused, scrub_busy, mirror_ce, mirror_ue_more, mirror_ue};
      ADDRESS_UE_SET_LO: read_value = mirror_ue_set[15:0];
      ADDRESS_UE_SET_HI: read_value[7:0] = mirror_ue_set[23:16];
      ADDRESS_CE_COUNT: read_value = mirror_ce_count;
      ADDRESS_SCRUB_SET_LO: read_value = scrub_set[15:0];
      ADDRESS_SCRUB_SET_HI: read_value[7:0] = scrub_set[23:16];
      ADDRESS_RETRY_COUNT: read_value[7:0] = mirror_retry_count;
      default: read_value = '0;
    endcase
  end

  // Form the output word
  logic [15:0] out_data_next;

  always_comb begin
    out_data_next = in_data;
    if (header_forward) begin
      out_data_next[11:7] = header_hops - 5'd1;
    end
    if (header_here) begin
      out_data_next[13:12] = refuse ? HEADER_REFUSED : HEADER_DONE;
    end
    if (access_valid && !access_write) begin
      out_data_next = read_value;
    end
  end

  // Clear the valid port register at once, so that no word leaves on the edge where reset is asserted.
  // Drop a data word whose header did not leave, or the next node would take it as a header.
  always_ff @(posedge clk_ring or negedge rst_ring_async_n) begin
    if (!rst_ring_async_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid && (!in_is_data || ring_out_valid);
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out_data <= '0;
    end else begin
      ring_out_data <= out_data_next;
    end
  end

endmodule
