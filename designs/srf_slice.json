{
  "top": "srf_slice",
  "files": [
    "rtl/srf_clock_gate.v",
    "rtl/srf_sram.v",
    "rtl/srf_slice.v",
    "rtl/srf_slice_backend.v",
    "rtl/srf_slice_encode.v",
    "rtl/srf_slice_entries.v",
    "rtl/srf_slice_first.v",
    "rtl/srf_slice_match.v",
    "rtl/srf_slice_pending.v",
    "rtl/srf_slice_request.v",
    "rtl/srf_slice_staging.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srf_tb",
    "files": [
      "rtl/srf_top.v",
      "rtl/srf_top_arbiter.v",
      "rtl/srf_top_clock.v",
      "rtl/srf_top_egress.v",
      "rtl/srf_top_events.v",
      "rtl/srf_top_first.v",
      "rtl/srf_top_gather.v",
      "rtl/srf_top_ingress.v",
      "rtl/srf_top_queue.v",
      "rtl/srf_top_regs.v",
      "rtl/srf_top_reset.v",
      "rtl/srf_top_return.v",
      "rtl/srf_top_slice_port.v",
      "rtl/srf_top_tag_table.v",
      "rtl/srf_top_throttle.v",
      "rtl/srf_top_wrr.v",
      "tb/srf_tb_pkg.sv",
      "tb/srf_backend.sv",
      "tb/srf_model.sv",
      "tb/srf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=mixed +seed=1",
      "+test=hits",
      "+test=throttle",
      "+test=aging +then=age_limit_max",
      "+test=invalidate +then=second_return",
      "+test=cancel +then=free_at_once",
      "+test=stride",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=backlog",
      "+test=demand +then=urgent_order",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/srf_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/srf_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}