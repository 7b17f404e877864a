source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl

# BUDGET REPAIR
# For each partition port that a layout leaves over its budget (the hand-off's budget check), the top's
# part of the port's path takes SLVT cells: every RVT or LVT cell that is both in the fan-out of the
# partition pin and in the fan-in of the register's data pin, up to the first register or macro, takes its
# master's SLVT twin, whose footprint and pins are the same, so that the routing stands. Each entry of
# TOP_BUDGET_SLVT_PATHS is PIN:REGISTER, with PIN a partition instance's pin (u_part0/parity_error) and
# REGISTER the name of the top's register without the suffix that synthesis adds (u_spine0.response_parity_a
# for u_spine0.response_parity_a$_DFF_P_), so that an entry names no cell that synthesis or repair named.
proc budget_is_stop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

proc budget_cone {net direction depth} {
    set cells {}
    if {$net eq "NULL" || $depth == 0} {
        return $cells
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set io [[$iterm getMTerm] getIoType]
        if {[budget_is_stop $inst] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "out" && $io eq "INPUT") || ($direction eq "in" && $io eq "OUTPUT")} {
            dict set cells [$inst getName] 1
            foreach next [$inst getITerms] {
                set next_io [[$next getMTerm] getIoType]
                if {($direction eq "out" && $next_io eq "OUTPUT") || ($direction eq "in" && $next_io eq "INPUT")} {
                    foreach name [budget_cone [$next getNet] $direction [expr {$depth - 1}]] {
                        dict set cells $name 1
                    }
                }
            }
        }
    }
    return [dict keys $cells]
}

set budget_paths [expr {[info exists ::env(TOP_BUDGET_SLVT_PATHS)] ? $::env(TOP_BUDGET_SLVT_PATHS) : ""}]
foreach entry $budget_paths {
    if {![regexp {^([^/:]+)/([^:]+):(.+)$} $entry -> partition pin register]} {
        error "budget repair: $entry is not PIN:REGISTER"
    }
    set part_inst [$block findInst $partition]
    if {$part_inst eq "NULL" || [$part_inst findITerm $pin] eq "NULL"} {
        error "budget repair: no pin $partition/$pin"
    }
    set registers {}
    foreach inst [$block getInsts] {
        if {[string first "${register}\$" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend registers $inst
        }
    }
    if {[llength $registers] != 1} {
        error "budget repair: [llength $registers] registers named $register"
    }
    set data [[lindex $registers 0] findITerm D]
    if {$data eq "NULL"} {
        error "budget repair: $register has no pin D"
    }
    set fan_out [budget_cone [[$part_inst findITerm $pin] getNet] out 16]
    set fan_in [budget_cone [$data getNet] in 16]
    set cells {}
    foreach name [lsort $fan_out] {
        if {$name in $fan_in} {
            lappend cells $name
        }
    }
    if {$cells eq ""} {
        error "budget repair: no cell between $partition/$pin and $register"
    }
    foreach name $cells {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_SL$} $master]} {
            continue
        }
        if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
            error "budget repair: $name is a $master, not an RVT, LVT or SLVT cell"
        }
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL"} {
            error "budget repair: no master $twin"
        }
        $inst swapMaster $twin_master
        puts "budget repair: $partition/$pin to $register: $name from $master to $twin"
    }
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
