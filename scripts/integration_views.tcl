# ============================================================================
# integration_views.tcl
# Kit and package reading shared by the top-level read's OpenROAD sessions
# ============================================================================

# Sourced by integration_link.tcl, integration_route.tcl and
# integration_timing.tcl: the kit's paths and the block's settings, a file
# check that stops the session, and the LEF reading of the card.

source flow/lib/kit.tcl
source flow/sumbel_kou/setup.tcl

namespace eval integration {}

# A file that the session needs and cannot read stops it
proc integration::require_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        error "$what missing: $path"
    }
}

# The kit's technology LEF, with cells 1 the cell LEFs of both threshold
# flavours that the block uses, and then the block's abstract
proc integration::read_lefs {lef {cells 1}} {
    global settings
    read_lef [kit::tech_lef]
    if {$cells} {
        foreach vt [list $settings(vt_base) $settings(vt_fast)] {
            read_lef [kit::cell_lef $vt]
        }
    }
    read_lef $lef
}

# The kit's routing tracks, on a floorplan just made
proc integration::make_tracks {} {
    uplevel #0 [list source [file join $kit::platform openRoad make_tracks.tcl]]
}
