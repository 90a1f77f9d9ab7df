# ============================================================================
# integration_latency.tcl
# Clock insertion delay at the block's clock pins
# ============================================================================

# One corner a session (LATENCY_CORNER: ss, tt or ff), on the finished
# database (LATENCY_DB) and its parasitics (LATENCY_SPEF), func mode

source scripts/timing_session.tcl
set corner [timing_session::open integration_latency LATENCY_DB LATENCY_SPEF LATENCY_CORNER]

# ============================================================================
# Clock pins of registers and macros
# ============================================================================

set sinks [dict create]
set unread 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
        set iterm [$inst findITerm clk]
    } elseif {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
        set kind register
        set iterm [$inst findITerm CLK]
    } else {
        continue
    }
    if {$iterm eq "NULL"} {
        incr unread
        continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set clocks [get_property $pin clocks]
    if {$pin eq "" || [llength $clocks] != 1} {
        incr unread
        continue
    }
    dict lappend sinks [get_name $clocks],$kind $pin
}
if {$unread > 0} {
    error "integration_latency: $unread clock pins without exactly one clock"
}

proc summary {pins} {
    set early {}
    set late {}
    foreach pin $pins {
        foreach {list_name property} {early arrival_min_rise late arrival_max_rise} {
            set value [get_property $pin $property]
            if {$value in {"" INF -INF}} {
                error "integration_latency: [get_full_name $pin] has no $property"
            }
            lappend $list_name $value
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]
    return [list [llength $pins] [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}

# ============================================================================
# Report, with the constraints' derates and without them
# ============================================================================

puts [format "integration_latency: corner %s" $corner]
puts [format "%-10s %-6s %-9s %6s %10s %11s %10s" derate clock sinks pins early_min late_mean late_max]
foreach derate {sdc none} {
    if {$derate eq "none"} {
        unset_timing_derate
    }
    foreach clock {clk pclk} {
        foreach kind {register macro} {
            if {![dict exists $sinks $clock,$kind]} {
                continue
            }
            lassign [summary [dict get $sinks $clock,$kind]] count low mean high
            puts [format "%-10s %-6s %-9s %6d %10.1f %11.1f %10.1f" $derate $clock $kind $count $low $mean $high]
        }
    }
}
