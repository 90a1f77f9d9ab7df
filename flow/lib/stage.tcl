# ============================================================================
# stage.tcl
# Stage sessions: open, constrain, save
# ============================================================================

namespace eval stage {
    variable dir     $::env(BUILD_DIR)
    variable started [clock seconds]
    # Corners loaded as modes of their own (kit::read_timing)
    variable modes   0
}

proc stage::path {file_name} {
    variable dir
    return [file join $dir $file_name]
}

proc stage::require {path what} {
    if {![file readable $path]} {
        error "$what missing: $path"
    }
}

proc stage::read_timing {corners {modes 0}} {
    global settings
    set stage::modes [expr {$modes && [llength $corners] > 1}]
    kit::read_timing $corners [list $settings(vt_base) $settings(vt_fast)] $settings(macros) $stage::modes
}

# The block's dont-use list, once the design is linked. SLVT stays barred
# until a repair step frees it.
proc stage::bar_cells {} {
    global settings
    set_dont_use [get_lib_cells $settings(dont_use)]
    bar_fast_cells
}

proc stage::bar_fast_cells {} {
    global settings
    set_dont_use [get_lib_cells *_ASAP7_75t_$settings(vt_fast)]
}

proc stage::free_fast_cells {} {
    global settings
    unset_dont_use [get_lib_cells *_ASAP7_75t_$settings(vt_fast)]
    set_dont_use [get_lib_cells $settings(dont_use)]
}

# Setup repair, the only step that may use SLVT
proc stage::repair_setup {{margin ""}} {
    global settings
    if {$margin eq ""} {
        set margin $settings(setup_margin)
    }
    free_fast_cells
    repair_timing -setup -setup_margin $margin -max_utilization $settings(max_utilization)
    bar_fast_cells
}

# Hold repair. The kit's delay cells fall under the xp rule elsewhere, but
# one of them replaces two or three buffers on a short path. A delay cell
# may not take a path's setup slack below the stage's setup margin: at 0,
# global route put a 61.8 ps cell on the net of an input port, ahead of its
# port buffer, and the port's setup paths fell from +64.6 to +7.2 ps (run
# r22e against trial r22d).
proc stage::repair_hold {{setup_margin ""}} {
    global settings
    if {$setup_margin eq ""} {
        set setup_margin $settings(setup_margin)
    }
    unset_dont_use [get_lib_cells $settings(hold_cells)]
    repair_timing -hold -hold_margin $settings(hold_margin) -setup_margin $setup_margin \
        -max_utilization $settings(max_utilization)
    set_dont_use [get_lib_cells $settings(hold_cells)]
}

# A session from the synthesized netlist
proc stage::open_netlist {netlist corners} {
    global settings
    require $netlist "netlist"
    kit::read_physical [list $settings(vt_base) $settings(vt_fast)] $settings(macros)
    read_timing $corners
    read_verilog $netlist
    link_design $settings(name)
    bar_cells
    kit::set_parasitics $settings(clock_wire_rc)
}

# A session from an earlier stage's database. With modes, each corner takes
# its own constraints (stage::constrain).
proc stage::open_database {database corners {modes 0}} {
    global settings
    set path [path $database]
    require $path "database of the previous stage"
    read_timing $corners $modes
    read_db $path
    bar_cells
    kit::set_parasitics $settings(clock_wire_rc)
}

# Constraints as the flow uses them: func mode, scan control left free.
# Hand-off views take the functional mode as sign-off reads it.
# After the tree, ::clock_tree_built makes the clocks propagated and the port
# budgets count from the registers' mean arrival.
#
# The sign-off reads the SDC in one session a corner, where at_mean_arrival
# takes the register nearest that corner's mean clock arrival as the port
# budgets' reference. The repair stages on the routed layout load each corner
# as a mode of its own (stage::open_database with modes), and the SDC is read
# once for each, so that every corner counts its port budgets from its own
# register, as the sign-off does. The sourcing helper keeps one record of the
# input delays that have a reference pin, which guards against replacing one;
# the modes' constraints are apart, so the record is kept for each mode.
proc stage::constrain {{drivers 1} {scan_free 1} {mode func}} {
    global settings
    variable modes
    variable referenced
    set ::sdc_mode      $mode
    set ::sdc_scan_free $scan_free
    set ::sdc_drivers   $drivers
    require $settings(sdc) "constraints"
    if {!$modes} {
        unset -nocomplain ::stage::sdc_corners
        uplevel #0 [list source $settings(sdc)]
        return
    }
    foreach scene [sta::scenes] {
        sta::set_cmd_scene [sta::find_scene $scene]
        if {[sta::cmd_mode_name] ne $scene} {
            error "stage::constrain: scene $scene gives mode [sta::cmd_mode_name]"
        }
        set ::stage::sdc_corners [list $scene]
        if {[info exists ::clock_arrival::referenced]} {
            set ::clock_arrival::referenced [expr {[info exists referenced($scene)] ? $referenced($scene) : {}}]
        }
        uplevel #0 [list source $settings(sdc)]
        set referenced($scene) $::clock_arrival::referenced
    }
    unset ::stage::sdc_corners
    sta::set_cmd_scene [sta::find_scene [lindex [sta::scenes] 0]]
}

# The manufacturability rules, written by scripts/mfg_rules.py: padding for
# this session, and the clock layers, which must agree with setup
proc stage::read_rules {} {
    global settings
    set path $::env(RULES_TCL)
    require $path "manufacturability rules"
    uplevel #0 [list source $path]
    if {[info exists ::mfg_clock_layers]} {
        set layers [join [list [lindex $::mfg_clock_layers 0] [lindex $::mfg_clock_layers end]] -]
        if {$layers ne $settings(clock_layers)} {
            error "clock layers $settings(clock_layers) in setup, $layers in the rules"
        }
    }
}

# Routing layers for the global router, the clock held to the rules' layers
# above the leaf level
proc stage::set_layers {} {
    global settings
    set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
    set_global_routing_layer_adjustment $settings(signal_layers) $settings(layer_adjustment)
}

proc stage::save {database} {
    write_db [path $database]
}

proc stage::elapsed {} {
    variable started
    return [expr {[clock seconds] - $started}]
}

# Parasitics of the routed wires, read back for every corner loaded. The kit
# has one extraction rule set, so the corners share it.
proc stage::extract {spef} {
    extract_parasitics -ext_model_file [file join $kit::platform rcx_patterns.rules]
    write_spef $spef
    read_parasitics $spef
}

proc stage::read_parasitics {spef} {
    require $spef "parasitics"
    set corners [sta::scenes]
    if {[llength $corners] == 1} {
        read_spef $spef
    } else {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    }
}

# The port budgets' reference register, where the SDC asks for it. The
# sign-off sources the SDC in one session a corner, and at_mean_arrival takes
# there the register nearest that corner's mean. Here each corner's own pick
# is found the same way, and the register whose early and late arrival come
# nearest the picks' at every corner of the constraints' mode stands for
# them. Where a mode holds one corner (stage::constrain with modes) that is
# the corner's own pick, as in the sign-off. The stages before routing load
# their corners in one mode, and one register stands for both: on trial
# r23b's finished database it was within 1.55 ps of each corner's pick,
# where at_mean_arrival's one pick for both read the FF port paths 1.9 ps
# apart from the sign-off. Before the tree it gives the clock alone, as
# at_mean_arrival does.
proc stage::port_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        return [list -clock $name]
    }
    set corners [dict keys $means]
    if {[info exists ::stage::sdc_corners]} {
        set corners [lmap corner $corners { expr {$corner in $::stage::sdc_corners ? $corner : [continue]} }]
        if {![llength $corners]} {
            error "stage::port_reference: no arrival of $name at $::stage::sdc_corners"
        }
    }
    # {label pin {corner {early late}}} of each register that the clock
    # reaches upright
    set rows {}
    dict for {pin _} $pins {
        set vertex [lindex [$pin vertices] 0]
        set early [::clock_arrival::edges $vertex rise min]
        set late  [::clock_arrival::edges $vertex rise max]
        set times {}
        foreach corner $corners {
            set key [list $name $corner rise]
            if {![dict exists $early $key] || ![dict exists $late $key]} {
                break
            }
            dict set times $corner [list [dict get $early $key] [dict get $late $key]]
        }
        if {[dict size $times] == [llength $corners]} {
            lappend rows [list [sta::get_full_name $pin] $pin $times]
        }
    }
    if {![llength $rows]} {
        error "stage::port_reference: $name reaches no register upright"
    }
    set rows [lsort -index 0 $rows]
    # Each corner's own pick: nearest that corner's mean, the first by name
    # among equals
    set picks {}
    foreach corner $corners {
        set mean [dict get $means $corner]
        set best ""
        foreach row $rows {
            lassign [dict get [lindex $row 2] $corner] early late
            set off [expr {abs(($early + $late) / 2 - $mean)}]
            if {$best eq "" || $off < $best} {
                set best $off
                dict set picks $corner [list $early $late]
            }
        }
    }
    # The register nearest every pick
    set best ""
    foreach row $rows {
        set off 0
        foreach corner $corners {
            lassign [dict get [lindex $row 2] $corner] early late
            lassign [dict get $picks $corner] pick_early pick_late
            set off [expr {max($off, abs($early - $pick_early), abs($late - $pick_late))}]
        }
        if {$best eq "" || $off < $best} {
            set best $off
            set chosen $row
        }
    }
    lassign $chosen label pin
    set ::clock_arrival::chosen($name,$label) $pin
    foreach corner $corners {
        set ::stage::picked($name,$corner) $pin
    }
    puts [format "stage: port budgets of %s count from %s, within %.2f ps of each corner's own pick" \
              $name $label [expr {$best * 1e12}]]
    return [list -clock $name -reference_pin $pin]
}

# The constraints once the stage's parasitics are in. After the tree, the
# SDC's at_mean_arrival picks each port budget's reference register from the
# clock arrivals in force when it is sourced, and the sign-off sources it on
# the extracted layout. Sourced before any parasitics, the pick came from
# clock arrivals without wires: on trial r23b's finished database the flow
# read the hold path from scan_in[10] at +11.9 ps, and the sign-off at
# -0.03 ps. The SDC's set_load is timed wrongly until the parasitics are
# loaded again, so PARASITICS (a script) runs on both sides of it.
proc stage::constrain_after {parasitics args} {
    uplevel #0 $parasitics
    constrain {*}$args
    uplevel #0 $parasitics
}
