source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl

# IDEAL CLOCKS
# Until the tree is built, the clock pins get the slew that the tree is to give them, in place of the
# slew of one port driver into every register.
set_clock_transition $::env(TOP_IDEAL_CLOCK_SLEW) [all_clocks]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)
if {[info exists ::env(SPARE_CELLS)]} { source flow/common/spares.tcl }

# SCAN CHAINS
source flow/top/scan_stitch.tcl

# PORT BUFFERS
# Every switching port gets a buffer at its pin, the scan ports too now that the chains reach them. The
# scan enable is held by case analysis in sign-off, which buffer_ports passes over, so it gets its own,
# kept through the repairs.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
set scan_en_buffer [insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port \
    -net_name scan_en_buffered]
set_dont_touch $scan_en_buffer

global_placement -incremental -timing_driven -density $::env(TOP_PLACE_DENSITY)
global_connect

# CHECKS
check_constraints
puts "partitions fixed: [check_macros]"
check_supplies floorplan

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
