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
set out [open $::env(PORT_TIMING) w]
puts $out "port,clock,check,edge,ps"

proc clock_pin {clock} {
    get_full_name [lindex [get_property $clock sources] 0]
}

proc row {port clock check edge seconds} {
    global out
    puts $out [format "%s,%s,%s,%s,%.2f" $port $clock $check $edge [expr {$seconds * 1e12}]]
}

# ----------------------------------------------------------------------------
# Setup and hold at the inputs
# ----------------------------------------------------------------------------
# A check counts from the clock edge at the clock pin: the data arrival
# less the capture clock's latency, plus the register's own setup, or the
# reverse for hold. Uncertainty is left out, as the chip adds its own. Each
# clock takes a pass of its own, which keeps only the registers of that
# clock. A path that set_max_delay bounds (the resets) has no such check,
# and its arrival is recorded as a bound.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [clock_pin $clock]
    set_input_delay 0 -clock $clock [get_ports $inputs]
    foreach port $inputs {
        foreach edge {rise fall} {
            foreach {min_max check} {max setup min hold} {
                set worst {}
                foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $min_max] {
                    if {[$path_end is_path_delay]} {
                        row $port $pin bound $edge [$path_end data_arrival_time]
                        continue
                    }
                    if {![$path_end is_check] || [get_name [$path_end target_clk]] ne $name} continue
                    set arrival [$path_end data_arrival_time]
                    set latency [$path_end target_clk_delay]
                    set margin  [$path_end margin]
                    set value [expr {$check eq "setup" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
                    if {$worst eq "" || $value > $worst} { set worst $value }
                }
                if {$worst ne ""} { row $port $pin $check $edge $worst }
            }
        }
    }
    unset_input_delay -clock $clock [get_ports $inputs]
}

# ----------------------------------------------------------------------------
# Minimum period of each clock
# ----------------------------------------------------------------------------
with_output_to_variable report { report_clock_min_period }
foreach line [split $report "\n"] {
    if {[scan $line "%s period_min = %f" name period] == 2} {
        set pin [clock_pin [get_clocks $name]]
        puts $out [format "%s,%s,min_period,any,%.2f" $pin $pin $period]
    }
}

# ----------------------------------------------------------------------------
# Clock-to-output
# ----------------------------------------------------------------------------
# Without derates: the model leaves them to the chip, which derates the
# block's delay arcs as it does its own cells. The paths are sorted by the
# clock that launches them.
unset_timing_derate
set_output_delay 0 -clock [lindex [all_clocks] 0] [get_ports $outputs]
foreach port $outputs {
    foreach edge {rise fall} {
        foreach {min_max check} {max output_max min output_min} {
            set worst {}
            foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $min_max -endpoint_path_count 8] {
                set clock [get_property $path_end startpoint_clock]
                if {$clock eq ""} continue
                set pin [clock_pin $clock]
                set value [$path_end data_arrival_time]
                if {![dict exists $worst $pin] || ($min_max eq "max" ? $value > [dict get $worst $pin] : $value < [dict get $worst $pin])} {
                    dict set worst $pin $value
                }
            }
            dict for {pin value} $worst { row $port $pin $check $edge $value }
        }
    }
}
close $out
