# ============================================================================
# clock_gates.tcl
# Clock gates balanced with the ungated registers by tap chains
# ============================================================================

# The tree builder hangs the clock gates on a tree of their own ("Clock net
# clk for macros has 80 sinks") and balances it against the deeper subtrees
# that it builds under the gates, which the clock stage then rebuilds
# shallower: each gate, its root buffer and its leaf buffers take about 100
# to 140 ps, and the gated registers arrived 36.7 ps before the others at SS
# on run r21's clock stage estimate (28.4 ps on its finished database),
# which cost hold cells on the scan links between them.
#
# Each group of gates that stand close together gets a tap chain of its
# own, one or more buffers at the group, fed from the net of the gates'
# tree whose arrival, with the chain and the gates' subtree delay, comes
# nearest the mean arrival of the ungated registers, as the SRAM taps are
# chosen. A second choice follows on the delays just measured, and once
# more after the clock slew repair, which upsizes gates and so shortens
# their subtrees. What the gates' tree then no longer feeds is removed.
#
# The target is the ungated mean plus an offset (setup), since the gated
# registers arrive later against the others once routed: by 2.4 ps from the
# clock stage to global route in trial r22d, and by 9.4 ps from global
# route to sign-off in run r21.
#
# Hung on the register tree instead, in sessions on run r21's placement,
# the gates or their tap buffers loaded the few nets early enough for them
# (four at the second level), and the ungated registers' mean rose from
# 272.0 ps to 358.3 ps or 307.0 ps.
#
# Uses pin_arrival, gate_buffer, gate_port and remove_idle_buffers of the
# clock stage, and clock_repair::network.

namespace eval clock_gates {
    # One entry a group: gates, registers, chain buffers, chain length
    variable groups {}
    # Taps by clock port: {net arrival x y}
    variable taps [dict create]
    variable chains 0
}

proc clock_gates::register_pins {root} {
    set pins {}
    foreach net [clock_repair::network $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc clock_gates::mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [pin_arrival $iterm]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock_gates: no arrival at [llength $iterms] pins"
    }
    return [expr {$sum / $count}]
}

# Register clock pins reached from a net through buffers alone
proc clock_gates::ungated_pins {root} {
    set pins {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $cell]} {
                lappend pins $iterm
            } elseif {[regexp {^BUF} $cell] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $pins
}

proc clock_gates::ungated_mean {port} {
    return [mean_arrival [ungated_pins [[[ord::get_db_block] findBTerm $port] getNet]]]
}

# Nets of the gates' own tree: the nets above the gates' clock pins, up
# through buffers, that reach no register through buffers alone, with the
# arrival at their driver's output, less the tap chains' own nets
proc clock_gates::tree_taps {gates} {
    set nets [dict create]
    foreach gate $gates {
        set net [[$gate findITerm CLK] getNet]
        while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            # The tap chains' own nets are no taps
            if {![string match clkbuf_gate_tap_* [[$driver getInst] getName]]} {
                dict set nets [$net getName] $driver
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    set taps {}
    dict for {name driver} $nets {
        set net [$driver getNet]
        if {[llength [ungated_pins $net]]} {
            continue
        }
        set arrival [pin_arrival $driver]
        if {$arrival ne ""} {
            lassign [$driver getAvgXY] found x y
            lappend taps [list $net $arrival $x $y]
        }
    }
    return $taps
}

# Gates whose clock pins lie within the distance (um) of one another, by
# single linkage
proc clock_gates::proximity_groups {gates distance} {
    set limit [expr {$distance * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set groups {}
    foreach gate $gates {
        lassign [[$gate findITerm CLK] getAvgXY] found x y
        set joined {}
        set rest {}
        foreach group $groups {
            set near 0
            foreach member $group {
                lassign [[$member findITerm CLK] getAvgXY] found mx my
                if {abs($mx - $x) + abs($my - $y) <= $limit} {
                    set near 1
                    break
                }
            }
            if {$near} {
                set joined [concat $joined $group]
            } else {
                lappend rest $group
            }
        }
        lappend rest [concat $joined [list $gate]]
        set groups $rest
    }
    return $groups
}

proc clock_gates::centre {gates} {
    set sum_x 0
    set sum_y 0
    foreach gate $gates {
        lassign [[$gate findITerm CLK] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]]
}

# Tap and chain length whose arrival, with the chain's stages and the
# gates' subtree delay, comes nearest the target, one picosecond counting
# as 4 um of wire, within the reach. Returns {tap stages} or "".
proc clock_gates::choose {taps x y target stage delay} {
    global settings
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set best ""
    set best_cost 0
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
        if {$distance > $settings(clock_gate_tap_reach)} {
            continue
        }
        for {set stages 1} {$stages <= $settings(clock_gate_tap_stages)} {incr stages} {
            set cost [expr {abs($arrival + $stages * $stage + $delay - $target) + $distance / 4.0}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $tap $stages]
                set best_cost $cost
            }
        }
    }
    return $best
}

# A chain of buffers at the group's centre from the tap net; the gates
# hang on its last net. Returns the buffers, first to last.
proc clock_gates::build_chain {gates tap_net stages} {
    global settings
    variable chains
    set master [[ord::get_db] findMaster $settings(clock_gate_tap_buffer)]
    lassign [centre $gates] x y
    set buffers {}
    set input $tap_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        incr chains
        set name "clkbuf_gate_tap_$chains"
        set input [gate_buffer $name $master $x $y $input]
        lappend buffers [[ord::get_db_block] findInst $name]
    }
    foreach gate $gates {
        set pin [$gate findITerm CLK]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $input
    }
    return $buffers
}

proc clock_gates::remove_chain {buffers} {
    set outputs {}
    foreach buffer $buffers {
        lappend outputs [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
    }
    foreach output $outputs {
        if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

# A chain as built: each buffer feeds only the next, the last only the
# group's gates. The clock slew repair may have split one.
proc clock_gates::intact {group buffers} {
    for {set index 0} {$index < [llength $buffers]} {incr index} {
        set output [[[lindex $buffers $index] findITerm Y] getNet]
        if {$output eq "NULL"} {
            return 0
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]
            }
        }
        if {$index < [llength $buffers] - 1} {
            set expected [list [[lindex $buffers [expr {$index + 1}]] getName]]
        } else {
            set expected [lmap gate $group {$gate getName}]
        }
        if {[lsort $loads] ne [lsort $expected]} {
            return 0
        }
    }
    return 1
}

# First choice: gates grouped, subtree delays measured as built, chains
# built on the delay estimate of the settings, then a second choice on the
# delays just measured. The gates' old tree stays until the last choice.
proc clock_gates::first {gates} {
    global settings
    variable groups
    variable taps
    estimate_parasitics -placement
    set delays [dict create]
    set registers [dict create]
    foreach gate $gates {
        set pins [register_pins [[$gate findITerm GCLK] getNet]]
        dict set delays $gate [expr {[mean_arrival $pins] - [pin_arrival [$gate findITerm CLK]]}]
        dict set registers $gate $pins
    }
    set ports [dict create]
    foreach gate $gates {
        dict lappend ports [gate_port $gate] $gate
    }
    set groups {}
    dict for {port port_gates} $ports {
        dict set taps $port [tree_taps $port_gates]
        if {[llength [dict get $taps $port]] == 0} {
            error "clock_gates: the clock gates under $port have no tree of their own"
        }
        set target [expr {[ungated_mean $port] + $settings(clock_gate_tap_offset)}]
        foreach group [proximity_groups $port_gates $settings(clock_gate_tap_group)] {
            set weight 0
            set sum 0.0
            set pins {}
            foreach gate $group {
                set count [llength [dict get $registers $gate]]
                set sum [expr {$sum + $count * [dict get $delays $gate]}]
                incr weight $count
                set pins [concat $pins [dict get $registers $gate]]
            }
            lassign [centre $group] x y
            set choice [choose [dict get $taps $port] $x $y $target $settings(clock_gate_tap_delay) [expr {$sum / $weight}]]
            if {$choice eq ""} {
                error "clock_gates: no net of the gates' tree within $settings(clock_gate_tap_reach) um of [[lindex $group 0] getName]"
            }
            lassign $choice tap stages
            set buffers [build_chain $group [lindex $tap 0] $stages]
            lappend groups [list $port $group $pins $buffers]
        }
    }
    detailed_placement
    global_connect
    settle "first choice"
}

# Choices again until none moves, each on the delays measured after the
# last, with what the gates' old tree no longer feeds removed first, since
# its load slows the nets above (8 ps at the gates on r21's placement)
proc clock_gates::settle {label} {
    global settings
    remove_idle
    for {set round 1} {$round <= $settings(clock_gate_tap_rounds)} {incr round} {
        if {[again "$label, round $round"] == 0} {
            break
        }
    }
}

# Another choice for each group further off the ungated mean than the
# tolerance, on the chain's stage delay and the subtree delay measured now
proc clock_gates::again {label} {
    global settings
    variable groups
    variable taps
    estimate_parasitics -placement
    set targets [dict create]
    set moved 0
    set updated {}
    set port_gates [dict create]
    foreach entry $groups {
        foreach gate [lindex $entry 1] {
            dict lappend port_gates [lindex $entry 0] $gate
        }
    }
    dict for {port gates} $port_gates {
        dict set taps $port [tree_taps $gates]
    }
    foreach entry $groups {
        lassign $entry port group pins buffers
        if {![dict exists $targets $port]} {
            dict set targets $port [expr {[ungated_mean $port] + $settings(clock_gate_tap_offset)}]
        }
        set target [dict get $targets $port]
        set mean [mean_arrival $pins]
        set first [lindex $buffers 0]
        set input [pin_arrival [$first findITerm A]]
        set output [pin_arrival [[lindex $group 0] findITerm CLK]]
        if {abs($mean - $target) > $settings(clock_gate_tap_tolerance)} {
            set stage [expr {($output - $input) / [llength $buffers]}]
            set delay [expr {$mean - $output}]
            lassign [centre $group] x y
            set choice [choose [dict get $taps $port] $x $y $target $stage $delay]
            if {$choice ne ""} {
                lassign $choice tap stages
                if {($stages != [llength $buffers] || [lindex $tap 0] ne [[$first findITerm A] getNet]) && [intact $group $buffers]} {
                    foreach gate $group {
                        [$gate findITerm CLK] disconnect
                    }
                    remove_chain $buffers
                    set buffers [build_chain $group [lindex $tap 0] $stages]
                    incr moved
                }
            }
        }
        lappend updated [list $port $group $pins $buffers]
    }
    set groups $updated
    if {$moved} {
        remove_idle
        estimate_parasitics -placement
    }
    report $label $moved
    return $moved
}

proc clock_gates::report {label moved} {
    global settings
    variable groups
    set ports [dict create]
    foreach entry $groups {
        lassign $entry port group pins buffers
        dict lappend ports $port $entry
    }
    dict for {port entries} $ports {
        set all {}
        set worst 0.0
        set chain_cells 0
        foreach entry $entries {
            lassign $entry port group pins buffers
            set all [concat $all $pins]
            incr chain_cells [llength $buffers]
        }
        set target [expr {[ungated_mean $port] + $settings(clock_gate_tap_offset)}]
        foreach entry $entries {
            set offset [expr {[mean_arrival [lindex $entry 2]] - $target}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
        }
        puts [format "clock: gates under %s after the %s, %d groups on %d tap buffers, %d groups moved: ungated mean %.1f ps, gated mean %.1f ps, target %.1f ps, worst group %+.1f ps from it (SS, placement estimate)" \
            $port $label [llength $entries] $chain_cells $moved [ungated_mean $port] [mean_arrival $all] $target $worst]
    }
}

# What the gates' old tree no longer feeds
proc clock_gates::remove_idle {} {
    variable groups
    set ports {}
    foreach entry $groups {
        lappend ports [lindex $entry 0]
    }
    set removed 0
    foreach port [lsort -unique $ports] {
        incr removed [remove_idle_buffers $port]
    }
    detailed_placement
    global_connect
    if {$removed} {
        puts "clock: $removed cells of the clock gates' own tree left without loads and removed"
    }
}
