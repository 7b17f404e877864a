include = "signoff/feltre_sgc_r2.limits.toml"
design = "designs/feltre_sgc_r2_rule_count.json"

[files]
synth = "build/r2/rule_count/feltre_sgc/1_synth.v"
def = "build/r2/rule_count/feltre_sgc/6_final.def"
gds = "build/r2/rule_count/feltre_sgc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/feltre_sgc_r2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feltre_sgc_r2.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "sgc_partition"
lef = "build/r2/sgc_partition/views/sgc_partition.lef"
gds = "build/r2/sgc_partition/6_final.gds"
lib = { slow = "build/r2/sgc_partition/views/sgc_partition_SS.lib", typical = "build/r2/sgc_partition/views/sgc_partition_TT.lib", fast = "build/r2/sgc_partition/views/sgc_partition_FF.lib" }
report = "build/signoff/sgc_partition_r2/report.json"

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement; the partitions' scan inputs, tied low in the RTL, are joined into the chains then, and with scan_en low they reach only unselected scan-flop inputs"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "core reset pin, asynchronous at the pin, into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "ring reset pin, asynchronous at the pin, into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_cdc.request", "u_write_cdc.ack", "u_write_cdc.busy", "u_write_cdc.reset_report", "u_write_ctrl.g_parity[*].gray"]
reason = "write request, acknowledge, core busy and core-in-reset levels of the four-phase handshake, and the Gray-coded parity error counters, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_write_cdc.hold_target", "u_write_cdc.hold_partition", "u_write_cdc.hold_address", "u_write_cdc.g_word[*].word"]
reason = "the write held in ring-domain registers while the request is high, copied into the staging register only after the synchronized request"

# METAL-ONLY CHANGE
# Release 1.4 starts from the routed top of release 1.3, given as DEF, and makes the rules-per-leaf
# code of the status read from one spare gate of the top. Ports, clock tree, placement, base layers,
# pins, pin order and outline stay as they are, and so does every wire and via from V4 up. The netlist
# stays too, but for the connections of the taken spare and of the register that it feeds. M1 is not
# held: each new V1 via has its enclosure on M1. The change touches five nets: the two terms of the new field, the data
# input of ring_out_data[8] before and after the gate, and the tie net of the gate's cluster.
[frozen]
start = "build/r2/feltre_sgc/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_ao22_w1_1", "u_ring_node.ring_out_data[8]$_SDFF_PP0_"]
reason = "a metal-only change on the base layers of release 1.3, which are taken as taped out: the new logic is the spare gate spare_ao22_w1_1 of the top, wired on M1 to M4 with V1 to V3, whose connections and those of the register that it feeds are the only netlist changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5
