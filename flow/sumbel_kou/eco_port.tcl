# ============================================================================
# eco_port.tcl
# Clock port buffers on the routed database, the ECO stage's last round
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/sumbel_kou/setup.tcl
source flow/sumbel_kou/clock_guides.tcl
source flow/sumbel_kou/clock_repair.tcl
source flow/sumbel_kou/clock_route.tcl

# A clock port's own net runs from the pin on the north edge to the root
# buffer of its tree, which the tree builder puts at the middle of its
# sinks. The net has no driver in the block, only the constraints' driving
# cell, so the clock stage and the clock rounds, which size and split a
# driver, pass it by, and the constraints' clock transition of 60 ps holds
# at that net's sinks too, at every corner. A port whose net's sinks switch slower than the
# flow's clock limit gets a buffer beside its pin, which takes the net's
# sinks, so that the port drives one short net and a cell drives the long
# one. The buffer adds the same delay ahead of every sink of the clock, so
# the tree's skew and the port budgets, which count from the registers'
# mean arrival, stay as they were. Nothing else changes: every other cell is
# locked while the buffer is placed, and only the two nets are routed again.
# The buffer's net follows the port net's old path: it gets the guides that
# the route stage gave the port net, whose tracks on M6 and M7 its removed
# wire leaves free, and the global router's guides only at the buffer's
# output, so that the detailed router need not step down to M4 and M5
# where the signals now take the clock layers' tracks.
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

stage::open_database $input.odb $settings(corners) 1
stage::read_rules
set spef [stage::path $input.spef]
stage::require $spef "parasitics of the routed database"
set ::clock_tree_built 1
stage::constrain_after [list stage::read_parasitics $spef]
stage::set_layers
report::stage ${output}_start

if {![info exists ::sdc_clock_transition]} {
    error "eco_port: the constraints set no sdc_clock_transition"
}

namespace eval eco_port {}

# Worst slew over the loaded corners at a net's sinks, with the worst pin
proc eco_port::worst_sink {net} {
    set worst 0.0
    set pin ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set slew [clock_repair::pin_slew $iterm]
        if {$slew eq "" || $slew in {INF -INF}} {
            error "eco_port: no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {$pin eq "" || $slew > $worst} {
            set worst $slew
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$pin eq ""} {
        error "eco_port: [$net getName] has no sink"
    }
    return [list $worst $pin]
}

# Centre of a port's pin shapes (DBU)
proc eco_port::pin_centre {bterm} {
    set xs {}
    set ys {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        error "eco_port: port [$bterm getName] has no pin shape"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Detailed routing of the destroyed wires. As in the clock and data rounds,
# the router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched: that net's wires go too, at most three times.
proc eco_port::detailed_route {drc_report} {
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {::detailed_route -output_drc $drc_report -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$attempt == 4 || ![string match *DRT-1231* $message]} {
            error "eco_port: detailed routing stopped: $message"
        }
        set nets 0
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            set iterm [[ord::get_db_block] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco_port: pin $pin of DRT-1231 not found"
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr nets
            }
        }
        if {$nets == 0} {
            error "eco_port: DRT-1231 without a pin to free: $message"
        }
        puts "eco_port: DRT-1231, wires of $nets more nets destroyed, routing again"
    }
}

# A net's guides as a list of {layer via_layer x0 y0 x1 y1 term}
proc eco_port::guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    }
    return $guides
}

# The buffer's net gets the port net's old guides, none of them tied to a
# port, with the global router's guides on the gcell of the buffer's output
# and a bridge on the clock layers from that gcell to the nearest old guide
proc eco_port::follow {buffer_net old_guides output clock_layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {![llength $old_guides]} {
        error "eco_port: the port net had no guides to follow"
    }
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set box [$output getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set gx0 [lindex $grid_x 0]
    foreach x $grid_x {
        if {$x <= $cx} {
            set gx0 $x
        }
    }
    set gy0 [lindex $grid_y 0]
    foreach y $grid_y {
        if {$y <= $cy} {
            set gy0 $y
        }
    }
    set gcell_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set gcell_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
    set gx1 [expr {$gx0 + $gcell_x}]
    set gy1 [expr {$gy0 + $gcell_y}]

    set kept {}
    foreach entry [guides $buffer_net] {
        lassign $entry layer via_layer x0 y0 x1 y1 term
        if {$x0 >= $gx0 && $y0 >= $gy0 && $x1 <= $gx1 && $y1 <= $gy1} {
            lappend kept $entry
        }
    }
    if {![llength $kept]} {
        error "eco_port: the global router gave [$buffer_net getName] no guide at its driver"
    }

    # Nearest old guide on a clock layer, and the bridge to it
    set best ""
    foreach entry $old_guides {
        lassign $entry layer via_layer x0 y0 x1 y1 term
        if {[$layer getName] ni $clock_layers} {
            continue
        }
        set nx [expr {max($x0, min($cx, $x1 - 1))}]
        set ny [expr {max($y0, min($cy, $y1 - 1))}]
        set distance [expr {abs($nx - $cx) + abs($ny - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $nx $ny]
        }
    }
    if {$best eq ""} {
        error "eco_port: the port net had no guide on [join $clock_layers /]"
    }
    lassign $best distance nx ny
    set bridge {}
    if {$distance > 0} {
        set bx0 [expr {min($gx0, $nx - ($nx - $gx0) % $gcell_x)}]
        set by0 [expr {min($gy0, $ny - ($ny - $gy0) % $gcell_y)}]
        set bx1 [expr {max($gx1, $nx - ($nx - $gx0) % $gcell_x + $gcell_x)}]
        set by1 [expr {max($gy1, $ny - ($ny - $gy0) % $gcell_y + $gcell_y)}]
        foreach name $clock_layers {
            set layer [$tech findLayer $name]
            lappend bridge [list $layer $layer $bx0 $by0 $bx1 $by1 0]
        }
    }

    $buffer_net clearGuides
    set count 0
    foreach entry [concat $kept $bridge] {
        lassign $entry layer via_layer x0 y0 x1 y1 term
        set guide [odb::dbGuide_create $buffer_net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        if {$term} {
            $guide setIsConnectedToTerm 1
        }
        incr count
    }
    foreach entry $old_guides {
        lassign $entry layer via_layer x0 y0 x1 y1 term
        set guide [odb::dbGuide_create $buffer_net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        # A guide at one of the old sinks keeps its term flag; the port's is
        # dropped, since the buffer's net has no port
        if {$term && [$layer getName] ni $clock_layers} {
            $guide setIsConnectedToTerm 1
        }
        incr count
    }
    puts [format "eco_port: %s follows the port net's %d old guides, %d at its driver, bridge %s" \
        [$buffer_net getName] [llength $old_guides] [llength $kept] \
        [expr {$distance > 0 ? [format "%.3f um" [ord::dbu_to_microns $distance]] : "not needed"}]]
}

set block_db [ord::get_db_block]
set master [[ord::get_db] findMaster $settings(clock_port_buffer)]
if {$master eq "NULL"} {
    error "eco_port: no cell $settings(clock_port_buffer)"
}

remove_fillers
global_route -start_incremental

# Each port's net, read before any change
set buffered {}
set followed [dict create]
foreach port {clk pclk} {
    set bterm [$block_db findBTerm $port]
    set net [$bterm getNet]
    lassign [eco_port::worst_sink $net] worst pin
    if {$worst <= $settings(clock_slew_limit)} {
        puts [format "eco_port: %s's net reaches %s at %.1f ps, within %d ps, left as it is" \
            $port $pin $worst $settings(clock_slew_limit)]
        continue
    }
    set name "clkbuf_port_$port"
    if {[$block_db findInst $name] ne "NULL" || [$block_db findNet ${name}_net] ne "NULL"} {
        error "eco_port: $name exists already"
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm ne "NULL" && [$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set old_guides [eco_port::guides $net]
    set buffer [odb::dbInst_create $block_db $master $name]
    set buffer_net [odb::dbNet_create $block_db ${name}_net]
    $buffer_net setSigType CLOCK
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        $buffer_net setNonDefaultRule $rule
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net

    # Beside the pin, inside the core: the legalizer takes the nearest free
    # site with every other cell locked
    lassign [eco_port::pin_centre $bterm] pin_x pin_y
    set core [$block_db getCoreArea]
    set x [expr {max([$core xMin], min($pin_x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffered $port $buffer $net $buffer_net
    dict set followed $port $old_guides
    puts [format "eco_port: %s's net reaches %s at %.1f ps, over %d ps: %s takes its %d sinks" \
        $port $pin $worst $settings(clock_slew_limit) $name [llength $sinks]]
}

if {[llength $buffered]} {
    set locked {}
    foreach inst [$block_db getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkbuf_port_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    foreach {port buffer net buffer_net} $buffered {
        set location [$buffer getLocation]
        lassign [eco_port::pin_centre [$block_db findBTerm $port]] pin_x pin_y
        puts [format "eco_port: %s at (%.3f, %.3f) um, %.1f um from the %s pin" [$buffer getName] \
            [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] \
            [ord::dbu_to_microns [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]] $port]
        foreach routed [list $net $buffer_net] {
            if {[$routed getWire] ne "NULL"} {
                odb::dbWire_destroy [$routed getWire]
            }
        }
    }
    global_route -end_incremental
    foreach {port buffer net buffer_net} $buffered {
        eco_port::follow $buffer_net [dict get $followed $port] [$buffer findITerm Y] $mfg_clock_layers
    }
    clock_guides::rewrite $mfg_clock_layers
    eco_port::detailed_route [report::file_path $output drc.rpt]
    global_connect
    set routed {}
    foreach {port buffer net buffer_net} $buffered {
        lappend routed $net $buffer_net
    }
    set failing [clock_route::failing_nets $routed $mfg_clock_layers [ord::microns_to_dbu 1.0]]
    puts "eco_port: [llength $failing] of the [llength $routed] routed nets have wiring below\
        [lindex $mfg_clock_layers 0] outside their pin access boxes[expr {[llength $failing] ? ": [join [lmap n $failing {$n getName}] {, }]" : ""}]"
} else {
    global_route -end_incremental
}
puts "eco_port: [expr {[llength $buffered] / 4}] clock port buffers added"

stage::save $output.odb
check_antennas -report_file [report::file_path $output antenna.rpt]
stage::extract [stage::path $output.spef]
report::stage $output
report::fast_share_check

# Each port's net and its buffer's net, timed on the new extraction. The
# constraints' clock transition is the bar: the flow's own limit leaves
# room for the sign-off's extraction.
set over 0
foreach port {clk pclk} {
    set nets [list [[$block_db findBTerm $port] getNet]]
    set buffer_net [$block_db findNet clkbuf_port_${port}_net]
    if {$buffer_net ne "NULL"} {
        lappend nets $buffer_net
    }
    foreach net $nets {
        lassign [eco_port::worst_sink $net] worst pin
        puts [format "eco_port: %s reaches %s at %.1f ps (flow limit %d, constraints %s)" \
            [$net getName] $pin $worst $settings(clock_slew_limit) $::sdc_clock_transition]
        if {$worst > $::sdc_clock_transition} {
            incr over
        }
    }
}
if {$over} {
    error "eco_port: $over port or port buffer nets over the constraints' clock transition"
}
