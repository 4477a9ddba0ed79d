# Picture of the placed top

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

# Draw cells, macros and pins without the wires and the grid
save_image -resolution 1.0 -display_option {Nets/* false} $::env(TOP_IMAGE)
