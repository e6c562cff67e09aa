`verilator_config
// Scan ports are stitched after placement, and AXI4-Lite protection is ignored
lint_off -rule UNUSEDSIGNAL -file "*/rtl/archerfish_dir.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/archerfish_dir.sv" -match "*'cfg_awprot'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/archerfish_dir.sv" -match "*'cfg_arprot'*"
