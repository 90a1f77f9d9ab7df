# ============================================================================
# sram_slack.tcl
# SRAM clock arrival and the slack of the macros' paths
# ============================================================================

# One corner a session, read as clock_report.tcl reads it (SRAM_DB,
# SRAM_SPEF, SRAM_CORNER). SRAM_DETAIL names the macros whose worst paths
# are listed, by instance pattern.
source scripts/timing_session.tcl
set corner [timing_session::open sram_slack SRAM_DB SRAM_SPEF SRAM_CORNER]
set detail "u_meta_ram*"
if {[info exists ::env(SRAM_DETAIL)] && $::env(SRAM_DETAIL) ne ""} {
    set detail $::env(SRAM_DETAIL)
}
set block [ord::get_db_block]

proc timing_pin {inst mterm} {
    return [sta::find_pin "[$inst getName]/[$mterm getName]"]
}

# ============================================================================
# Register clock mean
# ============================================================================

set register_mean [timing_session::register_mean clk]

# ============================================================================
# Macro pins by group
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getNet] eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [timing_pin $inst $mterm]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [timing_pin $inst $mterm]
        }
    }
    if {![llength $inputs] || ![llength $outputs]} {
        error "sram_slack: [$inst getName] has no connected inputs or outputs"
    }
    lappend macros [list $inst $inputs $outputs]
}
if {![llength $macros]} {
    error "sram_slack: no macro found"
}

# Worst paths of a pin group, the slowest or fastest as delay says
proc worst_paths {direction pins delay count} {
    set paths [find_timing_paths $direction $pins -path_delay $delay \
        -group_path_count $count -endpoint_path_count 1]
    if {![llength $paths]} {
        error "sram_slack: no timed path $direction [get_full_name [lindex $pins 0]] and its group"
    }
    return [lsort -command by_slack $paths]
}

proc by_slack {a b} {
    return [expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}]
}

# Hold cells on each input's worst hold path, and the slack that path would
# have without their delay. The cells' load on the path is left as it is.
proc hold_cells {pins} {
    set cells [dict create]
    set worst_bare ""
    foreach pin $pins {
        set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
        if {$path eq ""} {
            continue
        }
        set delay 0.0
        set previous ""
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            set arrival [get_property $point arrival]
            regsub {/[^/]+$} [get_full_name $point_pin] {} owner
            if {$previous ne "" && [string match hold* $owner] && [get_property $point_pin direction] eq "output"} {
                dict set cells $owner 1
                set delay [expr {$delay + $arrival - $previous}]
            }
            set previous $arrival
        }
        set bare [expr {[get_property $path slack] - $delay}]
        if {$worst_bare eq "" || $bare < $worst_bare} {
            set worst_bare $bare
        }
    }
    return [list [dict size $cells] $worst_bare]
}

# ============================================================================
# Table
# ============================================================================

puts [format "sram_slack: corner %s, registers' mean clock arrival %.1f ps" $corner $register_mean]
puts [format "%-22s %8s %7s %10s %10s %10s %10s %6s %10s" macro arrival ahead \
    in_setup in_hold read_setup read_hold cells bare_hold]
foreach entry $macros {
    lassign $entry inst inputs outputs
    set clock_pin [timing_pin $inst [[$inst findITerm clk] getMTerm]]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival in {"" INF -INF}} {
        error "sram_slack: [$inst getName] has no clock arrival"
    }
    set columns {}
    foreach {direction pins delay} [list -to $inputs max -to $inputs min -through $outputs max -through $outputs min] {
        lappend columns [format %10.1f [get_property [lindex [worst_paths $direction $pins $delay 1] 0] slack]]
    }
    lassign [hold_cells $inputs] cells bare
    puts [format "%-22s %8.1f %7.1f %s %6d %10.1f" [$inst getName] $arrival \
        [expr {$register_mean - $arrival}] [join $columns " "] $cells $bare]
}

# ============================================================================
# Worst paths of the named macros
# ============================================================================

# A later macro clock costs input hold and read setup, an earlier one input
# setup and read hold.
foreach entry $macros {
    lassign $entry inst inputs outputs
    if {![string match $detail [$inst getName]]} {
        continue
    }
    foreach {label direction pins delay} [list \
            "input hold, lost if later" -to $inputs min \
            "read setup, lost if later" -through $outputs max \
            "input setup, lost if earlier" -to $inputs max \
            "read hold, lost if earlier" -through $outputs min] {
        puts "[$inst getName] $label:"
        foreach path [lrange [worst_paths $direction $pins $delay 3] 0 2] {
            puts [format "  %7.1f  %s -> %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
