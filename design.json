{
  "top": "rmp",
  "files": [
    "rtl/rmp_sync.sv",
    "rtl/rmp_clock_gate.sv",
    "rtl/rmp_gated_register.sv",
    "rtl/rmp_keep_buffer.sv",
    "rtl/rmp_bank.sv",
    "rtl/rmp_desc_in.sv",
    "rtl/rmp_agu.sv",
    "rtl/rmp_lane_queue.sv",
    "rtl/rmp_node_stage.sv",
    "rtl/rmp_return_in.sv",
    "rtl/rmp_return_lane.sv",
    "rtl/rmp_drain.sv",
    "rtl/rmp_regs.sv",
    "rtl/rmp_apb.sv",
    "rtl/rmp.sv",
    "model/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmp_tb",
    "files": [
      "tb/rmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.desc",
      "tests/cases/workload.idx",
      "tests/cases/workload.exp",
      "tests/cases/workload.count",
      "tests/cases/workload.mis",
      "tests/cases/strided.desc",
      "tests/cases/strided.idx",
      "tests/cases/strided.exp",
      "tests/cases/strided.count",
      "tests/cases/strided.mis",
      "tests/cases/indexed.desc",
      "tests/cases/indexed.idx",
      "tests/cases/indexed.exp",
      "tests/cases/indexed.count",
      "tests/cases/indexed.mis",
      "tests/cases/masks.desc",
      "tests/cases/masks.idx",
      "tests/cases/masks.exp",
      "tests/cases/masks.count",
      "tests/cases/masks.mis",
      "tests/cases/onenode.desc",
      "tests/cases/onenode.idx",
      "tests/cases/onenode.exp",
      "tests/cases/onenode.count",
      "tests/cases/onenode.mis",
      "tests/cases/misaligned.desc",
      "tests/cases/misaligned.idx",
      "tests/cases/misaligned.exp",
      "tests/cases/misaligned.count",
      "tests/cases/misaligned.mis",
      "tests/cases/mixed.desc",
      "tests/cases/mixed.idx",
      "tests/cases/mixed.exp",
      "tests/cases/mixed.count",
      "tests/cases/mixed.mis"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=tests/cases/workload +latency=56",
      "+test=rt127 +case=tests/cases/workload +latency=127",
      "+test=strided +case=tests/cases/strided",
      "+test=indexed +case=tests/cases/indexed",
      "+test=masks +case=tests/cases/masks",
      "+test=onenode +case=tests/cases/onenode",
      "+test=random +case=tests/cases/mixed +seed=7",
      "+test=node_limits +case=tests/cases/mixed",
      "+test=reset_clk +case=tests/cases/mixed",
      "+test=reset_apb +case=tests/cases/mixed",
      "+test=stray +case=tests/cases/mixed",
      "+test=misaligned +case=tests/cases/misaligned"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rmp_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rmp_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
