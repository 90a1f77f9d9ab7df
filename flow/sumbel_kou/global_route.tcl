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
set ::clock_tree_built 1
stage::constrain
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

# The rounds' edits leave nets marked for a new estimate, which the
# global-route estimate does not clear, and repair_design then stops with
# EST-0104 (inconsistent parasitics state). A placement estimate clears them.
estimate_parasitics -placement

# One repair round on global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_utilization $settings(max_utilization)
stage::repair_setup $settings(route_setup_margin)
stage::repair_hold
detailed_placement
global_connect
global_route -end_incremental \
    -congestion_report_file [report::file_path 5_1_grt congestion_repair.rpt]

# The guides are saved with the database for the detailed route
stage::save 5_1_grt.odb
estimate_parasitics -global_routing
report::stage 5_1_grt
