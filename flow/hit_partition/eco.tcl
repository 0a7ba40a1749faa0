source flow/common/kit.tcl
source flow/hit_partition/settings.tcl

# In p05 the ECO repaired hold to its margin of 0.05 ns and sign-off then read
# +0.061 ns, so sign-off reads the partition's hold no worse than the flow's
# own extraction. Each change here routes every wire again (81 minutes in
# p05), so hold keeps 0.02 ns in hand, and a routed block that holds it keeps
# its wires.
set eco_hold_margin 0.02

source flow/common/eco.tcl
