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

[[timing.port]]
name = "mx*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bc0"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sequence_wrap"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "wake"
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_mode"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer or test multiplexer; scan_mode belongs to the scan interface that every level declares and is read at the top"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports with the outputs tied low"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow adds where a scan chain passes from one clock tree to another; transparent while the launching clock is low, reset tied inactive"

# The chip has placed release 1.1's partition, so its die and core stay. Its
# pins do not: release 1.2 adds bc0 and sequence_wrap on the south edge.
[frozen]
start = "signoff/hit_partition_footprint_1.1.def"
keep = ["outline"]
