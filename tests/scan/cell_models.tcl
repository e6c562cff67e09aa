# ============================================================================
# cell_models.tcl
# Zero-delay cell models from the kit's Liberty
# ============================================================================
# yosys -c tests/scan/cell_models.tcl, with PLATFORM_DIR, NETLIST, ICG_MODEL
# and MODELS_OUT in the environment.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Typical corner of every threshold voltage the flow may pick
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                      SEQ_${vt}_TT_nldm_220123.lib] {
    yosys read_liberty -ignore_miss_func -ignore_miss_dir $lib_dir/asap7sc7p5t_$group
  }
}
yosys write_verilog -noattr $::env(MODELS_OUT)

# Liberty gives clock gates no function. Every gate the netlist uses gets
# the behaviour of the project's own model under its own name, and cells
# without logic (taps, fillers, decaps) get empty modules.
set models_file [open $::env(MODELS_OUT) r]
set defined [dict create]
foreach {-> cell} [regexp -all -inline -line {^module (\w+)\s*\(} [read $models_file]] {
  dict set defined $cell 1
}
close $models_file

set netlist [open $::env(NETLIST) r]
set used [dict create]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> cell]} {
    dict set used $cell 1
  }
}
close $netlist

set model_file [open $::env(ICG_MODEL) r]
set model [read $model_file]
close $model_file
set start [string first "module ICGx2_ASAP7_75t_L" $model]
set end [expr {[string first "endmodule" $model $start] + [string length "endmodule"] - 1}]
set body [string range $model $start $end]

set out [open $::env(MODELS_OUT) a]
foreach cell [dict keys $used] {
  if {[dict exists $defined $cell] || $cell eq "ICGx2_ASAP7_75t_L"} {
    continue
  }
  if {[string match ICG* $cell]} {
    puts $out "\n[string map [list ICGx2_ASAP7_75t_L $cell] $body]"
    puts "clock gate model: $cell"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    puts $out "\nmodule $cell;\nendmodule"
  }
}
close $out
