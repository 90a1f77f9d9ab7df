# ============================================================================
# timing_session.tcl
# One corner of the finished block, timed as sign-off reads it
# ============================================================================

# Shared by clock_report.tcl and integration_latency.tcl. Reads the named
# environment variables (database, parasitics, corner), stops with the
# script's name when one is unset, and leaves the corner's libraries, the
# database, its parasitics and the func-mode constraints loaded, with the
# clock tree propagated and the input drivers set. Returns the corner.
namespace eval timing_session {}

proc timing_session::open {script db_variable spef_variable corner_variable} {
    foreach name [list $db_variable $spef_variable $corner_variable] {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$script: $name is not set"
        }
    }
    set ::env(BUILD_DIR) [file dirname $::env($db_variable)]
    uplevel #0 {
        source flow/lib/kit.tcl
        source flow/lib/stage.tcl
        source flow/sumbel_kou/setup.tcl
    }
    set corner $::env($corner_variable)
    stage::read_timing [list $corner]
    foreach path [list $::env($db_variable) $::env($spef_variable)] {
        stage::require $path "$script input"
    }
    read_db $::env($db_variable)
    read_spef $::env($spef_variable)
    set ::clock_tree_built 1
    set ::sdc_mode func
    set ::sdc_scan_free 0
    set ::sdc_drivers 1
    uplevel #0 {source $settings(sdc)}
    # The SDC's set_load is timed right only once the SPEF is read after it
    read_spef $::env($spef_variable)
    return $corner
}

# Clock pins of the registers, as timing pins
proc timing_session::register_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
            lappend pins [sta::find_pin "[$inst getName]/CLK"]
        }
    }
    return $pins
}

# Mean late arrival at the register clock pins of one clock
proc timing_session::register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [register_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival in {"" INF -INF}} {
            error "timing_session: [get_full_name $pin] has no arrival"
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "timing_session: no register on $clock"
    }
    return [expr {$sum / $count}]
}
