# ============================================================================
# clock_guide_check.tcl
# Clock slew on the global route guides of a saved database
# ============================================================================

# Run by the global route stage in a session of its own. A database read
# from its file estimates its wires from the saved guides, which the
# detailed router follows, and that estimate differs from the one that the
# router's routes in memory give: on run r21's global route database three
# clock gate nets read 51.2 to 56.2 ps at SS from the saved guides, and
# under 45 ps in memory, in the stage's own rounds and again after the
# guides were written and read back in one session. The ECO stage then
# split or cloned their drivers inside the finished wiring. This session
# writes each clock net over its limit with its worst sink slew at SS and
# the limit: a clock gate's net has a limit of its own, lower, since in run
# r22e two gate nets read 42.4 and 43.8 ps on the saved guides and 50.6 and
# 50.0 ps routed, and the ECO stage cloned the first gate.
#
# GUIDE_CHECK_DB: database; GUIDE_CHECK_LIMIT, GUIDE_CHECK_GATE_LIMIT: ps;
# GUIDE_CHECK_OUT: file

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/sumbel_kou/setup.tcl
source flow/sumbel_kou/clock_repair.tcl

foreach name {GUIDE_CHECK_DB GUIDE_CHECK_LIMIT GUIDE_CHECK_GATE_LIMIT GUIDE_CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_guide_check: $name is not set"
    }
}
stage::open_database [file tail $::env(GUIDE_CHECK_DB)] $settings(setup_corner)
stage::read_rules
set ::clock_tree_built 1
stage::constrain
stage::set_layers
estimate_parasitics -global_routing

set block [ord::get_db_block]
set over {}
set nets 0
foreach port {clk pclk} {
    foreach net [clock_repair::network [[$block findBTerm $port] getNet]] {
        if {[llength [$net getBTerms]]} {
            continue
        }
        incr nets
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set worst [expr {max($worst, [clock_repair::pin_slew $iterm])}]
            }
        }
        set limit $::env(GUIDE_CHECK_LIMIT)
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set limit $::env(GUIDE_CHECK_GATE_LIMIT)
        }
        if {$worst > $limit} {
            lappend over [list [$net getName] $worst $limit]
        }
    }
}
set out [open $::env(GUIDE_CHECK_OUT) w]
foreach entry $over {
    puts $out [format "%s %.1f %.1f" {*}$entry]
}
close $out
puts "clock_guide_check: [llength $over] of $nets clock nets driven by a cell over $::env(GUIDE_CHECK_LIMIT) ps (clock gates' nets: $::env(GUIDE_CHECK_GATE_LIMIT) ps) at SS on the saved guides"
