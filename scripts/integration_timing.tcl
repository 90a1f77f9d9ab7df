# ============================================================================
# integration_timing.tcl
# Port slacks of the block model or the routed block
# ============================================================================

# One corner and one mode per session. INTEGRATION_SIDE selects the Liberty
# model in a one-instance wrapper (model) or the routed database with its
# SPEF (block), and INTEGRATION_MODE the constraints' mode and its models.
# INTEGRATION_CONDITIONS names the port conditions to time, each as
# "name transition_ps load_fF"; a transition of "-" keeps the constraints'
# own (no input driver) and a load of "-" their own.

source scripts/integration_views.tcl
source flow/lib/shift.tcl

set side    $::env(INTEGRATION_SIDE)
set corner  $::env(INTEGRATION_CORNER)
set mode    $::env(INTEGRATION_MODE)
set block   $::env(INTEGRATION_BLOCK)
set sdc     $::env(INTEGRATION_SDC)
set ports   $::env(INTEGRATION_PORTS)
set result  $::env(INTEGRATION_RESULT)
set conditions [split $::env(INTEGRATION_CONDITIONS) ";"]
integration::require_file $sdc "constraints"
integration::require_file $ports "port list"
if {$mode ni {func shift}} {
    error "unknown INTEGRATION_MODE $mode"
}

# ============================================================================
# Design
# ============================================================================

if {$side eq "model"} {
    set package $::env(INTEGRATION_PACKAGE)
    set wrapper $::env(INTEGRATION_WRAPPER)
    set lef     [file join $package $block.lef]
    set liberty [file join $package [expr {$mode eq "func" ? "${block}_$corner.lib" : "${block}_shift_$corner.lib"}]]
    foreach {path what} [list $lef "abstract LEF" $liberty "block Liberty" $wrapper "wrapper netlist"] {
        integration::require_file $path $what
    }
    integration::read_lefs $lef 0
    read_liberty $liberty
    read_verilog $wrapper
    link_design ${block}_wrapper
} elseif {$side eq "block"} {
    set database $::env(INTEGRATION_DB)
    set spef     $::env(INTEGRATION_SPEF)
    integration::require_file $database "block database"
    integration::require_file $spef "block parasitics"
    kit::read_timing [list $corner] [list $settings(vt_base) $settings(vt_fast)] $settings(macros)
    read_db $database
} else {
    error "unknown INTEGRATION_SIDE $side"
}

# ============================================================================
# Constraints
# ============================================================================

# The mode as its models were written, without input drivers. The clocks
# are left ideal while the SDC is read, so that every port budget counts
# from the clock edge at the block's clock pin. The model has no registers
# to take a mean arrival from, and the same reference on both sides keeps
# the slacks comparable. In shift mode the block's clock gates take SE as
# don't care, as the package's shift constraints do.
if {$side eq "block" && $mode eq "shift"} {
    shift::open_clock_gates
}
set ::sdc_mode      $mode
set ::sdc_scan_free 0
set ::sdc_drivers   0
source $sdc
set_propagated_clock [all_clocks]

# The SDC's port load is timed only once the SPEF is read after it
if {$side eq "block"} {
    read_spef $spef
}

# ============================================================================
# Port slacks under each condition
# ============================================================================

set handle [open $ports]
set names {}
while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend names [lindex $line 0]
    }
}
close $handle

set data_inputs [all_inputs -no_clocks]
set output [open $result w]
puts $output "condition,port,slack_max,slack_min"
foreach condition $conditions {
    lassign $condition label transition load
    if {$transition ne "-"} {
        set_input_transition $transition $data_inputs
    }
    if {$load ne "-"} {
        set_load $load [all_outputs]
        # A load set after the SPEF is timed only once the SPEF is read again
        if {$side eq "block"} {
            read_spef $spef
        }
    }
    set worst_setup [sta::worst_slack_cmd max]
    set worst_hold  [sta::worst_slack_cmd min]
    foreach name $names {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            puts $output "$label,$name,missing,missing"
            continue
        }
        puts $output "$label,$name,[get_property $port slack_max],[get_property $port slack_min]"
    }
    puts "integration_timing: $mode $side $corner $label ports [llength $names] worst setup [sta::format_time $worst_setup 2] worst hold [sta::format_time $worst_hold 2]"
}
close $output

if {$side eq "block"} {
    foreach clock {clk pclk} {
        puts "integration_timing: $mode mean $clock arrival [format %.2f [mean_clock_arrival $clock]]"
    }
}
