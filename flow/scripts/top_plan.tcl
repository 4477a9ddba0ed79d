# Top floorplan plan

# Round up or to the nearest step
proc top_ceil {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc top_round {value step} { expr {round($value / $step) * $step} }

# Put a macro's top edge 0.8 um above the nearest multiple of 6.9 um, where the SRAM pins route clean
proc top_sram_top {top} { expr {[top_round [expr {$top - 0.8}] 6.9] + 0.8} }

# Region boxes, macro origins and orientations of the top, in um, from the macro sizes and the margins
proc top_plan {tile tmpl lane} {
    lassign $tile tile_w tile_h
    lassign $tmpl tmpl_w tmpl_h
    lassign $lane lane_w lane_h
    set site_w 0.46
    set row_h 2.72
    set grid 0.005
    foreach name {DIE_MARGIN INGEST_WIDTH WRITE_MARGIN READ_CHANNEL WRITE_CHANNEL ADDRESS_CHANNEL
                  TEMPLATE_CHANNEL LOGIC_STRIP LANE_CHANNEL EAST_MARGIN} {
        set [string tolower $name] $::env(TOP_$name)
    }

    # Core origin on the site grid
    set x0 [top_ceil $die_margin $site_w]
    set y0 [top_ceil $die_margin $row_h]

    # Columns from west to east
    set tile_x [expr {$x0 + $ingest_width}]
    set spine_x [expr {$tile_x + $tile_w}]
    set tmpl_x [expr {$spine_x + $address_channel}]
    set lane_x [expr {$tmpl_x + $tmpl_w + $logic_strip}]
    set core_w [top_ceil [expr {$lane_x + $lane_w + $east_margin - $x0}] $site_w]

    # Core height from the lane stack or the tile column, whichever is taller
    set lane_stack [expr {4 * $lane_h + 3 * $lane_channel}]
    set tile_stack [expr {2 * $write_margin + 4 * $tile_h + 2 * $read_channel + $write_channel}]
    set core_h [top_ceil [expr {max($lane_stack, $tile_stack)}] $row_h]
    set x1 [expr {$x0 + $core_w}]
    set y1 [expr {$y0 + $core_h}]
    dict set plan core [list $x0 $y0 $x1 $y1]
    dict set plan die [list 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]]

    # Tile SRAMs from the south: write margin, 0, read channel A, 1, write channel, 2, read channel B, 3
    set bottom [expr {$y0 + $write_margin}]
    foreach k {0 1 2 3} orient {R0 MX R0 MX} gap [list $read_channel $write_channel $read_channel 0] {
        set top [top_sram_top [expr {$bottom + $tile_h}]]
        set y [top_round [expr {$top - $tile_h}] $grid]
        dict set plan tile$k [list $tile_x $y $orient]
        set bottom [expr {$y + $tile_h + $gap}]
    }

    # Template SRAMs from the north end of the spine, read edges facing each other
    set top [top_sram_top [expr {$y1 - $write_margin}]]
    set y [top_round [expr {$top - $tmpl_h}] $grid]
    dict set plan tmpl1 [list $tmpl_x $y MX]
    set top [top_sram_top [expr {$y - $template_channel}]]
    set y [top_round [expr {$top - $tmpl_h}] $grid]
    dict set plan tmpl0 [list $tmpl_x $y R0]
    set channel_b_top [lindex [dict get $plan tile3] 1]
    if {$y < $channel_b_top} {
        error "top_plan: template SRAM 0 at y $y reaches below read channel B ($channel_b_top)"
    }

    # Lanes from the south, flush with the core's edge
    foreach k {0 1 2 3} {
        dict set plan lane$k [list $lane_x [expr {$y0 + $k * ($lane_h + $lane_channel)}] R0]
    }

    # Channels kept for routing
    set tmpl_y [lindex [dict get $plan tmpl0] 1]
    dict set plan address_channel [list $spine_x $tmpl_y $tmpl_x $y1]
    foreach k {0 1 2} {
        set low [expr {$y0 + $k * ($lane_h + $lane_channel) + $lane_h}]
        dict set plan lane_channel$k [list $lane_x $low [expr {$lane_x + $lane_w}] [expr {$low + $lane_channel}]]
    }

    # Mouth of the logic strip, where the wires of lanes 2 and 3 turn north past template SRAM 0
    set mouth_x [expr {$tmpl_x + $tmpl_w}]
    dict set plan strip_mouth [list $mouth_x [expr {$tmpl_y - $::env(TOP_STRIP_MOUTH) / 2.0}] \
        $lane_x [expr {$tmpl_y + $::env(TOP_STRIP_MOUTH) / 2.0}]]
    return $plan
}

# Width and height of a LEF macro, read from the file
proc top_lef_size {files macro} {
    foreach file $files {
        set text [read [set channel [open $file]]]
        close $channel
        if {[regexp "MACRO\\s+$macro\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)" $text -> width height]} {
            return [list $width $height]
        }
    }
    error "top_lef_size: no macro $macro in $files"
}
