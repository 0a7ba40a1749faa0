include = "signoff/ishim_hf.limits.toml"
design = "designs/ishim_hf.json"
related_clocks = [["core", "bx"]]
patience = 4

[vars]
build = "build"

[files]
synth = "$build/ishim_hf/1_synth.v"
odb = "$build/ishim_hf/6_final.odb"
gds = "$build/ishim_hf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ishim_hf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ishim_hf.shift.sdc"]

[[timing.port]]
name = "st_*"
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "mx*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dl_*"
modes = ["shift"]
input_ns = [0.0, 12.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ul*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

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
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow adds where a scan chain passes from one clock tree to another; transparent while the launching clock is low, reset tied inactive"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_control.u_core_sync.stage_q[*]_reg"]
modes = ["func"]
reason = "the core reset pin is asynchronous; it clears both stages of its synchronizer at once and is released through them"

[[crossing]]
scheme = "reset"
from = ["rst_bx_n"]
to = ["u_reset_control.u_bx_sync.stage_q[*]_reg"]
modes = ["func"]
reason = "the bx reset pin is asynchronous; it clears both stages of its synchronizer at once and is released through them"
