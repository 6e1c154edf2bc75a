`verilator_config
// ============================================================================
// lint.vlt
// Lint waivers for the control RTL
// ============================================================================

// AXI IDs are fixed at 0, so responses return in issue order
lint_off -rule UNUSEDSIGNAL -file "*/tile_loader.sv" -match "*axi_rd_rid*"
lint_off -rule UNUSEDSIGNAL -file "*/tile_writer.sv" -match "*axi_wr_bid*"

// Scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/adonara_fed.sv" -match "*scan_in*"
