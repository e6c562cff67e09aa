# ============================================================================
# clock_report.tcl
# Clock latency, skew and port-register arrival at one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set port_window_ps   30.0   ;# port registers from their clock's mean arrival
set balance_limit_ps 30.0   ;# cfg_clk mean arrival from clk's
set clocks           {clk cfg_clk}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

foreach name {ROUTED_DEF SPEF LIBERTY TECH_LEF SC_LEF SDC CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  setup                  $name is not set"
        exit 1
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_def $::env(ROUTED_DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
set constraint_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set failures 0
proc verdict {item passed text} {
    global failures
    if {!$passed} { incr failures }
    puts [format "%-4s  %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

# ----------------------------------------------------------------------------
# Arrival at every register clock pin
# ----------------------------------------------------------------------------
# A register's arrival is taken midway between its early and late latency.
# Macros are listed apart, because their clock pins sit behind clock gates
# and their own insertion delay is in their Liberty.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc stats {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list $low $high $mean
}

set means {}
foreach clock $clocks {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set value [arrival $pin]
        if {[get_property [$pin instance] is_macro]} {
            lappend macros $value
        } else {
            dict set flops [get_full_name [$pin instance]] $value
        }
    }
    if {![dict size $flops]} {
        verdict latency_$clock 0 "no register clocked by $clock"
        continue
    }
    lassign [stats [dict values $flops]] low high mean
    dict set means $clock $mean
    dict set arrivals $clock $flops
    puts [format "INFO  %-20s %d flops, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
              latency_$clock [dict size $flops] $low $high $mean [expr {$high - $low}]]
    if {[llength $macros]} {
        lassign [stats $macros] macro_low macro_high macro_mean
        puts [format "INFO  %-20s %d macro clock pins, %.1f to %.1f ps, %+.1f ps from the flops' mean" \
                  macros_$clock [llength $macros] $macro_low $macro_high [expr {$macro_mean - $mean}]]
    }
}

# ----------------------------------------------------------------------------
# cfg_clk balanced to clk
# ----------------------------------------------------------------------------
if {[dict exists $means clk] && [dict exists $means cfg_clk]} {
    set gap [expr {[dict get $means cfg_clk] - [dict get $means clk]}]
    verdict tree_balance [expr {abs($gap) <= $balance_limit_ps}] \
        [format "cfg_clk mean arrival %+.1f ps from clk's (limit %.0f)" $gap $balance_limit_ps]
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Registers that a data input reaches, or that drive an output, in one
# combinational step from the port.
set data_inputs  [get_ports -filter "direction == input" {*}]
set data_inputs  [lsearch -all -inline -not -regexp [get_full_name $data_inputs] {^(clk|cfg_clk)$}]
set port_pins    [concat \
    [all_fanout -from [get_ports $data_inputs] -endpoints_only -flat] \
    [all_fanin -to [all_outputs] -startpoints_only -flat]]

set port_registers {}
foreach pin $port_pins {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [$pin instance]] 1
}

foreach clock $clocks {
    if {![dict exists $arrivals $clock]} continue
    set mean  [dict get $means $clock]
    set worst 0.0
    set worst_name ""
    set count 0
    foreach name [dict keys $port_registers] {
        if {![dict exists $arrivals $clock $name]} continue
        incr count
        set offset [expr {[dict get $arrivals $clock $name] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
        }
    }
    verdict port_registers_$clock [expr {abs($worst) <= $port_window_ps}] \
        [format "%d registers, farthest %+.1f ps from the mean (limit %.0f): %s" \
             $count $worst $port_window_ps $worst_name]
}

puts "corner $::env(CORNER): $failures failed"
exit [expr {$failures ? 1 : 0}]
