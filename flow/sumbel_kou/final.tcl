# ============================================================================
# final.tcl
# Fill, GDS and hand-off views
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/sumbel_kou/setup.tcl

set step $::env(FINAL_STEP)
set views [stage::path views]
file mkdir $views

# ============================================================================
# Fill and GDS, 6_final.odb and 6_final.gds
# ============================================================================

if {$step eq "final"} {
    stage::open_database 5_eco_port.odb $settings(corners) 1

    # A net that bears a cell's name cannot stand beside that cell in a
    # Verilog netlist. The clock stage named the nets of the rebuilt gated
    # subtrees after their buffers, and in run r20 the sign-off's netlist
    # reader stopped on the first of 400 of them ("Cannot add cell
    # `\clkbuf_gate_1' because a signal with the same name was already
    # created"), and its extraction left those nets without parasitics. Such a
    # net takes the suffix _net here, before anything is written.
    set block_db [ord::get_db_block]
    set renamed 0
    foreach net [$block_db getNets] {
        set name [$net getName]
        if {[$block_db findInst $name] eq "NULL"} {
            continue
        }
        set new_name "${name}_net"
        if {[$block_db findNet $new_name] ne "NULL"} {
            error "final: $name is also a cell's name, and $new_name is taken"
        }
        $net rename $new_name
        incr renamed
    }
    puts "final: $renamed nets named like a cell renamed with the suffix _net"
    foreach net [$block_db getNets] {
        if {[$block_db findInst [$net getName]] ne "NULL"} {
            error "final: net [$net getName] still bears a cell's name"
        }
    }

    stage::read_rules
    set ::clock_tree_built 1

    filler_placement $settings(fill_cells)
    global_connect
    check_placement -verbose

    stage::save 6_final.odb
    write_def [stage::path 6_final.def]

    # Cell layouts over the DEF; the fakeram macros ship no layout and keep
    # their LEF abstract
    set lefs [list [kit::tech_lef] [kit::cell_lef $settings(vt_base)] [kit::cell_lef $settings(vt_fast)]]
    lappend lefs {*}[kit::macro_lef $settings(macros)]
    set layouts [list [kit::gds $settings(vt_base)] [kit::gds $settings(vt_fast)]]
    exec klayout -b -r scripts/def_to_gds.py \
        -rd def_file=[stage::path 6_final.def] \
        -rd gds_file=[stage::path 6_final.gds] \
        -rd tech=[file join $kit::platform KLayout asap7.lyt] \
        -rd lefs=$lefs \
        -rd layouts=$layouts \
        -rd abstract=fakeram* >@ stdout 2>@ stderr

    stage::extract [stage::path 6_final.spef]
    stage::constrain_after [list stage::read_parasitics [stage::path 6_final.spef]]
    report::stage 6_final
    exit
}

# ============================================================================
# Netlist, parasitics, constraints and abstract
# ============================================================================

if {$step eq "views"} {
    stage::open_database 6_final.odb [list $settings(setup_corner)]
    stage::read_rules
    set ::clock_tree_built 1

    # The written SDC names the reference registers of the port budgets, so
    # it is sourced on the extracted parasitics (stage::constrain_after)
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $views $settings(name).v]
    set spef [file join $views $settings(name).spef]
    stage::extract $spef
    stage::constrain_after [list stage::read_parasitics $spef] 1 0
    write_sdc -no_timestamp [file join $views $settings(name).sdc]

    # The reserved tracks belong to the chip, so the abstract shows them free.
    # Its blockages come from the real shapes: any bloat merges the power
    # stacks' M6 landings into strips across the reserved M6 tracks.
    mfg_release_tracks
    set written [stage::path reports/abstract_written.lef]
    write_abstract_lef -bloat_factor 0 $written

    # Millions of cell shapes below M6 become covers open at the pins, and no
    # obstruction is left over a pin's own access
    exec python3 scripts/abstract_compact.py $written --out [file join $views $settings(name).lef] \
        --rules $::env(RULES_TCL) >@ stdout 2>@ stderr
    file delete $written
    exit
}

# ============================================================================
# Timing model of one corner, alone in its session
# ============================================================================

if {$step eq "liberty"} {
    set corner $::env(VIEW_CORNER)
    stage::open_database 6_final.odb [list $corner]
    stage::read_rules
    set ::clock_tree_built 1

    # The load in the SDC is timed right only once the SPEF is read after it.
    # The clocks stay ideal while the SDC is read, so that the port budgets
    # count from the clock pins, as a top level reads the model.
    set spef [file join $views $settings(name).spef]
    stage::require $spef "parasitics"
    read_spef $spef
    set ::clock_tree_built 0
    stage::constrain 0 0
    set_propagated_clock [all_clocks]
    read_spef $spef

    set model [stage::path reports/model_$corner]
    file mkdir $model
    write_timing_model -library_name $settings(name)_$corner -cell_name $settings(name) $model/written.lib

    # Margins with the derates, shortest outputs at the fast corner, supply pins
    source flow/lib/model.tcl
    exec python3 scripts/model_patch.py ports $model/written.lib $model/inputs.txt >@ stdout 2>@ stderr
    model::input_margins $model/inputs.txt $model/margins.csv
    model::output_arrivals $model/arrivals.csv
    set shortest [expr {$corner eq $settings(hold_corner) ? "--shortest-outputs" : ""}]
    exec python3 scripts/model_patch.py apply --model $model/written.lib --margins $model/margins.csv \
        --arrivals $model/arrivals.csv {*}$shortest --output [file join $views $settings(name)_$corner.lib] >@ stdout 2>@ stderr
    exit
}

error "unknown FINAL_STEP $step"
