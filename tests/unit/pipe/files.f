// ============================================================================
// files.f
// Sources of the directory pipeline testbench
// ============================================================================
rtl/archerfish_pkg.sv
rtl/transient_pkg.sv
rtl/action_pkg.sv
models/ICGx2_ASAP7_75t_L.sv
models/fakeregfile_128x64.sv
rtl/clock_gate.sv
rtl/sram_1r1w_128x64.sv
rtl/secded_encode.sv
rtl/secded_decode.sv
rtl/state_decoder.sv
rtl/dir_update.sv
rtl/packet_gen.sv
rtl/dir_pipeline.sv
rtl/transient_table.sv
tests/unit/pipe/tb_pipe.sv
