# ============================================================================
# clock.tcl
# Clock trees of clk and pclk, then timing repair
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/sumbel_kou/setup.tcl
source flow/sumbel_kou/scan.tcl
source flow/sumbel_kou/clock_repair.tcl
source flow/sumbel_kou/clock_gates.tcl

stage::open_database 3_place.odb $settings(corners)
stage::read_rules
stage::constrain
stage::set_layers

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their pins are taken off here, and each gets a
# buffer of its own on the register tree once that is built.
set block_db [ord::get_db_block]
set macro_clocks {}
foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "macro [$inst getName] has no clock"
    }
    lappend macro_clocks [list $inst $net]
    $pin disconnect
}

# ============================================================================
# Tree
# ============================================================================

# The tree builder's own rule would go on the roots of the 80 gated subtrees
# over the merge leaves too, which overflowed global routing about ten times
# over (run r07). The trunk gets its rule below instead.
clock_tree_synthesis \
    -apply_ndr none \
    -root_buf $settings(clock_root_buffer) \
    -buf_list $settings(clock_buffers) \
    -sink_clustering_buffer $settings(clock_sink_buffer) \
    -sink_clustering_enable \
    -sink_clustering_size $settings(clock_cluster) \
    -sink_clustering_max_diameter $settings(clock_diameter) \
    -balance_levels \
    -repair_clock_nets

# ============================================================================
# Gated subtrees
# ============================================================================

# The tree builder clusters no net of fewer than 200 sinks. It halves such
# a net down to leaves of under 15, so each gate's 129 registers hung from
# 16 leaf buffers under a middle level of 7 or 8 buffers, about ten upper
# clock nets in a few square microns. Each gated subtree is built again
# as one buffer under the gate driving a few strong leaf buffers, two upper
# clock nets a gate. Dummy loads go with the buffers they balanced. The gate
# keeps its root buffer because even an ICGx4 would reach the leaf buffers
# at about 63 ps at SS.
proc gate_subtree {gate} {
    set registers {}
    set cells {}
    set nets {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
                continue
            }
            if {![regexp {^(BUF|INV|CKINV)} $cell]} {
                return ""
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                # An inverter that drives anything would turn the clock
                if {![regexp {^BUF} $cell]} {
                    return ""
                }
                lappend nets $output
                lappend pending $output
            }
            lappend cells $inst
        }
    }
    return [list $registers $cells $nets]
}

# Halves along the longer side of the registers' box, down to size
proc split_registers {registers size} {
    if {[llength $registers] <= $size} {
        return [list $registers]
    }
    set points [lmap iterm $registers {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {([llength $points] + 1) / 2}]
    set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
    set high [lmap point [lrange $points $half end] {lindex $point 0}]
    return [concat [split_registers $low $size] [split_registers $high $size]]
}

proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# The buffer's output net takes the suffix _net: a net that bears its cell's
# name cannot stand beside it in a Verilog netlist (run r20)
proc gate_buffer {name master x y input} {
    set block_db [ord::get_db_block]
    if {[$block_db findInst $name] ne "NULL" || [$block_db findNet ${name}_net] ne "NULL"} {
        error "clock: $name exists already"
    }
    set buffer [odb::dbInst_create $block_db $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block_db ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $net
}

set gate_master [[ord::get_db] findMaster $settings(clock_gate_buffer)]
set gate_count 0
set removed 0
set leaf_count 0
set kept {}
set rebuilt {}
set gates {}
foreach inst [$block_db getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gates $inst
    }
}

# Leaf buffers of the ungated register tree under a clock port: buffers
# whose output reaches register clock pins directly, with their input net
# and place. The search does not pass clock gates.
proc ungated_leaf_buffers {port} {
    set leaves {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
                    lassign [$inst getLocation] x y
                    lappend leaves [list $inst $net $x $y]
                    break
                }
            }
            lappend pending $output
        }
    }
    return $leaves
}

# A dummy load of the tree builder: a buffer or inverter whose output is
# left open
proc dummy_load {inst} {
    return [expr {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL"}]
}

# Buffers of a clock port's tree whose outputs reach nothing but dummy
# loads, removed with those loads from the leaves up; returns how many
proc remove_idle_buffers {port} {
    set block_db [ord::get_db_block]
    set count 0
    set found 1
    while {$found} {
        set found 0
        foreach net [clock_repair::network [[$block_db findBTerm $port] getNet]] {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![regexp {^BUF} [[$inst getMaster] getName]] || [dummy_load $inst]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                set dummies {}
                set real 0
                foreach load [$output getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    if {[dummy_load [$load getInst]]} {
                        lappend dummies [$load getInst]
                    } else {
                        incr real
                    }
                }
                if {$real == 0} {
                    foreach dummy $dummies {
                        odb::dbInst_destroy $dummy
                    }
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $output
                    incr count [expr {1 + [llength $dummies]}]
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
    }
    return $count
}

# Clock port whose network holds a clock gate's clock pin
proc gate_port {gate} {
    set net [[$gate findITerm CLK] getNet]
    foreach port {clk pclk} {
        if {[lsearch -exact [clock_repair::network [[[ord::get_db_block] findBTerm $port] getNet]] $net] >= 0} {
            return $port
        }
    }
    error "clock: no clock port reaches [$gate getName]"
}

if {$settings(clock_gate_method) eq "clones"} {
    # Each clock gate is cloned once for each cluster of up to the leaf size
    # of its registers, and each clone stands at its cluster's centre and
    # drives it directly. Its clock pin goes on the input net of the nearest
    # leaf buffer of the ungated tree, so that a clone and its registers
    # stand where a leaf buffer and its registers stand. The enable and scan
    # enable of the clones are data nets, repaired as such.
    set ports {}
    set leaf_buffers [dict create]
    foreach gate $gates {
        dict set ports $gate [gate_port $gate]
    }
    foreach port [lsort -unique [dict values $ports]] {
        dict set leaf_buffers $port [ungated_leaf_buffers $port]
        if {[llength [dict get $leaf_buffers $port]] == 0} {
            error "clock: no leaf buffer under $port"
        }
    }
    set clone_count 0
    foreach gate $gates {
        set subtree [gate_subtree $gate]
        if {$subtree eq ""} {
            lappend kept [$gate getName]
            continue
        }
        lassign $subtree registers cells nets
        foreach iterm $registers {
            $iterm disconnect
        }
        foreach inst $cells {
            odb::dbInst_destroy $inst
        }
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        incr removed [llength $cells]
        incr gate_count
        set port [dict get $ports $gate]
        set first 1
        foreach group [split_registers $registers $settings(clock_gate_leaf_size)] {
            lassign [centre $group] x y
            if {$first} {
                set clone $gate
                set output [[$gate findITerm GCLK] getNet]
                set first 0
            } else {
                incr clone_count
                set name "clkgate_clone_$clone_count"
                if {[$block_db findInst $name] ne "NULL" || [$block_db findNet ${name}_net] ne "NULL"} {
                    error "clock: $name exists already"
                }
                set clone [odb::dbInst_create $block_db [$gate getMaster] $name]
                foreach iterm [$gate getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                    }
                }
                set output [odb::dbNet_create $block_db ${name}_net]
                $output setSigType CLOCK
                [$clone findITerm GCLK] connect $output
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            foreach iterm $group {
                $iterm connect $output
            }
            set best ""
            set best_distance 0
            foreach leaf [dict get $leaf_buffers $port] {
                lassign $leaf buffer input leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $input
                    set best_distance $distance
                }
            }
            set clock_pin [$clone findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $best
            incr leaf_count
        }
    }
    set idle 0
    foreach port {clk pclk} {
        incr idle [remove_idle_buffers $port]
    }
    puts "clock: $gate_count clock gates cloned to $leaf_count gates at the leaf level ($clone_count new), $removed tree cells removed, $idle idle tree cells removed"
    set gates {}
}

foreach gate $gates {
    set subtree [gate_subtree $gate]
    if {$subtree eq "" || [llength [lindex $subtree 0]] <= $settings(clock_gate_leaf_size)} {
        lappend kept [$gate getName]
        continue
    }
    lassign $subtree registers cells nets
    foreach iterm $registers {
        $iterm disconnect
    }
    foreach inst $cells {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    incr removed [llength $cells]

    incr gate_count
    lappend rebuilt $gate
    lassign [centre $registers] x y
    set root [gate_buffer "clkbuf_gate_$gate_count" $gate_master $x $y [[$gate findITerm GCLK] getNet]]
    set index 0
    foreach group [split_registers $registers $settings(clock_gate_leaf_size)] {
        incr index
        lassign [centre $group] x y
        set leaf [gate_buffer "clkbuf_gate_${gate_count}_$index" $gate_master $x $y $root]
        foreach iterm $group {
            $iterm connect $leaf
        }
        incr leaf_count
    }
}
if {$settings(clock_gate_method) ne "clones"} {
    puts "clock: $gate_count gated subtrees rebuilt, $removed tree cells removed, $leaf_count leaf buffers under $gate_count root buffers"
}
if {[llength $kept]} {
    puts "clock: gated subtrees kept as built: [join $kept {, }]"
}
detailed_placement
global_connect

# Leaf nets of the ungated tree under a clock net: nets driven by the tree's
# buffers that reach registers' clock pins directly
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|CKINV)} $cell]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[regexp {^(SDF|DFF|ASYNC)} $cell]} {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# ============================================================================
# Clock gates balanced with the ungated registers
# ============================================================================

# Each group of clock gates gets a tap chain on the gates' own tree, so that
# the gated registers meet the ungated registers' mean (clock_gates.tcl)
set_propagated_clock [all_clocks]

proc pin_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return ""
    }
    return $arrival
}

proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Nets of the ungated register tree driven by a clock buffer, with the
# arrival at the buffer's output
proc tree_taps {root} {
    set taps {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [tree_loads $net] {
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} {
                continue
            }
            set arrival [pin_arrival $output]
            if {$arrival ne ""} {
                lassign [$output getAvgXY] found x y
                lappend taps [list [$output getNet] $arrival $x $y]
            }
            lappend pending [$output getNet]
        }
    }
    return $taps
}

# Taps for the SRAM clocks: the register tree's nets and the gates' tree's,
# less the clock gates' tap chains and the SRAM buffers and branches
proc free_taps {root} {
    set taps {}
    foreach tap [tree_taps $root] {
        set driver [[lindex $tap 0] getFirstOutput]
        if {$driver ne "NULL" && ![regexp {^clkbuf_(gate_tap|sram)_} [[$driver getInst] getName]]} {
            lappend taps $tap
        }
    }
    return $taps
}

if {$settings(clock_gate_balance) eq "taps" && [llength $rebuilt]} {
    clock_gates::first $rebuilt
}

# ============================================================================
# Trunk rule
# ============================================================================

# Double spacing on M6 and M7 for the nets of the first levels from each
# clock port, above the clock gates. The gated subtrees' roots stay on the
# default rule: with it they overflowed (run r07).
create_ndr -name clock_trunk \
    -spacing [list M6 [expr {2 * 0.032}] M7 [expr {2 * 0.032}]] \
    -width   [list M6 0.032 M7 0.032]

set trunk_nets {}
foreach port {clk pclk} {
    set level_nets [list [[$block_db findBTerm $port] getNet]]
    for {set level 0} {$level < $settings(clock_trunk_levels)} {incr level} {
        set next {}
        foreach net $level_nets {
            set buffers_only 1
            foreach iterm [tree_loads $net] {
                if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    set buffers_only 0
                    continue
                }
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
            if {$buffers_only} {
                assign_ndr -ndr clock_trunk -net [$net getName]
                lappend trunk_nets [$net getName]
            }
        }
        set level_nets $next
    }
}
puts "clock: trunk rule on [llength $trunk_nets] nets: [join $trunk_nets {, }]"

# ============================================================================
# SRAM clock buffers
# ============================================================================

# Each SRAM gets a buffer of its own, fed from the register tree net whose
# arrival comes closest to the target: the registers' mean arrival less the
# advance set in setup. The advance covers the macros' write hold, so that
# hold repair leaves their inputs alone (specification, clocking section).
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival over every register under a clock net, gated and ungated:
# the specification's clocking section sets the macros' advance against
# the mean of all registers, and the gated registers arrive earlier than
# the others (run r20b: 32.6 ps at SS), so a mean of the ungated ones alone
# left two macros 79.0 and 77.1 ps ahead
proc register_mean_arrival {root} {
    set sum 0.0
    set count 0
    foreach net [clock_repair::network $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                set arrival [pin_arrival $iterm]
                if {$arrival ne ""} {
                    set sum [expr {$sum + $arrival}]
                    incr count
                }
            }
        }
    }
    if {$count == 0} {
        error "no register arrival under [$root getName]"
    }
    puts [format "clock: %d registers under %s, mean arrival %.1f ps" $count [$root getName] [expr {$sum / $count}]]
    return [expr {$sum / $count}]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster $settings(sram_clock_buffer)]

# Tap nearest the target, one picosecond counting as 4 um of wire; delay is
# the buffer's and the branch wire's estimate
proc sram_tap {taps pin_x pin_y target delay} {
    global settings dbu
    set best ""
    set best_cost 0
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        if {$distance > $settings(sram_clock_reach)} {
            continue
        }
        set cost [expr {abs($arrival + $delay - $target) + $distance / 4.0}]
        if {$best eq "" || $cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

# The taps of lowest cost as sram_tap counts it, best first, at most count
proc sram_candidates {taps pin_x pin_y target delay count} {
    global settings dbu
    set costed {}
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        if {$distance > $settings(sram_clock_reach)} {
            continue
        }
        lappend costed [list [expr {abs($arrival + $delay - $target) + $distance / 4.0}] $tap]
    }
    return [lmap entry [lrange [lsort -real -index 0 $costed] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

set root_means [dict create]
set root_taps [dict create]
set sram_entries {}
foreach entry $macro_clocks {
    lassign $entry inst root
    if {![dict exists $root_means $root]} {
        dict set root_means $root [register_mean_arrival $root]
        dict set root_taps $root [free_taps $root]
    }
    set mean [dict get $root_means $root]
    set target [expr {$mean - $settings(sram_clock_advance)}]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set tap [sram_tap [dict get $root_taps $root] $pin_x $pin_y $target $settings(sram_buffer_delay)]
    if {$tap eq ""} {
        error "no tree net within $settings(sram_clock_reach) um of [$inst getName]"
    }
    lassign $tap net arrival tap_x tap_y

    set name "clkbuf_sram_[string map {. _ \\ {}} [$inst getName]]"
    set buffer [odb::dbInst_create $block_db $sram_buffer $name]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output_net [odb::dbNet_create $block_db "${name}_net"]
    $output_net setSigType CLOCK
    [$buffer findITerm Y] connect $output_net
    $pin connect $output_net
    lappend sram_entries [list $inst $buffer $root $target $arrival]
}

# The buffers sit at the macros' clock pins, so the long part of the path is
# a branch of the upper net on M6 and M7, and go to legal sites there
detailed_placement
global_connect
estimate_parasitics -placement

# A second choice where the first missed: the branch and buffer delay just
# measured replaces the estimate
foreach entry $sram_entries {
    lassign $entry inst buffer root target arrival
    set measured [pin_arrival [$inst findITerm clk]]
    if {abs($measured - $target) <= $settings(sram_clock_tolerance)} {
        continue
    }
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set tap [sram_tap [dict get $root_taps $root] $pin_x $pin_y $target [expr {$measured - $arrival}]]
    set input [$buffer findITerm A]
    if {$tap ne "" && [lindex $tap 0] ne [$input getNet]} {
        $input disconnect
        $input connect [lindex $tap 0]
    }
}
detailed_placement
global_connect
estimate_parasitics -placement

# ============================================================================
# SRAM clock branches
# ============================================================================

# No tree net near the east edge arrives early enough for the metadata
# macros (run r14). Macros that still miss get a branch of their own, a
# chain of buffers from an earlier tree net, one buffer every span of wire.
# Macros whose clock buffers lie within the cluster diameter share a branch.
set branch_master [[ord::get_db] findMaster $settings(sram_branch_buffer)]
set branch_count 0

proc distance_um {x0 y0 x1 y1} {
    global dbu
    return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
}

proc branch_stages {length} {
    global settings
    return [expr {max(1, int(ceil($length / $settings(sram_branch_span))))}]
}

# Tree net whose arrival, with the branch from its driver and the macro's
# buffer, comes closest to the target; wire counts as in sram_tap
proc branch_source {taps end_x end_y target stage_delay buffer_delay} {
    set best ""
    set best_cost 0
    foreach tap $taps {
        lassign $tap net arrival x y
        set length [distance_um $x $y $end_x $end_y]
        set estimate [expr {$arrival + [branch_stages $length] * $stage_delay + $buffer_delay}]
        set cost [expr {abs($estimate - $target) + $length / 4.0}]
        if {$best eq "" || $cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

# Buffers at equal steps from the source driver, first along x and then
# along y; the last one drives the macros' buffers
proc build_branch {tap end_x end_y loads} {
    global block_db branch_master branch_count
    lassign $tap source arrival x0 y0
    set length [distance_um $x0 $y0 $end_x $end_y]
    set stages [branch_stages $length]
    set total [expr {abs($end_x - $x0) + abs($end_y - $y0)}]
    set step_x [expr {$end_x >= $x0 ? 1 : -1}]
    set step_y [expr {$end_y >= $y0 ? 1 : -1}]
    set input_net $source
    set buffers {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {$total * $stage / $stages}]
        set run_x [expr {min($along, abs($end_x - $x0))}]
        set x [expr {$x0 + $step_x * $run_x}]
        set y [expr {$y0 + $step_y * ($along - $run_x)}]
        incr branch_count
        set name "clkbuf_sram_branch_$branch_count"
        set buffer [odb::dbInst_create $block_db $branch_master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        set net [odb::dbNet_create $block_db "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        assign_ndr -ndr clock_trunk -net [$net getName]
        set input_net $net
        lappend buffers $buffer
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    return $buffers
}

proc remove_branch {buffers} {
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        odb::dbInst_destroy $buffer
    }
}

# Macros that missed, in groups by clock pin
set groups {}
foreach entry $sram_entries {
    lassign $entry inst buffer root target
    set measured [pin_arrival [$inst findITerm clk]]
    if {abs($measured - $target) <= $settings(sram_clock_tolerance)} {
        continue
    }
    lassign [$buffer getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] members group_root group_x group_y
        if {$group_root eq $root && [distance_um $x $y $group_x $group_y] <= $settings(clock_diameter)} {
            lappend members $entry
            lset groups $index [list $members $root $group_x $group_y]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend groups [list [list $entry] $root $x $y]
    }
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [pin_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

set branches {}
foreach group $groups {
    lassign $group members root end_x end_y
    set target [lindex $members 0 3]
    set loads [lmap entry $members {[lindex $entry 1] findITerm A}]
    set tap [branch_source [dict get $root_taps $root] $end_x $end_y $target \
        $settings(sram_branch_delay) $settings(sram_buffer_delay)]
    set buffers [build_branch $tap $end_x $end_y $loads]
    lappend branches [list $members $root $end_x $end_y $tap $buffers]
}
if {[llength $branches]} {
    detailed_placement
    global_connect
    estimate_parasitics -placement
}

# A second choice of source where the first missed, on the stage and buffer
# delays just measured
set rebuilt 0
for {set index 0} {$index < [llength $branches]} {incr index} {
    lassign [lindex $branches $index] members root end_x end_y tap buffers
    set target [lindex $members 0 3]
    set loads [lmap entry $members {[lindex $entry 1] findITerm A}]
    set macro_arrival [mean_arrival [lmap entry $members {[lindex $entry 0] findITerm clk}]]
    if {abs($macro_arrival - $target) <= $settings(sram_clock_tolerance)} {
        continue
    }
    set input_arrival [mean_arrival $loads]
    set stage_delay [expr {($input_arrival - [lindex $tap 1]) / [llength $buffers]}]
    set buffer_delay [expr {$macro_arrival - $input_arrival}]
    set choice [branch_source [dict get $root_taps $root] $end_x $end_y $target $stage_delay $buffer_delay]
    if {[lindex $choice 0] eq [lindex $tap 0]} {
        continue
    }
    remove_branch $buffers
    set buffers [build_branch $choice $end_x $end_y $loads]
    lset branches $index [list $members $root $end_x $end_y $choice $buffers]
    incr rebuilt
}
if {$rebuilt} {
    detailed_placement
    global_connect
    estimate_parasitics -placement
}

foreach branch $branches {
    lassign $branch members root end_x end_y tap buffers
    set length [distance_um [lindex $tap 2] [lindex $tap 3] $end_x $end_y]
    puts [format "clock: branch of %d buffers, %.0f um, from %s (%.1f ps) to %s" [llength $buffers] $length \
        [[lindex $tap 0] getName] [lindex $tap 1] [join [lmap entry $members {[lindex $entry 0] getName}] {, }]]
}

foreach entry $sram_entries {
    lassign $entry inst buffer root target
    set mean [dict get $root_means $root]
    set measured [pin_arrival [$inst findITerm clk]]
    puts [format "clock: %s on %s, arrives at %.1f ps, %.1f ps ahead of the register mean (target %.1f)" \
        [$inst getName] [[[$buffer findITerm A] getNet] getName] $measured [expr {$mean - $measured}] \
        $settings(sram_clock_advance)]
}

# The SRAM clocks aimed once more, after the clock gates' last choice of tap
# chains, which moves the registers' mean: in trial r22a, with the taps
# chosen before it only, four macros were 108.0 to 123.1 ps ahead at SS on
# global-route parasitics. This aim is closer than the first choice's, and
# short of the advance by the drift set in setup: in trial r22d, aimed at
# the advance itself, the macros gained 7.2 to 16.0 ps of advance from the
# clock stage to global route (one ended 124.0 ps ahead), and in run r21
# they moved by -11.2 to +6.4 ps from global route to sign-off.
proc sram_again {} {
    global settings sram_entries branches root_means
    set taps [dict create]
    foreach root [dict keys $root_means] {
        dict set root_means $root [register_mean_arrival $root]
        dict set taps $root [free_taps $root]
    }
    set advance [expr {$settings(sram_clock_advance) - $settings(sram_clock_drift)}]
    set on_branch {}
    set moved 0
    for {set index 0} {$index < [llength $branches]} {incr index} {
        lassign [lindex $branches $index] members root end_x end_y tap buffers
        set target [expr {[dict get $root_means $root] - $advance}]
        set loads [lmap entry $members {[lindex $entry 1] findITerm A}]
        foreach entry $members {
            lappend on_branch [[lindex $entry 0] getName]
        }
        set macro_arrival [mean_arrival [lmap entry $members {[lindex $entry 0] findITerm clk}]]
        if {abs($macro_arrival - $target) <= $settings(sram_clock_aim)} {
            continue
        }
        set input_arrival [mean_arrival $loads]
        set source_arrival [pin_arrival [[lindex $buffers 0] findITerm A]]
        set stage_delay [expr {($input_arrival - $source_arrival) / [llength $buffers]}]
        set buffer_delay [expr {$macro_arrival - $input_arrival}]
        set choice [branch_source [dict get $taps $root] $end_x $end_y $target $stage_delay $buffer_delay]
        if {$choice eq "" || [lindex $choice 0] eq [[[lindex $buffers 0] findITerm A] getNet]} {
            continue
        }
        # Built and timed; the old branch comes back unless the new one is
        # closer
        set old_error [expr {abs($macro_arrival - $target)}]
        remove_branch $buffers
        set buffers [build_branch $choice $end_x $end_y $loads]
        detailed_placement
        global_connect
        estimate_parasitics -placement
        set new_arrival [mean_arrival [lmap entry $members {[lindex $entry 0] findITerm clk}]]
        if {abs($new_arrival - $target) >= $old_error} {
            remove_branch $buffers
            set buffers [build_branch $tap $end_x $end_y $loads]
            detailed_placement
            global_connect
            estimate_parasitics -placement
            continue
        }
        lset branches $index [list $members $root $end_x $end_y $choice $buffers]
        incr moved
    }
    foreach entry $sram_entries {
        lassign $entry inst buffer root
        if {[lsearch -exact $on_branch [$inst getName]] >= 0} {
            continue
        }
        set target [expr {[dict get $root_means $root] - $advance}]
        set measured [pin_arrival [$inst findITerm clk]]
        if {abs($measured - $target) <= $settings(sram_clock_aim)} {
            continue
        }
        # The nearest candidates on the estimate are each tried and timed,
        # and the best one stays, the present tap included: a move judged on
        # the estimate alone left two macros 69.6 and 71.7 ps ahead, aimed
        # at 93 ps, since the new tap's wire differs from the old one's
        set input [$buffer findITerm A]
        set original [$input getNet]
        lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
        set delay [expr {$measured - [pin_arrival $input]}]
        set best_net $original
        set best_error [expr {abs($measured - $target)}]
        set candidates [sram_candidates [dict get $taps $root] $pin_x $pin_y $target $delay $settings(sram_clock_tries)]
        foreach tap $candidates {
            set net [lindex $tap 0]
            if {$net eq $original} {
                continue
            }
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set error [expr {abs([pin_arrival [$inst findITerm clk]] - $target)}]
            if {$error < $best_error} {
                set best_net $net
                set best_error $error
            }
        }
        if {[$input getNet] ne $best_net} {
            $input disconnect
            $input connect $best_net
        }
        estimate_parasitics -placement
        if {$best_net ne $original} {
            incr moved
        }
        # Still off: a branch of its own, as for a macro that no tap reaches
        # in time, built, timed and kept only if closer. The taps near a
        # macro can lie far apart in arrival: u_suffix_ram0 had 75.1 and
        # 111.6 ps ahead against an aim of 93 ps on r21's placement.
        if {$best_error > $settings(sram_clock_aim)} {
            set buffer_delay [expr {[pin_arrival [$inst findITerm clk]] - [pin_arrival $input]}]
            set choice [branch_source [dict get $taps $root] $pin_x $pin_y $target $settings(sram_branch_delay) $buffer_delay]
            if {$choice ne ""} {
                set buffers [build_branch $choice $pin_x $pin_y [list $input]]
                detailed_placement
                global_connect
                estimate_parasitics -placement
                set error [expr {abs([pin_arrival [$inst findITerm clk]] - $target)}]
                if {$error < $best_error} {
                    lappend branches [list [list $entry] $root $pin_x $pin_y $choice $buffers]
                    lappend on_branch [$inst getName]
                    if {$best_net eq $original} {
                        incr moved
                    }
                } else {
                    remove_branch $buffers
                    $input connect $best_net
                    detailed_placement
                    global_connect
                    estimate_parasitics -placement
                }
            }
        }
    }
    if {$moved} {
        detailed_placement
        global_connect
        estimate_parasitics -placement
    }
    foreach entry $sram_entries {
        lassign $entry inst buffer root
        set mean [dict get $root_means $root]
        set measured [pin_arrival [$inst findITerm clk]]
        puts [format "clock: %s again, on %s, %.1f ps ahead of the register mean %.1f ps (aim %.1f)" \
            [$inst getName] [[[$buffer findITerm A] getNet] getName] [expr {$mean - $measured}] $mean \
            $advance]
    }
    puts "clock: SRAM clocks aimed again, $moved taps or branch sources moved"
    return $moved
}

# ============================================================================
# Scan order
# ============================================================================

# The chains were stitched by location before the tree existed. A shift
# between leaf nets sees their skew, which hold repair then buffers: run
# r21 kept 852 hold cells on 815 links between gated subtrees.
switch -- $settings(scan_order) {
    subtree { scan::order_by_subtree [stage::path scan_chains.txt] [stage::path scan_chains_4_cts.txt] }
    leaf    { scan::order_by_leaf [stage::path scan_chains.txt] [stage::path scan_chains_4_cts.txt] }
    default { error "clock: unknown scan order $settings(scan_order)" }
}
global_connect
estimate_parasitics -placement

# ============================================================================
# Clock slew
# ============================================================================

# The tree builder sizes for the library's limit. A driver whose clock pins
# see more than the constraints' clock transition, less a margin for the
# routed wire, is upsized a step at a time, and split at the largest size.
proc slew_rounds {} {
    global settings
    for {set round 1} {$round <= $settings(clock_slew_rounds)} {incr round} {
        set changed [clock_repair::slew $settings(clock_slew_limit) $settings(clock_upsize) $settings(clock_gate_upsize)]
        puts "clock: slew round $round, [llength $changed] nets changed"
        if {[llength $changed] == 0} {
            break
        }
        detailed_placement
        global_connect
        estimate_parasitics -placement
    }
}
slew_rounds

# The rounds upsize clock gates, which shortens their subtrees: the gates'
# tap chains are chosen once more, and the rounds repeat for what changed
if {$settings(clock_gate_balance) eq "taps" && [llength $rebuilt]} {
    clock_gates::settle "clock slew repair"
    estimate_parasitics -placement
    slew_rounds
    estimate_parasitics -placement
    clock_gates::report "last slew rounds" 0
    # Each move loads the tap's net and so moves the macros already aimed
    # there: a second pass aims them again
    for {set pass 1} {$pass <= 2} {incr pass} {
        if {[sram_again] == 0} {
            break
        }
    }
    slew_rounds
}

# ============================================================================
# Timing repair against the built tree
# ============================================================================

set ::clock_tree_built 1
stage::constrain_after {estimate_parasitics -placement}
repair_clock_nets

detailed_placement
global_connect

estimate_parasitics -placement
stage::repair_setup
stage::repair_hold

detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
stage::save 4_cts.odb
report::stage 4_cts
tee -quiet -file [report::file_path 4_cts clock_skew.txt] report_clock_skew
tee -quiet -file [report::file_path 4_cts clock_latency.txt] report_clock_latency
report::fast_share_check
