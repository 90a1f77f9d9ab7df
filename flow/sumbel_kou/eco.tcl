# ============================================================================
# eco.tcl
# Timing ECO round on the routed database, with extracted parasitics
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/sumbel_kou/setup.tcl
source flow/sumbel_kou/clock_guides.tcl
source flow/sumbel_kou/clock_repair.tcl

# One round a session, from ECO_INPUT to ECO_OUTPUT (database names without
# the extension). Extraction drops the router's patches from the database in
# memory, so the database is saved before it and the next round starts from
# the saved file.
#
# ECO_MODE clock: clock nets whose routed wires miss the clock transition
# are split, and nothing else changes. ECO_MODE data: design rules, setup
# and hold are repaired, and the clock network is left alone. The two kinds
# never share a round: a split clock net has no parasitics until it is
# routed again, and a round that repaired data paths against it read
# +0.6 ps in the session and -39.3 ps after extraction (run r12).
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set mode   $::env(ECO_MODE)
if {$mode ni {clock data}} {
    error "eco: ECO_MODE is '$mode', not clock or data"
}

stage::open_database $input.odb $settings(corners) 1
stage::read_rules
set spef [stage::path $input.spef]
stage::require $spef "parasitics of the routed database"
set ::clock_tree_built 1
stage::constrain_after [list stage::read_parasitics $spef]
stage::set_layers
report::stage ${output}_start

# Placement and master of every cell, to find what a round touched
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $state
}

# Detailed routing of the destroyed wires. The router can stop on a pin
# without an access point (DRT-1231) on a net that was not touched: that
# net's wires go too, and the router runs again, at most three times. Its
# messages are read from a copy taken as they are written, since the log
# file need not hold the last lines yet when the router stops (run r16).
namespace eval eco {}
proc eco::detailed_route {drc_report} {
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {::detailed_route -output_drc $drc_report -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$attempt == 4 || ![string match *DRT-1231* $message]} {
            error "eco: detailed routing stopped: $message"
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        set nets 0
        foreach {match pin} $pins {
            set iterm [[ord::get_db_block] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: pin $pin of DRT-1231 not found"
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr nets
            }
        }
        if {$nets == 0} {
            error "eco: DRT-1231 without a pin to free: $message"
        }
        puts "eco: DRT-1231, wires of $nets more nets destroyed, routing again"
    }
}

# Detailed placement that moves only new and resized cells. Every cell whose
# place and master are as before the round is locked, so that no register
# or clock cell moves and no clock net is routed again for a data repair.
# Should the placer fail with them locked, it runs again with all cells free.
proc eco::legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [llength $locked] unchanged cells locked for legalization"
    if {[catch {detailed_placement} message]} {
        puts "eco: legalization with locked cells failed ($message), all cells free"
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set locked {}
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

remove_fillers
set before [cell_state]

global_route -start_incremental

set clock_nets {}
if {$mode eq "clock"} {
    # The tree was sized on placement estimates, and a leaf net whose sinks
    # lie far apart routes long on the lower layers
    set clock_nets [clock_repair::slew $settings(clock_slew_limit) {}]
    puts "eco: [llength $clock_nets] clock nets split or new"
} else {
    # Routed wires put some long nets over the slew limit that global-route
    # estimates had met, so the round repairs those first. Nets that the
    # round adds have no parasitics until they are routed, and routing
    # moves the touched nets' delays by a few picoseconds: the margins
    # cover that.
    repair_design -max_utilization $settings(max_utilization) \
        -slew_margin $settings(eco_slew_margin) -cap_margin $settings(eco_slew_margin)
    stage::repair_setup $settings(eco_setup_margin)
    stage::repair_hold $settings(eco_setup_margin)
}
eco::legalize $before
global_connect

# Wires of every net on a new, moved or resized cell are routed again
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $clock_nets {
    dict set touched $name [[ord::get_db_block] findNet $name]
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $output reroutes [dict size $touched] nets"

global_route -end_incremental
clock_guides::rewrite $mfg_clock_layers
eco::detailed_route [report::file_path $output drc.rpt]
global_connect

stage::save $output.odb
check_antennas -report_file [report::file_path $output antenna.rpt]
stage::extract [stage::path $output.spef]
report::stage $output
report::fast_share_check
