// Lionfish-DCC top level

module lionfish_dcc
  import lf_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  // clocks and resets
  input  logic         clk_mem,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         rst_mem_n,
  input  logic         rst_ring_n,

  // channel controller, read return
  input  logic         ch_rd_valid,
  input  logic [511:0] ch_rd_data,
  input  logic [63:0]  ch_rd_tag,
  input  logic [7:0]   ch_rd_id,
  output logic         ch_rd_credit,

  // channel controller, command read slot
  output logic         ch_cmd_rd_valid,
  output logic [23:0]  ch_cmd_rd_set,
  output logic [7:0]   ch_cmd_rd_id,
  input  logic         ch_cmd_rd_credit,

  // channel controller, command write slot
  output logic         ch_cmd_wr_valid,
  output logic         ch_cmd_wr_line,
  output logic [23:0]  ch_cmd_wr_set,
  output logic [511:0] ch_cmd_wr_data,
  output logic [63:0]  ch_cmd_wr_tag,
  input  logic         ch_cmd_wr_credit,

  // mesh requests
  input  logic         msh_req_valid,
  output logic         msh_req_ready,
  input  logic [95:0]  msh_req_data,

  // mesh writeback data, snoop responses and fills
  input  logic         msh_wb_valid,
  output logic         msh_wb_ready,
  input  logic [1:0]   msh_wb_kind,
  input  logic [5:0]   msh_wb_entry,
  input  logic [2:0]   msh_wb_socket,
  input  logic [63:0]  msh_wb_mask,
  input  logic [511:0] msh_wb_data,

  // mesh responses
  output logic         msh_rsp_valid,
  input  logic         msh_rsp_ready,
  output logic [2:0]   msh_rsp_status,
  output logic [2:0]   msh_rsp_socket,
  output logic [23:0]  msh_rsp_txn,
  output logic [5:0]   msh_rsp_entry,
  output logic [511:0] msh_rsp_data,

  // mesh victims bound for DDR5
  output logic         msh_vic_valid,
  input  logic         msh_vic_ready,
  output logic [45:0]  msh_vic_addr,
  output logic [511:0] msh_vic_data,

  // mesh snoops
  output logic         msh_snp_valid,
  input  logic         msh_snp_ready,
  output logic [79:0]  msh_snp_data,

  // register ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
