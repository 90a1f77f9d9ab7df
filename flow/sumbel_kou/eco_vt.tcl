# ============================================================================
# eco_vt.tcl
# Threshold swap round on the routed database
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/sumbel_kou/setup.tcl

set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

stage::open_database $input.odb $settings(corners) 1
stage::read_rules
set spef [stage::path $input.spef]
stage::require $spef "parasitics of the routed database"
set ::clock_tree_built 1
stage::constrain_after [list stage::read_parasitics $spef]
stage::set_layers
report::stage ${output}_start

# Threshold swaps only. A faster flavour of a cell has the same footprint and
# pins, so the wiring and its extracted parasitics stay exact and no net is
# routed again. A pin swap or a new cell is timed against parasitics that no
# longer match its pins: in run r17 such repairs read +10.9 ps in the
# session and -5.4 ps once routed and extracted.
proc routed_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed [routed_nets]

# The global router's callbacks follow every master swap, and without its
# incremental set-up they fail (signal 11 in addDirtyNet). A master swap
# also drops the wires of the cell's nets, and those wires still fit, so
# every wire is held aside during the repair and attached again.
global_route -start_incremental
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    $wire detach
    lappend held $net $wire
}

stage::free_fast_cells
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_last_gasp \
    -setup_margin $settings(eco_setup_margin) -max_utilization $settings(max_utilization)
stage::bar_fast_cells
global_route -end_incremental

foreach {net wire} $held {
    if {[$net getWire] ne "NULL"} {
        error "eco_vt: [$net getName] was routed again"
    }
    $wire attach $net
}

# Every change must be a master of the same footprint
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "eco_vt: $name is new"
    }
    set before [[ord::get_db] findMaster [dict get $masters $name]]
    set master [$inst getMaster]
    if {$master eq $before} {
        continue
    }
    if {[$master getWidth] != [$before getWidth] || [$master getHeight] != [$before getHeight]} {
        error "eco_vt: $name changed footprint ([$before getName] to [$master getName])"
    }
    incr swapped
}
if {[llength [dict keys $masters]] != [llength [[ord::get_db_block] getInsts]]} {
    error "eco_vt: cells were removed"
}
if {[routed_nets] != $routed} {
    error "eco_vt: [expr {$routed - [routed_nets]}] nets lost their wires"
}
puts "eco_vt: $swapped cells swapped to a faster flavour, $routed nets keep their wires"

stage::save $output.odb
stage::extract [stage::path $output.spef]
report::stage $output
report::fast_share_check
