# ============================================================================
# clock_pin_census.tcl
# Upper clock nets, close pin pairs by kind, gated subtree shape
# ============================================================================

# CENSUS_DB names a database of the clock stage or later; run from the
# repository root. A close pin pair is two pins of different upper clock nets
# whose boxes lie less than 0.7 um apart on both axes, counted once for each
# unordered pair: the test of clock_route::separate_boxes, whose own count
# (each pair from both pins, less pins that an earlier cut moved clear) is
# printed beside it. Pairs are sorted into kinds:
#   inside one cell       both pins on one cell (a clock gate's CLK and GCLK,
#                         a buffer's A and Y)
#   one gated subtree     two cells below the same clock gate
#   two gated subtrees    cells below two different clock gates side by side
#   ungated tree          at least one of the nets above every clock gate
source flow/lib/kit.tcl
source flow/sumbel_kou/setup.tcl
source flow/sumbel_kou/clock_guides.tcl

if {![info exists ::env(CENSUS_DB)] || ![file readable $::env(CENSUS_DB)]} {
    error "clock_pin_census: CENSUS_DB is unset or unreadable"
}
set database $::env(CENSUS_DB)
read_db $database
set block [ord::get_db_block]
set limit [ord::microns_to_dbu 0.7]

set upper_nets [clock_guides::upper_nets]
set upper [dict create]
foreach net $upper_nets {
    dict set upper [$net getName] $net
}

# Pin boxes of the upper nets, as clock_route::separate_boxes takes them
set pins {}
foreach net $upper_nets {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
            }
        }
    }
}

# Gated subtree of each net: the clock gate above it, if any
set gate_of [dict create]
proc mark_subtree {net gate} {
    global gate_of upper
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        dict set gate_of [$current getName] $gate
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
}
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
            lappend gates $inst
            mark_subtree $output [$inst getName]
        }
    }
}

# Close pairs: pins of different nets whose boxes lie less than the limit
# apart on both axes (the larger axis gap, negative when they overlap)
set bin_size [ord::microns_to_dbu 2.0]
set bins [dict create]
for {set index 0} {$index < [llength $pins]} {incr index} {
    lassign [lindex $pins $index] name x0 y0 x1 y1
    dict lappend bins [list [expr {$x0 / $bin_size}] [expr {$y0 / $bin_size}]] $index
}
# Cell of a pin name (instance names hold slashes); a port is its own cell
proc pin_cell {pin_name} {
    if {[string first / $pin_name] < 0} {
        return $pin_name
    }
    return [join [lrange [split $pin_name /] 0 end-1] /]
}
proc pin_role {pin_name} {
    set inst [join [lrange [split $pin_name /] 0 end-1] /]
    set pin [lindex [split $pin_name /] end]
    if {[regexp {^clkbuf_gate_[0-9]+$} $inst]} {
        return "gate root $pin"
    } elseif {[regexp {^clkbuf_gate_[0-9]+_[0-9]+$} $inst]} {
        return "gate leaf $pin"
    } elseif {[regexp {u_icg$} $inst]} {
        return "clock gate $pin"
    } elseif {[dict exists $::gate_of [dict get $::pin_nets $pin_name]]} {
        return "gated tree $pin"
    }
    return "free tree $pin"
}
set close_roles [dict create]
set pin_nets [dict create]
foreach pin $pins {
    dict set pin_nets [lindex $pin 5] [lindex $pin 0]
}
# Closest pair of each pin: {gap kind}
set pin_pair [dict create]
set close 0
set close_gated 0
set close_nets [dict create]
set close_kinds [dict create]
for {set index 0} {$index < [llength $pins]} {incr index} {
    lassign [lindex $pins $index] name x0 y0 x1 y1 pin_name
    set bx [expr {$x0 / $bin_size}]
    set by [expr {$y0 / $bin_size}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
            if {![dict exists $bins $key]} continue
            foreach other [dict get $bins $key] {
                if {$other <= $index} continue
                lassign [lindex $pins $other] other_name qx0 qy0 qx1 qy1 other_pin
                if {$other_name eq $name} continue
                set apart [expr {max(max($qx0 - $x1, $x0 - $qx1), max($qy0 - $y1, $y0 - $qy1))}]
                if {$apart >= $limit} continue
                incr close
                dict set close_nets $name 1
                dict set close_nets $other_name 1
                set gated [expr {[dict exists $gate_of $name] || [dict exists $gate_of $other_name]}]
                incr close_gated $gated
                set same_cell [expr {[pin_cell $pin_name] eq [pin_cell $other_pin]}]
                if {$same_cell} {
                    set kind "inside one cell"
                } elseif {[dict exists $gate_of $name] && [dict exists $gate_of $other_name]} {
                    if {[dict get $gate_of $name] eq [dict get $gate_of $other_name]} {
                        set kind "one gated subtree"
                    } else {
                        set kind "two gated subtrees"
                    }
                } else {
                    set kind "ungated tree"
                }
                dict incr close_kinds $kind
                foreach one [list $pin_name $other_pin] {
                    if {![dict exists $pin_pair $one] || $apart < [lindex [dict get $pin_pair $one] 0]} {
                        dict set pin_pair $one [list $apart $kind]
                    }
                }
                set roles [lsort [list [pin_role $pin_name] [pin_role $other_pin]]]
                dict incr close_roles [join $roles " - "]
            }
        }
    }
}

set gated_upper 0
dict for {name net} $upper {
    if {[dict exists $gate_of $name]} {
        incr gated_upper
    }
}
# The flow's own count, as the clock session logs it for M2
source flow/sumbel_kou/clock_route.tcl
clock_route::separate_boxes $upper_nets [ord::microns_to_dbu 1.0] [ord::microns_to_dbu 0.1] [ord::microns_to_dbu 0.3]

puts [format "census: %d upper clock nets, %d in gated subtrees, %d pins" \
    [dict size $upper] $gated_upper [llength $pins]]
puts [format "census: %d close pin pairs under 0.7 um on %d nets, %d touching a gated subtree" \
    $close [dict size $close_nets] $close_gated]
foreach kind {"inside one cell" "one gated subtree" "two gated subtrees" "ungated tree"} {
    set count 0
    if {[dict exists $close_kinds $kind]} {
        set count [dict get $close_kinds $kind]
    }
    puts "census:   kind $kind: $count"
}
foreach {roles count} [lsort -stride 2 -index 1 -integer -decreasing $close_roles] {
    puts "census:   pair $roles: $count"
}

# Pieces below the clock layers (CENSUS_PIECES, the clock layer report's
# piece list) by the kind of the closest pair at the pin nearest each piece
if {[info exists ::env(CENSUS_PIECES)] && $::env(CENSUS_PIECES) ne ""} {
    set handle [open $::env(CENSUS_PIECES)]
    set header [split [gets $handle] ,]
    set pin_column [lsearch -exact $header pin]
    set net_column [lsearch -exact $header net]
    if {$pin_column < 0 || $net_column < 0} {
        error "clock_pin_census: $::env(CENSUS_PIECES) has no net or pin column"
    }
    set piece_kinds [dict create]
    set piece_nets [dict create]
    set pieces 0
    while {[gets $handle line] >= 0} {
        if {$line eq ""} continue
        set fields [split $line ,]
        set pin [lindex $fields $pin_column]
        set kind "no close pair"
        if {[dict exists $pin_pair $pin]} {
            set kind [lindex [dict get $pin_pair $pin] 1]
        }
        dict incr piece_kinds $kind
        dict set piece_nets $kind [lindex $fields $net_column] 1
        incr pieces
    }
    close $handle
    puts "census: $pieces pieces below the clock layers, by the kind of the closest pair at their pin"
    foreach kind {"inside one cell" "one gated subtree" "two gated subtrees" "ungated tree" "no close pair"} {
        set count 0
        set nets 0
        if {[dict exists $piece_kinds $kind]} {
            set count [dict get $piece_kinds $kind]
            set nets [dict size [dict get $piece_nets $kind]]
        }
        puts "census:   pieces $kind: $count on $nets nets"
    }
}

# ============================================================================
# Gated subtree shape
# ============================================================================

# Per gate: buffers by depth and master, upper nets, leaf nets and fanouts
set depth_counts [dict create]
set masters [dict create]
set leaf_fanouts {}
set upper_fanouts {}
set leaf_totals {}
set upper_totals {}
set gate_masters [dict create]
foreach gate $gates {
    dict incr gate_masters [[$gate getMaster] getName]
    set pending [list [list [[$gate findITerm GCLK] getNet] 0]]
    set leaves 0
    set uppers 0
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        set fanout 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} {
                    puts "census: [$inst getName] ($master) drives nothing"
                    continue
                }
                incr buffers
                dict incr depth_counts [expr {$depth + 1}]
                dict incr masters "depth [expr {$depth + 1}] [regsub {_ASAP7_75t_.*$} $master {}]"
                lappend pending [list $output [expr {$depth + 1}]]
            }
        }
        if {[dict exists $upper [$net getName]]} {
            incr uppers
            lappend upper_fanouts $fanout
        } else {
            incr leaves
            lappend leaf_fanouts $fanout
        }
    }
    lappend leaf_totals $leaves
    lappend upper_totals $uppers
}

proc summary {values} {
    if {![llength $values]} {
        return "none"
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [format "n %d mean %.1f min %s median %s max %s" [llength $values] $mean \
        [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}

puts "census: [llength $gates] clock gates: [join [lmap {k v} $gate_masters {list $k $v}] {, }]"
puts "census: upper nets per gate   [summary $upper_totals]"
puts "census: leaf nets per gate    [summary $leaf_totals]"
puts "census: upper net fanout      [summary $upper_fanouts]"
puts "census: leaf net fanout       [summary $leaf_fanouts]"
foreach key [lsort -dictionary [dict keys $masters]] {
    puts "census:   buffers $key [dict get $masters $key]"
}
