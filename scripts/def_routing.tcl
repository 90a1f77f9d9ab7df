# ============================================================================
# def_routing.tcl
# Routed shapes read back through DEF, and the clock nets above the leaf level
# ============================================================================

# Shared by the rule check (check_rules.tcl, which the hand-off package
# carries beside this file) and the clock layer report. The database is read
# before any procedure here runs.

namespace eval def_routing {
    variable layer_width [dict create]
}

# Default wire width of each routing layer, in database units
proc def_routing::init {} {
    variable layer_width
    set layer_width [dict create]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            dict set layer_width [$layer getName] [$layer getWidth]
        }
    }
    return $layer_width
}

# Shapes of a via: {layer x0 y0 x1 y1} relative to its origin
proc def_routing::via_boxes {via} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Rectangle of a wire segment from its centre line, width and end extensions
proc def_routing::segment_rect {x0 y0 x1 y1 width extension0 extension1} {
    set half [expr {$width / 2}]
    if {$y0 == $y1} {
        if {$x0 <= $x1} {
            return [list [expr {$x0 - $extension0}] [expr {$y0 - $half}] [expr {$x1 + $extension1}] [expr {$y0 + $half}]]
        }
        return [list [expr {$x1 - $extension1}] [expr {$y0 - $half}] [expr {$x0 + $extension0}] [expr {$y0 + $half}]]
    }
    if {$y0 <= $y1} {
        return [list [expr {$x0 - $half}] [expr {$y0 - $extension0}] [expr {$x0 + $half}] [expr {$y1 + $extension1}]]
    }
    return [list [expr {$x0 - $half}] [expr {$y1 - $extension1}] [expr {$x0 + $half}] [expr {$y0 + $extension0}]]
}

# Wire widths of a net's non-default rule by layer (empty without one)
proc def_routing::rule_widths {net} {
    variable layer_width
    set widths [dict create]
    if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
        return $widths
    }
    set rule [$net getNonDefaultRule]
    set tech [[ord::get_db] getTech]
    foreach layer_name [dict keys $layer_width] {
        set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
        if {$layer_rule ne "NULL"} {
            dict set widths $layer_name [$layer_rule getWidth]
        }
    }
    return $widths
}

# Decodes one routing statement of a net into shapes {kind layer x0 y0 x1 y1}
proc def_routing::decode_path {tokens widths} {
    variable layer_width
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set shapes {}
    set layer ""
    set width 0
    set have_point 0
    set x 0
    set y 0
    set extension 0
    set count [llength $tokens]
    for {set index 0} {$index < $count} {incr index} {
        set token [lindex $tokens $index]
        switch -- $token {
            NEW - ROUTED - FIXED - COVER - NOSHIELD {
                set have_point 0
                incr index
                set layer [lindex $tokens $index]
                if {![dict exists $layer_width $layer]} {
                    error "unknown layer $layer"
                }
                set width [expr {[dict exists $widths $layer] ? [dict get $widths $layer] : [dict get $layer_width $layer]}]
            }
            TAPER {
                set width [dict get $layer_width $layer]
            }
            TAPERRULE - STYLE - MASK {
                incr index
            }
            VIRTUAL {
                set have_point 1
                set x [lindex $tokens [expr {$index + 2}]]
                set y [lindex $tokens [expr {$index + 3}]]
                incr index 4
            }
            RECT {
                lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx0 dy0 dx1 dy1
                lappend shapes [list patch $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
                incr index 6
            }
            ( {
                set close [lsearch -exact -start $index $tokens )]
                set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
                set new_x [lindex $values 0]
                set new_y [lindex $values 1]
                if {$new_x eq "*"} {
                    set new_x $x
                }
                if {$new_y eq "*"} {
                    set new_y $y
                }
                set new_extension [expr {[llength $values] > 2 ? [lindex $values 2] : $width / 2}]
                if {$have_point} {
                    lappend shapes [concat wire $layer [segment_rect $x $y $new_x $new_y $width $extension $new_extension]]
                }
                set x $new_x
                set y $new_y
                set extension $new_extension
                set have_point 1
                set index $close
            }
            default {
                set via [$tech findVia $token]
                if {$via eq "NULL"} {
                    set via [$block findVia $token]
                }
                if {$via eq "NULL"} {
                    error "unknown via or keyword $token"
                }
                foreach box [via_boxes $via] {
                    lassign $box via_layer bx0 by0 bx1 by1
                    lappend shapes [list via $via_layer [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
                }
                set top [[$via getTopLayer] getName]
                set bottom [[$via getBottomLayer] getName]
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
                set width [expr {[dict exists $widths $layer] ? [dict get $widths $layer] : [dict get $layer_width $layer]}]
            }
        }
    }
    return $shapes
}

# Reads the NETS section of a DEF written from the database. For each net
# statement, select_command (with the DEF name and the name with its escapes
# removed appended) returns a key, or an empty string to pass the net over;
# shape_command is called with the key, the database net and its shapes.
# Returns {in_nets found statements read parse_errors count}; the first
# five unreadable nets are printed with the given prefix.
proc def_routing::read_nets {def_file prefix select_command shape_command} {
    set block [ord::get_db_block]
    set handle [open $def_file]
    set in_nets 0
    set statement ""
    set parse_errors 0
    set nets_read 0
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS\s} $line]} {
                set in_nets 1
            }
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        append statement " " $line
        if {![regexp {;\s*$} $line]} {
            continue
        }
        incr nets_read
        if {![regexp {^\s*-\s+(\S+)} $statement -> escaped_name]} {
            incr parse_errors
            set statement ""
            continue
        }
        set name [string map {\\ ""} $escaped_name]
        set position [string first "+ ROUTED" $statement]
        if {$position < 0} {
            set position [string first "+ FIXED" $statement]
        }
        if {$position < 0} {
            set statement ""
            continue
        }
        set key [{*}$select_command $escaped_name $name]
        if {$key eq ""} {
            set statement ""
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet $escaped_name]
        }
        set body [string range $statement [expr {$position + 2}] end]
        regsub {\+\s+(USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHIELDNET)\s.*$} $body "" body
        set body [string map {( " ( " ) " ) " ; " "} $body]
        if {[catch {set shapes [decode_path $body [rule_widths $net]]} message]} {
            incr parse_errors
            if {$parse_errors <= 5} {
                puts "$prefix: cannot read the routing of $name: $message"
            }
            set statement ""
            continue
        }
        {*}$shape_command $key $net $shapes
        set statement ""
    }
    close $handle
    return [list in_nets $in_nets read $nets_read parse_errors $parse_errors]
}

# Clock cells that pass the clock on: buffers, inverters and clock gates
proc def_routing::is_tree_cell {master} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF|ICG)} [$master getName]]
}

# Leaf sinks: clock pins of registers and macros
proc def_routing::is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return [expr {[[$iterm getMTerm] getName] eq "clk"}]
    }
    return [expr {[$iterm getSigType] eq "CLOCK" && ![is_tree_cell $master]}]
}

# Clock nets traced from the sinks back through the tree cells:
# {leaf_nets upper_nets}, each a dict from net name to net
proc def_routing::clock_nets {} {
    set block [ord::get_db_block]
    set leaf_nets [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [is_sink $iterm]} {
                dict set leaf_nets [$net getName] $net
            }
        }
    }
    set upper_nets [dict create]
    set pending [dict values $leaf_nets]
    set visited [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        if {![dict exists $leaf_nets [$net getName]]} {
            dict set upper_nets [$net getName] $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_tree_cell [$inst getMaster]]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set name [[$input getMTerm] getName]
                    if {[regexp {^ICG} [[$inst getMaster] getName]] && $name ne "CLK"} {
                        continue
                    }
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return [list $leaf_nets $upper_nets]
}
