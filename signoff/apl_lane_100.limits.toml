# Correlator lane of the 100 MHz speed grade, placed four times in luffing_apl_100
kind = "block"
kit = "sky130hd"

# Ceiling at twice the planned 16,000 cells
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Main clock, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Outline fixed at RTL freeze: 780.62 x 606.56 um, aspect 1.29, 49.8% starting utilization
[[goal]]
figure = "die_area_um2"
min = 473400
max = 473600
