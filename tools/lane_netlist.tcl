# Lane netlist for equivalence

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_db $::env(LANE_EQ_ODB)

# Write the netlist without taps, fill and decap cells, which have no logic
set removed {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap)_[0-9]+$} [$cell getName]]} { lappend removed [$cell getName] }
    }
}
write_verilog -remove_cells $removed $::env(LANE_EQ_NETLIST)
puts "lane_netlist: wrote $::env(LANE_EQ_NETLIST)"
