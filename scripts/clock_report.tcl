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
# Registers that a data input reaches through logic, or that drive an
# output through logic. The test controls reach every flop, whose spread
# the latency lines above give, so they are left out.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

set block [ord::get_db_block]
set port_registers {}
set visited {}
set forward {}
set backward {}

# Each net joins a queue once
proc enqueue {queue_name key net} {
    upvar $queue_name queue
    global visited
    if {$net eq "NULL" || [dict exists $visited $key$net]} return
    dict set visited $key$net 1
    lappend queue $net
}

foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk cfg_clk scan_en test_mode rst_n cfg_rst_n}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        enqueue forward f [$bterm getNet]
    } else {
        enqueue backward b [$bterm getNet]
    }
}
for {set next 0} {$next < [llength $forward]} {incr next} {
    foreach iterm [[lindex $forward $next] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            dict set port_registers [string map {\\ {}} [$inst getName]] 1
        } elseif {![[$inst getMaster] isBlock]} {
            foreach out [signal_iterms $inst out] { enqueue forward f [$out getNet] }
        }
    }
}
for {set next 0} {$next < [llength $backward]} {incr next} {
    foreach iterm [[lindex $backward $next] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            dict set port_registers [string map {\\ {}} [$inst getName]] 1
        } elseif {![[$inst getMaster] isBlock]} {
            foreach in [signal_iterms $inst in] { enqueue backward b [$in getNet] }
        }
    }
}

# The database escapes the brackets of bus registers and the timer does
# not, so the names above are taken without the escapes. A port register
# without an arrival would otherwise be left out unseen.
set unmatched {}
foreach name [dict keys $port_registers] {
    set timed 0
    foreach clock $clocks {
        if {[dict exists $arrivals $clock $name]} { set timed 1 }
    }
    if {!$timed} { lappend unmatched $name }
}
verdict port_registers_timed [expr {![llength $unmatched]}] \
    [format "%d port registers, %d without a clock arrival%s" [dict size $port_registers] [llength $unmatched] \
         [expr {[llength $unmatched] ? ": [lrange $unmatched 0 4]" : ""}]]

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
