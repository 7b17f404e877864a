source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl

# BUDGET REPAIR
# Each cell named in TOP_BUDGET_SLVT takes its master's SLVT twin, whose footprint and pins are the same, so
# that the routing stands: for the top's part of a partition port's path that a layout leaves over the
# port's budget (the hand-off's budget check).
set budget_cells [expr {[info exists ::env(TOP_BUDGET_SLVT)] ? $::env(TOP_BUDGET_SLVT) : ""}]
foreach name $budget_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "budget repair: no cell $name"
    }
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
        error "budget repair: $name is a $master, not an RVT or LVT cell"
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
        error "budget repair: no master $twin"
    }
    $inst swapMaster $twin_master
    puts "budget repair: $name from $master to $twin"
}

# FILL
# Filler cells close every row, so that the wells and rails run unbroken.
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
global_connect

# FINAL VIEWS
# The database and the DEF go out before extraction, which would drop the router's patches.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
set physical {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
        dict set physical [[$inst getMaster] getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $::env(OUT_NETLIST)

# PARASITICS
propagate_clocks
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)

# CHECKS
check_constraints
puts "partitions fixed: [check_macros]"
check_supplies

# REPORTS
source flow/top/reports.tcl
