source flow/common/open.tcl
source flow/common/checks.tcl

# GLOBAL ROUTE
# The stage ends on any overflow, and the report then lists the crowded gcells by layer.
global_route -congestion_report_file $::env(REPORTS)/5_1_route_global.congestion.rpt -verbose

# TIMING REPAIR ON ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_scan_free
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_route_global.congestion.rpt
global_connect

# CHECKS
check_constraints
puts "macros fixed: [check_macros]"
check_supplies

# REPORTS
estimate_parasitics -global_routing
source flow/common/reports.tcl

write_db $::env(OUT_DB)
