source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
set_clock_transition $::env(TOP_IDEAL_CLOCK_SLEW) [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design_scan_free
set_clock_transition $::env(TOP_IDEAL_CLOCK_SLEW) [all_clocks]
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS)/3_2_place_dp
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format short -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $reports.paths.txt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $reports.ends.txt
report_cell_usage > $reports.cells.txt
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
