# ============================================================================
# line_ends.tcl
# M6 keep-outs beside the power stacks' landings
# ============================================================================

namespace eval line_ends {}

# The kit's deck judges facing M6 line ends on neighbouring rows up to 48 nm
# apart across the track (M6.S.3, and M6.S.4 once a chip wire joins them),
# while the router's end-of-line window reaches 40 nm only. Rows on the track
# grid are 32 or 96 nm apart, so the gap of 40 to 48 nm occurs only at the
# power stacks' M6 landings, which sit at rail height off the grid. The track
# at that gap from a landing is blocked along the landing and 8 nm beyond:
# with the router's 32 nm spacing a line end there stays 40 nm clear.
proc line_ends::keep_out {} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer M6]
    set half [expr {[$layer getWidth] / 2}]
    set window_low [ord::microns_to_dbu 0.040]
    set window_high [ord::microns_to_dbu 0.048]
    set margin [expr {[ord::microns_to_dbu 0.040] - [$layer getSpacing]}]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set die [$block getDieArea]

    # Reserved tracks carry their own obstruction
    set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
    set reserved [dict create]
    foreach position [mfg_reserved_positions M6 $die_box] {
        dict set reserved [ord::microns_to_dbu $position] 1
    }

    # M6 landings of the supply nets, vias included
    set landings {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    if {[$box getTechLayer] eq $layer} {
                        lappend landings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    continue
                }
                lassign [$box getViaXY] x y
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq $layer} {
                        lappend landings [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                    }
                }
            }
        }
    }

    set spans [dict create]
    foreach landing $landings {
        lassign $landing x0 y0 x1 y1
        set first [expr {int(floor(double($y0 - $window_high - $half - $origin) / $step))}]
        set last [expr {int(ceil(double($y1 + $window_high + $half - $origin) / $step))}]
        for {set index $first} {$index <= $last} {incr index} {
            set track [expr {$origin + $index * $step}]
            if {[dict exists $reserved $track]} {
                continue
            }
            set gap [expr {max($y0 - ($track + $half), ($track - $half) - $y1)}]
            if {$gap >= $window_low && $gap < $window_high} {
                dict lappend spans $track [list [expr {max([$die xMin], $x0 - $margin)}] \
                    [expr {min([$die xMax], $x1 + $margin)}]]
            }
        }
    }

    # Overlapping spans on one track make one obstruction
    set count 0
    dict for {track list} $spans {
        set right ""
        foreach span [lsort -integer -index 0 $list] {
            lassign $span low high
            if {$right ne "" && $low <= $right} {
                set right [expr {max($right, $high)}]
                continue
            }
            if {$right ne ""} {
                odb::dbObstruction_create $block $layer $left [expr {$track - $half}] $right [expr {$track + $half}]
                incr count
            }
            set left $low
            set right $high
        }
        odb::dbObstruction_create $block $layer $left [expr {$track - $half}] $right [expr {$track + $half}]
        incr count
    }
    puts [format "line_ends: %d M6 shapes of the supply nets, %d keep-outs on %d tracks" \
        [llength $landings] $count [dict size $spans]]
    return $count
}
