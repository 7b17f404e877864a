# Without parasitics, the two loaded cell outputs and the input port count, and the spare's open output
# does not.
source scripts/annotation.tcl
foreach lib $::env(CASE_LIBS) {
    read_liberty $lib
}
read_verilog tests/cases/annotation/netlist.v
link_design annotation_case
with_output_to_variable listing {report_parasitic_annotation}
regexp {Found (\d+) unannotated drivers} $listing -> reported
set counted [unannotated_drivers]
puts "annotation case: $reported drivers reported, $counted counted"
if {$reported != 4 || $counted != 3} {
    puts "annotation case: expected 4 reported and 3 counted"
    exit 1
}
