# Picture of the top

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

# Draw cells, macros and pins, with the wires only where asked
if {[info exists ::env(TOP_IMAGE_NETS)] && $::env(TOP_IMAGE_NETS)} {
    save_image -resolution 1.0 $::env(TOP_IMAGE)
} else {
    save_image -resolution 1.0 -display_option {Nets/* false} $::env(TOP_IMAGE)
}
