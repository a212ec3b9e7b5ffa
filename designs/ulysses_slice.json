{
  "top": "ulysses_slice",
  "files": [
    "rtl/common/ulysses_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/pass_fifo.sv",
    "rtl/common/sram_256x34.sv",
    "rtl/slice/busy_table.sv",
    "rtl/slice/reservation_table.sv",
    "rtl/slice/slice_init.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/slice_pipeline.sv",
    "rtl/slice/slice_egress.sv",
    "rtl/slice/ulysses_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ulysses_tb",
    "files": [
      "rtl/common/sync_cell.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_64x256.sv",
      "rtl/top/request_ingress.sv",
      "rtl/top/bus_station.sv",
      "rtl/top/response_merge.sv",
      "rtl/top/data_buffer.sv",
      "rtl/top/memory_port.sv",
      "rtl/top/response_egress.sv",
      "rtl/top/config_bridge.sv",
      "rtl/top/config_regs.sv",
      "rtl/top/ulysses_dir.sv",
      "tb/ulysses_ref_pkg.sv",
      "tb/ulysses_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=hazards,node_rules",
      "+test=eviction",
      "+test=llsc,llsc_nine,llsc_sixteen",
      "+test=backpressure",
      "+test=control",
      "+test=main_reset",
      "+test=control_reset,control_reset_fields",
      "+test=errors",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/ulysses_ref_pkg.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ulysses_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TSAR wiki page \"Atomic Operations\", section 2"
    ]
  }
}
