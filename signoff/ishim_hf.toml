include = "signoff/ishim_hf.limits.toml"
design = "designs/ishim_hf.json"
related_clocks = [["core", "bx"]]
patience = 4

[files]
synth = "build/ishim_hf/1_synth.v"
odb = "build/ishim_hf/6_final.odb"
gds = "build/ishim_hf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ishim_hf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ishim_hf.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "hit_partition"
lef = "build/hit_partition/abstract/hit_partition.lef"
gds = "build/hit_partition/6_final.gds"
lib = { slow = "build/hit_partition/abstract/hit_partition_slow.lib", typical = "build/hit_partition/abstract/hit_partition_typ.lib", fast = "build/hit_partition/abstract/hit_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and passes the partitions' chains through"

[power]
workload = "test=workload"
