# ============================================================================
# sumbel_kou.sdc
# Functional and scan shift constraints, ps and fF
# ============================================================================

# Mode: func or shift. Sign-off names it, the flow sets sdc_mode itself.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "sumbel_kou.sdc: unknown mode $sdc_mode"
}

# The flow leaves scan_en and scan_mode free (sdc_scan_free 1), so that
# shift paths get their hold repair; sign-off holds them by case analysis.
if {![info exists sdc_scan_free]} {
    set sdc_scan_free 0
}

# Views are written without input drivers (sdc_drivers 0)
if {![info exists sdc_drivers]} {
    set sdc_drivers 1
}

# ============================================================================
# Clocks
# ============================================================================

if {$sdc_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1250
}
set apb_period 10000

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Every clock pin, a clock buffer's input on the port's own net included,
# switches within 60 ps at every corner: the limit applies to each corner
# that is timed. The specification's target is set at TT; the flow holds
# clock nets to 50 ps at SS.
set sdc_clock_transition 60
set_max_transition -clock_path $sdc_clock_transition [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Scan control
# ============================================================================

# Functional mode: scan disabled
if {$sdc_mode eq "func" && !$sdc_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Shift mode: every scan flop shifts, reset bypass and SRAM enables held
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

if {$sdc_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ============================================================================
# Ports
# ============================================================================

# Budgets count from the mean clock arrival at the registers. The flow's
# sessions load several corners at once and name one register that stands
# for each corner's own (stage::port_reference in the flow's library).
source /opt/signoff/sdc.tcl
if {[info commands ::stage::port_reference] ne ""} {
    set core_outside [::stage::port_reference clk]
    set apb_outside  [::stage::port_reference pclk]
} else {
    set core_outside [at_mean_arrival clk]
    set apb_outside  [at_mean_arrival pclk]
}

# Ingest, west edge
set ingest_inputs [get_ports {s_ingest_tdata[*] s_ingest_tvalid s_ingest_tlast s_ingest_tuser[*]}]
set_input_delay  {*}$core_outside -max 560 $ingest_inputs
set_input_delay  {*}$core_outside -min 0   $ingest_inputs
set_output_delay {*}$core_outside -max 560 [get_ports s_ingest_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_ingest_tready]

# Sorted output, east edge
set sorted_outputs [get_ports {m_sorted_tdata[*] m_sorted_tkeep[*] m_sorted_tuser[*] m_sorted_tvalid m_sorted_tlast}]
set_output_delay {*}$core_outside -max 500 $sorted_outputs
set_output_delay {*}$core_outside -min 0   $sorted_outputs
set_input_delay  {*}$core_outside -max 500 [get_ports m_sorted_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_sorted_tready]

# APB, north edge
set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# Scan data, north edge: chain 15 shifts on pclk, the others on clk
if {$sdc_mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget 500
}
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0            $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0            $core_scan_outputs
set_input_delay  {*}$apb_outside  -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_outside  -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside  -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside  -min 0    [get_ports {scan_out[15]}]

# ============================================================================
# Asynchronous inputs and clock crossings
# ============================================================================

# Both resets assert asynchronously and are released through synchronizers,
# so no clock edge times them. Their spread to the synchronizers is still
# bounded to one core period. The input delays only name a clock for them.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside  0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# pready falls with presetn through its synchronizer's clear while the APB
# master is held in the same reset, so that edge has no budget, and the
# 4 ns output delay would leave it none. Its release comes from the
# synchronizer's last stage and is timed against pclk as usual.
set_false_path -from [get_ports presetn] -to [get_ports pready]

# scan_en and scan_mode are static in every mode that sign-off times, held
# there by case analysis. The input delay only names a clock for them.
set_input_delay {*}$core_outside 0 [get_ports {scan_en scan_mode}]

# While the flow leaves them free, they only need to settle within half a
# shift period. scan_en drives every scan flop, and a core-period bound on
# it would leave repair chasing a tree that no mode times.
if {$sdc_scan_free} {
    set_max_delay -ignore_clock_latency 5000 -from [get_ports {scan_en scan_mode}]
    set_false_path -hold -from [get_ports {scan_en scan_mode}]
    set_false_path -from [get_ports scan_mode] -to [get_ports pready]
}

# clk and pclk are asynchronous. Every crossing ends in a two-flop
# synchronizer or in held data sampled after a synchronized handshake, so no
# phase relation holds. The wire and gate delay is bounded to one core period.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]

# Hold between the asynchronous clocks has no meaning, for the same reason
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
