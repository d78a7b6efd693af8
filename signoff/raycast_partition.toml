include = "signoff/raycast_partition.limits.toml"
design = "designs/raycast_partition.json"

[files]
synth = "build/raycast_partition/synth/synth.v"
def = "build/raycast_partition/final/final.def"
gds = "build/raycast_partition/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/raycast_partition.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/raycast_partition.sdc"]
vars = { MODE = "shift" }

# Port budgets of the partition, counted from the mean clock arrival at its port registers.
# Both sides are registered, so each side gets about half of the period; the negative minimum
# carries the allowed clock mismatch between the top's and the partition's port registers.
[[timing.port]]
name = "*"
input_ns = [-0.5, 4.2]
output_ns = [-0.6, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "constant_output"
names = ["result_data[30]", "result_data[31]"]
reason = "the two top bits of the result format are zero by the interface note"

# The partition's rst_n comes from the top's reset synchronizer, released on clk.
[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "rst_n is the top's core reset, asserted asynchronously and released on clk by the top's reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
