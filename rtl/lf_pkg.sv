// Lionfish-DCC shared definitions

package lf_pkg;

  // sizes
  localparam int LINE_BITS = 512;
  localparam int MASK_BITS = 64;
  localparam int SET_BITS = 24;
  localparam int TAG_BITS = 16;
  localparam int CHAN_BITS = 6;
  localparam int ADDR_BITS = 46;
  localparam int TXN_BITS = 24;
  localparam int SOCKETS = 8;
  localparam int ENTRY_BITS = 6;
  localparam int ID_BITS = 8;

  // line address fields (physical address bits 51:6)
  localparam int ADDR_CHAN_LSB = 0;
  localparam int ADDR_SET_LSB = 6;
  localparam int ADDR_TAG_LSB = 30;

  // mesh request header (msh_req_data)
  localparam int REQ_ADDR_LSB = 0;
  localparam int REQ_OP_LSB = 46;
  localparam int REQ_SOCKET_LSB = 49;
  localparam int REQ_TXN_LSB = 52;
  localparam int REQ_RSVD_LSB = 76;

  typedef enum logic [2:0] {
    OP_NONE = 3'd0,
    OP_RD_S = 3'd1,
    OP_RD_X = 3'd2,
    OP_WB = 3'd3
  } req_op_t;

  // msh_wb kinds
  typedef enum logic [1:0] {
    WB_DATA = 2'd0,
    WB_ACK = 2'd1,
    WB_RECALL = 2'd2,
    WB_FILL = 2'd3
  } wb_kind_t;

  // msh_rsp status
  typedef enum logic [2:0] {
    RSP_DATA = 3'd0,
    RSP_FILL = 3'd1,
    RSP_WB_GO = 3'd2,
    RSP_POISON = 3'd3
  } rsp_status_t;

  // snoop header (msh_snp_data)
  localparam int SNP_KIND_LSB = 0;
  localparam int SNP_TARGET_LSB = 2;
  localparam int SNP_ENTRY_LSB = 5;
  localparam int SNP_ADDR_LSB = 11;
  localparam int SNP_RSVD_LSB = 57;

  typedef enum logic [1:0] {
    SNP_NONE = 2'd0,
    SNP_INV = 2'd1,
    SNP_RECALL = 2'd2
  } snp_kind_t;

  // directory state in the tag word, with the spare code marking a poisoned set
  typedef enum logic [1:0] {
    DIR_I = 2'd0,
    DIR_S = 2'd1,
    DIR_R = 2'd2,
    DIR_POISONED = 2'd3
  } dir_state_t;

  // tag word payload fields (bits 55:0), check byte in 63:56
  localparam int TW_TAG_LSB = 0;
  localparam int TW_VALID = 16;
  localparam int TW_DIRTY = 17;
  localparam int TW_STATE_LSB = 18;
  localparam int TW_VECTOR_LSB = 20;
  localparam int TW_PAYLOAD_BITS = 56;
  localparam int TW_CHECK_LSB = 56;

endpackage
