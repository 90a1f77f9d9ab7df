# ============================================================================
# integration_route.tcl
# Card floorplan and route over the block abstracts
# ============================================================================

source scripts/integration_views.tcl

set package      $::env(INTEGRATION_PACKAGE)
set block_name   $::env(INTEGRATION_BLOCK)
set card_netlist $::env(INTEGRATION_CARD)
set rules        $::env(MFG_RULES)
set result       $::env(INTEGRATION_RESULT)
set drc_report   $::env(INTEGRATION_DRC)
set feedthroughs $::env(INTEGRATION_FEEDTHROUGHS)
set lef          [file join $package $block_name.lef]
foreach {path what} [list $lef "abstract LEF" [file join $package ${block_name}_ss.lib] "block Liberty" \
    $card_netlist "card netlist" $rules "manufacturability rules"] {
    integration::require_file $path $what
}

set output [open $result w]
proc record {args} {
    global output
    puts $output [join $args " "]
    flush $output
}

# ============================================================================
# Card netlist
# ============================================================================

integration::read_lefs $lef
read_liberty [file join $package ${block_name}_ss.lib]
read_verilog $card_netlist
link_design ${block_name}_card_route

# Sourced for the reserved-track procs only; the padding list finds no
# library of cells in this session
source $rules

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$tech getDbUnitsPerMicron]
set master [$db findMaster $block_name]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# ============================================================================
# Floorplan
# ============================================================================

# Blocks in two columns and two rows, R0 only. A mirrored block would put its
# M5 and M7 pins off the card's tracks, since the pitches leave no common
# offset. The channel and the margin are whole multiples of 0.768 um, the
# common step of the M4 to M7 pitches and of the reserved tracks, so that
# every block lands on the card's track grids.
set channel 23.04
set die_width  [expr {2 * $width + 3 * $channel}]
set die_height [expr {2 * $height + 3 * $channel}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
integration::make_tracks
record die [format %.3f $die_width] [format %.3f $die_height]

set instances [lsort [lmap inst [$block getInsts] {$inst getName}]]
if {[llength $instances] != 4} {
    error "the card netlist holds [llength $instances] instances, not 4"
}
set footprints {}
foreach name $instances column {0 1 0 1} row {0 0 1 1} {
    set inst [$block findInst $name]
    set x [expr {$channel + $column * ($width + $channel)}]
    set y [expr {$channel + $row * ($height + $channel)}]
    $inst setOrient R0
    $inst setOrigin [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend footprints $name [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    record block $name R0 [format %.3f $x] [format %.3f $y] [format %.3f [expr {$x + $width}]] [format %.3f [expr {$y + $height}]]
}

# ============================================================================
# Block pins on the card's tracks
# ============================================================================

proc on_grid {value grid} {
    return [expr {[lsearch -exact -integer -sorted $grid $value] >= 0}]
}

set off_track 0
set pins_seen 0
foreach {name box} $footprints {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                set grid [$block findTrackGrid $layer]
                if {$grid eq "NULL"} {
                    incr off_track
                    continue
                }
                incr pins_seen
                lassign [$inst getLocation] origin_x origin_y
                set rect [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
                    [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set centre [expr {([lindex $rect 1] + [lindex $rect 3]) / 2}]
                    set ok [on_grid $centre [lsort -integer -unique [$grid getGridY]]]
                } else {
                    set centre [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}]
                    set ok [on_grid $centre [lsort -integer -unique [$grid getGridX]]]
                }
                if {!$ok} {
                    incr off_track
                    if {$off_track <= 10} {
                        record off_track $name [$mterm getName] [$layer getName] $centre
                    }
                }
            }
        }
    }
}
record pins_on_track $pins_seen $off_track

# ============================================================================
# Feedthroughs on the reserved tracks
# ============================================================================

# Straight nets between card ports on opposite die edges: M7 from south to
# north over each column of blocks, M6 from west to east over each row
set edge_clearance 2.0
proc spread {positions count} {
    set total [llength $positions]
    if {$total < $count} {
        error "only $total reserved tracks for $count feedthroughs"
    }
    set picked {}
    for {set index 0} {$index < $count} {incr index} {
        lappend picked [lindex $positions [expr {int(($index + 0.5) * $total / $count)}]]
    }
    return $picked
}

proc make_port {net name direction layer x y size_x size_y} {
    global block tech
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $direction
    set pin [odb::dbBPin_create $bterm]
    set half_x [ord::microns_to_dbu [expr {$size_x / 2.0}]]
    set half_y [ord::microns_to_dbu [expr {$size_y / 2.0}]]
    set cx [ord::microns_to_dbu $x]
    set cy [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half_x}] [expr {$cy - $half_y}] \
        [expr {$cx + $half_x}] [expr {$cy + $half_y}]
    $pin setPlacementStatus FIRM
}

set port_depth 0.24
set feed_tracks {}
foreach column {0 1} {
    lassign [dict get $footprints [lindex $instances $column]] x0 y0 x1 y1
    set tracks [mfg_reserved_positions M7 [list [expr {$x0 + $edge_clearance}] 0 [expr {$x1 - $edge_clearance}] $die_height]]
    set index 0
    foreach x [spread $tracks $feedthroughs] {
        set name feed_m7_c${column}_$index
        set net [odb::dbNet_create $block $name]
        make_port $net ${name}_s INPUT  M7 $x [expr {$port_depth / 2}] 0.032 $port_depth
        make_port $net ${name}_n OUTPUT M7 $x [expr {$die_height - $port_depth / 2}] 0.032 $port_depth
        record feedthrough $name M7 $x
        lappend feed_tracks $name M7 [ord::microns_to_dbu $x]
        incr index
    }
}
foreach row {0 1} {
    lassign [dict get $footprints [lindex $instances [expr {2 * $row}]]] x0 y0 x1 y1
    set tracks [mfg_reserved_positions M6 [list 0 [expr {$y0 + $edge_clearance}] $die_width [expr {$y1 - $edge_clearance}]]]
    set index 0
    foreach y [spread $tracks $feedthroughs] {
        set name feed_m6_r${row}_$index
        set net [odb::dbNet_create $block $name]
        make_port $net ${name}_w INPUT  M6 [expr {$port_depth / 2}] $y $port_depth 0.032
        make_port $net ${name}_e OUTPUT M6 [expr {$die_width - $port_depth / 2}] $y $port_depth 0.032
        record feedthrough $name M6 $y
        lappend feed_tracks $name M6 [ord::microns_to_dbu $y]
        incr index
    }
}

# Card ports of the block pins, on the die edges
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Card routing rules over the blocks
# ============================================================================

# Over a block the card routes on the reserved M6 and M7 tracks only. The
# interior, less a rim for pin access, is closed on M1 to M5, and on M6 and
# M7 everything between the reserved tracks is closed, so that a crossing
# proves that the abstract leaves those tracks open. A blockage between two
# reserved tracks is wider than a wire and takes the layer's wide-metal
# spacing (0.072 um on M6 and M7 against 0.032 um), so it keeps that distance
# from the reserved wire. The neighbouring tracks inside the window stay
# closed, since a wire there would sit closer than that to the blockage.
set rim 1.0
set closed 0
foreach {name box} $footprints {
    lassign $box x0 y0 x1 y1
    set inner [list [expr {$x0 + $rim}] [expr {$y0 + $rim}] [expr {$x1 - $rim}] [expr {$y1 - $rim}]]
    lassign [lmap value $inner {ord::microns_to_dbu $value}] lx ly ux uy
    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $lx $ly $ux $uy
        incr closed
    }
    foreach {name direction offset pitch every wire spacing} $mfg_reserved_tracks {
        set layer [$tech findLayer $name]
        set run [expr {max($ux - $lx, $uy - $ly)}]
        set strip [ord::microns_to_dbu [expr {$pitch * $every - $wire - 2 * $spacing}]]
        set keep [expr {[ord::microns_to_dbu [expr {$wire / 2.0}]] + [$layer getSpacing $strip $run]}]
        set strip [expr {[ord::microns_to_dbu [expr {$pitch * $every}]] - 2 * $keep}]
        if {$strip <= 0 || [$layer getSpacing $strip $run] + [ord::microns_to_dbu [expr {$wire / 2.0}]] != $keep} {
            error "no blockage fits between the reserved $name tracks"
        }
        if {$direction eq "horizontal"} {
            set previous $ly
            foreach position [mfg_reserved_positions $name $inner] {
                set centre [ord::microns_to_dbu $position]
                if {$centre - $keep > $previous} {
                    odb::dbObstruction_create $block $layer $lx $previous $ux [expr {$centre - $keep}]
                    incr closed
                }
                set previous [expr {$centre + $keep}]
            }
            if {$previous < $uy} {
                odb::dbObstruction_create $block $layer $lx $previous $ux $uy
                incr closed
            }
        } else {
            set previous $lx
            foreach position [mfg_reserved_positions $name $inner] {
                set centre [ord::microns_to_dbu $position]
                if {$centre - $keep > $previous} {
                    odb::dbObstruction_create $block $layer $previous $ly [expr {$centre - $keep}] $uy
                    incr closed
                }
                set previous [expr {$centre + $keep}]
            }
            if {$previous < $ux} {
                odb::dbObstruction_create $block $layer $previous $ly $ux $uy
                incr closed
            }
        }
    }
}
record card_blockages $closed

# ============================================================================
# Routing
# ============================================================================

set_routing_layers -signal M2-M7
global_route -allow_congestion -verbose

# Feedthrough guides
# The global router copies a macro's M6 obstructions onto M7 when M7 is the
# top routing layer, and the merged M6 shapes of the abstract then close the
# reserved M7 tracks in its capacity model (M6 is closed the same way by the
# M5 and M7 shapes). Its feedthrough guides detour off the reserved tracks, so
# each feedthrough gets one straight guide on the gcell column or row of its
# track instead, and the other nets keep the global route.
set guide_file [file rootname $result].guide
write_guides $guide_file

set gcells [$block getGCellGrid]
set die [$block getDieArea]
proc gcell_span {lines position limit} {
    set low [lindex $lines 0]
    set high $limit
    foreach line $lines {
        if {$line <= $position} {
            set low $line
        } else {
            set high $line
            break
        }
    }
    return [list $low $high]
}

set straight [dict create]
foreach {name layer position} $feed_tracks {
    if {$layer eq "M7"} {
        lassign [gcell_span [$gcells getGridX] $position [$die xMax]] low high
        dict set straight $name "$low [$die yMin] $high [$die yMax] $layer"
    } else {
        lassign [gcell_span [$gcells getGridY] $position [$die yMax]] low high
        dict set straight $name "[$die xMin] $low [$die xMax] $high $layer"
    }
}

set reader [open $guide_file]
set guides [split [read $reader] "\n"]
close $reader
set writer [open $guide_file w]
set replaced 0
set skip 0
foreach line $guides {
    if {$skip} {
        if {$line eq ")"} {
            set skip 0
        }
        continue
    }
    if {[dict exists $straight $line]} {
        puts $writer "$line\n(\n[dict get $straight $line]\n)"
        incr replaced
        set skip 1
        continue
    }
    if {$line ne ""} {
        puts $writer $line
    }
}
close $writer
if {$replaced != [dict size $straight]} {
    error "guides of [dict size $straight] feedthroughs expected, $replaced found"
}
read_guides $guide_file
record feedthrough_guides $replaced

# Feedthroughs drawn straight
# The feedthroughs are the chip's planned routes on the reserved tracks.
# Left to itself, the detailed router took 12 of 32 off their track for short
# stretches, beside block wire ends that face each other on the next track
# (run r14), although its own checker finds no violation with all of them
# straight. So each is drawn straight from port to port as a routed wire
# before detailed routing. The router checks it with the rest of the card
# and rips it up on a violation, and part 5 checks that it stayed straight.
proc box_centre {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "port [$bterm getName] has [llength $boxes] shapes, one expected"
    }
    set box [lindex $boxes 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set drawn 0
foreach {name layer position} $feed_tracks {
    set net [$block findNet $name]
    set ends [lmap bterm [$net getBTerms] {box_centre $bterm}]
    if {[llength $ends] != 2} {
        error "feedthrough $name has [llength $ends] ports, two expected"
    }
    lassign $ends start end
    set axis [expr {$layer eq "M6" ? 1 : 0}]
    if {[lindex $start $axis] != $position || [lindex $end $axis] != $position} {
        error "feedthrough $name: ports $start and $end are not on its track $position"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint {*}$start
    $encoder addPoint {*}$end
    $encoder end
    incr drawn
}
record feedthroughs_drawn $drawn

detailed_route -output_drc $drc_report -verbose 1
record drt_violations [detailed_route_num_drvs]

# Fault case only (scripts/integration_fault.py): the named feedthrough is
# moved two tracks off its reserved track after routing, onto the block's
# wires, so that the checks of part 5 must fail
if {[info exists ::env(INTEGRATION_SEED_SHIFT)] && $::env(INTEGRATION_SEED_SHIFT) ne ""} {
    set net [$block findNet $::env(INTEGRATION_SEED_SHIFT)]
    if {$net eq "NULL" || ![dict exists $straight $::env(INTEGRATION_SEED_SHIFT)]} {
        error "seeded fault: no feedthrough $::env(INTEGRATION_SEED_SHIFT)"
    }
    set layer_name [lindex [dict get $straight [$net getName]] 4]
    set offset [ord::microns_to_dbu [expr {2 * [lindex $mfg_reserved_tracks [expr {$layer_name eq "M6" ? 3 : 10}]]}]]
    set ends [lmap bterm [$net getBTerms] {box_centre $bterm}]
    set axis [expr {$layer_name eq "M6" ? 1 : 0}]
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    foreach point $ends {
        lset point $axis [expr {[lindex $point $axis] + $offset}]
        $encoder addPoint {*}$point
    }
    $encoder end
    record seeded_shift [$net getName] $layer_name $offset
}

# The routed card for the checker's own session (integration_route_check.tcl),
# which reads the layout back from the database, since the router's checker
# in this session would judge the router's copy of it
set card_db [file rootname $result].odb
write_db $card_db
record card_db $card_db

# ============================================================================
# Wires of the routed card
# ============================================================================

# One line per wire segment or via: net layer x0 y0 x1 y1 in um
set routed 0
set unrouted {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        continue
    }
    incr routed
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set item [odb::dbWirePathShape_shape_get $shape]
            if {[$item isVia]} {
                set kind via
                set layer [[[$item getTechVia] getTopLayer] getName]
            } else {
                set kind wire
                set layer [[$item getTechLayer] getName]
            }
            record shape [$net getName] $kind $layer \
                [ord::dbu_to_microns [$item xMin]] [ord::dbu_to_microns [$item yMin]] \
                [ord::dbu_to_microns [$item xMax]] [ord::dbu_to_microns [$item yMax]]
        }
    }
}
record routed_nets $routed
record unrouted_nets [llength $unrouted] {*}[lrange $unrouted 0 9]
record done
close $output
