{
  "top": "amu",
  "files": [
    "rtl/amu_sync.sv",
    "rtl/amu_reset.sv",
    "rtl/amu_clock_gate.sv",
    "rtl/amu_bank_ram.sv",
    "rtl/amu_table_ram.sv",
    "rtl/amu_state_rf.sv",
    "rtl/amu_ctrl_decode.sv",
    "rtl/amu_ctrl_slave.sv",
    "rtl/amu_ctrl_core.sv",
    "rtl/amu_ctrl.sv",
    "rtl/amu_htable.sv",
    "rtl/amu_ingress_buffer.sv",
    "rtl/amu_ingress_residue.sv",
    "rtl/amu_ingress_finder.sv",
    "rtl/amu_ingress_rotator.sv",
    "rtl/amu_ingress_alloc.sv",
    "rtl/amu_ingress.sv",
    "rtl/amu_order.sv",
    "rtl/amu_queue_slots.sv",
    "rtl/amu_queue_fifo.sv",
    "rtl/amu_queue.sv",
    "rtl/amu_bank_pair.sv",
    "rtl/amu_dispatch_arbiter.sv",
    "rtl/amu_dispatch_credit.sv",
    "rtl/amu_dispatch_output.sv",
    "rtl/amu_dispatch.sv",
    "rtl/amu_write_buffer.sv",
    "rtl/amu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ctrl",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amu_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/amu_ref_model.sv",
      "tb/amu_tb_agents.sv",
      "tb/amu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_queue",
      "+test=four_contexts",
      "+test=drops",
      "+test=credits",
      "+test=control",
      "+test=resets",
      "+test=control_reset",
      "+test=reset_phases",
      "+test=ordering",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/amu_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/amu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msg_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
