# ============================================================================
# clock_report.tcl
# SRAM clock arrival, register skew and clock slew, every clock pin against
# the constraints' clock transition
# ============================================================================

# One corner a session (CLOCK_CORNER: ss, tt or ff), on the routed database
# (CLOCK_DB) with its parasitics (CLOCK_SPEF), in func mode as sign-off reads it

source scripts/timing_session.tcl
set corner [timing_session::open clock_report CLOCK_DB CLOCK_SPEF CLOCK_CORNER]

proc pin_of {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_name {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [get_name $clocks]
}

# ============================================================================
# Register clock pins
# ============================================================================

set arrivals [dict create clk {} pclk {}]
set slews {}
set unread 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
        continue
    }
    set pin [pin_of [$inst findITerm CLK]]
    set arrival [get_property $pin arrival_max_rise]
    set clock [clock_name $pin]
    if {$arrival in {"" INF -INF} || $clock eq ""} {
        incr unread
        continue
    }
    dict lappend arrivals $clock $arrival
    lappend slews [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
if {$unread > 0} {
    error "clock_report: $unread register clock pins without an arrival"
}

puts [format "clock_report: corner %s" $corner]
puts [format "%-6s %8s %10s %10s %10s %10s" clock pins mean_ps min_ps max_ps spread_ps]
set means [dict create]
dict for {clock values} $arrivals {
    if {[llength $values] == 0} {
        error "clock_report: no register on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set means $clock $mean
    puts [format "%-6s %8d %10.1f %10.1f %10.1f %10.1f" $clock [llength $values] $mean $low $high [expr {$high - $low}]]
}

set over [llength [lmap slew $slews {if {$slew > 60.0} {set slew} else continue}]]
puts [format "register clock pins: worst slew %.1f ps, %d of %d over 60 ps" \
    [tcl::mathfunc::max {*}$slews] $over [llength $slews]]

# ============================================================================
# Every clock pin against the constraints' clock transition
# ============================================================================

# The constraints' limit on clock paths holds at every corner, at each input
# on the clock networks: buffers, inverters and clock gates, the ports' own
# nets included, and the registers' and macros' clock pins. Any pin over it
# at this corner fails the report.
if {![info exists ::sdc_clock_transition]} {
    error "clock_report: the constraints set no sdc_clock_transition"
}
set limit $::sdc_clock_transition
set network_pins 0
set network_over {}
set network_worst 0.0
set network_worst_pin ""
set pending {}
foreach port {clk pclk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock_report: no net on clock port $port"
    }
    lappend pending [$bterm getNet]
}
set seen [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [pin_of $iterm]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr network_pins
        if {$network_worst_pin eq "" || $slew > $network_worst} {
            set network_worst $slew
            set network_worst_pin $name
        }
        if {$slew > $limit} {
            lappend network_over [list $name $slew]
        }
        if {[regexp {^(BUF|CKINV|INV)} $cell]} {
            set output [$inst findITerm Y]
        } elseif {[regexp {^ICG} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
        } else {
            continue
        }
        if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
        }
    }
}
if {$network_pins == 0} {
    error "clock_report: no pin on the clock networks"
}
puts [format "clock network pins: %d on %d nets, worst slew %.1f ps at %s, %d over %s ps" \
    $network_pins [dict size $seen] $network_worst $network_worst_pin [llength $network_over] $limit]
foreach entry $network_over {
    lassign $entry name slew
    puts [format "clock_report: FAIL %s at %.2f ps, over the constraints' %s ps at %s" $name $slew $limit $corner]
}
set clock_transition_failed [llength $network_over]

# ============================================================================
# SRAM clock pins against the registers' mean
# ============================================================================

puts [format "%-24s %10s %10s %10s %10s" macro arrival_ps ahead_ps slew_ps buffer_net]
set macros 0
set missed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set pin [pin_of $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival in {"" INF -INF}} {
        error "clock_report: [$inst getName] has no clock arrival"
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set ahead [expr {[dict get $means clk] - $arrival}]
    puts [format "%-24s %10.1f %10.1f %10.1f %s" [$inst getName] $arrival $ahead $slew [[$iterm getNet] getName]]
    if {abs($ahead - $settings(sram_clock_advance)) > $settings(sram_clock_tolerance)} {
        lappend missed [list [$inst getName] $ahead]
    }
    incr macros
}
if {$macros == 0} {
    error "clock_report: no macro found"
}

# ============================================================================
# SRAM clock target
# ============================================================================

# The target is set at the setup corner (specification, clocking section);
# the other corners only report
if {$corner eq $settings(setup_corner)} {
    foreach macro $missed {
        lassign $macro name ahead
        puts [format "clock_report: FAIL %s %.1f ps ahead, target %d +/- %d ps" $name $ahead \
            $settings(sram_clock_advance) $settings(sram_clock_tolerance)]
    }
    if {![llength $missed]} {
        puts [format "clock_report: PASS %d SRAM clocks within %d +/- %d ps ahead" $macros \
            $settings(sram_clock_advance) $settings(sram_clock_tolerance)]
    }
} else {
    set missed {}
}
if {!$clock_transition_failed} {
    puts [format "clock_report: PASS %d clock network pins within the constraints' %s ps at %s" \
        $network_pins $limit $corner]
}

# Both checks report before either fails the session
set failures {}
if {[llength $missed]} {
    lappend failures "[llength $missed] of $macros SRAM clocks off their target"
}
if {$clock_transition_failed} {
    lappend failures "$clock_transition_failed clock pins over the constraints' clock transition at $corner"
}
if {[llength $failures]} {
    error "clock_report: [join $failures {; }]"
}
