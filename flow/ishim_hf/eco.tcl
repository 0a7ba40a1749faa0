source flow/common/kit.tcl
source flow/ishim_hf/settings.tcl

# The lanes' window and slot logic read 0.3 ns worse once routed and extracted
# than at global route, so the routed top is repaired on its own parasitics.
set eco_setup_margin 0.0
set eco_hold_margin 0.05

source flow/common/eco.tcl
