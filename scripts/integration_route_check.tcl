# ============================================================================
# integration_route_check.tcl
# Router's checker over the routed card, read back
# ============================================================================

set card_db $::env(INTEGRATION_CARD_DB)
set report  $::env(INTEGRATION_CHECK_REPORT)
if {![file readable $card_db]} {
    error "routed card database missing: $card_db"
}
read_db $card_db
set_routing_layers -signal M2-M7
if {[[ord::get_db_block] getGCellGrid] eq "NULL"} {
    error "the routed card has no gcell grid"
}

file delete -force $report
drt::check_drc -output_file $report
if {![file exists $report]} {
    error "the router's checker wrote no report"
}
set reader [open $report]
set violations [llength [regexp -all -inline -line {^violation type} [read $reader]]]
close $reader
puts "integration_route_check: violations $violations"
