# Small layout picture for the documents

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros at a coarse resolution, without wires
puts "picture: $::env(PICTURE_DEF) at $::env(PICTURE_RESOLUTION) um a pixel"
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/* false} $::env(PICTURE_FILE)
