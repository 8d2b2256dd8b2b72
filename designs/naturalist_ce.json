{
  "top": "naturalist_ce",
  "files": [
    "rtl/lib/ce_clkgate.sv",
    "rtl/lib/ce_rst_sync.sv",
    "rtl/lib/ce_sram.sv",
    "rtl/lib/ce_sync.sv",
    "rtl/slice/ce_queue.sv",
    "rtl/slice/ce_ingress.sv",
    "rtl/slice/ce_fwd.sv",
    "rtl/slice/ce_probe.sv",
    "rtl/slice/ce_bank.sv",
    "rtl/slice/ce_clear.sv",
    "rtl/slice/ce_drain.sv",
    "rtl/slice/ce_egress.sv",
    "rtl/slice/ce_mbist.sv",
    "rtl/slice/ce_slice.sv",
    "rtl/top/ce_req_receive.sv",
    "rtl/top/ce_req_send.sv",
    "rtl/top/ce_stream_in.sv",
    "rtl/top/ce_hash.sv",
    "rtl/top/ce_xbar.sv",
    "rtl/top/ce_collect.sv",
    "rtl/top/ce_job.sv",
    "rtl/top/ce_mbist_ctl.sv",
    "rtl/top/ce_regs.sv",
    "rtl/top/ce_tap.sv",
    "rtl/top/naturalist_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "naturalist_ce_tb",
    "files": [
      "tb/naturalist_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=collide +seed=1",
      "+test=order +seed=1",
      "+test=backpressure+abort_backpressure+drain_boundary +seed=1",
      "+test=regs+irq_job_end +seed=1",
      "+test=bist +seed=1 +fault_macro=53 +disturb_bank=0",
      "+test=control +seed=1",
      "+test=reset_core+irq_core_reset +seed=1",
      "+test=reset_other+bus_reset_access +seed=1",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2 +sweep=start",
      "+test=reset_min +seed=3 +sweep=bist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "ce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/naturalist_ce/config.mk",
    "sdc": [
      "constraints/naturalist_ce_func.sdc"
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
