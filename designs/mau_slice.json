{
  "top": "mau_slice",
  "files": [
    "rtl/mau_pkg.sv",
    "rtl/mau_clock_gate.sv",
    "rtl/mau_sram_256x128.sv",
    "rtl/mau_out_buffer.sv",
    "rtl/mau_slice_header_buffer.sv",
    "rtl/mau_slice_match.sv",
    "rtl/mau_slice_alu.sv",
    "rtl/mau_slice_action.sv",
    "rtl/mau_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mau_tb",
    "files": [
      "rtl/mau.sv",
      "rtl/mau_config.sv",
      "rtl/mau_config_clock.sv",
      "rtl/mau_counters.sv",
      "rtl/mau_dispatch.sv",
      "rtl/mau_fetch.sv",
      "rtl/mau_hash.sv",
      "rtl/mau_lookup.sv",
      "rtl/mau_out_stage.sv",
      "rtl/mau_queue.sv",
      "rtl/mau_regfile_64x64.sv",
      "rtl/mau_reset.sv",
      "rtl/mau_sram_256x256.sv",
      "rtl/mau_sync.sv",
      "rtl/mau_test_mux.sv",
      "tb/mau_model.sv",
      "tb/mau_bench_pkg.sv",
      "tb/mau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=collisions",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=slots",
      "+test=limits",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_traffic +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5",
      "+test=sweep",
      "+test=test_mode +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mau_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mau_slice.tcl",
    "sdc": [
      "constraints/mau_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
