# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bounding box in um of the instances of a master, sorted by name
proc top_boxes {block master {pattern *}} {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend found [list [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {$value / double($dbu)}
        }]]
    }
    lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}

# The compact top's template SRAM shares the tiles' master
set tiles [top_boxes $block $::env(TOP_TILE_MACRO) u_tile_sram*]
set lanes [top_boxes $block $::env(TOP_LANE_MACRO)]

# Swath pins on the west edge, along the tile column
set south [lindex $tiles 0 1]
set north [lindex $tiles end 3]
set_io_pin_constraint -pin_names [get_ports {swath_*}] -region [format "left:%.1f-%.1f" $south $north]
puts [format "top_pins: swath on the west edge from %.1f to %.1f" $south $north]

# Result pins on the east edge, at the channel between lanes 1 and 2
set middle [expr {([lindex $lanes 1 3] + [lindex $lanes 2 1]) / 2}]
set span $::env(TOP_RESULT_PIN_SPAN)
set_io_pin_constraint -pin_names [get_ports {result_*}] \
    -region [format "right:%.1f-%.1f" [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]]
puts [format "top_pins: result on the east edge around %.1f" $middle]

# Clocks, resets, register and scan pins on the south edge under the spine
set west [lindex $tiles 0 2]
set east [lindex $lanes 0 0]
set center [expr {($west + $east) / 2}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
    -region [format "bottom:%.1f-%.1f" [expr {$center - 10}] [expr {$center + 10}]]
set_io_pin_constraint -pin_names [get_ports {host_clk host_rst_n reg_*}] \
    -region [format "bottom:%.1f-%.1f" $center $east]
set_io_pin_constraint -pin_names [get_ports {scan_*}] \
    -region [format "bottom:%.1f-%.1f" $west $center]
puts [format "top_pins: clocks, register and scan on the south edge from %.1f to %.1f" $west $east]
