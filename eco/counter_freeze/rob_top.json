{
  "top": "rob_top",
  "files": [
    "build/eco/counter_freeze/rtl/rob_top.sv",
    "build/eco/counter_freeze/rtl/rob_ingress.sv",
    "build/eco/counter_freeze/rtl/rob_tag_table.sv",
    "build/eco/counter_freeze/rtl/rob_completion.sv",
    "build/eco/counter_freeze/rtl/rob_merge.sv",
    "build/eco/counter_freeze/rtl/rob_issue.sv",
    "build/eco/counter_freeze/rtl/rob_invalidate.sv",
    "build/eco/counter_freeze/rtl/rob_rerequest.sv",
    "build/eco/counter_freeze/rtl/rob_waiters.sv",
    "build/eco/counter_freeze/rtl/rob_csr_port.sv",
    "build/eco/counter_freeze/rtl/rob_regs.sv",
    "build/eco/counter_freeze/rtl/rob_regfile_128x64.sv",
    "build/eco/counter_freeze/rtl/rob_sync.sv",
    "build/eco/counter_freeze/rtl/rob_reset_sync.sv",
    "build/eco/counter_freeze/rtl/rob_slice.sv",
    "build/eco/counter_freeze/rtl/rob_slice_ingress.sv",
    "build/eco/counter_freeze/rtl/rob_free_map.sv",
    "build/eco/counter_freeze/rtl/rob_entry_store.sv",
    "build/eco/counter_freeze/rtl/rob_link_store.sv",
    "build/eco/counter_freeze/rtl/rob_stream_table.sv",
    "build/eco/counter_freeze/rtl/rob_stream_select.sv",
    "build/eco/counter_freeze/rtl/rob_release.sv",
    "build/eco/counter_freeze/rtl/rob_slice_regs.sv",
    "build/eco/counter_freeze/rtl/rob_sram_256x128.sv",
    "build/eco/counter_freeze/rtl/rob_sram_256x32.sv",
    "build/eco/counter_freeze/rtl/rob_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/counter_freeze/tb/rob_ref_pkg.sv",
      "build/eco/counter_freeze/tb/rob_tb.sv"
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
  "model": "build/eco/counter_freeze/tb/rob_ref_pkg.sv",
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
