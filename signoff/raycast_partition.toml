include = "signoff/raycast_partition.limits.toml"
design = "designs/raycast_partition.json"

# The build folder of the level; make passes its own with -D level_dir=FOLDER.
[vars]
level_dir = "build/raycast_partition"

[files]
synth = "$level_dir/synth/synth.v"
def = "$level_dir/final/final.def"
gds = "$level_dir/final/final.gds"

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
# Both sides are registered, so each side gets about half of the period. The minimum budgets are the
# specification's (section Timing budgets, Partition ports), derived from flat timing of both levels,
# and equal the constraints' figures.
[[timing.port]]
name = "*"
input_ns = [-0.1, 4.2]
output_ns = [-0.15, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# The result outputs need -0.55 ns, since the top's scorer clocks their result buffers later than
# the partition's port registers.
[[timing.port]]
name = "result_*"
output_ns = [-0.55, 4.2]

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

# The scan ports' outside is the top's own port budget plus the channel to this level's pins, by mode,
# as the constraints give it (the specification, section Timing budgets).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.1, 5.4]
output_ns = [-0.15, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.1, 21.6]
output_ns = [-0.15, 21.6]

# Release 1.3 recovers at least 10 % of release 1.2's 33.9 mW at the workload (the specification,
# section Power).
[[goal]]
figure = "power_mw"
max = 30.5
