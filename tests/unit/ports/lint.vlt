// ============================================================================
// lint.vlt
// Lint waivers of the port units and the top
// ============================================================================
`verilator_config

// Scan ports are stitched after placement, and AXI4-Lite protection is ignored
lint_off -rule UNUSEDSIGNAL -file "*/rtl/archerfish_dir.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/archerfish_dir.sv" -match "*'cfg_awprot'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/archerfish_dir.sv" -match "*'cfg_arprot'*"
// The memory output has no response queue, so its response pop is unread
lint_off -rule UNUSEDSIGNAL -file "*/rtl/egress_port.sv" -match "*'pop'[1]*"
// The memory output reads no line from the RLC data, so its grant is unread
lint_off -rule UNUSEDSIGNAL -file "*/rtl/egress_port.sv" -match "*'rlc_grant'*"
// cfg_rst_n feeds the synchronizer of the configuration reset and also
// clears, without waiting for cfg_clk, the synchronizer that drops the
// AXI4-Lite response valids. Both uses are intended.
lint_off -rule SYNCASYNCNET -file "*/rtl/archerfish_dir.sv" -match "*'cfg_rst_n'*"
