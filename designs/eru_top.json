{
  "top": "eru_top",
  "files": [
    "rtl/common/eru_pkg.sv",
    "rtl/common/eru_regfile.sv",
    "rtl/common/eru_reset_sync.sv",
    "rtl/common/eru_sync.sv",
    "rtl/slice/eru_slice.sv",
    "rtl/slice/eru_slice_banks.sv",
    "rtl/slice/eru_slice_centrifuge.sv",
    "rtl/slice/eru_slice_command.sv",
    "rtl/slice/eru_slice_descriptors.sv",
    "rtl/slice/eru_slice_dispatch.sv",
    "rtl/slice/eru_slice_fill.sv",
    "rtl/slice/eru_slice_outstanding.sv",
    "rtl/slice/eru_slice_request.sv",
    "rtl/slice/eru_slice_response.sv",
    "rtl/slice/eru_slice_return.sv",
    "rtl/slice/eru_slice_state.sv",
    "rtl/slice/eru_slice_translation.sv",
    "rtl/slice/eru_slice_vector.sv",
    "rtl/slice/eru_slice_waiters.sv",
    "rtl/top/eru_ahb_regs.sv",
    "rtl/top/eru_corner.sv",
    "rtl/top/eru_hub.sv",
    "rtl/top/eru_hub_arbiter.sv",
    "rtl/top/eru_hub_copier.sv",
    "rtl/top/eru_hub_dispatch.sv",
    "rtl/top/eru_hub_errors.sv",
    "rtl/top/eru_hub_port.sv",
    "rtl/top/eru_hub_return.sv",
    "rtl/top/eru_reset_pipe.sv",
    "rtl/top/eru_stop.sv",
    "rtl/top/eru_top.sv"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "hclk",
      "period_ns": 1.667,
      "target_ns": 1.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "eru_tb",
    "files": [
      "tb/eru_tb_pkg.sv",
      "tb/eru_model_pkg.sv",
      "tb/eru_router.sv",
      "tb/eru_ahb_master.sv",
      "tb/eru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=errors",
      "+test=ordering",
      "+test=desc_table",
      "+test=tags",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_epoch",
      "+test=pressure"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eru_model.py",
  "macros": [
    "fakeregfile_128x64",
    "eru_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/top.mk",
    "sdc": [
      "constraints/eru_top.func.sdc"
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
