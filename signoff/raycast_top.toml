include = "signoff/raycast_top.limits.toml"
design = "designs/raycast_top.json"

[files]
synth = "build/raycast_top/synth/synth.v"
def = "build/raycast_top/final/final.def"
gds = "build/raycast_top/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "raycast_partition"
lef = "build/raycast_partition/abstract/raycast_partition.lef"
gds = "build/raycast_partition/final/final.gds"
lib = { slow = "build/raycast_partition/abstract/raycast_partition_slow.lib", typical = "build/raycast_partition/abstract/raycast_partition_typ.lib", fast = "build/raycast_partition/abstract/raycast_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/raycast_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/raycast_top.sdc"]
vars = { MODE = "shift" }

# Port budgets that the specification's limits leave open: the scan ports in both modes, and the
# stream and ring ports in the shift mode. The scan ports take the stream budgets in func, and
# half of the 40 ns shift period in shift; the other ports keep their func budgets in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "weight_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
