# ECO 1 cells in the routed top

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Highlight the new cells and the nets they drive
foreach pattern {eco1_g_* u_regs.framing_error_q* u_regs.dropped_tiles_q* load_slew848*} {
    select -type Inst -name $pattern -highlight 0
}
foreach pattern {eco1_* u_regs.framing_error_q u_regs.dropped_tiles_q*} {
    select -type Net -name $pattern -highlight 1
}

# Draw the strip from the swath pins to the host port
puts "eco1 picture: [join $::env(PICTURE_AREA) { }] um"
foreach option {Nets/Signal Nets/Power Nets/Ground} {
    gui::set_display_controls $option visible false
}
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
exit
