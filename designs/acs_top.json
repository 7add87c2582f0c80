{
  "top": "acs_top",
  "files": [
    "rtl/acs_pkg.sv",
    "rtl/acs_buf_128x256.sv",
    "rtl/acs_egress.sv",
    "rtl/acs_egress_credit.sv",
    "rtl/acs_egress_depart.sv",
    "rtl/acs_egress_feed.sv",
    "rtl/acs_egress_out.sv",
    "rtl/acs_hold_buffer.sv",
    "rtl/acs_ingress.sv",
    "rtl/acs_port.sv",
    "rtl/acs_ring_node.sv",
    "rtl/acs_route.sv",
    "rtl/acs_route_launch.sv",
    "rtl/acs_search.sv",
    "rtl/acs_seq_arbiter.sv",
    "rtl/acs_seq_slots.sv",
    "rtl/acs_seq_stream.sv",
    "rtl/acs_seq_untracked.sv",
    "rtl/acs_sram_128x64.sv",
    "rtl/acs_sram_256x64.sv",
    "rtl/acs_sram_32x46.sv",
    "rtl/acs_sram_64x56.sv",
    "rtl/acs_tables.sv",
    "rtl/acs_alloc.sv",
    "rtl/acs_alloc_array.sv",
    "rtl/acs_alloc_busy.sv",
    "rtl/acs_alloc_credit.sv",
    "rtl/acs_async_fifo.sv",
    "rtl/acs_pass.sv",
    "rtl/acs_req_queue.sv",
    "rtl/acs_reset_ctl.sv",
    "rtl/acs_reset_sync.sv",
    "rtl/acs_ret.sv",
    "rtl/acs_ret_bus.sv",
    "rtl/acs_ret_credit.sv",
    "rtl/acs_ret_fence.sv",
    "rtl/acs_ring_head.sv",
    "rtl/acs_sync.sv",
    "rtl/acs_top.sv",
    "rtl/acs_top_status.sv",
    "rtl/acs_up.sv",
    "rtl/acs_xbar.sv",
    "rtl/acs_xbar_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acs_tb",
    "files": [
      "tb/acs_ref_model.sv",
      "tb/acs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload+notice_lead+readback+hold_fill+congest+returns+reprogram+core_reset+epoch_wrap+malformed+bank_clash+redirect_64+redirect_200+redirect_all+returns_ooo+fence_edge+fence_stall+up_credits+boundary_edge+fence_depart+stream_order+hold_phase+table_bits+stream_credits+return_headers+bypass_fallback+fence_own_egress+fence_flow +ring_ns=0.9",
      "+test=ring_reset+resets +ring_ns=10 +seed=7 +verilator+rand+reset+2",
      "+test=ring_clocks +ring_ns=1.4815 +seed=4 +verilator+rand+reset+2",
      "+test=ring_clocks +ring_ns=25 +seed=5 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/acs_ref_model.sv",
  "macros": [
    "acs_port",
    "fakeregfile_64x64",
    "fakeram_32x46",
    "fakeram7_64x28",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/acs_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbyte_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}