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
