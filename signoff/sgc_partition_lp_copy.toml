include = "signoff/sgc_partition_lp.limits.toml"
name = "sgc_partition_lp-$copy"
design = "build/lp/power_copies/sgc_partition_lp_$copy.json"

# The revision's partition with the bench's instance set to another placed copy, for that copy's own
# power figure (make lp-power-copies). Only its power check is run.
[vars]
copy = "u_part1"

[files]
synth = "build/lp/sgc_partition/1_synth.v"
def = "build/lp/sgc_partition/6_final.def"
gds = "build/lp/sgc_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgc_partition_lp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgc_partition_lp.shift.sdc"]

[[timing.port]]
name = ["req_*", "wr_valid", "wr_target*", "wr_addr*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["wr_data*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["rsp_*", "parity_error"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# The revision's copy of the SRAM's model fails on a clock edge without an access, which the gates in
# front of the SRAMs must never pass.
[[macro]]
name = "fakeram_256x128"
model = ["revision/lp/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"
