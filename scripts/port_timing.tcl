# ============================================================================
# port_timing.tcl
# Port checks and clock-to-output of the routed block
# ============================================================================

# ----------------------------------------------------------------------------
# Routed design at one corner
# ----------------------------------------------------------------------------
foreach name {ROUTED_DEF SPEF LIBERTY TECH_LEF SC_LEF SDC CORNER PORT_TIMING OUTPUT_LOAD_FF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  setup  $name is not set"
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

# ----------------------------------------------------------------------------
# Constraints of the views, with ideal port delays
# ----------------------------------------------------------------------------
# The port drivers and delays of the SDC are left out, as in the model:
# each input is then timed from the clock edge at the clock pin with no
# slew, and each output to the pin itself.
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command kept_$command
    proc $command {args} {}
}
# The tree is propagated only after the SDC, which then spends no time on
# the registers' mean arrival for delays that are not set.
read_sdc $::env(SDC)
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command {}
    rename kept_$command $command
}
set_propagated_clock [all_clocks]

# The model's output tables are read at this load
set_load $::env(OUTPUT_LOAD_FF) [all_outputs]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs [get_full_name $port] }
}
set inputs  [lsort $inputs]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]

# ----------------------------------------------------------------------------
# Worst figure of each port
# ----------------------------------------------------------------------------
# One search covers all ports of a kind. Each endpoint gives its few worst
# paths, so that a register fed by several ports still names each of them.
set paths_per_endpoint 8
set worst {}
set named {}

proc keep {port clock check edge value} {
    global worst named
    dict set named [list $port $clock] 1
    set key [list $port $clock $check $edge]
    set larger [expr {$check ne "output_min"}]
    if {![dict exists $worst $key] || ($larger ? $value > [dict get $worst $key] : $value < [dict get $worst $key])} {
        dict set worst $key $value
    }
}

# The check at the clock pin: the data arrival less the capture clock's
# latency, plus the register's own setup, or the reverse for hold
proc check_value {path_end check} {
    set arrival [$path_end data_arrival_time]
    set latency [$path_end target_clk_delay]
    set margin  [$path_end margin]
    expr {$check eq "setup" ? $arrival - $latency + $margin : $latency + $margin - $arrival}
}

proc clock_pin {clock} {
    get_full_name [lindex [get_property $clock sources] 0]
}

proc search {args} {
    global paths_per_endpoint
    find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count $paths_per_endpoint \
        -unique_paths_to_endpoint
}

# ----------------------------------------------------------------------------
# Setup and hold at the inputs
# ----------------------------------------------------------------------------
# A check counts from the clock edge at the clock pin. Uncertainty is left
# out, as the chip adds its own. Each clock takes a pass of its own, which
# keeps only the registers of that clock.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock [get_ports $inputs]
    foreach edge {rise fall} {
        foreach {min_max check} {max setup min hold} {
            foreach path_end [search -${edge}_from [get_ports $inputs] -path_delay $min_max] {
                if {![$path_end is_check] || [get_name [$path_end target_clk]] ne $name} continue
                set port [get_full_name [get_property $path_end startpoint]]
                keep $port [clock_pin $clock] $check $edge [check_value $path_end $check]
            }
        }
    }

    # A port that the search named for this clock but not for every edge and
    # check lost its path to the worse paths of other ports. It is searched
    # again on its own, which is slow, so only for what is missing.
    set pin [clock_pin $clock]
    foreach port $inputs {
        if {![dict exists $named [list $port $pin]]} continue
        foreach edge {rise fall} {
            foreach {min_max check} {max setup min hold} {
                if {[dict exists $worst [list $port $pin $check $edge]]} continue
                foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $min_max] {
                    if {![$path_end is_check] || [get_name [$path_end target_clk]] ne $name} continue
                    keep $port $pin $check $edge [check_value $path_end $check]
                }
            }
        }
    }
    unset_input_delay -clock $clock [get_ports $inputs]
}

# ----------------------------------------------------------------------------
# Clock-to-output
# ----------------------------------------------------------------------------
# Without derates: the model leaves them to the chip, which derates the
# block's delay arcs as it does its own cells.
unset_timing_derate
set_output_delay 0 -clock [lindex [all_clocks] 0] [get_ports $outputs]
foreach edge {rise fall} {
    foreach {min_max check} {max output_max min output_min} {
        foreach path_end [search -${edge}_to [get_ports $outputs] -path_delay $min_max] {
            set clock [get_property $path_end startpoint_clock]
            if {$clock eq ""} continue
            set port [get_full_name [get_property $path_end endpoint]]
            keep $port [clock_pin $clock] $check $edge [$path_end data_arrival_time]
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set out [open $::env(PORT_TIMING) w]
puts $out "port,clock,check,edge,ps"
foreach key [lsort [dict keys $worst]] {
    lassign $key port clock check edge
    puts $out [format "%s,%s,%s,%s,%.2f" $port $clock $check $edge [expr {[dict get $worst $key] * 1e12}]]
}
close $out
