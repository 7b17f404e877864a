include = "signoff/feltre_sgc_1250.limits.toml"
design = "designs/feltre_sgc_1250.json"

[files]
synth = "build/1250/feltre_sgc/1_synth.v"
def = "build/1250/feltre_sgc/6_final.def"
gds = "build/1250/feltre_sgc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/feltre_sgc_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feltre_sgc_1250.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "sgc_partition"
lef = "build/1250/sgc_partition/views/sgc_partition.lef"
gds = "build/1250/sgc_partition/6_final.gds"
lib = { slow = "build/1250/sgc_partition/views/sgc_partition_SS.lib", typical = "build/1250/sgc_partition/views/sgc_partition_TT.lib", fast = "build/1250/sgc_partition/views/sgc_partition_FF.lib" }
report = "build/signoff/sgc_partition_1250/report.json"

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
from = ["u_write_cdc.request", "u_write_cdc.ack", "u_write_cdc.busy", "u_write_cdc.reset_report", "u_write_cdc.ring_reset_ack", "u_write_ctrl.g_parity[*].gray"]
reason = "write request, acknowledge, core busy and core reset report levels of the four-phase handshakes, the ring side's acknowledge of that report, and the Gray-coded parity error counters, whose registers change at most one bit an edge (a core reset rewrites them one bit an edge while the ring side sees the core in reset), each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_write_cdc.hold_target", "u_write_cdc.hold_partition", "u_write_cdc.hold_address", "u_write_cdc.g_word[*].word"]
reason = "the write held in ring-domain registers while the request is high, copied into the staging register only after the synchronized request"
