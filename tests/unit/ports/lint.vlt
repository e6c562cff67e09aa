`verilator_config
// Scan ports are stitched after placement, and AXI4-Lite protection is ignored
lint_off -rule UNUSEDSIGNAL -file "*/rtl/archerfish_dir.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/archerfish_dir.sv" -match "*'cfg_awprot'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/archerfish_dir.sv" -match "*'cfg_arprot'*"
// The memory output has no response queue, so its response pop is unread
lint_off -rule UNUSEDSIGNAL -file "*/rtl/egress_port.sv" -match "*'pop'[1]*"
