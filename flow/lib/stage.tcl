# ============================================================================
# stage.tcl
# Stage sessions: open, constrain, save
# ============================================================================

namespace eval stage {
    variable dir     $::env(BUILD_DIR)
    variable started [clock seconds]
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

proc stage::read_timing {corners} {
    global settings
    kit::read_timing $corners [list $settings(vt_base) $settings(vt_fast)] $settings(macros)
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

# A session from an earlier stage's database
proc stage::open_database {database corners} {
    global settings
    set path [path $database]
    require $path "database of the previous stage"
    read_timing $corners
    read_db $path
    bar_cells
    kit::set_parasitics $settings(clock_wire_rc)
}

# Constraints as the flow uses them: func mode, scan control left free.
# Hand-off views take the functional mode as sign-off reads it.
# After the tree, ::clock_tree_built makes the clocks propagated and the port
# budgets count from the registers' mean arrival.
proc stage::constrain {{drivers 1} {scan_free 1}} {
    global settings
    set ::sdc_mode      func
    set ::sdc_scan_free $scan_free
    set ::sdc_drivers   $drivers
    require $settings(sdc) "constraints"
    uplevel #0 [list source $settings(sdc)]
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
    set corners [sta::scenes]
    if {[llength $corners] == 1} {
        read_spef $spef
    } else {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    }
}
