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
