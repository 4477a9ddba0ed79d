include = "signoff/luffing_apl_eco1.limits.toml"
name = "luffing_apl_eco3"
design = "designs/luffing_apl_eco3.json"
patience = 4

# The patched RTL's synthesis, against which equiv proves the ECO's netlist
[files]
synth = "build/eco3/synth/1_2_yosys.v"
def = "build/luffing_apl/results/sky130hd/luffing_apl/eco3/6_final.def"
gds = "build/luffing_apl/results/sky130hd/luffing_apl/eco3/6_final.gds"

# Release 1.2's routed top, in which the ECO swaps registers in place, adds gates and removes those left without a load
[frozen]
start = "build/luffing_apl/results/sky130hd/luffing_apl/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_14026_",
    "_14035_",
    "_16061_",
    "rebuffer48",
]
reason = "_14035_ (nand2) opened the read data gate while rst_n was low and gives way to eco3_g_read_enable, an inverter of the same enable term without rst_n; _14026_ (and2) joined the synchronized acknowledge with main_alive_host for reg_ack_q and the read data gate's enable, which both take the acknowledge alone now; rebuffer48 (inverter) drove only the host reset of twelve host write data registers, and _16061_ (inverter) only the request_q select of seventeen host command a22o gates, so both are left without a load. The 116 registers that lose their reset keep their names and places as sdfxtp of the same drive"

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 118

[[mode]]
name = "func"
sdc = ["constraints/luffing_apl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/luffing_apl.shift.sdc"]

# Memories: the kit's macros, simulated by behavioural models of their datasheet. The LEFs are the
# flow's run-time copies, which give every input an antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/luffing_apl/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/luffing_apl/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

# SRAM address and mask pins: the kit's Liberty limits their slew to 0.04 ns, which no cell meets
[[timing.macro_pin]]
name = [
    "u_tile_sram0.u_macro/addr0", "u_tile_sram0.u_macro/addr1", "u_tile_sram0.u_macro/wmask0",
    "u_tile_sram1.u_macro/addr0", "u_tile_sram1.u_macro/addr1", "u_tile_sram1.u_macro/wmask0",
    "u_tile_sram2.u_macro/addr0", "u_tile_sram2.u_macro/addr1", "u_tile_sram2.u_macro/wmask0",
    "u_tile_sram3.u_macro/addr0", "u_tile_sram3.u_macro/addr1", "u_tile_sram3.u_macro/wmask0",
    "u_tmpl_sram0.u_macro/addr0", "u_tmpl_sram0.u_macro/addr1", "u_tmpl_sram0.u_macro/wmask0",
    "u_tmpl_sram1.u_macro/addr0", "u_tmpl_sram1.u_macro/addr1", "u_tmpl_sram1.u_macro/wmask0",
]
reason = "the SRAM view sets a 0.04 ns slew limit on its address and mask pins that no sky130hd cell can drive; they are held to the SDC's design limit of 1.5 ns here, and make check-flat holds every SRAM input to the view's own 0.5 ns default"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host_port.request_q", "u_host_port.acknowledge_q"]
to = ["u_host_port.u_request_sync.stage1_q", "u_host_port.u_acknowledge_sync.stage1_q"]
reason = "four-phase register handshake, request into clk and acknowledge into host_clk through two flip-flops each"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_reset_sync.stage2_q"]
to = ["u_host_port.u_host_alive_sync.stage1_q"]
reason = "the host domain's reset state, seen by clk through two flip-flops so that a host reset returns both ends to idle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_main_reset_sync.stage2_q"]
to = ["u_host_port.main_alive_stage_q", "u_host_port.main_alive_host"]
reason = "the main reset clears the host side's view of the main domain at once, and its release passes two host_clk flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_host_port.host_address_q", "u_host_port.host_write_data_q", "u_host_port.host_write_q"]
to = ["u_host_port.command_address_q", "u_host_port.command_write_data_q", "u_host_port.command_write_q"]
reason = "address, data and write flag have no reset and load only while the host presents a request that is not yet up, so they hold the command from before the request rises until the main side has seen it fall, through a reset of either domain, and are sampled once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_host_port.read_data_q"]
to = ["u_host_port.reg_rdata_q"]
reason = "read data has no reset and its gate stays shut in reset, so it holds the value read a cycle before the acknowledge rises until the next read, through a main reset, and is taken on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "host_rst_n"]
to = ["u_main_reset_sync.stage1_q", "u_main_reset_sync.stage2_q", "u_host_reset_sync.stage1_q", "u_host_reset_sync.stage2_q"]
reason = "asserted asynchronously, released through each domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "host_rst_n"]
reason = "scan_mode bypasses both reset synchronizers and the tester holds the resets inactive while the chains shift"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan inputs of the lane chains, held by the tester in functional mode, where each lane's scan enable is low"

[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# Both ends of every met5 strap, where a chip-level ring feeds the grid (power_sources.toml of the floorplan)
sources.VDD = [
    ["met5", 1.000, 2458.880],
    ["met5", 2362.940, 2458.880],
    ["met5", 1.000, 2404.480],
    ["met5", 2362.940, 2404.480],
    ["met5", 1.000, 2350.080],
    ["met5", 2362.940, 2350.080],
    ["met5", 1.000, 2295.680],
    ["met5", 2362.940, 2295.680],
    ["met5", 1.000, 2241.280],
    ["met5", 2362.940, 2241.280],
    ["met5", 1.000, 2186.880],
    ["met5", 2362.940, 2186.880],
    ["met5", 1.000, 2132.480],
    ["met5", 2362.940, 2132.480],
    ["met5", 1.000, 2078.080],
    ["met5", 2362.940, 2078.080],
    ["met5", 1.000, 2023.680],
    ["met5", 2362.940, 2023.680],
    ["met5", 1.000, 1969.280],
    ["met5", 2362.940, 1969.280],
    ["met5", 1.000, 1914.880],
    ["met5", 2362.940, 1914.880],
    ["met5", 1.000, 1860.480],
    ["met5", 2362.940, 1860.480],
    ["met5", 1.000, 1806.080],
    ["met5", 2362.940, 1806.080],
    ["met5", 1.000, 1751.680],
    ["met5", 2362.940, 1751.680],
    ["met5", 1.000, 1697.280],
    ["met5", 2362.940, 1697.280],
    ["met5", 1.000, 1642.880],
    ["met5", 2362.940, 1642.880],
    ["met5", 1.000, 1588.480],
    ["met5", 2362.940, 1588.480],
    ["met5", 1.000, 1534.080],
    ["met5", 2362.940, 1534.080],
    ["met5", 1.000, 1479.680],
    ["met5", 2362.940, 1479.680],
    ["met5", 1.000, 1425.280],
    ["met5", 2362.940, 1425.280],
    ["met5", 1.000, 1370.880],
    ["met5", 2362.940, 1370.880],
    ["met5", 1.000, 1316.480],
    ["met5", 2362.940, 1316.480],
    ["met5", 1.000, 1262.080],
    ["met5", 2362.940, 1262.080],
    ["met5", 1.000, 1207.680],
    ["met5", 2362.940, 1207.680],
    ["met5", 1.000, 1153.280],
    ["met5", 2362.940, 1153.280],
    ["met5", 1.000, 1098.880],
    ["met5", 2362.940, 1098.880],
    ["met5", 1.000, 1044.480],
    ["met5", 2362.940, 1044.480],
    ["met5", 1.000, 990.080],
    ["met5", 2362.940, 990.080],
    ["met5", 1.000, 935.680],
    ["met5", 2362.940, 935.680],
    ["met5", 1.000, 881.280],
    ["met5", 2362.940, 881.280],
    ["met5", 1.000, 826.880],
    ["met5", 2362.940, 826.880],
    ["met5", 1.000, 772.480],
    ["met5", 2362.940, 772.480],
    ["met5", 1.000, 718.080],
    ["met5", 2362.940, 718.080],
    ["met5", 1.000, 663.680],
    ["met5", 2362.940, 663.680],
    ["met5", 1.000, 609.280],
    ["met5", 2362.940, 609.280],
    ["met5", 1.000, 554.880],
    ["met5", 2362.940, 554.880],
    ["met5", 1.000, 500.480],
    ["met5", 2362.940, 500.480],
    ["met5", 1.000, 446.080],
    ["met5", 2362.940, 446.080],
    ["met5", 1.000, 391.680],
    ["met5", 2362.940, 391.680],
    ["met5", 1.000, 337.280],
    ["met5", 2362.940, 337.280],
    ["met5", 1.000, 282.880],
    ["met5", 2362.940, 282.880],
    ["met5", 1.000, 228.480],
    ["met5", 2362.940, 228.480],
    ["met5", 1.000, 174.080],
    ["met5", 2362.940, 174.080],
    ["met5", 1.000, 119.680],
    ["met5", 2362.940, 119.680],
    ["met5", 1.000, 65.280],
    ["met5", 2362.940, 65.280],
]
sources.VSS = [
    ["met5", 1.000, 2431.680],
    ["met5", 2362.940, 2431.680],
    ["met5", 1.000, 2377.280],
    ["met5", 2362.940, 2377.280],
    ["met5", 1.000, 2322.880],
    ["met5", 2362.940, 2322.880],
    ["met5", 1.000, 2268.480],
    ["met5", 2362.940, 2268.480],
    ["met5", 1.000, 2214.080],
    ["met5", 2362.940, 2214.080],
    ["met5", 1.000, 2159.680],
    ["met5", 2362.940, 2159.680],
    ["met5", 1.000, 2105.280],
    ["met5", 2362.940, 2105.280],
    ["met5", 1.000, 2050.880],
    ["met5", 2362.940, 2050.880],
    ["met5", 1.000, 1996.480],
    ["met5", 2362.940, 1996.480],
    ["met5", 1.000, 1942.080],
    ["met5", 2362.940, 1942.080],
    ["met5", 1.000, 1887.680],
    ["met5", 2362.940, 1887.680],
    ["met5", 1.000, 1833.280],
    ["met5", 2362.940, 1833.280],
    ["met5", 1.000, 1778.880],
    ["met5", 2362.940, 1778.880],
    ["met5", 1.000, 1724.480],
    ["met5", 2362.940, 1724.480],
    ["met5", 1.000, 1670.080],
    ["met5", 2362.940, 1670.080],
    ["met5", 1.000, 1615.680],
    ["met5", 2362.940, 1615.680],
    ["met5", 1.000, 1561.280],
    ["met5", 2362.940, 1561.280],
    ["met5", 1.000, 1506.880],
    ["met5", 2362.940, 1506.880],
    ["met5", 1.000, 1452.480],
    ["met5", 2362.940, 1452.480],
    ["met5", 1.000, 1398.080],
    ["met5", 2362.940, 1398.080],
    ["met5", 1.000, 1343.680],
    ["met5", 2362.940, 1343.680],
    ["met5", 1.000, 1289.280],
    ["met5", 2362.940, 1289.280],
    ["met5", 1.000, 1234.880],
    ["met5", 2362.940, 1234.880],
    ["met5", 1.000, 1180.480],
    ["met5", 2362.940, 1180.480],
    ["met5", 1.000, 1126.080],
    ["met5", 2362.940, 1126.080],
    ["met5", 1.000, 1071.680],
    ["met5", 2362.940, 1071.680],
    ["met5", 1.000, 1017.280],
    ["met5", 2362.940, 1017.280],
    ["met5", 1.000, 962.880],
    ["met5", 2362.940, 962.880],
    ["met5", 1.000, 908.480],
    ["met5", 2362.940, 908.480],
    ["met5", 1.000, 854.080],
    ["met5", 2362.940, 854.080],
    ["met5", 1.000, 799.680],
    ["met5", 2362.940, 799.680],
    ["met5", 1.000, 745.280],
    ["met5", 2362.940, 745.280],
    ["met5", 1.000, 690.880],
    ["met5", 2362.940, 690.880],
    ["met5", 1.000, 636.480],
    ["met5", 2362.940, 636.480],
    ["met5", 1.000, 582.080],
    ["met5", 2362.940, 582.080],
    ["met5", 1.000, 527.680],
    ["met5", 2362.940, 527.680],
    ["met5", 1.000, 473.280],
    ["met5", 2362.940, 473.280],
    ["met5", 1.000, 418.880],
    ["met5", 2362.940, 418.880],
    ["met5", 1.000, 364.480],
    ["met5", 2362.940, 364.480],
    ["met5", 1.000, 310.080],
    ["met5", 2362.940, 310.080],
    ["met5", 1.000, 255.680],
    ["met5", 2362.940, 255.680],
    ["met5", 1.000, 201.280],
    ["met5", 2362.940, 201.280],
    ["met5", 1.000, 146.880],
    ["met5", 2362.940, 146.880],
    ["met5", 1.000, 92.480],
    ["met5", 2362.940, 92.480],
    ["met5", 1.000, 38.080],
    ["met5", 2362.940, 38.080],
]
