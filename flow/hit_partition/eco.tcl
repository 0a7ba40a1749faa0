source flow/common/kit.tcl
source flow/hit_partition/settings.tcl
source flow/common/eco.tcl
