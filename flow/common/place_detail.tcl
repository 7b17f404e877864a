source flow/common/open.tcl
source flow/common/checks.tcl

# PORT BUFFERS
# Every input meets a buffer at its pin, so that no port drives logic or a clock gate's enable itself.
# The clock input gets its tree instead.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)

# buffer_ports passes over scan_en, which case analysis holds, so it gets its own buffer, kept through
# the repairs.
set scan_en_buffer [insert_buffer -net scan_en -buffer_cell $::env(PORT_BUFFER) -buffer_name scan_en_port \
    -net_name scan_en_buffered]
set_dont_touch $scan_en_buffer

# REPAIR
estimate_parasitics -placement
repair_design_scan_free

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose
global_connect

# CHECKS
check_constraints
puts "macros fixed: [check_macros]"
check_supplies

# REPORTS
estimate_parasitics -placement
source flow/common/reports.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
