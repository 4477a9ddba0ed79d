# ECO 2 spares in the derivative's routed layout

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Highlight the used spares and the nets of the change
foreach name $::env(PICTURE_INSTS) {
    select -type Inst -name $name -highlight 0
}
select -type Net -name eco2_* -highlight 1

# Draw the spine beside the register block
puts "eco2 picture: [join $::env(PICTURE_AREA) { }] um"
foreach option {Nets/Signal Nets/Power Nets/Ground} {
    gui::set_display_controls $option visible false
}
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
exit
