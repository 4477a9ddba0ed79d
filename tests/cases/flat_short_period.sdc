# Functional constraints with the main clock cut to 6 ns

source constraints/luffing_apl.func.sdc

# Cut the period, so that the flat check must fail on setup
create_clock -name clk -period 6.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
