# Clock pin slew of the routed top at the typical corner

# Sign-off holds every register's clock pin to a slew of 150 ps at the typical corner, which the flow, timing
# at ss and ff alone, does not see. Time the routed layout at tt with parasitics of the nominal rules and list
# each clock driver that has a register clock pin over TOP_CLOCK_SLEW_TARGET ns.
foreach lib $::env(TOP_CLOCK_SLEW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(TOP_CLOCK_SLEW_DB)
extract_parasitics -ext_model_file $::env(TOP_CLOCK_SLEW_RCX)
write_spef $::env(TOP_CLOCK_SLEW_LIST).spef
read_spef $::env(TOP_CLOCK_SLEW_LIST).spef
read_sdc $::env(TOP_CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]

# Drivers of the clock nets whose register pins are over the target
set target $::env(TOP_CLOCK_SLEW_TARGET)
set drivers [dict create]
set worst 0.0
set pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro] || [string match *clkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $target} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        dict set drivers $name [expr {max([expr {[dict exists $drivers $name] ? [dict get $drivers $name] : 0.0}], $slew)}]
    }
}
set file [open $::env(TOP_CLOCK_SLEW_LIST) w]
dict for {name slew} $drivers {
    puts $file "$name $slew"
    puts [format "speed_clock_slew: %s drives a clock pin at %.1f ps" $name [expr {$slew * 1000}]]
}
close $file
puts [format "speed_clock_slew: %d register clock pins, worst %.1f ps at tt, %d drivers over %.1f ps" $pins \
    [expr {$worst * 1000}] [dict size $drivers] [expr {$target * 1000}]]
