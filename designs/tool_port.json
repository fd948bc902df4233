{
  "top": "tool_port",
  "files": [
    "rtl/aspidiske_pkg.sv",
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
    "rtl/port/tool_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "tool_clk",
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
      "port": "tool_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aspidiske_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/lib/bank_ram.sv",
      "rtl/lib/link_ram.sv",
      "rtl/lib/free_ram.sv",
      "rtl/top/asp_flow_table.sv",
      "rtl/top/asp_ingress.sv",
      "rtl/top/asp_link_store.sv",
      "rtl/top/asp_free_lists.sv",
      "rtl/top/asp_llm.sv",
      "rtl/top/asp_cell_buffer.sv",
      "rtl/top/asp_dequeue.sv",
      "rtl/top/asp_apb_bridge.sv",
      "rtl/top/asp_regs.sv",
      "rtl/top/aspidiske.sv",
      "models/ICGx1_ASAP7_75t_R.sv",
      "models/fakeram7_256x256.sv",
      "models/fakeregfile_128x64.sv",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tool_port/setup.tcl",
    "sdc": [
      "constraints/tool_port_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
