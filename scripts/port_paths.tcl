# ============================================================================
# port_paths.tcl
# Every endpoint's worst path as the flow's repair stages read it, on a
# routed database, for comparison with the sign-off's own slack records
# ============================================================================

# One OpenROAD session as a repair stage on the routed layout opens it, the
# flow's corners loaded together and the routed parasitics read for each.
#   PORT_PATHS_DB       routed database (.odb)
#   PORT_PATHS_SPEF     its parasitics
#   PORT_PATHS_SESSION  stage:       the ECO stage's session: each corner a
#                                    mode of its own, the SDC sourced for
#                                    each after the parasitics
#                                    (stage::constrain_after), the reference
#                                    register from stage::port_reference
#                       shared_pick: the corners in one mode, the SDC after
#                                    the parasitics, at_mean_arrival's one
#                                    pick for both corners
#                       sdc_first:   the flow up to release 1.4: the corners
#                                    in one mode, the SDC sourced before any
#                                    parasitics, at_mean_arrival's pick
#   PORT_PATHS_OUT      output file
# The constraints are the functional mode's. The flow's repair stages leave
# scan_en and scan_mode free; here they are held as the sign-off's functional
# mode holds them, so that every endpoint's worst path is the same path in
# both. Hold paths do not depend on the period, so the same reading stands
# beside the sign-off's scan shift hold paths.
#
# Output, tab separated:
#   reference CLOCK PIN CORNER EARLY_NS LATE_NS   the port budgets' reference
#   slack SIDE ROLE CORNER SLACK_NS ENDPOINT STARTPOINT
# scripts/port_paths.py sets these beside a sign-off run's records.

proc fail {message} {
    puts "port_paths: FAIL $message"
    exit 1
}

foreach name {PORT_PATHS_DB PORT_PATHS_SPEF PORT_PATHS_SESSION PORT_PATHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set db_file $::env(PORT_PATHS_DB)
set spef    $::env(PORT_PATHS_SPEF)
set session $::env(PORT_PATHS_SESSION)
foreach {path what} [list $db_file database $spef parasitics] {
    if {![file readable $path]} {
        fail "$what missing: $path"
    }
}
if {$session ni {stage shared_pick sdc_first}} {
    fail "PORT_PATHS_SESSION is '$session', not stage, shared_pick or sdc_first"
}

set ::env(BUILD_DIR) [file dirname $db_file]
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/sumbel_kou/setup.tcl

stage::read_timing $settings(corners) [expr {$session eq "stage"}]
read_db $db_file
stage::bar_cells
kit::set_parasitics $settings(clock_wire_rc)
set ::clock_tree_built 1

if {$session ne "stage"} {
    rename ::stage::port_reference {}
}
if {$session eq "sdc_first"} {
    stage::constrain 1 0
    stage::read_parasitics $spef
} else {
    stage::constrain_after [list stage::read_parasitics $spef] 1 0
}

set out [open $::env(PORT_PATHS_OUT) w]
proc emit {args} {
    puts $::out [join $args \t]
}
proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}
proc name {object} {
    if {$object in {NULL {}}} {
        return ""
    }
    return [sta::get_full_name $object]
}

# The reference pins the SDC chose for each corner, with their early and late
# arrival, once the search has run on the parasitics in force
sta::worst_slack_cmd max
set chosen [array names ::clock_arrival::chosen]
if {![llength $chosen]} {
    fail "the SDC chose no reference pin (clocks not propagated?)"
}
set picks {}
foreach key $chosen {
    lassign [split $key ,] clock label
    foreach scene [sta::scenes] {
        if {[array exists ::stage::picked]} {
            if {[info exists ::stage::picked($clock,$scene)] && $::stage::picked($clock,$scene) eq $::clock_arrival::chosen($key)} {
                lappend picks $clock $label $scene
            }
        } else {
            lappend picks $clock $label $scene
        }
    }
}
foreach {clock label corner} $picks {
    set vertex [lindex [$::clock_arrival::chosen($clock,$label) vertices] 0]
    set early [::clock_arrival::edges $vertex rise min]
    set late  [::clock_arrival::edges $vertex rise max]
    set key [list $clock $corner rise]
    if {![dict exists $early $key] || ![dict exists $late $key]} {
        fail "no arrival at $label for $clock at $corner (found [dict keys $early])"
    }
    emit reference $clock $label $corner [ns [dict get $early $key]] [ns [dict get $late $key]]
}

set count 0
foreach scene [sta::scenes] {
    set corner $scene
    foreach side {max min} {
        foreach end [sta::find_timing_paths -path_delay $side -scenes $scene \
                         -group_path_count 10000000 -endpoint_path_count 1] {
            emit slack $side [$end check_role] $corner [ns [$end slack]] \
                [name [$end pin]] [name [get_property $end startpoint]]
            incr count
        }
    }
}
close $out
if {$count == 0} {
    fail "no path found"
}
puts "port_paths: $count endpoint records for [llength [sta::scenes]] corners, session $session"
