# ============================================================================
# clock_gate_enables.tcl
# Setup slack of the clock gates' enable pins
# ============================================================================

# One corner a session (GATE_CORNER) on a database from the clock tree on
# (GATE_DB), with the parasitics named by GATE_PARASITICS (placement, global
# or a SPEF file), in func mode. Prints how many clock gates there are, the
# slack distribution of their enable pins and the worst paths to them
# (GATE_PATHS, default 5), each with its start point.

foreach name {GATE_DB GATE_PARASITICS GATE_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_gate_enables: $name is not set"
    }
}
set ::env(BUILD_DIR) [file dirname $::env(GATE_DB)]
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/sumbel_kou/setup.tcl

set corner $::env(GATE_CORNER)
set source $::env(GATE_PARASITICS)
set count  [expr {[info exists ::env(GATE_PATHS)] ? $::env(GATE_PATHS) : 5}]
stage::require $::env(GATE_DB) "clock_gate_enables database"
stage::read_timing [list $corner]
read_db $::env(GATE_DB)
kit::set_parasitics $settings(clock_wire_rc)
set ::clock_tree_built 1
set ::sdc_mode func
set ::sdc_scan_free 0
set ::sdc_drivers 1
source $settings(sdc)
stage::set_layers
switch -- $source {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    default {
        stage::require $source "clock_gate_enables parasitics"
        read_spef $source
    }
}

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend pins [sta::find_pin "[$inst getName]/ENA"]
    }
}
if {[llength $pins] == 0} {
    error "clock_gate_enables: no clock gate"
}
set slacks {}
foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack in {"" INF -INF}} {
        error "clock_gate_enables: [get_full_name $pin] has no setup slack"
    }
    lappend slacks $slack
}
set slacks [lsort -real $slacks]
set under [llength [lmap slack $slacks {if {$slack < 20.0} {set slack} else continue}]]
puts [format "clock_gate_enables: %s, parasitics %s, corner %s" [file tail $::env(GATE_DB)] $source $corner]
puts [format "clock_gate_enables: %d clock gates, enable setup slack worst %.1f ps, median %.1f ps, %d under 20 ps" \
    [llength $pins] [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] $under]
report_checks -path_delay max -to $pins -group_path_count $count -endpoint_path_count 1 -format end
report_checks -path_delay max -to $pins -group_path_count 1 -fields {fanout cap slew}
