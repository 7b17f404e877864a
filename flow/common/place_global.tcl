source flow/common/open.tcl
source flow/common/checks.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
if {[info exists ::env(SPARE_CELLS)]} { source flow/common/spares.tcl }

# SCAN CHAINS
source flow/common/scan_stitch.tcl
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
global_connect

# CHANNELS
# The partial blockages held global placement to their density. The legalizer takes a blockage with a
# density as hard and would empty the channels, so they become soft: later steps add repair and hold
# buffers there, but no placement brings logic in.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}

# CHECKS
check_constraints
puts "macros fixed: [check_macros]"
check_supplies floorplan

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(OUT_NETLIST)
