# ============================================================================
# synth.tcl
# gatesyn script for the flat block at the slow corner
# ============================================================================

# Settings from tools.mk
set top      $::env(DESIGN_NAME)
set out      $::env(SYNTH_DIR)
set netlist  $out/$top.v
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries: LVT first, since the first library gives the units and the
# primary threshold. Macro views come last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEF)

# Leakier twins cost more, which keeps SLVT to the paths that need it.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L
source $::env(PLATFORM_DIR)/setRC.tcl

# Design rules
# Registers pair one to one with the RTL for the sign-off check, and every
# register holds its own value rather than the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names -keep_macros

# Sources
set sources {}
foreach file $::env(VERILOG_FILES) {
  lappend sources {*}[lsort [glob $file]]
}
# For the size report by unit, the cells are grouped into the modules that
# they came from, while logic is still optimised across their borders.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
  set_keep_hierarchy -all -across
}

read_rtl -top $top -ignore_assertions -unit_per_file -arrays words -include $::env(RTL_DIR) {*}$sources

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Kit clock gates in the wrappers stay as instantiated, enabled or not.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if { [llength $gates] } {
  set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates kept"

set_clock_gating -off

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages -removed $out/removed.txt

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist $netlist
write_register_record $out/registers.tsv
