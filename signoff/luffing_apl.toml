include = "signoff/luffing_apl.limits.toml"
name = "luffing_apl"
design = "design.json"
patience = 4

[files]
synth = "build/luffing_apl/results/sky130hd/luffing_apl/base/1_2_yosys.v"
def = "build/luffing_apl/results/sky130hd/luffing_apl/base/6_final.def"
gds = "build/luffing_apl/results/sky130hd/luffing_apl/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/luffing_apl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/luffing_apl.shift.sdc"]

# Memories: the kit's macros, simulated by behavioural models of their datasheet
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Correlator lane, hardened once and placed four times
[[macro]]
name = "apl_lane"
lef = "build/apl_lane/abstract/apl_lane.lef"
gds = "build/apl_lane/abstract/apl_lane.gds"
lib = { slow = "build/apl_lane/abstract/apl_lane_slow.lib", typical = "build/apl_lane/abstract/apl_lane_typical.lib", fast = "build/apl_lane/abstract/apl_lane_fast.lib" }
report = "build/signoff/apl_lane/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the top's chains are stitched after a first placement"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
