source constraints/ishim_hf.func.sdc
# core at 200 MHz, which no path of the design is built for
create_clock -name core -period 5.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks core]
set_clock_uncertainty -hold 0.05 [get_clocks core]
