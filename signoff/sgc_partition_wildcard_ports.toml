include = "signoff/sgc_partition.limits.toml"
design = "designs/sgc_partition_wildcard_ports.json"

[files]
synth = "build/eco/wildcard_ports/sgc_partition/1_synth.v"
def = "build/eco/wildcard_ports/sgc_partition/6_final.def"
gds = "build/eco/wildcard_ports/sgc_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgc_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgc_partition.shift.sdc"]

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

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"

# ECO
# The routed 1.0 partition is the start. The change is a placement ECO: new cells go into free sites
# and nothing that was placed moves, so the pins, outline and clock tree of 1.0 stay.
[frozen]
start = "build/sgc_partition/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "protocol-wildcard rules match every port; the 1.0 layout has no spare cells, so new cells are placed in free sites beside the rule compare logic and only their nets are routed"

# No placed cell moves, since the top and its budgets were built around the 1.0 layout.
[[goal]]
figure = "cells_moved"
max = 0

# The patch only adds a term to each rule's match, so no 1.0 cell has to go.
[[goal]]
figure = "cells_removed"
max = 0

# Four rules in each of the rule compare units need about three gates each, with room for sizing.
[[goal]]
figure = "cells_added"
max = 100
