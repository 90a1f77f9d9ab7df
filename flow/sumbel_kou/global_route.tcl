# ============================================================================
# global_route.tcl
# Global routing and one repair round on its parasitics
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/sumbel_kou/setup.tcl

stage::open_database 4_cts.odb $settings(corners)
stage::read_rules
set ::clock_tree_built 1
stage::constrain
stage::set_layers

# Clock nets above the leaf level take M6 and M7 only: the global router
# gives them the -clock range
global_route \
    -congestion_report_file [report::file_path 5_1_grt congestion.rpt] \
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
    -congestion_report_file [report::file_path 5_1_grt congestion_repair.rpt]

# The guides are saved with the database for the detailed route
stage::save 5_1_grt.odb
estimate_parasitics -global_routing
report::stage 5_1_grt
