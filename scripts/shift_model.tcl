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

# Margins with the derates, shortest outputs at the fast corner, supply pins
source flow/lib/model.tcl
exec python3 scripts/model_patch.py ports $model/written.lib $model/inputs.txt >@ stdout 2>@ stderr
model::input_margins $model/inputs.txt $model/margins.csv
model::output_arrivals $model/arrivals.csv
set shortest [expr {$corner eq $settings(hold_corner) ? "--shortest-outputs" : ""}]
exec python3 scripts/model_patch.py apply --model $model/written.lib --margins $model/margins.csv \
    --arrivals $model/arrivals.csv {*}$shortest --output [file join $views $settings(name)_shift_$corner.lib] >@ stdout 2>@ stderr
exit
