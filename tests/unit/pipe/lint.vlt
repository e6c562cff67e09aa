// ============================================================================
// lint.vlt
// Lint waivers of the directory pipeline units
// ============================================================================
`verilator_config

// Package functions take whole records and read a few fields of them
lint_off -rule UNUSEDSIGNAL -file "*rtl/archerfish_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/action_pkg.sv"
// Package sizes that serve the other units
lint_off -rule UNUSEDPARAM -file "*rtl/archerfish_pkg.sv"
// The S5 header keeps fields that no decision reads (dest, count, source cluster, beat)
lint_off -rule UNUSEDSIGNAL -file "*rtl/dir_pipeline.sv" -match "*'header'*"
// A hit line is not evicted, so its victim count is never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/dir_pipeline.sv" -match "*'hit_info'*"
// The pipeline uses the action of the main decoder and the start of each
// candidate decoder, so the other output of each stays open
lint_off -rule PINCONNECTEMPTY -file "*rtl/dir_pipeline.sv"
// The selected entry feeds the masks and the inexact flag alone
lint_off -rule UNUSEDSIGNAL -file "*rtl/dir_pipeline.sv" -match "*'entry'*"
// The facts of an open transaction read its count and owner fields alone
lint_off -rule UNUSEDSIGNAL -file "*rtl/dir_pipeline.sv" -match "*'payload'*"
