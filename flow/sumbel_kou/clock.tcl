# ============================================================================
# clock.tcl
# Clock trees of clk and pclk, then timing repair
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/sumbel_kou/setup.tcl

stage::open_database 3_place.odb $settings(corners)
stage::read_rules
stage::constrain
stage::set_layers

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their pins are taken off and later hung on the
# register tree's nearest leaf net.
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

# No non-default rule on the trunks. With double spacing on M6 and M7, the
# roots of the 80 gated subtrees over the merge leaves overflowed about 20
# global-route cells by ten times their capacity; without it there is none.
clock_tree_synthesis \
    -apply_ndr none \
    -root_buf $settings(clock_root_buffer) \
    -buf_list $settings(clock_buffers) \
    -sink_clustering_enable \
    -sink_clustering_size $settings(clock_cluster) \
    -sink_clustering_max_diameter $settings(clock_diameter) \
    -balance_levels \
    -repair_clock_nets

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

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getAvgXY]
        }
    }
    return ""
}

# Each SRAM joins the leaf net whose driver is nearest its clock pin
foreach entry $macro_clocks {
    lassign $entry inst root
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
        lassign [net_driver_location $net] found x y
        if {!$found} {
            continue
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf net of [$root getName] for [$inst getName]"
    }
    $pin connect $best
    puts "clock: [$inst getName] on [$best getName], [format %.1f [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]] um from its driver"
}

# ============================================================================
# Timing repair against the built tree
# ============================================================================

set ::clock_tree_built 1
stage::constrain
estimate_parasitics -placement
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
