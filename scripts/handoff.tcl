# ============================================================================
# handoff.tcl
# Mode constraints and rule-check database of the package
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/shift.tcl
source flow/sumbel_kou/setup.tcl

set step    $::env(HANDOFF_STEP)
set package $::env(HANDOFF_DIR)

# ============================================================================
# Constraints of one mode, as sign-off reads them
# ============================================================================

# The written SDC names the port budgets' reference register, which is
# chosen on the clock arrivals in force, so the views' extraction is read
# first. Up to release 1.5's first package it was not, and the package's
# SDC named a register chosen on arrivals without wires.
#
# In shift mode the clock gates' SE is set to don't care first, and the
# written SDC keeps it (shift::open_clock_gates). Without it the gated
# registers had no rising clock, the mean was taken over the ungated ones,
# and release 1.5's package named u_window.skid_suffix[7] where the
# sign-off takes u_suffix_cmp.win_sfx_req_word[77].
if {$step eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    stage::open_database 6_final.odb [list $settings(setup_corner)]
    set ::clock_tree_built 1
    set spef [stage::path views/$settings(name).spef]
    if {$mode eq "shift"} {
        shift::open_clock_gates
    }
    stage::constrain_after [list stage::read_parasitics $spef] 1 0 $mode
    write_sdc -no_timestamp [file join $package $settings(name)_$mode.sdc]
    exit
}

# ============================================================================
# Database of the package's DEF, for the rule check
# ============================================================================

# The check reads the delivered DEF over the kit's LEF, so that it judges
# the package and not the flow's own database
if {$step eq "database"} {
    kit::read_physical [list $settings(vt_base) $settings(vt_fast)] $settings(macros)
    set def [file join $package $settings(name).def]
    stage::require $def "package DEF"
    read_def $def
    write_db $::env(HANDOFF_DB)
    exit
}

error "unknown HANDOFF_STEP $step"
