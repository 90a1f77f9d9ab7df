# ============================================================================
# shift_model.tcl
# Timing model of the scan shift mode, one corner
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/shift.tcl
source flow/sumbel_kou/setup.tcl

set corner $::env(VIEW_CORNER)
set views  [stage::path views]

stage::open_database 6_final.odb [list $corner]
stage::read_rules
set ::clock_tree_built 1

# Read as the functional models are (final.tcl, FINAL_STEP=liberty): ideal
# clocks while the SDC is read, so that the port budgets count from the
# clock pins, and the SPEF again after it for the SDC's load
set spef [file join $views $settings(name).spef]
stage::require $spef "parasitics"
read_spef $spef
set ::clock_tree_built 0
shift::open_clock_gates
stage::constrain 0 0 shift
set_propagated_clock [all_clocks]
read_spef $spef

set model [stage::path reports/model_shift_$corner]
file mkdir $model
write_timing_model -library_name $settings(name)_shift_$corner -cell_name $settings(name) $model/written.lib

# Longest delay of each combinational arc without the derates, at each
# input transition of the check tables and at none
proc combinational_delays {arcs_file result} {
    set arcs {}
    set handle [open $arcs_file]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] ne ""} {
            lappend arcs [lindex $line 0] [lindex $line 1]
        }
    }
    close $handle

    set output [open $result w]
    puts $output "from,to,edge,slew,arrival"
    set inputs [lsort -unique [lmap {from to} $arcs { set from }]]
    foreach slew [concat 0 $model::transitions] {
        if {[llength $inputs]} {
            set_input_transition $slew [get_ports $inputs]
        }
        foreach {from to} $arcs {
            foreach edge {rise fall} {
                set arrivals {}
                foreach end [find_timing_paths -from [get_ports $from] -${edge}_to [get_ports $to] -path_delay max \
                                 -group_path_count 1 -endpoint_path_count 1] {
                    if {![$end is_unconstrained]} {
                        lappend arrivals [sta::time_sta_ui [$end data_arrival_time]]
                    }
                }
                if {[llength $arrivals]} {
                    puts $output [format "%s,%s,%s,%g,%.5f" $from $to $edge $slew [tcl::mathfunc::max {*}$arrivals]]
                }
            }
        }
    }
    close $output
}

# Margins with the derates, shortest outputs at the fast corner, supply pins,
# and the combinational arcs that the reset bypass opens indexed by input
# transition, which write_timing_model leaves out of them
source flow/lib/model.tcl
exec python3 scripts/model_patch.py ports $model/written.lib $model/inputs.txt >@ stdout 2>@ stderr
model::input_margins $model/inputs.txt $model/margins.csv
model::output_arrivals $model/arrivals.csv
exec python3 scripts/model_arcs.py arcs $model/written.lib $model/arcs.txt >@ stdout 2>@ stderr
combinational_delays $model/arcs.txt $model/combinational.csv
set shortest [expr {$corner eq $settings(hold_corner) ? "--shortest-outputs" : ""}]
exec python3 scripts/model_patch.py apply --model $model/written.lib --margins $model/margins.csv \
    --arrivals $model/arrivals.csv {*}$shortest --output $model/patched.lib >@ stdout 2>@ stderr
exec python3 scripts/model_arcs.py apply --model $model/patched.lib --delays $model/combinational.csv \
    --output [file join $views $settings(name)_shift_$corner.lib] >@ stdout 2>@ stderr
exit
