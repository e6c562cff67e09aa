# ============================================================================
# view_abstract.tcl
# LEF abstract of the routed block
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

set cell [[ord::get_db_block] getName]
if {$cell ne $::env(VIEW_CELL)} {
    puts "Error: the routed design is $cell, not $::env(VIEW_CELL)"
    exit 1
}

write_abstract_lef $::env(VIEW_LEF)
