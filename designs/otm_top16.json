{
  "top": "otm_top16",
  "files": [
    "rtl/otm_adder_pkg.sv",
    "rtl/otm_calendar.sv",
    "rtl/otm_class.sv",
    "rtl/otm_clock_gate.sv",
    "rtl/otm_dequeue.sv",
    "rtl/otm_dispatch.sv",
    "rtl/otm_drop_fifo.sv",
    "rtl/otm_finish.sv",
    "rtl/otm_free_list.sv",
    "rtl/otm_hash.sv",
    "rtl/otm_ingress.sv",
    "rtl/otm_queue.sv",
    "rtl/otm_reg_port.sv",
    "rtl/otm_regfile.sv",
    "rtl/otm_regfile_128x64.sv",
    "rtl/otm_reset_sync.sv",
    "rtl/otm_result.sv",
    "rtl/otm_slice.sv",
    "rtl/otm_slice_ager.sv",
    "rtl/otm_slice_early_drop.sv",
    "rtl/otm_slice_queue.sv",
    "rtl/otm_slice_service.sv",
    "rtl/otm_slice_update.sv",
    "rtl/otm_sram_256x128.sv",
    "rtl/otm_store.sv",
    "rtl/otm_sync.sv",
    "rtl/otm_top.sv",
    "rtl/otm_walk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "otm_tb",
    "files": [
      "tb/otm_model.sv",
      "tb/otm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_flow",
      "+test=calendar",
      "+test=forwarding +mgmt_phase_ps=900",
      "+test=horizon",
      "+test=eviction",
      "+test=resets +mgmt_period_ns=5.03 +hold_past_clear",
      "+test=wrap +mgmt_phase_ps=400",
      "+test=quota",
      "+test=early_drop",
      "+test=backpressure +seed=3 +mgmt_period_ns=4.97",
      "+test=registers +mgmt_phase_ps=3100"
    ],
    "defines": [
      "OTM_TOP16"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/otm_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "otm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/otm_top16/config.mk",
    "sdc": [
      "constraints/otm_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Quality of Service Mechanisms for Flow-Based Routers"
    ]
  },
  "defines": [
    "OTM_TOP16"
  ]
}
