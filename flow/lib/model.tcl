# ============================================================================
# model.tcl
# Port margins of the routed block for its timing models
# ============================================================================

# write_timing_model sets the derates aside while it times the ports, so
# its checks miss the block's own on-chip variation, it writes each check as
# one value at an ideal data transition, and it gives every clocked output
# its longest path, at the fast corner too. These procs measure the same
# figures with the derates in force, the checks at a range of data pin
# transitions, in the session that wrote the model, and
# scripts/model_patch.py puts them into the Liberty.

namespace eval model {
    # Data pin transitions of the input check tables (ps), from a strong
    # buffer's edge to the kit's max_transition
    variable transitions {5 10 20 40 80 160 320}
}

proc model::end_role {end} {
    if {[$end is_path_delay]} {
        return path_delay
    }
    return check
}

# Input margins: each input is timed from zero at its own clock's edge, and
# the margin of every end is measured the way write_timing_model measures
# it, so that a top level that adds its own input delay gets the block's
# slack. A path delay that ignores clock latency keeps its data delay whole.
# Every margin is measured at each data pin transition of the model's check
# tables.
proc model::input_margins {ports_file result} {
    variable transitions
    set ports {}
    set handle [open $ports_file]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] ne ""} {
            lappend ports [lindex $line 0] [lindex $line 1]
        }
    }
    close $handle
    if {![llength $ports]} {
        error "model: no clocked inputs in $ports_file"
    }

    foreach {name clock} $ports {
        set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
    }

    set output [open $result w]
    puts $output "port,transition,check,slew,margin,ends"
    foreach slew $transitions {
        set_input_transition $slew [get_ports [dict keys $ports]]
        foreach {name clock} $ports {
            foreach transition {rise fall} {
                model::port_margins $output $name $transition $slew
            }
        }
    }
    close $output
}

# Worst setup and hold margin of one input edge at one transition
proc model::port_margins {output name transition slew} {
    set ends [find_timing_paths -${transition}_from [get_ports $name] -path_delay min_max \
        -group_path_count 100 -endpoint_path_count 1]
    set worst [dict create]
    set counts [dict create setup 0 hold 0]
    foreach end $ends {
        if {[$end is_unconstrained]} {
            continue
        }
        set arrival [$end data_arrival_time]
        set check_margin [$end margin]
        if {[model::end_role $end] eq "path_delay"} {
            set latency 0.0
        } else {
            set latency [$end target_clk_delay]
        }
        if {[$end min_max] eq "max"} {
            set check setup
            set margin [expr {$arrival - $latency + $check_margin}]
        } else {
            set check hold
            set margin [expr {$latency - $arrival + $check_margin}]
        }
        dict incr counts $check
        if {![dict exists $worst $check] || $margin > [dict get $worst $check]} {
            dict set worst $check $margin
        }
    }
    foreach check {setup hold} {
        if {[dict exists $worst $check]} {
            puts $output [format "%s,%s,%s,%g,%.5f,%d" $name $transition $check $slew \
                [sta::time_sta_ui [dict get $worst $check]] [dict get $counts $check]]
        }
    }
}

# Clocked outputs: shortest and longest arrival at each output without the
# derates, which the top level applies to the model's arcs itself
proc model::output_arrivals {result} {
    unset_timing_derate
    set output [open $result w]
    puts $output "port,transition,path_delay,arrival"
    foreach transition {rise fall} {
        foreach path_delay {min max} {
            set ends [find_timing_paths -${transition}_to [all_outputs] -path_delay $path_delay \
                -group_path_count 10000 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_unconstrained]} {
                    continue
                }
                set port [get_full_name [[$end path] pin]]
                puts $output [format "%s,%s,%s,%.5f" $port $transition $path_delay \
                    [sta::time_sta_ui [$end data_arrival_time]]]
            }
        }
    }
    close $output
}
