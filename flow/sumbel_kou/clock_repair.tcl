# ============================================================================
# clock_repair.tcl
# Clock slew repair by upsizing and splitting
# ============================================================================

namespace eval clock_repair {
    variable splits 0
}

# Nets from a clock net down through buffers, inverters and clock gates
proc clock_repair::network {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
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
    return $nets
}

proc clock_repair::pin_slew {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The driver is cloned, and the clone takes the sinks on one side of the
# median, along the longer side of their box. A clone has every input of
# the driver on the same net: a clock gate's clone has the gate's clock,
# enable and scan enable, so each register keeps the same gating function.
# Returns the clone's net.
proc clock_repair::split {net driver {prefix clkbuf_split}} {
    variable splits
    set block_db [ord::get_db_block]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]

    incr splits
    set name "${prefix}_$splits"
    while {[$block_db findInst $name] ne "NULL" || [$block_db findNet ${name}_net] ne "NULL"} {
        incr splits
        set name "${prefix}_$splits"
    }
    set clone [odb::dbInst_create $block_db [$driver getMaster] $name]
    set sum_x 0
    set sum_y 0
    foreach sink $moved {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $clone setPlacementStatus PLACED
    set output ""
    foreach iterm [$driver getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set output $pin
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm $pin] connect [$iterm getNet]
        }
    }
    set clone_net [odb::dbNet_create $block_db "${name}_net"]
    $clone_net setSigType CLOCK
    [$clone findITerm $output] connect $clone_net
    foreach sink $moved {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
    }
    return $clone_net
}

# One pass over both clock networks. A driver whose pins see more than
# limit (ps) moves one step up the list of sizes, or is split once it is at
# the top of the list or off it. With an empty list every such net is split.
# A clock gate moves one step up gate_sizes, and at the top of that list or
# off it (an empty list) it is cloned like a buffer (run r20b: two gate nets
# left at 72.0 and 70.6 ps at SS). With a dict of measured slews by net
# name, those figures stand for the nets named and no other net is read,
# and a driver moves one step for each 10 ps over the limit, since each
# measurement costs a session of its own. Returns the nets whose
# connections or driver changed, new ones included.
proc clock_repair::slew {limit sizes {gate_sizes {}} {measured {}}} {
    set block_db [ord::get_db_block]
    set changed {}
    foreach port {clk pclk} {
        foreach net [network [[$block_db findBTerm $port] getNet]] {
            if {[dict size $measured] && ![dict exists $measured [$net getName]]} {
                continue
            }
            set worst 0.0
            set driver ""
            set sinks 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[$iterm isInputSignal]} {
                    if {![dict size $measured]} {
                        set worst [expr {max($worst, [pin_slew $iterm])}]
                    }
                    incr sinks
                }
            }
            if {[dict size $measured]} {
                set worst [dict get $measured [$net getName]]
            }
            if {$worst <= $limit || $driver eq ""} {
                continue
            }
            set master [[$driver getMaster] getName]
            set position [lsearch -exact $sizes $master]
            set gate_position [lsearch -exact $gate_sizes $master]
            set steps 1
            if {[dict size $measured]} {
                set steps [expr {max(1, int(ceil(($worst - $limit) / 10.0)))}]
            }
            if {$gate_position >= 0 && $gate_position < [llength $gate_sizes] - 1} {
                set size [lindex $gate_sizes [expr {min($gate_position + $steps, [llength $gate_sizes] - 1)}]]
                replace_cell [$driver getName] $size
                puts [format "clock_repair: %s at %.1f ps, clock gate %s upsized to %s" [$net getName] $worst [$driver getName] $size]
                lappend changed [$net getName]
            } elseif {$position >= 0 && $position < [llength $sizes] - 1} {
                set size [lindex $sizes [expr {min($position + $steps, [llength $sizes] - 1)}]]
                replace_cell [$driver getName] $size
                puts [format "clock_repair: %s at %.1f ps, %s upsized to %s" [$net getName] $worst [$driver getName] $size]
                lappend changed [$net getName]
            } elseif {$sinks >= 2 && [regexp {^BUF} $master]} {
                set clone_net [split $net $driver]
                puts [format "clock_repair: %s at %.1f ps, split to %s" [$net getName] $worst [$clone_net getName]]
                lappend changed [$net getName] [$clone_net getName]
            } elseif {$sinks >= 2 && [regexp {^ICG} $master]} {
                set clone_net [split $net $driver clkgate_split]
                puts [format "clock_repair: %s at %.1f ps, clock gate %s cloned to %s" [$net getName] $worst [$driver getName] [$clone_net getName]]
                lappend changed [$net getName] [$clone_net getName]
            } else {
                puts [format "clock_repair: %s at %.1f ps, driven by %s, left as it is" [$net getName] $worst $master]
            }
        }
    }
    return $changed
}
