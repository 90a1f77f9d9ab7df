# ============================================================================
# place.tcl
# Scan swap, placement, chain stitching and repair
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/sumbel_kou/setup.tcl
source flow/sumbel_kou/scan.tcl

# ============================================================================
# Global placement, 3_global.odb
# ============================================================================

if {$::env(PLACE_STEP) eq "global"} {
    stage::open_database 2_floorplan.odb $settings(corners)
    stage::read_rules
    stage::constrain
    stage::set_layers

    # Scan flops are placed from the start, with their padding
    scan::swap

    # Global routing shows no overflow at this density, and the routability
    # mode would add a third to the run time
    global_placement -timing_driven -density $settings(place_density)
    global_connect

    # Chains follow the placement
    scan::stitch [stage::path scan_chains.txt]
    global_connect

    stage::save 3_global.odb
    report::stage 3_global
    exit
}

# ============================================================================
# Repair and detailed placement, 3_place.odb
# ============================================================================

stage::open_database 3_global.odb $settings(corners)
stage::read_rules
stage::constrain
stage::set_layers

# Port buffers and electrical repair
buffer_ports -inputs -outputs -buffer_cell [lindex $settings(port_buffer) 0]
estimate_parasitics -placement
repair_design -max_utilization $settings(max_utilization)
repair_tie_fanout -separation 2 [lindex $settings(tie_low) 0]/[lindex $settings(tie_low) 1]
repair_tie_fanout -separation 2 [lindex $settings(tie_high) 0]/[lindex $settings(tie_high) 1]

detailed_placement
global_connect

# Setup repair
estimate_parasitics -placement
stage::repair_setup

detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
stage::save 3_place.odb
report::stage 3_place
report::fast_share_check
