include = "signoff/apl_lane_100.limits.toml"
name = "apl_lane_100"
design = "designs/apl_lane_100.json"

[files]
synth = "build/apl_lane_100/results/sky130hd/apl_lane_100/base/1_2_yosys.v"
def = "build/apl_lane_100/results/sky130hd/apl_lane_100/base/6_final.def"
gds = "build/apl_lane_100/results/sky130hd/apl_lane_100/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/apl_lane_100.func.sdc"]

# Scan shift runs at 40 ns in both grades, so the lane's shift constraints are release 1.0's
[[mode]]
name = "shift"
sdc = ["constraints/apl_lane.shift.sdc"]

# Lane boundary budgets at 10 ns (the speed grade's document, section Lane budgets), counted from the mean
# clock arrival at the lane's registers. rst_n comes from the lane's reset stage beside it and has 2.7 ns
# outside, and the row, template and scan inputs 5.35 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.5, 2.7]
output_ns = [-0.75, 5.35]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [-0.5, 5.35]
output_ns = [-0.75, 5.35]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "tmpl_*"
modes = ["func"]
input_ns = [-0.5, 5.35]
output_ns = [-0.75, 5.35]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.5, 5.35]
output_ns = [-0.75, 5.35]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.5, 20.35]
output_ns = [-0.75, 20.35]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after a first placement"
