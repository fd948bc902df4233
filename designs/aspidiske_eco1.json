{
  "top": "aspidiske",
  "files": [
    "build/aspidiske_eco1/src/rtl/aspidiske_pkg.sv",
    "build/aspidiske_eco1/src/rtl/lib/bank_ram.sv",
    "build/aspidiske_eco1/src/rtl/lib/link_ram.sv",
    "build/aspidiske_eco1/src/rtl/lib/free_ram.sv",
    "build/aspidiske_eco1/src/rtl/lib/fifo_ram.sv",
    "build/aspidiske_eco1/src/rtl/lib/clock_gate.sv",
    "build/aspidiske_eco1/src/rtl/lib/reset_sync.sv",
    "build/aspidiske_eco1/src/rtl/lib/sync_bits.sv",
    "build/aspidiske_eco1/src/rtl/port/tp_shaper.sv",
    "build/aspidiske_eco1/src/rtl/port/tp_sched.sv",
    "build/aspidiske_eco1/src/rtl/port/tp_counters.sv",
    "build/aspidiske_eco1/src/rtl/port/tp_regs.sv",
    "build/aspidiske_eco1/src/rtl/port/tp_control.sv",
    "build/aspidiske_eco1/src/rtl/port/tp_inbuf.sv",
    "build/aspidiske_eco1/src/rtl/port/tp_gearbox.sv",
    "build/aspidiske_eco1/src/rtl/port/tp_fifo.sv",
    "build/aspidiske_eco1/src/rtl/port/tp_axis.sv",
    "build/aspidiske_eco1/src/rtl/port/tool_port.sv",
    "build/aspidiske_eco1/src/rtl/top/asp_flow_table.sv",
    "build/aspidiske_eco1/src/rtl/top/asp_ingress.sv",
    "build/aspidiske_eco1/src/rtl/top/asp_link_store.sv",
    "build/aspidiske_eco1/src/rtl/top/asp_free_lists.sv",
    "build/aspidiske_eco1/src/rtl/top/asp_llm.sv",
    "build/aspidiske_eco1/src/rtl/top/asp_cell_buffer.sv",
    "build/aspidiske_eco1/src/rtl/top/asp_dequeue.sv",
    "build/aspidiske_eco1/src/rtl/top/asp_apb_bridge.sv",
    "build/aspidiske_eco1/src/rtl/top/asp_regs.sv",
    "build/aspidiske_eco1/src/rtl/top/aspidiske.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tool_clk0",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "tool_clk1",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "tool_clk2",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "tool_clk3",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tool_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "tool_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "tool_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "tool_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aspidiske_tb",
    "files": [
      "build/aspidiske_eco1/src/models/ICGx1_ASAP7_75t_R.sv",
      "build/aspidiske_eco1/src/tb/asp_ref_model.sv",
      "build/aspidiske_eco1/src/tb/asp_tb_axis_check.sv",
      "build/aspidiske_eco1/src/tb/aspidiske_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=admission",
      "+test=drr_shaping",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=tool_reset",
      "+test=collisions",
      "+test=registers",
      "+test=latency",
      "+test=random",
      "+test=tool_release",
      "+test=min_free"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/aspidiske_eco1/src/tb/asp_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "tool_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aspidiske/setup.tcl",
    "sdc": [
      "constraints/aspidiske.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
