// Lionfish-DCC top level

module lionfish_dcc
  import lf_pkg::*;
#(
  parameter int TRACKER_DEPTH = 30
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
  input  logic         ch_cmd_credit_rd,

  // channel controller, command write slot
  output logic         ch_cmd_wr_valid,
  output logic         ch_cmd_wr_line,
  output logic [23:0]  ch_cmd_wr_set,
  output logic [511:0] ch_cmd_wr_data,
  output logic [63:0]  ch_cmd_wr_tag,
  input  logic         ch_cmd_credit_wr,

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
  // Read only by the scan chains that the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // clock roots
  logic mem_clk;
  logic ring_clk;

  lf_clock_mux u_mem_clock_mux (
    .clk_func(clk_mem),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(mem_clk)
  );

  lf_clock_mux u_ring_clock_mux (
    .clk_func(clk_ring),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(ring_clk)
  );

  // Each reset synchronizer gives a copy that asserts at once and one that
  // asserts on a clock edge, both released on the same edge. The first only
  // clears the port valids and readies asynchronously. Every other register
  // takes the second, so that no load decision sees an assertion mid-cycle.
  /* verilator lint_off SYNCASYNCNET */
  logic mem_rst_n;
  logic mem_rst_sync_n;
  logic ring_rst_n;
  logic ring_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */

  lf_reset_sync u_mem_reset_sync (
    .clk(mem_clk),
    .rst_n_in(rst_mem_n),
    .scan_mode(scan_mode),
    .rst_n_out(mem_rst_n),
    .rst_n_sync_out(mem_rst_sync_n)
  );

  lf_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_rst_n),
    .rst_n_sync_out(ring_rst_sync_n)
  );

  // The flow stitches the chains, so the RTL leaves them open
  assign scan_out = '0;

  // register ring
  logic [5:0]  mem_channel;
  logic        mem_scrub_valid;
  logic [23:0] mem_scrub_set;
  logic        mem_scrub_taken;
  logic        mem_scrub_done;
  logic        mem_ue_valid;
  logic [23:0] mem_ue_set;
  logic        mem_ce_valid;
  logic        mem_retry_valid;

  lf_ring u_ring (
    .clk_ring(ring_clk),
    .clk_mem(mem_clk),
    .rst_ring_n(ring_rst_sync_n),
    .rst_ring_async_n(ring_rst_n),
    .rst_mem_n(mem_rst_sync_n),
    .rst_ring_raw_n(rst_ring_n),
    .rst_mem_raw_n(rst_mem_n),
    .scan_mode(scan_mode),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .mem_channel(mem_channel),
    .mem_scrub_valid(mem_scrub_valid),
    .mem_scrub_set(mem_scrub_set),
    .mem_scrub_taken(mem_scrub_taken),
    .mem_scrub_done(mem_scrub_done),
    .mem_ue_valid(mem_ue_valid),
    .mem_ue_set(mem_ue_set),
    .mem_ce_valid(mem_ce_valid),
    .mem_retry_valid(mem_retry_valid)
  );

  // request intake
  logic        req_head_valid;
  logic [2:0]  req_head_op;
  logic [2:0]  req_head_socket;
  logic [23:0] req_head_txn;
  logic [23:0] req_head_set;
  logic [15:0] req_head_tag;
  logic        req_pop;

  lf_req_intake u_req_intake (
    .clk(mem_clk),
    .rst_n(mem_rst_sync_n),
    .rst_async_n(mem_rst_n),
    .scan_en(scan_en),
    .msh_req_valid(msh_req_valid),
    .msh_req_ready(msh_req_ready),
    .msh_req_data(msh_req_data),
    .head_valid(req_head_valid),
    .head_op(req_head_op),
    .head_socket(req_head_socket),
    .head_txn(req_head_txn),
    .head_set(req_head_set),
    .head_tag(req_head_tag),
    .pop(req_pop)
  );

  // writeback intake
  logic         wb_head_valid;
  logic [1:0]   wb_head_kind;
  logic [5:0]   wb_head_entry;
  logic         wb_head_live;
  logic [2:0]   wb_head_socket;
  logic [63:0]  wb_head_mask;
  logic [511:0] wb_head_data;
  logic         wb_pop;

  lf_wb_intake u_wb_intake (
    .clk(mem_clk),
    .rst_n(mem_rst_sync_n),
    .rst_async_n(mem_rst_n),
    .scan_en(scan_en),
    .msh_wb_valid(msh_wb_valid),
    .msh_wb_ready(msh_wb_ready),
    .msh_wb_kind(msh_wb_kind),
    .msh_wb_entry(msh_wb_entry),
    .msh_wb_socket(msh_wb_socket),
    .msh_wb_mask(msh_wb_mask),
    .msh_wb_data(msh_wb_data),
    .head_valid(wb_head_valid),
    .head_kind(wb_head_kind),
    .head_entry(wb_head_entry),
    .head_socket(wb_head_socket),
    .head_mask(wb_head_mask),
    .head_data(wb_head_data),
    .pop(wb_pop)
  );

  // read return, C0 and C1
  logic         c0_valid;
  logic [5:0]   c0_entry;
  logic [511:0] c0_data;
  logic         c1_valid;
  logic [5:0]   c1_entry;
  logic [55:0]  c1_payload;
  logic         c1_corrected;
  logic         c1_uncorrectable;
  logic         c0_uncorrectable;
  logic         c0_retry;

  lf_tag_decoder u_tag_decoder (
    .clk(mem_clk),
    .rst_n(mem_rst_sync_n),
    .ch_rd_valid(ch_rd_valid),
    .ch_rd_data(ch_rd_data),
    .ch_rd_tag(ch_rd_tag),
    .ch_rd_id(ch_rd_id),
    .c0_valid(c0_valid),
    .c0_entry(c0_entry),
    .c0_data(c0_data),
    .c0_uncorrectable(c0_uncorrectable),
    .c0_retry(c0_retry),
    .c1_valid(c1_valid),
    .c1_entry(c1_entry),
    .c1_payload(c1_payload),
    .c1_corrected(c1_corrected),
    .c1_uncorrectable(c1_uncorrectable)
  );

  // decision
  logic [1:0]  c1_op;
  logic [2:0]  c1_socket;
  logic [15:0] c1_tag;
  logic [7:0]  dir_snoop;
  logic        dir_snoop_kind;
  logic        dir_snoop_victim;
  logic [15:0] dir_victim_tag;
  logic [27:0] dir_new_word;
  logic        dir_rsp_todo;
  logic [1:0]  dir_rsp_status;
  logic        dir_write_todo;
  logic        dir_write_line;
  logic        dir_fill_wait;
  logic        dir_victim_todo;
  logic        dir_victim_dirty;
  logic        dir_ue;
  logic        dir_ce;

  lf_dir_update u_dir_update (
    .op(c1_op),
    .socket(c1_socket),
    .tag(c1_tag),
    .payload(c1_payload),
    .corrected(c1_corrected),
    .uncorrectable(c1_uncorrectable),
    .snoop(dir_snoop),
    .snoop_kind(dir_snoop_kind),
    .snoop_victim(dir_snoop_victim),
    .victim_tag(dir_victim_tag),
    .new_word(dir_new_word),
    .rsp_todo(dir_rsp_todo),
    .rsp_status(dir_rsp_status),
    .write_todo(dir_write_todo),
    .write_line(dir_write_line),
    .fill_wait(dir_fill_wait),
    .victim_todo(dir_victim_todo),
    .victim_dirty(dir_victim_dirty),
    .ue(dir_ue),
    .ce(dir_ce)
  );

  // tracker
  logic                         read_credit;
  logic                         read_issue;
  logic [23:0]                  read_set;
  logic [5:0]                   read_entry;
  logic                         rbuf_write_pair;
  logic [TRACKER_DEPTH-1:0]     c1_select;
  logic                         c1_wdata;
  logic [TRACKER_DEPTH-1:0]     entry_wdata;
  logic [TRACKER_DEPTH-1:0]     pass_select;
  logic                         pass_carry_rsp;
  logic                         pass_carry_write;
  logic                         pass_carry_victim;
  logic                         pass_victim_sent;
  logic                         pass_scrub;
  logic [2:0]                   pass_socket;
  logic [23:0]                  pass_txn;
  logic [23:0]                  pass_set;
  logic [15:0]                  pass_victim_tag;
  logic [27:0]                  pass_word;
  logic                         pass_line;
  logic [1:0]                   pass_rsp_status;
  logic                         pass_victim_send;
  logic                         pass_rsp_ready;
  logic                         pass_write_ready;
  logic                         pass_victim_ready;
  logic                         pass_victim_write;
  logic [TRACKER_DEPTH-1:0]     ready_rsp;
  logic [TRACKER_DEPTH-1:0]     ready_go;
  logic [TRACKER_DEPTH-1:0]     ready_write;
  logic [TRACKER_DEPTH-1:0]     ready_victim;
  logic [TRACKER_DEPTH-1:0]     entry_pair;
  logic                         fill_bypass;
  logic                         fill_ready;
  logic [27:0]                  fill_word;
  logic [23:0]                  fill_set;
  logic [8*TRACKER_DEPTH-1:0]   snoop_todo;
  logic [TRACKER_DEPTH-1:0]     snoop_select;
  logic                         snoop_kind;
  logic [15:0]                  snoop_tag;
  logic [23:0]                  snoop_set;
  logic                         snoop_sent;
  logic [7:0]                   snoop_sent_bits;
  logic                         accept_valid;
  logic [5:0]                   accept_entry;
  logic                         rsp_accept_valid;
  logic [5:0]                   rsp_accept_entry;
  logic [5:0]                   drain_entry;
  logic [45:0]                  drain_address;

  lf_tracker #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_tracker (
    .clk(mem_clk),
    .rst_n(mem_rst_sync_n),
    .scan_en(scan_en),
    .req_head_valid(req_head_valid),
    .req_head_op(req_head_op),
    .req_head_socket(req_head_socket),
    .req_head_txn(req_head_txn),
    .req_head_set(req_head_set),
    .req_head_tag(req_head_tag),
    .req_pop(req_pop),
    .mem_scrub_valid(mem_scrub_valid),
    .mem_scrub_set(mem_scrub_set),
    .mem_scrub_taken(mem_scrub_taken),
    .mem_channel(mem_channel),
    .read_credit(read_credit),
    .read_issue(read_issue),
    .read_set(read_set),
    .read_entry(read_entry),
    .c0_valid(c0_valid),
    .c0_entry(c0_entry),
    .c0_uncorrectable(c0_uncorrectable),
    .c0_retry(c0_retry),
    .retry_seen(mem_retry_valid),
    .rbuf_write_pair(rbuf_write_pair),
    .c1_select(c1_select),
    .c1_wdata(c1_wdata),
    .c1_op(c1_op),
    .c1_socket(c1_socket),
    .c1_tag(c1_tag),
    .dir_snoop(dir_snoop),
    .dir_snoop_kind(dir_snoop_kind),
    .dir_snoop_victim(dir_snoop_victim),
    .dir_victim_tag(dir_victim_tag),
    .dir_new_word(dir_new_word),
    .dir_rsp_todo(dir_rsp_todo),
    .dir_rsp_status(dir_rsp_status),
    .dir_write_todo(dir_write_todo),
    .dir_write_line(dir_write_line),
    .dir_fill_wait(dir_fill_wait),
    .dir_victim_todo(dir_victim_todo),
    .dir_victim_dirty(dir_victim_dirty),
    .pass_select(pass_select),
    .pass_carry_rsp(pass_carry_rsp),
    .pass_carry_write(pass_carry_write),
    .pass_carry_victim(pass_carry_victim),
    .pass_victim_sent(pass_victim_sent),
    .pass_scrub(pass_scrub),
    .pass_socket(pass_socket),
    .pass_txn(pass_txn),
    .pass_set(pass_set),
    .pass_victim_tag(pass_victim_tag),
    .pass_word(pass_word),
    .pass_line(pass_line),
    .pass_rsp_status(pass_rsp_status),
    .pass_victim_send(pass_victim_send),
    .pass_rsp_ready(pass_rsp_ready),
    .pass_write_ready(pass_write_ready),
    .pass_victim_ready(pass_victim_ready),
    .pass_victim_write(pass_victim_write),
    .ready_rsp(ready_rsp),
    .ready_go(ready_go),
    .ready_write(ready_write),
    .ready_victim(ready_victim),
    .entry_pair(entry_pair),
    .entry_wdata(entry_wdata),
    .wb_pop(wb_pop),
    .wb_head_kind(wb_head_kind),
    .wb_head_entry(wb_head_entry),
    .wb_head_live(wb_head_live),
    .wb_head_socket(wb_head_socket),
    .fill_bypass(fill_bypass),
    .fill_ready(fill_ready),
    .fill_word(fill_word),
    .fill_set(fill_set),
    .snoop_todo(snoop_todo),
    .snoop_select(snoop_select),
    .snoop_kind(snoop_kind),
    .snoop_tag(snoop_tag),
    .snoop_set(snoop_set),
    .snoop_sent(snoop_sent),
    .snoop_sent_bits(snoop_sent_bits),
    .rsp_accept_valid(rsp_accept_valid),
    .rsp_accept_entry(rsp_accept_entry),
    .accept_valid(accept_valid),
    .accept_entry(accept_entry),
    .drain_entry(drain_entry),
    .drain_address(drain_address)
  );

  // completion passes, K0 and K1
  logic         rbuf_read_enable;
  logic         rbuf_read_pair;
  logic [5:0]   rbuf_read_address;
  logic [511:0] rbuf_read_data;
  logic         wbuf_read_enable;
  logic [5:0]   wbuf_read_address;
  logic [511:0] wbuf_read_data;
  logic         wbuf_write_enable;
  logic [5:0]   wbuf_write_address;
  logic [63:0]  wbuf_write_mask;
  logic [5:0]   wbuf_mask_address;
  logic [63:0]  wbuf_mask;
  logic [63:0]  merge_mask;
  logic         merge_use_over;
  logic [511:0] merge_line;
  logic         rsp_space;
  logic         rsp_reserve;
  logic         rsp_push_valid;
  logic [2:0]   rsp_push_status;
  logic [2:0]   rsp_push_socket;
  logic [23:0]  rsp_push_txn;
  logic [5:0]   rsp_push_entry;
  logic [511:0] rsp_push_data;
  logic         write_credit;
  logic         write_spare;
  logic         write_reserve;
  logic         write_push;
  logic         write_line;
  logic [23:0]  write_set;
  logic [511:0] write_data;
  logic [27:0]  write_word;
  logic         vic_push_valid;
  logic [5:0]   vic_push_entry;
  logic [45:0]  vic_push_address;

  lf_completion #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_completion (
    .clk(mem_clk),
    .rst_n(mem_rst_sync_n),
    .c0_valid(c0_valid),
    .c1_valid(c1_valid),
    .c1_entry(c1_entry),
    .c1_select(c1_select),
    .c1_wdata(c1_wdata),
    .dir_snoop(dir_snoop),
    .dir_victim_tag(dir_victim_tag),
    .dir_new_word(dir_new_word),
    .dir_rsp_todo(dir_rsp_todo),
    .dir_rsp_status(dir_rsp_status),
    .dir_write_todo(dir_write_todo),
    .dir_write_line(dir_write_line),
    .dir_fill_wait(dir_fill_wait),
    .dir_victim_todo(dir_victim_todo),
    .dir_victim_dirty(dir_victim_dirty),
    .dir_ue(dir_ue),
    .dir_ce(dir_ce),
    .pass_select(pass_select),
    .pass_carry_rsp(pass_carry_rsp),
    .pass_carry_write(pass_carry_write),
    .pass_carry_victim(pass_carry_victim),
    .pass_victim_sent(pass_victim_sent),
    .pass_scrub(pass_scrub),
    .pass_socket(pass_socket),
    .pass_txn(pass_txn),
    .pass_set(pass_set),
    .pass_victim_tag(pass_victim_tag),
    .pass_word(pass_word),
    .pass_line(pass_line),
    .pass_rsp_status(pass_rsp_status),
    .pass_victim_send(pass_victim_send),
    .pass_rsp_ready(pass_rsp_ready),
    .pass_write_ready(pass_write_ready),
    .pass_victim_ready(pass_victim_ready),
    .pass_victim_write(pass_victim_write),
    .ready_rsp(ready_rsp),
    .ready_go(ready_go),
    .ready_write(ready_write),
    .ready_victim(ready_victim),
    .entry_pair(entry_pair),
    .entry_wdata(entry_wdata),
    .wb_head_valid(wb_head_valid),
    .wb_head_kind(wb_head_kind),
    .wb_head_entry(wb_head_entry),
    .wb_head_live(wb_head_live),
    .wb_head_mask(wb_head_mask),
    .fill_data(wb_head_data),
    .wb_pop(wb_pop),
    .fill_bypass(fill_bypass),
    .fill_ready(fill_ready),
    .fill_word(fill_word),
    .fill_set(fill_set),
    .rbuf_read_enable(rbuf_read_enable),
    .rbuf_read_pair(rbuf_read_pair),
    .rbuf_read_address(rbuf_read_address),
    .rbuf_write_pair(rbuf_write_pair),
    .wbuf_read_enable(wbuf_read_enable),
    .wbuf_read_address(wbuf_read_address),
    .wbuf_write_enable(wbuf_write_enable),
    .wbuf_write_address(wbuf_write_address),
    .wbuf_write_mask(wbuf_write_mask),
    .wbuf_mask_address(wbuf_mask_address),
    .wbuf_mask(wbuf_mask),
    .merge_mask(merge_mask),
    .merge_use_over(merge_use_over),
    .merge_line(merge_line),
    .rsp_space(rsp_space),
    .rsp_reserve(rsp_reserve),
    .rsp_push_valid(rsp_push_valid),
    .rsp_push_status(rsp_push_status),
    .rsp_push_socket(rsp_push_socket),
    .rsp_push_txn(rsp_push_txn),
    .rsp_push_entry(rsp_push_entry),
    .rsp_push_data(rsp_push_data),
    .write_credit(write_credit),
    .write_spare(write_spare),
    .write_reserve(write_reserve),
    .write_push(write_push),
    .write_line(write_line),
    .write_set(write_set),
    .write_data(write_data),
    .write_word(write_word),
    .vic_push_valid(vic_push_valid),
    .vic_push_entry(vic_push_entry),
    .vic_push_address(vic_push_address),
    .mem_channel(mem_channel),
    .mem_ue_valid(mem_ue_valid),
    .mem_ue_set(mem_ue_set),
    .mem_ce_valid(mem_ce_valid),
    .mem_scrub_done(mem_scrub_done)
  );

  // snoops
  lf_snoop_issuer #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_snoop_issuer (
    .clk(mem_clk),
    .rst_n(mem_rst_sync_n),
    .rst_async_n(mem_rst_n),
    .c1_valid(c1_valid),
    .c1_entry(c1_entry),
    .c1_select(c1_select),
    .dir_snoop(dir_snoop),
    .snoop_todo(snoop_todo),
    .snoop_select(snoop_select),
    .snoop_kind(snoop_kind),
    .snoop_tag(snoop_tag),
    .snoop_set(snoop_set),
    .snoop_sent(snoop_sent),
    .snoop_sent_bits(snoop_sent_bits),
    .mem_channel(mem_channel),
    .msh_snp_valid(msh_snp_valid),
    .msh_snp_ready(msh_snp_ready),
    .msh_snp_data(msh_snp_data)
  );

  // return buffer, rbuf pairs 0 and 1
  lf_return_buffer u_rbuf (
    .clk(mem_clk),
    .rst_n(mem_rst_sync_n),
    .write_enable(c0_valid),
    .write_pair(rbuf_write_pair),
    .write_address(c0_entry),
    .write_data(c0_data),
    .read_enable(rbuf_read_enable),
    .read_pair(rbuf_read_pair),
    .read_address(rbuf_read_address),
    .read_data(rbuf_read_data)
  );

  // write buffer and byte masks
  lf_write_buffer #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_wbuf (
    .clk(mem_clk),
    .scan_en(scan_en),
    .read_enable(wbuf_read_enable),
    .read_address(wbuf_read_address),
    .read_data(wbuf_read_data),
    .write_enable(wbuf_write_enable),
    .write_address(wbuf_write_address),
    .write_data(wb_head_data),
    .write_mask(wbuf_write_mask),
    .mask_address(wbuf_mask_address),
    .mask(wbuf_mask)
  );

  // merge of written bytes over the HBM line
  lf_line_merge u_line_merge (
    .base(rbuf_read_data),
    .over(wbuf_read_data),
    .mask(merge_mask),
    .use_over(merge_use_over),
    .line(merge_line)
  );

  // victim buffer and msh_vic
  lf_victim_buffer #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_vbuf (
    .clk(mem_clk),
    .rst_n(mem_rst_sync_n),
    .rst_async_n(mem_rst_n),
    .scan_en(scan_en),
    .push_valid(vic_push_valid),
    .push_entry(vic_push_entry),
    .push_address(vic_push_address),
    .push_data(merge_line),
    .drain_entry(drain_entry),
    .drain_address(drain_address),
    .msh_vic_valid(msh_vic_valid),
    .msh_vic_ready(msh_vic_ready),
    .msh_vic_addr(msh_vic_addr),
    .msh_vic_data(msh_vic_data),
    .accept_valid(accept_valid),
    .accept_entry(accept_entry)
  );

  // response queue and msh_rsp
  lf_rsp_queue u_rsp_queue (
    .clk(mem_clk),
    .rst_n(mem_rst_sync_n),
    .rst_async_n(mem_rst_n),
    .scan_en(scan_en),
    .reserve(rsp_reserve),
    .space(rsp_space),
    .push_valid(rsp_push_valid),
    .push_status(rsp_push_status),
    .push_socket(rsp_push_socket),
    .push_txn(rsp_push_txn),
    .push_entry(rsp_push_entry),
    .push_data(rsp_push_data),
    .msh_rsp_valid(msh_rsp_valid),
    .msh_rsp_ready(msh_rsp_ready),
    .msh_rsp_status(msh_rsp_status),
    .msh_rsp_socket(msh_rsp_socket),
    .msh_rsp_txn(msh_rsp_txn),
    .msh_rsp_entry(msh_rsp_entry),
    .msh_rsp_data(msh_rsp_data),
    .accept_valid(rsp_accept_valid),
    .accept_entry(rsp_accept_entry)
  );

  // channel command slots
  lf_channel_out u_channel_out (
    .clk(mem_clk),
    .rst_n(mem_rst_sync_n),
    .rst_async_n(mem_rst_n),
    .scan_en(scan_en),
    .read_credit(read_credit),
    .read_issue(read_issue),
    .read_set(read_set),
    .read_entry(read_entry),
    .write_credit(write_credit),
    .write_spare(write_spare),
    .write_reserve(write_reserve),
    .write_push(write_push),
    .write_line(write_line),
    .write_set(write_set),
    .write_data(write_data),
    .write_word(write_word),
    .ch_rd_credit(ch_rd_credit),
    .ch_cmd_rd_valid(ch_cmd_rd_valid),
    .ch_cmd_rd_set(ch_cmd_rd_set),
    .ch_cmd_rd_id(ch_cmd_rd_id),
    .ch_cmd_credit_rd(ch_cmd_credit_rd),
    .ch_cmd_wr_valid(ch_cmd_wr_valid),
    .ch_cmd_wr_line(ch_cmd_wr_line),
    .ch_cmd_wr_set(ch_cmd_wr_set),
    .ch_cmd_wr_data(ch_cmd_wr_data),
    .ch_cmd_wr_tag(ch_cmd_wr_tag),
    .ch_cmd_credit_wr(ch_cmd_credit_wr)
  );

endmodule
