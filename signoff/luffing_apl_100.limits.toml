# Anchor point locator top level, 100 MHz speed grade of the compact derivative
kind = "block"
kit = "sky130hd"

# Ceiling at twice the planned 13,000 cells of the top's own logic
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Each SRAM draws 10 mW at 100 MHz (8 mW at 80 MHz, scaled with its accesses)
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0

# Main clock, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

# Register port clock
[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Swath ingest from the image preprocessor
[[timing.port]]
name = "swath_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# Results to the mapper
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Register port, 10 ns of 20 ns each way
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan chains from the tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput of a lane, search cycles per anchor
[[goal]]
figure = "bench_anchor_cycles"
max = 110

# Outline fixed at RTL freeze: 1,994.10 x 2,540.48 um (5,066,017 um2), aspect 1.27
[[goal]]
figure = "die_area_um2"
max = 5080000
