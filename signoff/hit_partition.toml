include = "signoff/hit_partition.limits.toml"
design = "designs/hit_partition.json"
related_clocks = [["core", "bx"]]

[files]
synth = "build/hit_partition/1_synth.v"
odb = "build/hit_partition/6_final.odb"
gds = "build/hit_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hit_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hit_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports with the outputs tied low"

[power]
workload = "test=workload"
