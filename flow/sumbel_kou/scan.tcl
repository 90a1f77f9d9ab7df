# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by odb
# ============================================================================

namespace eval scan {}

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------

# Flops of kou_sync and kou_reset_sync, listed at synthesis from their
# source file, and the inline handshake stages named in setup
proc scan::synchronizer_patterns {} {
    global settings
    set path [stage::path synchronizers.txt]
    stage::require $path "synchronizer list"
    set patterns {}
    set in [open $path]
    foreach line [split [read $in] \n] {
        set name [string trim $line]
        if {$name ne ""} {
            lappend patterns [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $name]
        }
    }
    close $in
    lappend patterns {*}$settings(synchronizer_flops)
    if {![llength $patterns]} {
        error "no synchronizer found: the chains would take every crossing's first stage"
    }
    return $patterns
}

# Names compare without the escapes that the netlist reader adds
proc scan::is_synchronizer {name patterns} {
    set plain [string map {\\ ""} $name]
    foreach pattern $patterns {
        if {[string match $pattern $plain]} {
            return 1
        }
    }
    return 0
}

proc scan::port_net {port_name} {
    set block_db [ord::get_db_block]
    set bterm [$block_db findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "port $port_name missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block_db $port_name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Swap, before placement
# ----------------------------------------------------------------------------

# Every flop outside the synchronizers becomes its scan twin. The twin keeps
# the name and the D, CLK and QN nets; SE goes to scan_en, SI stays open
# until the chains are stitched.
proc scan::swap {} {
    global settings
    set block_db [ord::get_db_block]
    set db [ord::get_db]
    set patterns [synchronizer_patterns]
    set scan_enable [port_net scan_en]
    array set twin $settings(scan_twins)

    set swapped 0
    set kept {}
    set orphans {}
    foreach inst [$block_db getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        if {![regexp {^(DFF|DHL|DLL)} $cell]} {
            continue
        }
        set name [$inst getName]
        if {[is_synchronizer $name $patterns]} {
            lappend kept $name
            continue
        }
        if {![info exists twin($cell)]} {
            lappend orphans "$name ($cell)"
            continue
        }
        set scan_master [$db findMaster $twin($cell)]
        if {$scan_master eq "NULL"} {
            error "scan twin $twin($cell) not in the database"
        }

        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename "${name}__swap"
        set scan_inst [odb::dbInst_create $block_db $scan_master $name]
        odb::dbInst_destroy $inst
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }

    if {[llength $orphans]} {
        error "flops without a scan twin outside the synchronizers:\n  [join $orphans "\n  "]"
    }
    global_connect
    puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept"
    return $swapped
}

# ----------------------------------------------------------------------------
# Stitch, after global placement
# ----------------------------------------------------------------------------

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan::clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine: the west half runs north to south, the east half back north,
# so each chain starts and ends near the scan pins on the north edge
proc scan::serpentine {flops} {
    set placed {}
    foreach inst $flops {
        lassign [center $inst] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {([llength $placed] + 1) / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 2 [lrange $placed $half end]]
    return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# Balanced split of flops, sorted west to east, into count stripes
proc scan::stripes {flops count} {
    set placed {}
    foreach inst $flops {
        lassign [center $inst] x y
        lappend placed [list $inst $x]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend groups [lmap entry [lrange $placed $first $last] {lindex $entry 0}]
    }
    return $groups
}

proc scan::output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__qn"]
        $iterm connect $net
    }
    return $net
}

# A net that drives nothing loses its drivers, and so on back along their
# inputs, so that the tie and port buffer behind scan_out leave no second
# driver on the port
proc scan::remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        if {[$input getSigType] eq "SIGNAL"} {
            remove_dead_net $input
        }
    }
}

# scan_out is tied low until now: free the port from its tie and buffer
proc scan::release_port {port_name} {
    set block_db [ord::get_db_block]
    set bterm [$block_db findBTerm $port_name]
    set old [$bterm getNet]
    if {$old eq "NULL"} {
        return
    }
    $bterm disconnect
    remove_dead_net $old
}

proc scan::connect_chain {index flops} {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net $inst]
    }
    set port_name "scan_out\[$index\]"
    release_port $port_name
    [[ord::get_db_block] findBTerm $port_name] connect $previous
}

# Chain table for the scan shift simulation: clock, length and the flops
# from scan_in to scan_out
proc scan::write_chains {report_path chains} {
    set out [open $report_path w]
    puts $out "# Scan chains of [[ord::get_db_block] getName], scan_in\[n\] to scan_out\[n\]"
    puts $out "# SDFH has only QN. Position p holds the bit shifted in, inverted p times;"
    puts $out "# scan_out shows it inverted once more. A chain of odd length inverts."
    puts $out ""
    puts $out [format "%-6s %-5s %7s %s" chain clock length inverting]
    set index 0
    foreach chain $chains {
        lassign $chain clock flops
        set length [llength $flops]
        puts $out [format "%-6d %-5s %7d %s" $index $clock $length [expr {$length % 2 ? "yes" : "no"}]]
        incr index
    }
    set index 0
    foreach chain $chains {
        lassign $chain clock flops
        puts $out ""
        puts $out "chain $index"
        set position 0
        foreach inst $flops {
            set name [string map {\\ ""} [$inst getName]]
            puts $out [format "%6d %-8s %s" $position [expr {$position % 2 ? "inverted" : "true"}] $name]
            incr position
        }
        incr index
    }
    close $out
}

# Chains 0 to 14 take the clk flops in stripes, chain 15 the pclk flops.
# SDFH has only QN, so every stage inverts: a flop at an odd position holds
# the complement of the bit shifted in, and a chain of odd length inverts.
proc scan::stitch {report_path} {
    global settings
    set clk_flops {}
    set pclk_flops {}
    set strays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set port [clock_port [$inst findITerm CLK]]
        switch -- $port {
            clk     { lappend clk_flops $inst }
            pclk    { lappend pclk_flops $inst }
            default { lappend strays "[$inst getName] ($port)" }
        }
    }
    if {[llength $strays]} {
        error "scan flops without a clk or pclk root:\n  [join $strays "\n  "]"
    }

    set core_chains [expr {$settings(scan_chains) - 1}]
    set chains {}
    foreach group [stripes $clk_flops $core_chains] {
        lappend chains [list clk [serpentine $group]]
    }
    lappend chains [list pclk [serpentine $pclk_flops]]

    foreach chain $chains {
        lassign $chain clock flops
        if {[llength $flops] == 0} {
            error "scan chain [lsearch -exact $chains $chain] is empty"
        }
    }
    set index 0
    foreach chain $chains {
        connect_chain $index [lindex $chain 1]
        incr index
    }
    write_chains $report_path $chains
    puts "scan: [llength $chains] chains, [llength $clk_flops] clk and [llength $pclk_flops] pclk flops"
}

# ----------------------------------------------------------------------------
# Order by clock leaf, after the tree
# ----------------------------------------------------------------------------

# Chains as written at stitching, read back from the chain table
proc scan::read_chains {report_path} {
    set by_name [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set by_name [string map {\\ ""} [$inst getName]] $inst
    }
    set clocks [dict create]
    set chains [dict create]
    set current ""
    set handle [open $report_path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\d+)\s+(clk|pclk)\s+\d+\s+(yes|no)$} $line -> index clock]} {
            dict set clocks $index $clock
        } elseif {[regexp {^chain (\d+)$} $line -> current]} {
            dict set chains $current {}
        } elseif {[regexp {^\s*\d+\s+(true|inverted)\s+(\S+)$} $line -> parity name]} {
            if {![dict exists $by_name $name]} {
                close $handle
                error "scan chain $current: no flop $name in the database"
            }
            dict lappend chains $current [dict get $by_name $name]
        }
    }
    close $handle
    set result {}
    for {set index 0} {$index < [dict size $chains]} {incr index} {
        lappend result [list [dict get $clocks $index] [dict get $chains $index]]
    }
    return $result
}

# Serpentine over the centres of groups of flops (a dict of name to flops),
# west half south-bound; within a group, nearest neighbour from where the
# last one ended, starting from the first flop. Returns the flops in order.
proc scan::group_order {first groups} {
    set centres {}
    dict for {key members} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        lappend centres [list $key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set centres [lsort -integer -index 1 $centres]
    set half [expr {([llength $centres] + 1) / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $centres 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 2 [lrange $centres $half end]]

    set order {}
    lassign [center $first] here_x here_y
    foreach entry [concat $west $east] {
        set members [dict get $groups [lindex $entry 0]]
        while {[llength $members]} {
            set best 0
            set best_distance -1
            set position 0
            foreach inst $members {
                lassign [center $inst] x y
                set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                }
                incr position
            }
            set inst [lindex $members $best]
            set members [lreplace $members $best $best]
            lappend order $inst
            lassign [center $inst] here_x here_y
        }
    }
    return $order
}

# Flops of one group in runs of one leaf net each: leaf runs in nearest
# order of their centres from the given point, flops by nearest neighbour
proc scan::leaf_runs {from flops} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    return [group_order $from $leaves]
}

# New SI connections for chains given as {clock flops}, each chain's first
# and last flops where they were; what drove only an old SI connection is
# removed. Returns how many SI pins moved.
proc scan::connect_orders {chains} {
    set moved 0
    set old_nets {}
    foreach chain $chains {
        lassign $chain clock order
        set previous [output_net [lindex $order 0]]
        foreach inst [lrange $order 1 end] {
            set si [$inst findITerm SI]
            set old [$si getNet]
            if {$old ne "NULL" && $old ne $previous} {
                $si disconnect
                $si connect $previous
                lappend old_nets [$old getName]
                incr moved
            }
            set previous [output_net $inst]
        }
    }
    set block_db [ord::get_db_block]
    foreach name [lsort -unique $old_nets] {
        set net [$block_db findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            remove_dead_net $net
        }
    }
    return $moved
}

# Within each chain, flops on one clock leaf net follow each other, so that
# a shift from one flop to the next sees no skew beyond its own leaf. Leaf
# groups keep the serpentine order of their centres; the first and last
# flops stay in place, so the scan ports keep their wiring. SI pins are
# moved; what drove only an old SI connection is removed.
proc scan::order_by_leaf {placed_path report_path} {
    set chains [read_chains $placed_path]
    set ordered {}
    foreach chain $chains {
        lassign $chain clock flops
        if {[llength $flops] < 4} {
            lappend ordered $chain
            continue
        }
        set first [lindex $flops 0]
        set groups [dict create]
        foreach inst [lrange $flops 1 end-1] {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        lappend ordered [list $clock [concat [list $first] [group_order $first $groups] [list [lindex $flops end]]]]
    }
    set moved [connect_orders $ordered]
    write_chains $report_path $ordered
    puts "scan: chains ordered by clock leaf, $moved SI connections moved"
}

# Clock group of a register: the clock gate above its leaf net, or the leaf
# net itself where buffers alone lead up to the clock port
proc scan::clock_group {inst} {
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return "leaf [$leaf getName]"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "leaf [$leaf getName]"
        }
        set driver_inst [$driver getInst]
        set cell [[$driver_inst getMaster] getName]
        if {[string match ICG* $cell]} {
            return "gate [$driver_inst getName]"
        }
        if {![regexp {^(BUF|INV|CKINV)} $cell]} {
            return "leaf [$leaf getName]"
        }
        set net [[$driver_inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return "leaf [$leaf getName]"
        }
    }
    error "scan: no clock root within 32 levels of [$inst getName]"
}

# The chains of each clock take their flops by clock group: the registers
# of one gated subtree, and of one ungated leaf net, follow each other in
# one run, so that a shift crosses from one group to the next about as
# often as there are groups and chains. Groups go to the chains from west
# to east by their centres, each chain keeping its length, so that a chain
# keeps its first and last flops (and the scan ports their wiring) and
# stays near them; a group that would overfill a chain is cut there, and
# its rest opens the next chain. Within a chain the groups follow a
# serpentine over their centres, and within a group its leaf runs follow
# each other.
proc scan::order_by_subtree {placed_path report_path} {
    set chains [read_chains $placed_path]
    set by_clock [dict create]
    set index 0
    foreach chain $chains {
        lassign $chain clock flops
        if {[llength $flops] >= 4} {
            dict lappend by_clock $clock $index
        }
        incr index
    }
    set ordered $chains
    set crossings 0
    dict for {clock indices} $by_clock {
        # Groups of the interior flops of this clock's chains
        set groups [dict create]
        foreach index $indices {
            foreach inst [lrange [lindex $chains $index 1] 1 end-1] {
                dict lappend groups [clock_group $inst] $inst
            }
        }
        set centres {}
        dict for {key members} $groups {
            set sum_x 0
            foreach inst $members {
                incr sum_x [lindex [center $inst] 0]
            }
            lappend centres [list $key [expr {$sum_x / [llength $members]}]]
        }
        # One sequence of flops, groups west to east, each in leaf runs
        set sequence {}
        set group_of [dict create]
        foreach entry [lsort -integer -index 1 $centres] {
            set key [lindex $entry 0]
            set members [dict get $groups $key]
            foreach inst [leaf_runs [lindex $members 0] $members] {
                lappend sequence $inst
                dict set group_of $inst $key
            }
        }
        # Cut into the chains at their interior lengths
        set start 0
        foreach index $indices {
            lassign [lindex $chains $index] chain_clock flops
            set length [expr {[llength $flops] - 2}]
            set part [lrange $sequence $start [expr {$start + $length - 1}]]
            incr start $length
            set parts [dict create]
            foreach inst $part {
                dict lappend parts [dict get $group_of $inst] $inst
            }
            set first [lindex $flops 0]
            set units [dict create]
            dict for {key members} $parts {
                dict set units $key $members
            }
            # Serpentine over the groups' centres, each group in leaf runs
            set order [list $first]
            set interior {}
            foreach inst [group_order $first $units] {
                lappend interior $inst
            }
            # group_order keeps each group's flops together; lay each group
            # out again in its leaf runs from where the previous one ended
            set laid {}
            set previous_key ""
            set run {}
            foreach inst $interior {
                set key [dict get $group_of $inst]
                if {$key ne $previous_key && [llength $run]} {
                    set laid [concat $laid [leaf_runs [expr {[llength $laid] ? [lindex $laid end] : $first}] $run]]
                    set run {}
                }
                lappend run $inst
                set previous_key $key
            }
            if {[llength $run]} {
                set laid [concat $laid [leaf_runs [expr {[llength $laid] ? [lindex $laid end] : $first}] $run]]
            }
            set order [concat $order $laid [list [lindex $flops end]]]
            lset ordered $index [list $chain_clock $order]
            incr crossings [expr {[dict size $parts] - 1}]
        }
        if {$start != [llength $sequence]} {
            error "scan: $clock chains took $start of [llength $sequence] flops"
        }
    }
    set moved [connect_orders $ordered]
    write_chains $report_path $ordered
    puts "scan: chains ordered by clock group, $crossings changes of group inside the chains, $moved SI connections moved"
}
