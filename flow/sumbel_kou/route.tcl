# ============================================================================
# route.tcl
# Global routing, repair, detailed routing
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/sumbel_kou/setup.tcl
source flow/sumbel_kou/clock_guides.tcl
source flow/sumbel_kou/line_ends.tcl

stage::open_database 4_cts.odb $settings(corners)
stage::read_rules
set ::clock_tree_built 1
stage::constrain
stage::set_layers

# ============================================================================
# Global routing
# ============================================================================

# Clock nets above the leaf level take M6 and M7 only: the global router
# gives them the -clock range and the detailed router keeps to the guides
global_route \
    -congestion_report_file [report::file_path 5_route congestion.rpt] \
    -congestion_iterations 100 \
    -verbose

# One repair round on global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_utilization $settings(max_utilization)
stage::repair_setup $settings(route_setup_margin)
stage::repair_hold
detailed_placement
global_connect
global_route -end_incremental \
    -congestion_report_file [report::file_path 5_route congestion_repair.rpt]

estimate_parasitics -global_routing
report::stage 5_global_route

# ============================================================================
# Detailed routing
# ============================================================================

# Upper clock nets keep to M6 and M7
clock_guides::rewrite $mfg_clock_layers

# M6 line ends clear of the supply landings
line_ends::keep_out

# Layers as set for the global router
detailed_route \
    -output_drc [report::file_path 5_route drc.rpt] \
    -droute_end_iter 64 \
    -verbose 1

check_antennas -report_file [report::file_path 5_route antenna.rpt]

stage::save 5_route.odb
stage::extract [stage::path 5_route.spef]
report::stage 5_route
report::fast_share_check
