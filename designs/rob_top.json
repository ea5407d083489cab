{
  "top": "rob_top",
  "files": [
    "rtl/rob_ingress.sv",
    "rtl/rob_tag_table.sv",
    "rtl/rob_completion.sv",
    "rtl/rob_merge.sv",
    "rtl/rob_issue.sv",
    "rtl/rob_invalidate.sv",
    "rtl/rob_rerequest.sv",
    "rtl/rob_waiters.sv",
    "rtl/rob_csr_port.sv",
    "rtl/rob_regs.sv",
    "rtl/rob_regfile_128x64.sv",
    "rtl/rob_sync.sv",
    "rtl/rob_reset_sync.sv",
    "rtl/rob_slice.sv",
    "rtl/rob_top.sv",
    "rtl/rob_slice_ingress.sv",
    "rtl/rob_free_map.sv",
    "rtl/rob_entry_store.sv",
    "rtl/rob_link_store.sv",
    "rtl/rob_stream_table.sv",
    "rtl/rob_stream_select.sv",
    "rtl/rob_release.sv",
    "rtl/rob_slice_regs.sv",
    "rtl/rob_sram_256x128.sv",
    "rtl/rob_sram_256x32.sv",
    "rtl/rob_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_tb",
    "files": [
      "tb/rob_ref_pkg.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=inval",
      "+test=onestream",
      "+test=credits",
      "+test=faults",
      "+test=bind",
      "+test=races",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=csr",
      "+test=stress +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rob_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "rob_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_top/setup.tcl",
    "sdc": [
      "constraints/rob_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
