{
  "top": "mau",
  "files": [
    "rtl/mau_pkg.sv",
    "rtl/mau.sv",
    "rtl/mau_clock_gate.sv",
    "rtl/mau_config.sv",
    "rtl/mau_config_clock.sv",
    "rtl/mau_counters.sv",
    "rtl/mau_dispatch.sv",
    "rtl/mau_fetch.sv",
    "rtl/mau_hash.sv",
    "rtl/mau_lookup.sv",
    "rtl/mau_out_buffer.sv",
    "rtl/mau_out_stage.sv",
    "rtl/mau_queue.sv",
    "rtl/mau_regfile_64x64.sv",
    "rtl/mau_reset.sv",
    "rtl/mau_slice.sv",
    "rtl/mau_slice_action.sv",
    "rtl/mau_slice_alu.sv",
    "rtl/mau_slice_header_buffer.sv",
    "rtl/mau_slice_match.sv",
    "rtl/mau_sram_256x128.sv",
    "rtl/mau_sram_256x256.sv",
    "rtl/mau_sync.sv",
    "rtl/mau_test_mux.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mau_tb",
    "files": [
      "tb/mau_model.sv",
      "tb/mau_bench_pkg.sv",
      "tb/mau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "mau_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mau.tcl",
    "sdc": [
      "constraints/mau.sdc"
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
