# ============================================================================
# clock_net_slew.tcl
# Clock nets one by one: worst sink slew, sinks, span and wire by layer
# ============================================================================

# One corner a session (CLOCK_CORNER: ss, tt or ff) on a database of any
# stage from the clock tree on (CLOCK_DB), with the parasitics named by
# CLOCK_PARASITICS:
#   placement  the clock stage's estimate (clock wire RC from setup)
#   global     the global route's guides, as the global route stage reads them
#   <file>     a SPEF of the routed database
# Writes one line per clock net to CLOCK_OUT and prints the register clock
# pins (worst slew, arrival spread, gated against ungated means) and the
# nets over the flow's clock target, which are the nets that an ECO clock
# round on this database would split.

foreach name {CLOCK_DB CLOCK_PARASITICS CLOCK_CORNER CLOCK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_net_slew: $name is not set"
    }
}
set ::env(BUILD_DIR) [file dirname $::env(CLOCK_DB)]
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/sumbel_kou/setup.tcl
source flow/sumbel_kou/clock_guides.tcl

set corner  $::env(CLOCK_CORNER)
set source  $::env(CLOCK_PARASITICS)
stage::require $::env(CLOCK_DB) "clock_net_slew database"
stage::read_timing [list $corner]
read_db $::env(CLOCK_DB)
stage::bar_cells
kit::set_parasitics $settings(clock_wire_rc)
if {[info exists ::env(RULES_TCL)] && $::env(RULES_TCL) ne ""} {
    stage::read_rules
}
set ::clock_tree_built 1
set ::sdc_mode func
set ::sdc_scan_free 1
set ::sdc_drivers 1
source $settings(sdc)
stage::set_layers

switch -- $source {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    default {
        stage::require $source "clock_net_slew parasitics"
        read_spef $source
    }
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_of {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc worst_slew {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise in {"" INF -INF} || $fall in {"" INF -INF}} {
        error "clock_net_slew: [get_full_name $pin] has no slew"
    }
    return [expr {max($rise, $fall)}]
}

# Routed wire length (um) by layer, from the database's wire
proc wire_by_layer {net} {
    global dbu
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {1} {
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
        set layer [[$decoder getLayer] getName]
        if {$previous ne "" && [lindex $previous 2] eq $layer} {
            lassign $previous px py
            dict incr lengths $layer [expr {abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y $layer]
    }
    return $lengths
}

# ============================================================================
# The clock networks, net by net
# ============================================================================

set upper [dict create]
foreach net [clock_guides::upper_nets] {
    dict set upper [$net getName] 1
}

# Nets from each clock port down through buffers, inverters and clock gates,
# with whether a clock gate lies above them
set nets {}
set gated [dict create]
foreach port {clk pclk} {
    set pending [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net below_gate
        set pending [lrange $pending 1 end]
        lappend nets $net
        dict set gated [$net getName] $below_gate
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $cell]} {
                set output [$inst findITerm Y]
                set next $below_gate
            } elseif {[regexp {^ICG} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
                set next 1
            } else {
                continue
            }
            if {[$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $next]
            }
        }
    }
}

set layers {M1 M2 M3 M4 M5 M6 M7}
set out [open $::env(CLOCK_OUT) w]
puts $out "# clock_net_slew.tcl: [file tail $::env(CLOCK_DB)], parasitics $source, corner $corner"
puts $out [join [concat {net kind gated driver master sinks worst_slew_ps span_um} [lmap l $layers {set l}]] "\t"]
set over {}
set worst [dict create upper 0.0 leaf 0.0]
foreach net $nets {
    set name [$net getName]
    set driver ""
    set master ""
    set slew 0.0
    set sinks 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            set master [[[$iterm getInst] getMaster] getName]
        } elseif {[$iterm isInputSignal]} {
            set slew [expr {max($slew, [worst_slew [pin_of $iterm]])}]
            incr sinks
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {$sinks == 0} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set kind [expr {[dict exists $upper $name] ? "upper" : "leaf"}]
    dict set worst $kind [expr {max([dict get $worst $kind], $slew)}]
    set lengths [wire_by_layer $net]
    set row [list $name $kind [dict get $gated $name] $driver $master $sinks [format %.1f $slew] [format %.1f $span]]
    foreach layer $layers {
        set length 0
        if {[dict exists $lengths $layer]} {
            set length [dict get $lengths $layer]
        }
        lappend row [format %.1f [expr {$length / double($dbu)}]]
    }
    puts $out [join $row "\t"]
    if {$slew > $settings(clock_slew_limit) && $driver ne ""} {
        lappend over [list $name $kind $master $sinks $slew]
    }
}
close $out

# ============================================================================
# Register clock pins
# ============================================================================

# A register is gated when its clock net lies below a clock gate
set slews {}
set arrivals [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    set pin [pin_of $iterm]
    set net [$iterm getNet]
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || $arrival in {"" INF -INF} || $net eq "NULL"} {
        error "clock_net_slew: [$inst getName]/CLK has no clock arrival"
    }
    lappend slews [worst_slew $pin]
    set kind [expr {[dict get $gated [$net getName]] ? "gated" : "ungated"}]
    dict lappend arrivals "[get_name $clocks] $kind" $arrival
}

puts [format "clock_net_slew: %s, parasitics %s, corner %s" [file tail $::env(CLOCK_DB)] $source $corner]
set high [llength [lmap slew $slews {if {$slew > 60.0} {set slew} else continue}]]
puts [format "register clock pins: worst slew %.1f ps, %d of %d over 60 ps" \
    [tcl::mathfunc::max {*}$slews] $high [llength $slews]]
puts [format "%-14s %7s %9s %9s %9s %9s" registers pins mean_ps min_ps max_ps spread_ps]
foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set low [tcl::mathfunc::min {*}$values]
    set top [tcl::mathfunc::max {*}$values]
    puts [format "%-14s %7d %9.1f %9.1f %9.1f %9.1f" $key [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $low $top [expr {$top - $low}]]
}
foreach clock {clk pclk} {
    set values {}
    foreach key [dict keys $arrivals "$clock *"] {
        lappend values {*}[dict get $arrivals $key]
    }
    if {[llength $values]} {
        puts [format "%-14s %7d spread %.1f ps" "$clock all" [llength $values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
}
# SRAM clock pins against the mean of all registers on clk, gated and
# ungated, as the specification's clocking section sets their advance
set clk_values {}
foreach key [dict keys $arrivals "clk *"] {
    lappend clk_values {*}[dict get $arrivals $key]
}
if {[llength $clk_values] == 0} {
    error "clock_net_slew: no register on clk"
}
set clk_mean [expr {[tcl::mathop::+ {*}$clk_values] / double([llength $clk_values])}]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [pin_of [$inst findITerm clk]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival in {"" INF -INF}} {
        error "clock_net_slew: [$inst getName]/clk has no clock arrival"
    }
    puts [format "macro %-22s arrives %6.1f ps, %5.1f ps ahead of the mean of all clk registers (target %s +/- %s)" \
        [$inst getName] $arrival [expr {$clk_mean - $arrival}] $settings(sram_clock_advance) $settings(sram_clock_tolerance)]
    incr macros
}
if {$macros == 0} {
    error "clock_net_slew: no macro found"
}
puts [format "clock nets: worst slew %.1f ps on upper nets, %.1f ps on leaf nets" \
    [dict get $worst upper] [dict get $worst leaf]]
puts "clock nets over the flow's clock target of $settings(clock_slew_limit) ps: [llength $over]"
foreach entry [lsort -real -decreasing -index 4 $over] {
    lassign $entry name kind master sinks slew
    puts [format "  %-36s %-5s %-22s %4d sinks %6.1f ps" $name $kind $master $sinks $slew]
}
