include = "signoff/raycast_top.limits.toml"
design = "designs/raycast_top.json"

# The build folders of the level and of the partition; make passes its own with -D.
[vars]
level_dir = "build/raycast_top"
partition_dir = "build/raycast_partition"
partition_signoff = "build/signoff_p/full"
base_dir = "build/raycast_top_base"

[files]
synth = "$level_dir/synth/synth.v"
def = "$level_dir/final/final.def"
gds = "$level_dir/final/final.gds"

# Release 1.5 is a metal-only patch of release 1.4's routed top, rebuilt from release 1.4's RTL.
[frozen]
start = "$base_dir/final/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# Feed points as the power grid stage writes them: both ends of each TopMetal2 strap, on the west and
# east edges, where the package feeds the top.
[power]
sources.VDD = [["TopMetal2", 1.00, 2379.20], ["TopMetal2", 2963.00, 2379.20], ["TopMetal2", 1.00, 2319.20], ["TopMetal2", 2963.00, 2319.20], ["TopMetal2", 1.00, 2259.20], ["TopMetal2", 2963.00, 2259.20], ["TopMetal2", 1.00, 2199.20], ["TopMetal2", 2963.00, 2199.20], ["TopMetal2", 1.00, 2139.20], ["TopMetal2", 2963.00, 2139.20], ["TopMetal2", 1.00, 2079.20], ["TopMetal2", 2963.00, 2079.20], ["TopMetal2", 1.00, 2019.20], ["TopMetal2", 2963.00, 2019.20], ["TopMetal2", 1.00, 1959.20], ["TopMetal2", 2963.00, 1959.20], ["TopMetal2", 1.00, 1899.20], ["TopMetal2", 2963.00, 1899.20], ["TopMetal2", 1.00, 1839.20], ["TopMetal2", 2963.00, 1839.20], ["TopMetal2", 1.00, 1779.20], ["TopMetal2", 2963.00, 1779.20], ["TopMetal2", 1.00, 1719.20], ["TopMetal2", 2963.00, 1719.20], ["TopMetal2", 1.00, 1659.20], ["TopMetal2", 2963.00, 1659.20], ["TopMetal2", 1.00, 1599.20], ["TopMetal2", 2963.00, 1599.20], ["TopMetal2", 1.00, 1539.20], ["TopMetal2", 2963.00, 1539.20], ["TopMetal2", 1.00, 1479.20], ["TopMetal2", 2963.00, 1479.20], ["TopMetal2", 1.00, 1419.20], ["TopMetal2", 2963.00, 1419.20], ["TopMetal2", 1.00, 1359.20], ["TopMetal2", 2963.00, 1359.20], ["TopMetal2", 1.00, 1299.20], ["TopMetal2", 2963.00, 1299.20], ["TopMetal2", 1.00, 1239.20], ["TopMetal2", 2963.00, 1239.20], ["TopMetal2", 1.00, 1179.20], ["TopMetal2", 2963.00, 1179.20], ["TopMetal2", 1.00, 1119.20], ["TopMetal2", 2963.00, 1119.20], ["TopMetal2", 1.00, 1059.20], ["TopMetal2", 2963.00, 1059.20], ["TopMetal2", 1.00, 999.20], ["TopMetal2", 2963.00, 999.20], ["TopMetal2", 1.00, 939.20], ["TopMetal2", 2963.00, 939.20], ["TopMetal2", 1.00, 879.20], ["TopMetal2", 2963.00, 879.20], ["TopMetal2", 1.00, 819.20], ["TopMetal2", 2963.00, 819.20], ["TopMetal2", 1.00, 759.20], ["TopMetal2", 2963.00, 759.20], ["TopMetal2", 1.00, 699.20], ["TopMetal2", 2963.00, 699.20], ["TopMetal2", 1.00, 639.20], ["TopMetal2", 2963.00, 639.20], ["TopMetal2", 1.00, 579.20], ["TopMetal2", 2963.00, 579.20], ["TopMetal2", 1.00, 519.20], ["TopMetal2", 2963.00, 519.20], ["TopMetal2", 1.00, 459.20], ["TopMetal2", 2963.00, 459.20], ["TopMetal2", 1.00, 399.20], ["TopMetal2", 2963.00, 399.20], ["TopMetal2", 1.00, 339.20], ["TopMetal2", 2963.00, 339.20], ["TopMetal2", 1.00, 279.20], ["TopMetal2", 2963.00, 279.20], ["TopMetal2", 1.00, 219.20], ["TopMetal2", 2963.00, 219.20], ["TopMetal2", 1.00, 159.20], ["TopMetal2", 2963.00, 159.20], ["TopMetal2", 1.00, 99.20], ["TopMetal2", 2963.00, 99.20], ["TopMetal2", 1.00, 39.20], ["TopMetal2", 2963.00, 39.20]]
sources.VSS = [["TopMetal2", 1.00, 2349.20], ["TopMetal2", 2963.00, 2349.20], ["TopMetal2", 1.00, 2289.20], ["TopMetal2", 2963.00, 2289.20], ["TopMetal2", 1.00, 2229.20], ["TopMetal2", 2963.00, 2229.20], ["TopMetal2", 1.00, 2169.20], ["TopMetal2", 2963.00, 2169.20], ["TopMetal2", 1.00, 2109.20], ["TopMetal2", 2963.00, 2109.20], ["TopMetal2", 1.00, 2049.20], ["TopMetal2", 2963.00, 2049.20], ["TopMetal2", 1.00, 1989.20], ["TopMetal2", 2963.00, 1989.20], ["TopMetal2", 1.00, 1929.20], ["TopMetal2", 2963.00, 1929.20], ["TopMetal2", 1.00, 1869.20], ["TopMetal2", 2963.00, 1869.20], ["TopMetal2", 1.00, 1809.20], ["TopMetal2", 2963.00, 1809.20], ["TopMetal2", 1.00, 1749.20], ["TopMetal2", 2963.00, 1749.20], ["TopMetal2", 1.00, 1689.20], ["TopMetal2", 2963.00, 1689.20], ["TopMetal2", 1.00, 1629.20], ["TopMetal2", 2963.00, 1629.20], ["TopMetal2", 1.00, 1569.20], ["TopMetal2", 2963.00, 1569.20], ["TopMetal2", 1.00, 1509.20], ["TopMetal2", 2963.00, 1509.20], ["TopMetal2", 1.00, 1449.20], ["TopMetal2", 2963.00, 1449.20], ["TopMetal2", 1.00, 1389.20], ["TopMetal2", 2963.00, 1389.20], ["TopMetal2", 1.00, 1329.20], ["TopMetal2", 2963.00, 1329.20], ["TopMetal2", 1.00, 1269.20], ["TopMetal2", 2963.00, 1269.20], ["TopMetal2", 1.00, 1209.20], ["TopMetal2", 2963.00, 1209.20], ["TopMetal2", 1.00, 1149.20], ["TopMetal2", 2963.00, 1149.20], ["TopMetal2", 1.00, 1089.20], ["TopMetal2", 2963.00, 1089.20], ["TopMetal2", 1.00, 1029.20], ["TopMetal2", 2963.00, 1029.20], ["TopMetal2", 1.00, 969.20], ["TopMetal2", 2963.00, 969.20], ["TopMetal2", 1.00, 909.20], ["TopMetal2", 2963.00, 909.20], ["TopMetal2", 1.00, 849.20], ["TopMetal2", 2963.00, 849.20], ["TopMetal2", 1.00, 789.20], ["TopMetal2", 2963.00, 789.20], ["TopMetal2", 1.00, 729.20], ["TopMetal2", 2963.00, 729.20], ["TopMetal2", 1.00, 669.20], ["TopMetal2", 2963.00, 669.20], ["TopMetal2", 1.00, 609.20], ["TopMetal2", 2963.00, 609.20], ["TopMetal2", 1.00, 549.20], ["TopMetal2", 2963.00, 549.20], ["TopMetal2", 1.00, 489.20], ["TopMetal2", 2963.00, 489.20], ["TopMetal2", 1.00, 429.20], ["TopMetal2", 2963.00, 429.20], ["TopMetal2", 1.00, 369.20], ["TopMetal2", 2963.00, 369.20], ["TopMetal2", 1.00, 309.20], ["TopMetal2", 2963.00, 309.20], ["TopMetal2", 1.00, 249.20], ["TopMetal2", 2963.00, 249.20], ["TopMetal2", 1.00, 189.20], ["TopMetal2", 2963.00, 189.20], ["TopMetal2", 1.00, 129.20], ["TopMetal2", 2963.00, 129.20], ["TopMetal2", 1.00, 69.20], ["TopMetal2", 2963.00, 69.20]]

# Release 1.3 recovers at least 10 % of release 1.2's 155.4 mW at the workload (the specification,
# section Power).
[[goal]]
figure = "power_mw"
max = 139.8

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
lef = "$partition_dir/abstract/raycast_partition.lef"
gds = "$partition_dir/final/final.gds"
# The partition's timing views, written from sign-off's extraction of the routed partition; the top's
# flow and the hand-off read the same files.
lib = { slow = "$partition_dir/abstract/raycast_partition_slow.lib", typical = "$partition_dir/abstract/raycast_partition_typ.lib", fast = "$partition_dir/abstract/raycast_partition_fast.lib" }
# The partition's own whole sign-off, which gives its power and its drc and lvs verdict.
report = "$partition_signoff/report.json"

[[mode]]
name = "func"
sdc = ["constraints/raycast_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/raycast_top.sdc"]
vars = { MODE = "shift" }

# CROSSINGS
# The ring node's handshake: a request level from the ring domain and an acknowledge level from the
# core domain, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.request_pending"]
reason = "request and acknowledge levels of the ring/core handshake, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage_first", "u_ring_reset.stage_second"]
modes = ["func"]
reason = "the ring reset, asserted asynchronously and released through its own reset synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_first", "u_core_reset.stage_second"]
modes = ["func"]
reason = "the core reset, asserted asynchronously and released through its own reset synchronizer on clk"

# Each domain's synchronized reset enters the other domain only through a two-flop synchronizer,
# whose output clears that domain's half of the handshake synchronously.
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage_second", "u_ring_reset.stage_second"]
modes = ["func"]
reason = "each synchronized reset reaches the other domain only through a two-flop synchronizer, as a synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "held in the ring domain while the request is pending; the core takes them only after its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_data", "u_ring_node.response_error"]
reason = "held in the core domain from the access until the request falls; the ring takes them only after its synchronized acknowledge has risen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the top's own chains stitched after global placement"
