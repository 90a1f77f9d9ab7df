# ============================================================================
# kit.tcl
# ASAP7 kit files, corners and parasitics
# ============================================================================

namespace eval kit {
    variable platform [file join $::env(FLOW_HOME) platforms asap7]
    variable lib_dir  [file join $platform lib NLDM]
    variable lef_dir  [file join $platform lef]

    # Corner tags in the Liberty file names
    variable corner_tag
    array set corner_tag {ss SS tt TT ff FF}
}

# Standard-cell Liberty of one corner and one Vt flavour (L, SL, R)
proc kit::cell_liberty {corner vt} {
    variable lib_dir
    variable corner_tag
    set tag $corner_tag($corner)
    set files {}
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend files [file join $lib_dir asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz]
    }
    lappend files [file join $lib_dir asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib]
    return $files
}

# The fakeram views are typical only, so every corner reads the same file
proc kit::macro_liberty {masters} {
    variable lib_dir
    set files {}
    foreach master $masters {
        lappend files [file join $lib_dir $master.lib]
    }
    return $files
}

proc kit::tech_lef {} {
    variable lef_dir
    return [file join $lef_dir asap7_tech_1x_201209.lef]
}

proc kit::cell_lef {vt} {
    variable lef_dir
    return [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}

proc kit::macro_lef {masters} {
    variable lef_dir
    set files {}
    foreach master $masters {
        lappend files [file join $lef_dir $master.lef]
    }
    return $files
}

proc kit::gds {vt} {
    variable platform
    return [file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds]
}

# Every file the flow reads must be there, or the stage stops here
proc kit::require {files} {
    foreach path $files {
        if {![file readable $path]} {
            error "kit file missing: $path"
        }
    }
}

# ----------------------------------------------------------------------------
# OpenROAD sessions
# ----------------------------------------------------------------------------

proc kit::read_physical {vts masters} {
    set files [list [tech_lef]]
    foreach vt $vts {
        lappend files [cell_lef $vt]
    }
    lappend files {*}[macro_lef $masters]
    require $files
    foreach path $files {
        read_lef $path
    }
}

# Standard cells first, so that the session keeps their ps and fF units. The
# macros' single view is read again for every corner. With modes, each corner
# is a scene of a mode of its own name, which takes its own constraints
# (stage::constrain); otherwise the corners share one mode.
proc kit::read_timing {corners vts masters {modes 0}} {
    variable platform
    source [file join $platform liberty_suppressions.tcl]
    set single [expr {[llength $corners] == 1}]
    if {!$single && !$modes} {
        define_corners {*}$corners
    }
    set scenes {}
    foreach corner $corners {
        set files {}
        foreach vt $vts {
            lappend files {*}[cell_liberty $corner $vt]
        }
        lappend files {*}[macro_liberty $masters]
        require $files
        foreach path $files {
            if {$single || $modes} {
                read_liberty $path
            } else {
                read_liberty -corner $corner $path
            }
        }
        lappend scenes $corner $files
    }
    # Scenes once every library is read: a scene defined before a later
    # corner's libraries were read timed with the later corner's cells
    if {!$single && $modes} {
        foreach {corner files} $scenes {
            set_mode $corner
            define_scene $corner -mode $corner -liberty $files
        }
    }
}

# Layer and via RC from the kit's correlation, clock wires from setup
proc kit::set_parasitics {clock_rc} {
    variable platform
    source [file join $platform setRC.tcl]

    # The kit gives M8 and M9 no resistance, which stops the power analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    lassign $clock_rc resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}
