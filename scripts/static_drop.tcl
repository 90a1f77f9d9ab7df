# ============================================================================
# static_drop.tcl
# Static IR drop at the specification's macro load
# ============================================================================

proc fail {message} {
    puts "static_drop: FAIL $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set db_file       [input STATIC_DROP_DB]
set spef_file     [input STATIC_DROP_SPEF]
set activity_file [input STATIC_DROP_ACTIVITY]
set macro_scale   [input STATIC_DROP_MACRO_SCALE]
set out_dir       [input STATIC_DROP_OUT]

if {![string is double -strict $macro_scale] || $macro_scale < 0} {
    fail "STATIC_DROP_MACRO_SCALE=$macro_scale is not a factor"
}
foreach {path what} [list $db_file database $spef_file parasitics] {
    if {![file readable $path]} {
        fail "$what missing: $path"
    }
}
if {![file readable $activity_file]} {
    fail "workload activity missing: $activity_file (written by the sign-off run, or give STATIC_DROP_ACTIVITY)"
}

file mkdir $out_dir
set report_file [file join $out_dir static_drop.rpt]
file delete $report_file

# ============================================================================
# Session at SS
# ============================================================================

set ::env(BUILD_DIR) [file dirname $db_file]
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/sumbel_kou/setup.tcl

# The corner is named so that the grid analysis can be pointed at it
set corner $settings(setup_corner)
define_corners $corner
stage::read_timing [list $corner]
read_db $db_file
read_spef $spef_file
set ::clock_tree_built 1
stage::constrain 1 0

# Also gives M8 and M9 the resistance that the kit leaves out
kit::set_parasitics $settings(clock_wire_rc)

# Workload activity of the sign-off, per pin and port
namespace eval ::so {}
source $activity_file
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    fail "$activity_file set no activity"
}

# A pin without the workload's activity falls back to the default activity
# unseen, so more than 1% of such pins stops the check
set annotation_file [file join $out_dir activity_annotation.txt]
report_activity_annotation > $annotation_file
set annotation [dict create]
set handle [open $annotation_file]
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(\S+)\s+(\d+)$} $line -> origin count]} {
        close $handle
        fail "$annotation_file unparsed: $line"
    }
    dict set annotation $origin $count
}
close $handle
set pins_total [tcl::mathop::+ 0 {*}[dict values $annotation]]
set pins_unannotated [expr {[dict exists $annotation unannotated] ? [dict get $annotation unannotated] : 0}]
if {$pins_total == $pins_unannotated} {
    fail "no pin took the workload activity ($annotation_file)"
}
if {$pins_unannotated > 0.01 * $pins_total} {
    fail "$pins_unannotated of $pins_total pins without workload activity"
}

set block [ord::get_db_block]

# ============================================================================
# Feed points
# ============================================================================

# Each rail is fed at its block pins on M9, as the chip's grid reaches them.
# The solver takes a net's placed pin shapes as sources and only falls back
# to a bump or strap pattern (-source_type) on a net without pins, so a net
# without M9 pins stops here instead.
set nominal 0.63
set limit_percent 2.0
set supply [dict create VDD $nominal VSS 0.0]

foreach net_name [dict keys $supply] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name"
    }
    set shapes 0
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            if {[$pin getPlacementStatus] in {NONE UNPLACED SUGGESTED}} {
                continue
            }
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    incr shapes
                }
            }
        }
    }
    if {$shapes == 0} {
        fail "$net_name has no placed pin shape on M9"
    }
    dict set pin_shapes $net_name $shapes
}

# ============================================================================
# Power
# ============================================================================

# Full load of each macro master (mW) and its instance count
set macro_load {
    fakeram7_256x256 {1.5 2}
    fakeram_256x128  {1.0 4}
    fakeram_256x64   {0.6 2}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set masters [lmap inst $macros {[$inst getMaster] getName}]
set expected 0
dict for {master load} $macro_load {
    lassign $load power count
    set found [llength [lsearch -all -exact $masters $master]]
    if {$found != $count} {
        fail "$found instances of $master, $count expected"
    }
    incr expected $count
}
if {[llength $macros] != $expected} {
    fail "[llength $macros] macro instances, $expected expected"
}

# Internal, switching, leakage and total of the whole design lead the list
set design_watts [lindex [sta::design_power $corner] 3]
if {![string is double -strict $design_watts] || $design_watts <= 0} {
    fail "no design power from OpenSTA"
}

# The solver adds the power given to an instance to the timer's own figure
# for it, so each macro is given its full load less its Liberty power. The
# solver's own "Total power" line then counts the difference, not the load.
set liberty_watts 0.0
set macro_watts   0.0
foreach inst $macros {
    set name [$inst getName]
    set full [expr {[lindex [dict get $macro_load [[$inst getMaster] getName]] 0] * 1e-3 * $macro_scale}]
    set liberty [lindex [sta::instance_power [sta::find_instance $name] $corner] 3]
    set_pdnsim_inst_power -inst $name -power [expr {$full - $liberty}]
    set liberty_watts [expr {$liberty_watts + $liberty}]
    set macro_watts   [expr {$macro_watts + $full}]
}
set cell_watts [expr {$design_watts - $liberty_watts}]

# ============================================================================
# Drop per rail
# ============================================================================

dict for {net_name voltage} $supply {
    set_pdnsim_net_voltage -net $net_name -voltage $voltage
}

set header "Instance,Terminal,Layer,X location,Y location,Voltage"
set results {}
dict for {net_name voltage} $supply {
    set voltage_file [file join $out_dir ${net_name}_voltage.csv]
    file delete $voltage_file
    if {[catch {analyze_power_grid -net $net_name -corner $corner -voltage_file $voltage_file} message]} {
        fail "analyze_power_grid -net $net_name: $message"
    }
    if {![file readable $voltage_file]} {
        fail "analyze_power_grid wrote no $voltage_file"
    }

    # Worst instance terminal of the rail
    set handle [open $voltage_file]
    set first [gets $handle]
    if {$first ne $header} {
        close $handle
        fail "$voltage_file: header unparsed: $first"
    }
    set line_number 1
    set terminals 0
    set drop -1.0
    while {[gets $handle line] >= 0} {
        incr line_number
        set fields [split $line ,]
        lassign $fields inst_name term_name layer x y value
        if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]
                || ![string is double -strict $value]} {
            close $handle
            fail "$voltage_file line $line_number unparsed: $line"
        }
        incr terminals
        set here [expr {$net_name eq "VSS" ? $value : $voltage - $value}]
        if {$here > $drop} {
            set drop $here
            set point [list $inst_name $term_name $x $y]
        }
    }
    close $handle
    if {$terminals == 0} {
        fail "$voltage_file holds no instance terminal"
    }

    set percent [expr {100.0 * $drop / $nominal}]
    set verdict [expr {$percent <= $limit_percent ? "PASS" : "FAIL"}]
    lappend results [list $net_name [dict get $pin_shapes $net_name] $terminals [expr {$drop * 1e3}] $percent {*}$point $verdict]
}

# ============================================================================
# Report
# ============================================================================

set report [open $report_file w]
proc say {text} {
    puts $::report $text
    puts $text
}

say "static_drop: database $db_file"
say "static_drop: corner $corner, [format %.2f $nominal] V, limit [format %.1f $limit_percent]% ([format %.2f [expr {10.0 * $nominal * $limit_percent}]] mV) per rail"
say "static_drop: activity $activity_file, [expr {$pins_total - $pins_unannotated}] of $pins_total pins annotated"
say ""
say [format "%-8s %10s  %s" power mW source]
say [format "%-8s %10.2f  %s" cells [expr {$cell_watts * 1e3}] "OpenSTA at $corner, workload activity"]
say [format "%-8s %10.2f  %s" macros [expr {$macro_watts * 1e3}] \
    "full load x $macro_scale, in place of [format %.2f [expr {$liberty_watts * 1e3}]] mW from Liberty"]
say [format "%-8s %10.2f" total [expr {($cell_watts + $macro_watts) * 1e3}]]
say ""
say [format "%-5s %5s %9s %8s %7s  %-40s %-8s %9s %9s  %s" \
    rail pins terminals drop_mV drop_% worst_instance terminal x_um y_um result]
set failed 0
foreach row $results {
    lassign $row net_name pins terminals drop_mv percent inst_name term_name x y verdict
    say [format "%-5s %5d %9d %8.2f %7.3f  %-40s %-8s %9.3f %9.3f  %s" \
        $net_name $pins $terminals $drop_mv $percent $inst_name $term_name $x $y $verdict]
    if {$verdict ne "PASS"} {
        incr failed
    }
}
say ""
if {$failed > 0} {
    say "static_drop: FAIL $failed of [llength $results] rails over [format %.1f $limit_percent]%"
    close $report
    exit 1
}
say "static_drop: PASS"
close $report
