source constraints/ishim_hf.func.sdc
# the timer's default, with which no reset assertion is timed
set sta_preset_clear_arcs_enabled 0
