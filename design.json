{
  "top": "tephra_ebuf",
  "files": [
    "rtl/ebuf_clock_gate.sv",
    "rtl/ebuf_synchronizer.sv",
    "rtl/ebuf_reset_synchronizer.sv",
    "rtl/ebuf_line_ram.sv",
    "rtl/ebuf_descriptor_ram.sv",
    "rtl/ebuf_write_assembler.sv",
    "rtl/ebuf_write_skid.sv",
    "rtl/ebuf_bank_control.sv",
    "rtl/ebuf_descriptor_queue.sv",
    "rtl/ebuf_port.sv",
    "rtl/ebuf_port_input.sv",
    "rtl/ebuf_scheduler.sv",
    "rtl/ebuf_crossbar.sv",
    "rtl/ebuf_lane.sv",
    "rtl/ebuf_apb_bridge.sv",
    "rtl/ebuf_register_file.sv",
    "rtl/tephra_ebuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tephra_ebuf_tb",
    "files": [
      "tb/tephra_ebuf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drop",
      "+test=queue_full",
      "+test=errors",
      "+test=shared_lines",
      "+test=ready",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=order",
      "+test=latency",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ebuf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
