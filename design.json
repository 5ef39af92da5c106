{
  "top": "lionfish_dcc",
  "files": [
    "rtl/lf_pkg.sv",
    "rtl/lf_sync.sv",
    "rtl/lf_reset_sync.sv",
    "rtl/lf_clock_mux.sv",
    "rtl/lf_clock_gate.sv",
    "rtl/lf_sram_64x256.sv",
    "rtl/lf_arbiter.sv",
    "rtl/lf_secded_encode.sv",
    "rtl/lf_secded_decode.sv",
    "rtl/lf_ring_node.sv",
    "rtl/lf_ring_status.sv",
    "rtl/lf_ring.sv",
    "rtl/lf_req_intake.sv",
    "rtl/lf_wb_intake.sv",
    "rtl/lf_tag_decoder.sv",
    "rtl/lf_dir_update.sv",
    "rtl/lf_tracker.sv",
    "rtl/lf_completion.sv",
    "rtl/lf_snoop_issuer.sv",
    "rtl/lf_return_buffer.sv",
    "rtl/lf_write_buffer.sv",
    "rtl/lf_line_merge.sv",
    "rtl/lf_victim_buffer.sv",
    "rtl/lf_rsp_queue.sv",
    "rtl/lf_channel_out.sv",
    "rtl/lionfish_dcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mem",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_mem_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lionfish_dcc_tb",
    "files": [
      "tb/lf_ref_model.sv",
      "tb/lf_tb_env.sv",
      "tb/lionfish_dcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+rand+reset+2 +verilator+seed+1",
      "+test=dirty_miss,snoop,snoop_order,snoop_latency,snoop_wait +verilator+rand+reset+2 +verilator+seed+2",
      "+test=writeback,rsp_stall,parked_pass,parked_drain +verilator+rand+reset+2 +verilator+seed+3",
      "+test=poison +verilator+rand+reset+2 +verilator+seed+6",
      "+test=set_conflict,reset_victim,reset_recall +verilator+rand+reset+2 +verilator+seed+7",
      "+test=mem_reset +verilator+rand+reset+2 +verilator+seed+8",
      "+test=ring_reset,ring_reset_command +verilator+rand+reset+2 +verilator+seed+9",
      "+test=random +seed=3 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=random +seed=8 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=go_ahead +verilator+rand+reset+2 +verilator+seed+12",
      "+test=retry_transient,retry_persistent,retry_wb,retry_same_set,retry_scrub +verilator+rand+reset+2 +verilator+seed+13",
      "+test=retry_stream,retry_reset +verilator+rand+reset+2 +verilator+seed+14"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lf_ref_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lionfish_dcc/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}