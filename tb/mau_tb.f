rtl/mau_pkg.sv
rtl/mau.sv
rtl/mau_clock_gate.sv
rtl/mau_config.sv
rtl/mau_config_clock.sv
rtl/mau_counters.sv
rtl/mau_dispatch.sv
rtl/mau_fetch.sv
rtl/mau_hash.sv
rtl/mau_lookup.sv
rtl/mau_out_buffer.sv
rtl/mau_out_stage.sv
rtl/mau_queue.sv
rtl/mau_regfile_64x64.sv
rtl/mau_reset.sv
rtl/mau_slice.sv
rtl/mau_slice_action.sv
rtl/mau_slice_alu.sv
rtl/mau_slice_header_buffer.sv
rtl/mau_slice_match.sv
rtl/mau_sram_256x128.sv
rtl/mau_sram_256x256.sv
rtl/mau_sync.sv
rtl/mau_test_mux.sv
models/cells/AO22x2_ASAP7_75t_L.sv
models/cells/ICGx1_ASAP7_75t_L.sv
models/cells/INVx1_ASAP7_75t_L.sv
models/macros/fakeram7_256x256.sv
models/macros/fakeram_256x128.sv
models/macros/fakeregfile_64x64.sv
tb/mau_model.sv
tb/mau_bench_pkg.sv
tb/mau_tb.sv
