// ==============================================================================
// bench.f
// Verilator file list of the testbench
// ==============================================================================

tb/reset_window.sv
tb/axi_memory.sv
tb/detector_sink.sv
tb/register_monitor.sv
tb/adonara_fed_tb.sv
