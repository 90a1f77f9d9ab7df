# ============================================================================
# global_route.tcl
# Global routing and one repair round on its parasitics
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/sumbel_kou/setup.tcl
source flow/sumbel_kou/clock_repair.tcl

stage::open_database 4_cts.odb $settings(corners)
stage::read_rules

# The router takes the clock nets from the constraints, so they come before
# it, on the clock stage's placement estimate (stage::constrain_after)
set ::clock_tree_built 1
stage::constrain_after {estimate_parasitics -placement}
stage::set_layers

# Clock nets above the leaf level take M6 and M7 only: the global router
# gives them the -clock range
global_route \
    -congestion_report_file [report::file_path 5_1_grt congestion.rpt] \
    -congestion_iterations 100 \
    -verbose

# Clock slew on global-route parasitics, before any clock net is routed. The
# clock stage judges the tree on placement estimates, and upper nets whose
# guides run long on M6 and M7 came out of detailed routing over the clock
# target; the ECO clock rounds then split them and routed them again inside
# the finished wiring, off the clock layers. The global-route estimate
# follows the routed slew more closely, so the repair is made here, to a
# limit below the target by the estimate's error (setup says how much).
#
# Rounds run on the router's incremental routes until one changes nothing.
# Those routes can lag behind a round's edits: in run r19 a clock gate's net
# that a split had given a second load read under the limit in every later
# round and 85.7 ps at SS once the saved guides were estimated again, the
# same as a new global route gave. So the design is then routed again from
# scratch and judged afresh, until a fresh route leaves nothing to change.
proc clock_slew_round {round} {
    global settings
    estimate_parasitics -global_routing
    global_route -start_incremental
    set changed [clock_repair::slew $settings(clock_route_slew_limit) $settings(clock_upsize) $settings(clock_gate_upsize)]
    puts "global_route: clock slew round $round, [llength $changed] nets changed"
    if {[llength $changed]} {
        detailed_placement
        global_connect
    }
    global_route -end_incremental
    return [llength $changed]
}

set round 0
for {set pass 1} {$pass <= $settings(clock_route_passes)} {incr pass} {
    if {$pass > 1} {
        puts "global_route: clock slew pass $pass, the design routed again"
        global_route -congestion_iterations 100
    }
    set pass_changes 0
    set rounds_run 0
    while {$round < $settings(clock_route_rounds)} {
        incr round
        incr rounds_run
        set changes [clock_slew_round $round]
        incr pass_changes $changes
        if {$changes == 0} {
            break
        }
    }
    if {$rounds_run == 0} {
        puts "global_route: clock slew not settled, $round rounds spent"
        break
    }
    if {$pass_changes == 0} {
        puts "global_route: clock slew settled in pass $pass after $round rounds"
        break
    }
    if {$pass == $settings(clock_route_passes)} {
        puts "global_route: clock slew not settled after $pass passes"
    }
}

# Clock slew on the saved guides. Read back from its file, the database
# estimates its wires from the guides that the detailed router follows, and
# that estimate differs from the one of the routes in memory: in run r21
# three clock gate nets read under 45 ps in the rounds above and 51.2 to
# 56.2 ps at SS from the saved guides, and the ECO stage's clock rounds then
# split or cloned their drivers inside the finished wiring, which added 61
# clock wire pieces off M6 and M7. So a session of its own reads the saved
# database (clock_guide_check.tcl), the nets that it finds over the limit
# are repaired here on its figures, and the database is saved and read
# again, until it finds none: once before the data repair, and once after
# it, since its buffers and legalization move clock loads, with hold
# repaired again after each of those changes (trial r22c, which checked
# only after the data repair and did not repair hold again, ended at
# -5.5 ps of hold at FF).
proc guide_check {label round} {
    global settings
    set out [stage::path 5_1_grt_guide_check_${label}_$round.txt]
    file delete $out
    set ::env(GUIDE_CHECK_DB) [stage::path 5_1_grt.odb]
    set ::env(GUIDE_CHECK_LIMIT) $settings(clock_route_slew_limit)
    set ::env(GUIDE_CHECK_GATE_LIMIT) $settings(clock_route_gate_slew_limit)
    set ::env(GUIDE_CHECK_OUT) $out
    exec openroad -no_init -no_splash -threads [ord::thread_count] -exit \
        -log [report::file_path 5_1_grt guide_check_${label}_$round.log] \
        flow/sumbel_kou/clock_guide_check.tcl >@ stdout 2>@ stderr
    stage::require $out "clock slew on the saved guides"
    # Each net's excess over its own limit, put against the common limit
    # that the repair takes
    set measured [dict create]
    set handle [open $out]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+) ([0-9.]+) ([0-9.]+)$} $line -> name slew limit]} {
            close $handle
            error "global_route: unparsed line in $out: $line"
        }
        dict set measured $name [expr {$settings(clock_route_slew_limit) + $slew - $limit}]
    }
    close $handle
    return $measured
}

# Saves the database, checks it and repairs, until a check finds nothing
# or the checks are spent; with hold set, hold is repaired after each
# change. The database is saved as it ends.
proc guide_checks {label hold} {
    global settings
    set checks_run 0
    for {set check 1} {$check <= $settings(clock_guide_checks)} {incr check} {
        set checks_run $check
        stage::save 5_1_grt.odb
        set measured [guide_check $label $check]
        puts "global_route: guide check $check $label, [dict size $measured] clock nets over $settings(clock_route_slew_limit) ps, or $settings(clock_route_gate_slew_limit) ps on a clock gate's net, on the saved guides"
        if {[dict size $measured] == 0} {
            return
        }
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        global_route -start_incremental
        set changed [clock_repair::slew $settings(clock_route_slew_limit) $settings(clock_upsize) $settings(clock_gate_upsize) $measured]
        puts "global_route: guide check $check $label, [llength $changed] nets changed"
        if {[llength $changed] == 0} {
            global_route -end_incremental
            break
        }
        detailed_placement
        global_connect
        global_route -end_incremental
        if {$hold} {
            estimate_parasitics -placement
            estimate_parasitics -global_routing
            global_route -start_incremental
            stage::repair_hold $settings(route_setup_margin)
            detailed_placement
            global_connect
            global_route -end_incremental
        }
    }
    stage::save 5_1_grt.odb
    puts "global_route: clock slew on the saved guides not settled $label after $checks_run checks"
}

# The rounds' edits leave nets marked for a new estimate, which the
# global-route estimate does not clear, and repair_design then stops with
# EST-0104 (inconsistent parasitics state). A placement estimate clears them.
estimate_parasitics -placement
guide_checks before_repair 0

# One repair round on global-route parasitics
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_utilization $settings(max_utilization)
stage::repair_setup $settings(route_setup_margin)
stage::repair_hold $settings(route_setup_margin)
detailed_placement
global_connect
global_route -end_incremental \
    -congestion_report_file [report::file_path 5_1_grt congestion_repair.rpt]

# The guides are saved with the database for the detailed route
guide_checks after_repair 1

estimate_parasitics -placement
estimate_parasitics -global_routing
report::stage 5_1_grt
