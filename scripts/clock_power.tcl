# ============================================================================
# clock_power.tcl
# Clock network power by role, on any stage's database, at the workload's
# activity
# ============================================================================

# One OpenSTA session at TT (the sign-off's power corner) on CLOCK_POWER_DB,
# with the parasitics named by CLOCK_POWER_PARASITICS:
#   placement  the clock stage's estimate
#   global     the global route's guides, as the global route stage reads them
#   <file>     a SPEF of the routed database
# Pin activity comes from the workload run of a sign-off (CLOCK_POWER_ACTIVITY,
# its activity/activity.tcl), matched by pin name. Pins that a later stage
# added, or that another database names differently, take OpenSTA's
# propagated activity; their count is printed. On run r22e's finished
# database with its own SPEF and activity, the clock network reads the
# sign-off's clock_power_mw (7.60 mW).
#
# Prints OpenSTA's power groups, then the clock cells by role: tap chain
# buffers, splits, SRAM buffers, gated subtree buffers, ungated leaf buffers,
# other tree buffers, clock gates.

proc fail {message} {
    puts "clock_power: FAIL $message"
    exit 1
}

foreach name {CLOCK_POWER_DB CLOCK_POWER_PARASITICS CLOCK_POWER_ACTIVITY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set db_file       $::env(CLOCK_POWER_DB)
set source        $::env(CLOCK_POWER_PARASITICS)
set activity_file $::env(CLOCK_POWER_ACTIVITY)
foreach {path what} [list $db_file database $activity_file "workload activity"] {
    if {![file readable $path]} {
        fail "$what missing: $path"
    }
}

set ::env(BUILD_DIR) [file dirname $db_file]
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/sumbel_kou/setup.tcl

stage::read_timing [list tt]
read_db $db_file
stage::bar_cells
kit::set_parasitics $settings(clock_wire_rc)
set ::clock_tree_built 1
stage::constrain 1 0
stage::set_layers

switch -- $source {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    default {
        if {![file readable $source]} {
            fail "parasitics missing: $source"
        }
        read_spef $source
    }
}

namespace eval ::so {}
source $activity_file
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    fail "$activity_file set no activity"
}

set annotation [dict create]
with_output_to_variable annotation_text { report_activity_annotation }
foreach line [split $annotation_text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(\S+)\s+(\d+)$} $line -> origin count]} {
        fail "activity annotation unparsed: $line"
    }
    dict set annotation $origin $count
}
set unannotated [expr {[dict exists $annotation unannotated] ? [dict get $annotation unannotated] : 0}]
set total [tcl::mathop::+ 0 {*}[dict values $annotation]]
if {$total == $unannotated} {
    fail "no pin took the workload activity"
}
puts [format "clock_power: %s, parasitics %s, %d of %d pins with the workload's activity" \
    [file tail $db_file] $source [expr {$total - $unannotated}] $total]

report_power

# ============================================================================
# Clock cells by role
# ============================================================================

proc role {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
        return gate
    }
    if {![regexp {^clkbuf} $name] || ![regexp {^(BUF|INV)} $master]} {
        return ""
    }
    foreach {pattern role} {
        {^clkbuf_gate_tap_} tap
        {^clkbuf_split_}    split
        {^clkbuf_sram_}     sram
        {^clkbuf_gate_}     gated
        {^clkbuf_leaf_}     leaf
    } {
        if {[regexp $pattern $name]} {
            return $role
        }
    }
    return tree
}

set scene [sta::cmd_scene]
set sums [dict create]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set role [role $inst]
    if {$role eq ""} {
        continue
    }
    set power [sta::instance_power $cell $scene]
    if {[llength $power] != 4} {
        fail "no power for [$inst getName]: $power"
    }
    dict incr sums "$role cells"
    foreach part {internal switching leakage total} value $power {
        if {![dict exists $sums "$role $part"]} {
            dict set sums "$role $part" 0.0
        }
        dict set sums "$role $part" [expr {[dict get $sums "$role $part"] + $value}]
    }
}

puts [format "%-8s %6s %10s %10s %10s %10s" role cells internal_uw switching_uw leakage_uw total_uw]
set all 0.0
foreach role {tap split sram gated leaf tree gate} {
    if {![dict exists $sums "$role cells"]} {
        puts [format "%-8s %6d" $role 0]
        continue
    }
    puts [format "%-8s %6d %10.1f %10.1f %10.1f %10.1f" $role [dict get $sums "$role cells"] \
        [expr {[dict get $sums "$role internal"] * 1e6}] [expr {[dict get $sums "$role switching"] * 1e6}] \
        [expr {[dict get $sums "$role leakage"] * 1e6}] [expr {[dict get $sums "$role total"] * 1e6}]]
    set all [expr {$all + [dict get $sums "$role total"]}]
}
puts [format "clock_power: clock cells %.3f mW" [expr {$all * 1e3}]]
