{
  "top": "aspidiske",
  "files": [
    "rtl/aspidiske_pkg.sv",
    "rtl/lib/bank_ram.sv",
    "rtl/lib/link_ram.sv",
    "rtl/lib/free_ram.sv",
    "rtl/lib/fifo_ram.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/reset_data.sv",
    "rtl/lib/sync_bits.sv",
    "rtl/port/tp_shaper.sv",
    "rtl/port/tp_sched.sv",
    "rtl/port/tp_counters.sv",
    "rtl/port/tp_regs.sv",
    "rtl/port/tp_control.sv",
    "rtl/port/tp_inbuf.sv",
    "rtl/port/tp_gearbox.sv",
    "rtl/port/tp_fifo.sv",
    "rtl/port/tp_axis.sv",
    "rtl/port/tool_port.sv",
    "rtl/top/asp_flow_table.sv",
    "rtl/top/asp_ingress.sv",
    "rtl/top/asp_link_store.sv",
    "rtl/top/asp_free_lists.sv",
    "rtl/top/asp_llm.sv",
    "rtl/top/asp_cell_buffer.sv",
    "rtl/top/asp_dequeue.sv",
    "rtl/top/asp_apb_bridge.sv",
    "rtl/top/asp_regs.sv",
    "rtl/top/aspidiske.sv"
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
      "models/ICGx1_ASAP7_75t_R.sv",
      "tb/asp_ref_model.sv",
      "tb/asp_tb_axis_check.sv",
      "tb/aspidiske_tb.sv"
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
  "model": "tb/asp_ref_model.sv",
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
      "constraints/aspidiske_1200.func.sdc"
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
