# ============================================================================
# functional_eco.tcl
# Revision 0x02 patch on release 1.5's finished database
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/sumbel_kou/setup.tcl
source flow/sumbel_kou/clock_guides.tcl
source flow/sumbel_kou/scan.tcl

# REV2_STEP patch: the edits of scripts/eco_patch.py, placement with every
# start cell locked, scan stitching and a hold round, from release 1.5's
# finished database (REV2_START) to 5_rev2_patch.odb. REV2_STEP repair: one
# more round of repair on the patch's extracted parasitics, to 5_rev2.odb.
# Both leave the start cells where and as they were: repairs add buffers and
# size new cells only.
set step $::env(REV2_STEP)
if {$step ni {patch repair}} {
    error "rev2: REV2_STEP is '$step', not patch or repair"
}
set block_name $settings(name)

namespace eval rev2 {
    variable block
    variable nets  [dict create]
    variable insts [dict create]
    variable new_cells {}
    variable new_registers {}
    variable removed {}
    variable touched [dict create]
}

# ============================================================================
# Names
# ============================================================================

# The database escapes brackets in names that are not bus bits; the patch
# and the chain table use them plain
proc rev2::index_names {} {
    variable block
    variable nets
    variable insts
    set nets [dict create]
    set insts [dict create]
    foreach net [$block getNets] {
        dict set nets [string map {\\ ""} [$net getName]] $net
    }
    foreach inst [$block getInsts] {
        dict set insts [string map {\\ ""} [$inst getName]] $inst
    }
}

proc rev2::escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Only the patch's own nets are made here: a release net that is not found
# is an error
proc rev2::net {name} {
    variable block
    variable nets
    if {[dict exists $nets $name]} {
        return [dict get $nets $name]
    }
    if {![string match rev2_* $name]} {
        error "rev2: no net $name in the database"
    }
    set net [odb::dbNet_create $block [escaped $name]]
    dict set nets $name $net
    return $net
}

proc rev2::inst {name} {
    variable insts
    if {![dict exists $insts $name]} {
        error "rev2: no cell $name in the database"
    }
    return [dict get $insts $name]
}

proc rev2::touch {net} {
    variable touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

proc rev2::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "rev2: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# ============================================================================
# Edits, as scripts/eco_patch.py writes them
# ============================================================================

namespace eval eco {}

proc eco::add_cell {name master pins} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "rev2: no master $master"
    }
    set inst [odb::dbInst_create $rev2::block $cell $name]
    dict set rev2::insts $name $inst
    lappend rev2::new_cells $inst
    foreach {pin net} $pins {
        rev2::connect $inst $pin [rev2::net $net]
    }
}

# A new register is its scan twin, on the clock leaf net and the scan enable
# net of its neighbour, the release's register of the same role
proc eco::add_register {name master clock data output} {
    global settings
    array set twin $settings(scan_twins)
    if {![info exists twin($master)]} {
        error "rev2: $master has no scan twin"
    }
    set neighbour_name [rev2::neighbour $name]
    set neighbour [rev2::inst $neighbour_name]
    set inst [odb::dbInst_create $rev2::block [[ord::get_db] findMaster $twin($master)] [rev2::escaped $name]]
    dict set rev2::insts $name $inst
    lappend rev2::new_registers [list $inst $neighbour]
    rev2::connect $inst CLK [[$neighbour findITerm CLK] getNet]
    rev2::connect $inst SE [[$neighbour findITerm SE] getNet]
    rev2::connect $inst D [rev2::net $data]
    rev2::connect $inst QN [rev2::net $output]
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc eco::connect_data {name net} {
    rev2::connect [rev2::inst $name] D [rev2::net $net]
}

proc eco::remove_cell {name} {
    lappend rev2::removed [rev2::inst $name]
}

# Neighbours of the new registers: the high-water register beside the last
# batch's cycles, its snapshot and copy beside theirs
proc rev2::neighbour {name} {
    set neighbour [string map {max_batch_cycles last_batch_cycles} $name]
    if {[string match *u_status_bridge.last_batch_cycles* $neighbour]} {
        return [regsub {\$.*$} $neighbour {$_SDFFE_PP0P_}]
    }
    set neighbour [string map {last_batch_cycles batch_cycles} $neighbour]
    foreach {pattern suffix} {*snapshot_batch_cycles* {$_DFFE_PP_} *copy_batch_cycles* {$_SDFFE_PN0P_}} {
        if {[string match $pattern $neighbour]} {
            return [regsub {\$.*$} $neighbour $suffix]
        }
    }
    error "rev2: no neighbour for $name"
}

# ============================================================================
# Placement
# ============================================================================

# Fill comes out before the new cells are placed and goes back where they
# left it free, under its own names
proc rev2::take_fill {} {
    global settings
    variable block
    set fill {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $settings(fill_cells)} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend fill [list [$inst getName] $master $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    return $fill
}

# Every cell that the release lacks may stand where fill stood, those of an
# earlier round included
proc rev2::restore_fill {fill start} {
    variable block
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    set restored 0
    set dropped {}
    foreach entry $fill {
        lassign $entry name master x y orient
        set cell [[ord::get_db] findMaster $master]
        set x1 [expr {$x + [$cell getWidth]}]
        set free 1
        if {[dict exists $rows $y]} {
            foreach box [dict get $rows $y] {
                lassign $box bx0 bx1
                if {$x < $bx1 && $x1 > $bx0} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            lappend dropped $name
            continue
        }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    puts "rev2: [llength $fill] fill cells taken out, $restored put back, [llength $dropped] left out"
    return $dropped
}

# Start of each new cell: the mean of the placed cells on its nets, over a
# few passes so that cells behind other new cells follow them
proc rev2::seed_locations {cells} {
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach inst $cells {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
                        continue
                    }
                    lassign [$peer getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "NONE"} {
            error "rev2: no placed neighbour for [$inst getName]"
        }
    }
}

# Detailed placement that moves only new cells. Every start cell is locked,
# and a failure stops the stage, since a moved start cell would break the
# frozen placement.
proc rev2::legalize {start} {
    set locked {}
    foreach inst [$rev2::block getInsts] {
        if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc rev2::placement_state {} {
    set state [dict create]
    foreach inst [$rev2::block getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $state
}

proc rev2::check_start {start} {
    set moved {}
    foreach inst [$rev2::block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} {
            continue
        }
        lassign [dict get $start $name] location master orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "rev2: [llength $moved] start cells moved, first [lindex $moved 0]"
    }
}

# Each new register takes a leaf net of its neighbour's kind (the same clock
# and tree, by the net's name). A leaf net's load is estimated as its sinks'
# clock pin capacitance and the half perimeter of its driver and sinks at the
# kit's clock wire capacitance, and no net may grow past the largest load or
# the largest half perimeter of the release's leaf nets with the same driver,
# whose clock slew the release's sign-off passed. Among the nets that stay
# within both, the register takes the one whose load grows least. On the
# neighbours' own leaf nets the first trial grew nets to 40 sinks and 36 x
# 22 um, and 59 clock pins read up to 107.8 ps of slew at TT against the
# 60 ps limit; bounded by the release's largest sink count alone, trial r25a
# spread the 64 clk registers over 64 nets, up to 58 um from their drivers,
# and 22 pins read up to 92.5 ps.
proc rev2::assign_leaves {} {
    variable block
    set pin_cap 0.477
    set wire_cap 0.1445
    set kinds [dict create]
    foreach pair $rev2::new_registers {
        set leaf [[[lindex $pair 0] findITerm CLK] getNet]
        dict incr kinds [regsub {_leaf_\d+_} [$leaf getName] {_leaf_*_}]
    }
    set new [dict create]
    foreach pair $rev2::new_registers {
        dict set new [lindex $pair 0] 1
    }
    # net -> {kind master sinks x0 y0 x1 y1}; bounds by driver master
    set nets [dict create]
    set max_load [dict create]
    set max_span [dict create]
    foreach kind [dict keys $kinds] {
        foreach net [$block getNets] {
            if {![string match $kind [$net getName]]} {
                continue
            }
            set sinks 0
            set master ""
            set box {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                lassign [$inst getLocation] x y
                if {[$iterm isOutputSignal]} {
                    set master [[$inst getMaster] getName]
                } elseif {[dict exists $new $inst]} {
                    continue
                } else {
                    incr sinks
                }
                if {$box eq ""} {
                    set box [list $x $y $x $y]
                }
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            }
            if {$master eq "" || !$sinks} {
                continue
            }
            dict set nets $net [concat [list $kind $master $sinks] $box]
            set load [leaf_load $sinks $box $pin_cap $wire_cap]
            set span [leaf_span $box]
            if {![dict exists $max_load $master] || $load > [dict get $max_load $master]} {
                dict set max_load $master $load
            }
            if {![dict exists $max_span $master] || $span > [dict get $max_span $master]} {
                dict set max_span $master $span
            }
        }
    }
    dict for {master load} $max_load {
        puts [format "rev2: leaf nets driven by %-22s at most %.1f fF and %.1f um" $master $load \
            [dict get $max_span $master]]
    }
    set grown [dict create]
    foreach pair $rev2::new_registers {
        set inst [lindex $pair 0]
        set kind [regsub {_leaf_\d+_} [[[$inst findITerm CLK] getNet] getName] {_leaf_*_}]
        lassign [$inst getLocation] x y
        set best ""
        set least ""
        dict for {net record} $nets {
            lassign $record net_kind master sinks x0 y0 x1 y1
            if {$net_kind ne $kind} {
                continue
            }
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            set load [leaf_load [expr {$sinks + 1}] $box $pin_cap $wire_cap]
            set over [expr {max($load / [dict get $max_load $master], [leaf_span $box] / [dict get $max_span $master])}]
            if {$least eq "" || $over < [lindex $least 1]} {
                set least [list $net $over $box]
            }
            if {$over > 1.0} {
                continue
            }
            set growth [expr {$load - [leaf_load $sinks [list $x0 $y0 $x1 $y1] $pin_cap $wire_cap]}]
            if {$best eq "" || $growth < [lindex $best 1]} {
                set best [list $net $growth $box]
            }
        }
        if {$best eq ""} {
            # No net of the kind has room (release 1.5's pclk leaf nets): the
            # one that goes least over its bounds, printed for the record
            if {$least eq ""} {
                error "rev2: no leaf net of $kind for [$inst getName]"
            }
            set best $least
            puts [format "rev2: [$inst getName] on [[lindex $least 0] getName], %.0f%% of the release's bound" \
                [expr {100.0 * [lindex $least 1]}]]
        }
        lassign $best net growth box
        set record [dict get $nets $net]
        dict set nets $net [concat [lrange $record 0 1] [list [expr {[lindex $record 2] + 1}]] $box]
        if {![dict exists $grown $net]} {
            dict set grown $net [lrange $record 2 end]
        }
        connect $inst CLK $net
    }
    dict for {net before} $grown {
        set after [dict get $nets $net]
        puts [format "rev2: clock leaf %-28s %3d -> %3d sinks, %5.1f -> %5.1f um, %5.1f -> %5.1f fF" \
            [$net getName] [lindex $before 0] [lindex $after 2] \
            [leaf_span [lrange $before 1 end]] [leaf_span [lrange $after 3 end]] \
            [leaf_load [lindex $before 0] [lrange $before 1 end] $pin_cap $wire_cap] \
            [leaf_load [lindex $after 2] [lrange $after 3 end] $pin_cap $wire_cap]]
    }
}

# Half perimeter in um of a box in database units
proc rev2::leaf_span {box} {
    lassign $box x0 y0 x1 y1
    set dbu [[$rev2::block getTech] getDbUnitsPerMicron]
    return [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
}

# Clock pins and wire of a leaf net, in fF
proc rev2::leaf_load {sinks box pin_cap wire_cap} {
    return [expr {$sinks * $pin_cap + [leaf_span $box] * $wire_cap}]
}

# ============================================================================
# Scan
# ============================================================================

# Each new register goes into its neighbour's chain right behind it, so that
# it shifts on the same leaf net. It takes the net that the next flop read,
# hold cells on it included, and the next flop reads the new register.
# Each new register goes into the chain right ahead of the nearest flop on its
# own leaf net, which it then drives: that link shifts on one leaf net and
# needs no hold cell, and the link into the new register keeps the net, and
# any hold cell, that led into that flop. Stitched behind their neighbours
# after the leaf choice, trial r25a's new registers left 94 links between
# leaf nets of one tree that took a hold cell each (421 on scan links against
# release 1.5's 327, 1,035 in all against the target of 1,000).
proc rev2::stitch {chains_in chains_out} {
    set chains [scan::read_chains $chains_in]
    set lengths [lmap chain $chains {llength [lindex $chain 1]}]
    set stitched [dict create]
    foreach chain $chains {
        foreach flop [lindex $chain 1] {
            dict set stitched $flop 1
        }
    }
    foreach pair $rev2::new_registers {
        set inst [lindex $pair 0]
        lassign [$inst getLocation] x y
        set leaf [[$inst findITerm CLK] getNet]
        set anchor ""
        foreach iterm [$leaf getITerms] {
            set other [$iterm getInst]
            if {![dict exists $stitched $other] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [$other getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$anchor eq "" || $distance < [lindex $anchor 1]} {
                set anchor [list $other $distance]
            }
        }
        if {$anchor eq ""} {
            error "rev2: no scan flop on [$leaf getName] for [$inst getName]"
        }
        set next [lindex $anchor 0]
        set found 0
        for {set index 0} {$index < [llength $chains]} {incr index} {
            lassign [lindex $chains $index] clock flops
            set insert_at [lsearch -exact $flops $next]
            if {$insert_at >= 0} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "rev2: [$next getName] on [$leaf getName] is in no chain"
        }
        set si [$next findITerm SI]
        set link [$si getNet]
        connect $inst SI $link
        connect $next SI [[$inst findITerm QN] getNet]
        set flops [linsert $flops $insert_at $inst]
        lset chains $index [list $clock $flops]
        dict set stitched $inst 1
    }
    scan::write_chains $chains_out $chains
    set index 0
    foreach chain $chains before $lengths {
        set after [llength [lindex $chain 1]]
        puts [format "rev2: chain %2d  %-4s  %5d -> %5d flops" $index [lindex $chain 0] $before $after]
        incr index
    }
}

# ============================================================================
# Routing
# ============================================================================

# Wires of every touched net go, and the router runs again. On a pin without
# an access point (DRT-1231) that net's wires go too, at most three times.
proc rev2::route {stage} {
    global mfg_clock_layers
    variable touched
    dict for {name net} $touched {
        if {[$rev2::block findNet $name] eq "NULL"} {
            dict unset touched $name
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "rev2: $stage reroutes [dict size $touched] nets"
    global_route -end_incremental
    clock_guides::rewrite $mfg_clock_layers
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc [report::file_path $stage drc.rpt] -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$attempt == 4 || ![string match *DRT-1231* $message]} {
            error "rev2: detailed routing stopped: $message"
        }
        set freed 0
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            set iterm [$rev2::block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
                odb::dbWire_destroy [[$iterm getNet] getWire]
                incr freed
            }
        }
        if {!$freed} {
            error "rev2: DRT-1231 without a pin to free: $message"
        }
    }
}

# Repairs reach only the patch. For the repairs, every net that the patch
# did not touch is held with dont-touch, and so is every release cell with no
# pin on a touched net. Holding every release cell stopped the repair on the
# first touched net with a held load (RSZ-3006). A release cell that the
# repairs made wider gets its master back, so no release cell moves.
proc rev2::fence {start on} {
    variable touched
    set free [dict merge $touched [leaf_nets $start]]
    foreach net [$rev2::block getNets] {
        if {![$net isSpecial] && ![dict exists $free [$net getName]]} {
            $net setDoNotTouch $on
        }
    }
    set held 0
    foreach inst [$rev2::block getInsts] {
        if {![dict exists $start [$inst getName]]} {
            continue
        }
        set reached 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $free [$net getName]]} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            $inst setDoNotTouch $on
            incr held
        }
    }
    return $held
}

# The new registers load their leaf nets, so every register on those nets is
# clocked a little later. The data, scan and output nets of those registers
# are open to the repairs too: in the first trial the hold path from
# scan_in[7] to last_batch_cycles[15] read -0.9 ps at FF and no repair could
# reach it.
proc rev2::leaf_nets {start} {
    set nets [dict create]
    set leaves [dict create]
    foreach inst [$rev2::block getInsts] {
        if {![dict exists $start [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            set leaf [[$inst findITerm CLK] getNet]
            dict set leaves [$leaf getName] $leaf
        }
    }
    dict for {name leaf} $leaves {
        foreach iterm [$leaf getITerms] {
            set inst [$iterm getInst]
            if {![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach pin {D SI QN} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    return $nets
}

proc rev2::keep_widths {before} {
    set sized 0
    set restored {}
    foreach inst [$rev2::block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        set old_master [lindex [dict get $before $name] 1]
        set master [$inst getMaster]
        if {[$master getName] eq $old_master} {
            continue
        }
        set old [[ord::get_db] findMaster $old_master]
        if {[$master getWidth] > [$old getWidth]} {
            $inst swapMaster $old
            lappend restored $inst
        } else {
            incr sized
        }
    }
    puts "rev2: $sized start cells sized in place, [llength $restored] wider ones given their master back"
    return $restored
}

# Design rules and hold on the new nets, and setup where a corner misses its
# margin
proc rev2::repair {start} {
    global settings
    set before [placement_state]
    set held [fence $start 1]
    puts "rev2: repairs open on [dict size $rev2::touched] touched nets and the registers of the loaded leaf nets, $held release cells held"
    repair_design -max_utilization $settings(max_utilization) \
        -slew_margin $settings(eco_slew_margin) -cap_margin $settings(eco_slew_margin)
    set worst ""
    foreach corner [sta::scenes] {
        set slack [sta::worst_slack -max -scene $corner]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst < $settings(eco_setup_margin)} {
        puts [format "rev2: setup %.1f ps under the margin of %.0f ps, repaired" $worst \
            $settings(eco_setup_margin)]
        stage::repair_setup $settings(eco_setup_margin)
    }
    stage::repair_hold $settings(eco_setup_margin)
    fence $start 0

    # A release cell that drives a touched net and was given its master back
    # is held, and the net is buffered instead. In the first trial seven such
    # drivers left new nets at up to 352 ps against the 320 ps limit.
    set restored [keep_widths $before]
    if {[llength $restored]} {
        fence $start 1
        foreach inst $restored {
            $inst setDoNotTouch 1
        }
        repair_design -max_utilization $settings(max_utilization) \
            -slew_margin $settings(eco_slew_margin) -cap_margin $settings(eco_slew_margin)
        foreach inst $restored {
            $inst setDoNotTouch 0
        }
        fence $start 0
        if {[llength [keep_widths $before]]} {
            error "rev2: the second design repair widened a release cell"
        }
    }
}

# Every net of a cell that is not where and as it was at the round's start
proc rev2::touch_changed {state} {
    foreach inst [$rev2::block getInsts] {
        set name [$inst getName]
        if {[dict exists $state $name] && [dict get $state $name] eq
            [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}

# ============================================================================
# Patch
# ============================================================================

if {$step eq "patch"} {
    set start_db $::env(REV2_START)
    stage::require $start_db "release database"
    stage::read_timing $settings(corners) 1
    read_db $start_db
    stage::bar_cells
    kit::set_parasitics $settings(clock_wire_rc)
    stage::read_rules
    set ::clock_tree_built 1
    stage::set_layers
    set rev2::block [ord::get_db_block]

    set start [rev2::placement_state]
    set fill [rev2::take_fill]
    set out [open [stage::path start_cells.txt] w]
    foreach inst [$rev2::block getInsts] {
        puts $out [$inst getName]
    }
    close $out
    rev2::index_names
    global_route -start_incremental

    # Netlist edits
    set edits $::env(REV2_EDITS)
    stage::require $edits "ECO edits"
    source $edits
    foreach inst $rev2::removed {
        foreach iterm [$inst getITerms] {
            rev2::touch [$iterm getNet]
        }
    }
    foreach inst $rev2::removed {
        odb::dbInst_destroy $inst
    }
    set emptied 0
    foreach net [$rev2::block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr emptied
        }
    }
    puts "rev2: [llength $rev2::new_cells] cells and [llength $rev2::new_registers] registers added,\
        [llength $rev2::removed] cells and $emptied nets removed"
    global_connect

    # Place, stitch, constrain on the release's parasitics
    rev2::seed_locations $rev2::new_cells
    rev2::legalize $start
    rev2::assign_leaves
    rev2::stitch $::env(REV2_CHAINS) [stage::path scan_chains_4_cts.txt]
    stage::constrain_after [list stage::read_parasitics $::env(REV2_START_SPEF)]
    report::stage 5_rev2_patch_start

    # Hold and design rules of the new paths
    set before [rev2::placement_state]
    rev2::repair $start
    rev2::legalize $start
    global_connect
    rev2::touch_changed $before
    foreach pair $rev2::new_registers {
        foreach iterm [[lindex $pair 0] getITerms] {
            rev2::touch [$iterm getNet]
        }
    }
    rev2::check_start $start
    set dropped [rev2::restore_fill $fill $start]
    set out [open [report::file_path 5_rev2_patch fill_removed.txt] w]
    puts $out [join $dropped \n]
    close $out

    rev2::route 5_rev2_patch
    global_connect
    rev2::check_start $start
    stage::save 5_rev2_patch.odb
    check_antennas -report_file [report::file_path 5_rev2_patch antenna.rpt]
    stage::extract [stage::path 5_rev2_patch.spef]
    report::stage 5_rev2_patch
    report::fast_share_check
    exit
}

# ============================================================================
# Repair on extracted parasitics
# ============================================================================

if {$step eq "repair"} {
    stage::open_database 5_rev2_patch.odb $settings(corners) 1
    stage::read_rules
    set ::clock_tree_built 1
    stage::set_layers
    set rev2::block [ord::get_db_block]
    stage::constrain_after [list stage::read_parasitics [stage::path 5_rev2_patch.spef]]
    report::stage 5_rev2_start

    # The release's cells stay as they are: they are the start of this round
    # apart from the patch's own
    set release [dict create]
    set names [open [stage::path start_cells.txt]]
    foreach name [split [read $names] \n] {
        if {$name ne ""} {
            dict set release $name 1
        }
    }
    close $names
    set start [dict create]
    foreach inst [$rev2::block getInsts] {
        if {[dict exists $release [$inst getName]]} {
            dict set start [$inst getName] 1
        }
    }

    foreach inst [$rev2::block getInsts] {
        if {![dict exists $start [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                rev2::touch [$iterm getNet]
            }
        }
    }
    set fill [rev2::take_fill]
    global_route -start_incremental
    set before [rev2::placement_state]
    rev2::repair $start
    set rev2::touched [dict create]
    rev2::legalize $start
    global_connect
    rev2::touch_changed $before
    set dropped [rev2::restore_fill $fill $start]
    rev2::route 5_rev2
    global_connect
    stage::save 5_rev2.odb
    check_antennas -report_file [report::file_path 5_rev2 antenna.rpt]
    stage::extract [stage::path 5_rev2.spef]
    report::stage 5_rev2
    report::fast_share_check
    exit
}
