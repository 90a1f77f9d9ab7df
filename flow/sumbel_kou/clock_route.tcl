# ============================================================================
# clock_route.tcl
# Upper clock nets routed ahead of the signals
# ============================================================================

# The upper clock nets get their detailed route on a fabric of power grid,
# reserved tracks and pins alone. M2 to M5 are obstructed everywhere but in
# a box around each of their pins, inside the rule check's pin access box,
# so a route can leave a pin only by climbing to M6. The signal nets' guides
# are held back meanwhile, so the router leaves them unrouted.

namespace eval clock_route {
    variable obstructions {}
    variable held_guides {}
    variable detached {}
}

# Pin boxes of the nets grown by margin (DBU), as the rule check draws them
proc clock_route::access_boxes {nets margin} {
    set boxes {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
                }
            }
        }
    }
    return $boxes
}

# Rectangles covering the area less the union of the holes: horizontal
# slabs between hole edges, merged upwards while their gaps stay the same
proc clock_route::complement {area holes} {
    lassign $area ax0 ay0 ax1 ay1
    set edges [list $ay0 $ay1]
    set clipped {}
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        set x0 [expr {max($x0, $ax0)}]
        set y0 [expr {max($y0, $ay0)}]
        set x1 [expr {min($x1, $ax1)}]
        set y1 [expr {min($y1, $ay1)}]
        if {$x0 >= $x1 || $y0 >= $y1} {
            continue
        }
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend edges $y0 $y1
    }
    set edges [lsort -integer -unique $edges]
    set clipped [lsort -integer -index 1 $clipped]

    set rects {}
    set open [dict create]
    set active {}
    set next 0
    set count [llength $clipped]
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set ya [lindex $edges $index]
        set yb [lindex $edges [expr {$index + 1}]]
        while {$next < $count && [lindex $clipped $next 1] <= $ya} {
            lappend active [lindex $clipped $next]
            incr next
        }
        set kept {}
        foreach hole $active {
            if {[lindex $hole 3] > $ya} {
                lappend kept $hole
            }
        }
        set active $kept

        # Gaps between the holes of this slab
        set gaps {}
        set x $ax0
        foreach hole [lsort -integer -index 0 $active] {
            lassign $hole x0 y0 x1 y1
            if {$x0 > $x} {
                lappend gaps [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $ax1} {
            lappend gaps [list $x $ax1]
        }

        # A gap open since an earlier slab grows, the others close
        set still [dict create]
        foreach gap $gaps {
            if {[dict exists $open $gap]} {
                dict set still $gap [dict get $open $gap]
            } else {
                dict set still $gap $ya
            }
        }
        dict for {gap start} $open {
            if {![dict exists $still $gap]} {
                lassign $gap x0 x1
                lappend rects [list $x0 $start $x1 $ya]
            }
        }
        set open $still
    }
    dict for {gap start} $open {
        lassign $gap x0 x1
        lappend rects [list $x0 $start $x1 $ay1]
    }
    return $rects
}

# Obstructions on the layers over the die, open at the holes
proc clock_route::obstruct {layer_names holes} {
    variable obstructions
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set rects [complement [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $holes]
    foreach name $layer_names {
        set layer [[ord::get_db_tech] findLayer $name]
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
    }
    puts "clock_route: [llength $rects] obstructions on each of [join $layer_names {, }], [llength $holes] pin access boxes open"
}

proc clock_route::clear_obstructions {} {
    variable obstructions
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set obstructions {}
}

# Routable nets other than the given ones
proc clock_route::other_nets {nets} {
    set given [dict create]
    foreach net $nets {
        dict set given [$net getName] 1
    }
    set others {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $given [$net getName]]} {
            lappend others $net
        }
    }
    return $others
}

# Nets without guides are left alone by the detailed router
proc clock_route::hold_guides {nets} {
    variable held_guides
    set count 0
    foreach net $nets {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
        }
        if {[llength $guides]} {
            lappend held_guides $net $guides
            $net clearGuides
            incr count
        }
    }
    puts "clock_route: guides of $count nets held back"
}

proc clock_route::restore_guides {} {
    variable held_guides
    foreach {net guides} $held_guides {
        foreach entry $guides {
            lassign $entry layer via_layer x0 y0 x1 y1 term
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
            if {$term} {
                $guide setIsConnectedToTerm 1
            }
        }
    }
    puts "clock_route: guides of [expr {[llength $held_guides] / 2}] nets restored"
    set held_guides {}
}

# Wiring of the nets as text, one line per net, to compare before and after
proc clock_route::wiring {nets} {
    set lines {}
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
        set wire [$net getWire]
        set path {}
        if {$wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {1} {
                set opcode [$decoder next]
                if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                    break
                }
                if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                    lappend path [[$decoder getLayer] getName] {*}[$decoder getPoint]
                } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                    lappend path via
                }
            }
        }
        lappend lines "[$net getName] $path"
    }
    return $lines
}

proc clock_route::compare {before after} {
    set changed 0
    foreach old $before new $after {
        if {$old ne $new} {
            incr changed
        }
    }
    return $changed
}

# Nets with a wire below the clock layers outside their own pin access
# boxes, the rule check's test on the wire's drawn rectangle
proc clock_route::failing_nets {nets clock_layers margin} {
    set failing {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set boxes [access_boxes [list $net] $margin]
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous ""
        set outside 0
        while {!$outside} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set previous ""
                continue
            }
            if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                continue
            }
            lassign [$decoder getPoint] x y
            set layer [$decoder getLayer]
            if {$previous ne "" && [lindex $previous 2] eq $layer && [$layer getName] ni $clock_layers} {
                set half [expr {[$layer getWidth] / 2}]
                lassign $previous px py
                set x0 [expr {min($x, $px) - $half}]
                set y0 [expr {min($y, $py) - $half}]
                set x1 [expr {max($x, $px) + $half}]
                set y1 [expr {max($y, $py) + $half}]
                set inside 0
                foreach box $boxes {
                    lassign $box bx0 by0 bx1 by1
                    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
                        set inside 1
                        break
                    }
                }
                set outside [expr {!$inside}]
            }
            set previous [list $x $y $layer]
        }
        if {$outside} {
            lappend failing $net
        }
    }
    return $failing
}

# Pin access boxes cut back where they meet a box of another net, half-way
# between the two pins and gap apart, so that no route can walk on the
# lower layers from its own box into another net's. A cut keeps at least
# keep around the pin. Pins too close for that (a buffer's input and
# output) keep their boxes, each held inside the other's, so that a route
# of either net stays within its own box there.
proc clock_route::separate_boxes {nets margin gap keep} {
    set bin_size [expr {4 * $margin}]
    set entries {}
    set bins [dict create]
    foreach net $nets {
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            set index [llength $entries]
            lappend entries [list [$net getName] $pin \
                [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]]
            for {set bx [expr {($x0 - $margin) / $bin_size}]} {$bx <= ($x1 + $margin) / $bin_size} {incr bx} {
                for {set by [expr {($y0 - $margin) / $bin_size}]} {$by <= ($y1 + $margin) / $bin_size} {incr by} {
                    dict lappend bins [list $bx $by] $index
                }
            }
        }
    }

    set boxes {}
    set close 0
    for {set index 0} {$index < [llength $entries]} {incr index} {
        lassign [lindex $entries $index] name pin box
        lassign $pin px0 py0 px1 py1
        lassign $box x0 y0 x1 y1
        set others {}
        for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
            for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
                if {[dict exists $bins [list $bx $by]]} {
                    lappend others {*}[dict get $bins [list $bx $by]]
                }
            }
        }
        foreach other [lsort -integer -unique $others] {
            lassign [lindex $entries $other] other_name other_pin other_box
            if {$other_name eq $name} {
                continue
            }
            lassign $other_box ox0 oy0 ox1 oy1
            if {$ox0 >= $x1 + $gap || $x0 >= $ox1 + $gap || $oy0 >= $y1 + $gap || $y0 >= $oy1 + $gap} {
                continue
            }
            lassign $other_pin qx0 qy0 qx1 qy1
            set apart_x [expr {max($qx0 - $px1, $px0 - $qx1)}]
            set apart_y [expr {max($qy0 - $py1, $py0 - $qy1)}]
            set apart [expr {max($apart_x, $apart_y)}]

            # Close pins: inside the other's box
            if {$apart < 2 * $keep + $gap} {
                set x0 [expr {max($x0, $ox0)}]
                set y0 [expr {max($y0, $oy0)}]
                set x1 [expr {min($x1, $ox1)}]
                set y1 [expr {min($y1, $oy1)}]
                incr close
                continue
            }

            # Cut across the axis on which the two pins lie further apart
            if {$apart_x >= $apart_y} {
                if {$qx0 >= $px1} {
                    set x1 [expr {max($px1 + $keep, min($x1, ($px1 + $qx0 - $gap) / 2))}]
                } else {
                    set x0 [expr {min($px0 - $keep, max($x0, ($qx1 + $px0 + $gap) / 2))}]
                }
            } else {
                if {$qy0 >= $py1} {
                    set y1 [expr {max($py1 + $keep, min($y1, ($py1 + $qy0 - $gap) / 2))}]
                } else {
                    set y0 [expr {min($py0 - $keep, max($y0, ($qy1 + $py0 + $gap) / 2))}]
                }
            }
        }
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    puts "clock_route: [llength $boxes] pin access boxes cut apart, [expr {$close / 2}] pairs of close pins"
    return $boxes
}

# The routed nets leave the router's view while the others route: their
# shapes become obstructions, their wires are detached and their guides
# held, so the router neither moves them nor treats the design as partly
# routed
proc clock_route::shadow {nets} {
    variable obstructions
    variable detached
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set def_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_route_[pid].def]
    write_def $def_file
    def_routing::init

    set names [dict create]
    foreach net $nets {
        dict set names [$net getName] 1
    }
    set select [list apply {{names escaped_name name} {
        if {[dict exists $names $name]} {
            return $name
        }
        if {[dict exists $names $escaped_name]} {
            return $escaped_name
        }
        return ""
    }} $names]
    set ::clock_route::shadow_shapes 0
    # A net's non-default spacing grows its obstructions by the difference,
    # since the router keeps only the default spacing to an obstruction
    set add [list apply {{tech key net shapes} {
        set rule [$net getNonDefaultRule]
        foreach shape $shapes {
            lassign $shape kind layer_name x0 y0 x1 y1
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                error "clock_route: layer $layer_name of $key not found"
            }
            if {$rule ne "NULL" && [$layer getType] eq "ROUTING"} {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
                    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                    set x0 [expr {$x0 - $extra}]
                    set y0 [expr {$y0 - $extra}]
                    set x1 [expr {$x1 + $extra}]
                    set y1 [expr {$y1 + $extra}]
                }
            }
            lappend ::clock_route::obstructions \
                [odb::dbObstruction_create [ord::get_db_block] $layer $x0 $y0 $x1 $y1]
            incr ::clock_route::shadow_shapes
        }
    }} $tech]
    set reading [def_routing::read_nets $def_file clock_route $select $add]
    file delete $def_file
    if {[dict get $reading parse_errors] > 0 || ![dict get $reading in_nets]} {
        error "clock_route: routing of the clock nets not read back ($reading)"
    }

    set detached {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            lappend detached $net $wire
        }
    }
    hold_guides $nets
    puts "clock_route: [expr {[llength $detached] / 2}] nets shadowed by $::clock_route::shadow_shapes obstructions"
}

proc clock_route::unshadow {} {
    variable detached
    clear_obstructions
    foreach {net wire} $detached {
        $wire attach $net
    }
    puts "clock_route: wires of [expr {[llength $detached] / 2}] nets attached again"
    set detached {}
    restore_guides
}

# Obstructions below the clock layers, one set per layer: margins gives each
# layer's box size around a pin (um). Boxes of different nets stay gap apart
# and keep at least keep around their pin (um).
proc clock_route::obstruct_lower {nets margins gap keep} {
    foreach {layer margin} $margins {
        set boxes [separate_boxes $nets [ord::microns_to_dbu $margin] \
            [ord::microns_to_dbu $gap] [ord::microns_to_dbu $keep]]
        obstruct [list $layer] $boxes
    }
}
