# ============================================================================
# route.tcl
# Detailed routing, upper clock nets first
# ============================================================================

# ROUTE_STEP clock, signal or join, one session each. The detailed router
# keeps its own copy of the design between runs in one session, obstructions
# included, so a second run in the same session would still see the first
# run's obstructions.

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/sumbel_kou/setup.tcl
source flow/sumbel_kou/clock_guides.tcl
source flow/sumbel_kou/clock_route.tcl
source flow/sumbel_kou/line_ends.tcl
source scripts/def_routing.tcl

set step $::env(ROUTE_STEP)
set inputs [dict create clock 5_1_grt.odb signal 5_2_clock.odb join 5_3_signal.odb]
if {![dict exists $inputs $step]} {
    error "route: ROUTE_STEP is '$step', not clock, signal or join"
}

# The joining step's report times each corner in a mode of its own
stage::open_database [dict get $inputs $step] $settings(corners) [expr {$step eq "join"}]
stage::read_rules
set ::clock_tree_built 1
if {$step ne "join"} {
    stage::constrain
}
stage::set_layers

set upper_nets [clock_guides::upper_nets]

# ============================================================================
# Upper clock nets
# ============================================================================

if {$step eq "clock"} {
    clock_guides::rewrite $mfg_clock_layers
    line_ends::keep_out

    clock_route::hold_guides [clock_route::other_nets $upper_nets]
    clock_route::obstruct_lower $upper_nets $settings(clock_access) \
        $settings(clock_access_gap) $settings(clock_access_keep)
    detailed_route \
        -output_drc [report::file_path 5_2_clock drc.rpt] \
        -droute_end_iter 64 \
        -verbose 1
    clock_route::clear_obstructions
    clock_route::restore_guides

    set failing [clock_route::failing_nets $upper_nets $mfg_clock_layers [ord::microns_to_dbu 1.0]]
    puts "clock_route: [llength $failing] of [llength $upper_nets] upper clock nets leave their pin access boxes below [lindex $mfg_clock_layers 0]"
    stage::save 5_2_clock.odb
}

# ============================================================================
# Signal nets
# ============================================================================

# The clock wiring leaves the router's view as obstructions, so that the
# signal route can neither move it nor treat the design as partly routed
if {$step eq "signal"} {
    clock_route::shadow $upper_nets
    detailed_route \
        -output_drc [report::file_path 5_3_signal drc.rpt] \
        -droute_end_iter 64 \
        -verbose 1
    clock_route::unshadow
    stage::save 5_3_signal.odb
}

# ============================================================================
# Joined wiring
# ============================================================================

# The obstructions stood for the clock wires rule for rule, so this run
# finds little. It may still move a clock net to clear a violation, which
# the comparison counts.
if {$step eq "join"} {
    set before [clock_route::wiring $upper_nets]
    detailed_route \
        -output_drc [report::file_path 5_route drc.rpt] \
        -droute_end_iter 64 \
        -verbose 1
    set changed [clock_route::compare $before [clock_route::wiring $upper_nets]]
    puts "clock_route: $changed of [llength $upper_nets] upper clock nets changed by the joining run"

    check_antennas -report_file [report::file_path 5_route antenna.rpt]
    stage::save 5_route.odb
    stage::extract [stage::path 5_route.spef]
    stage::constrain_after [list stage::read_parasitics [stage::path 5_route.spef]]
    report::stage 5_route
    report::fast_share_check
}
