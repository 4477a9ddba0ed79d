# Compact top floorplan plan

source [file join [file dirname [info script]] top_plan.tcl]

# Region boxes, macro origins and orientations of the compact top, in um, from the macro sizes and the margins
proc compact_plan {tile lane} {
    lassign $tile tile_w tile_h
    lassign $lane lane_w lane_h
    set site_w 0.46
    set row_h 2.72
    set grid 0.005
    foreach name {DIE_MARGIN INGEST_WIDTH WRITE_MARGIN READ_CHANNEL WRITE_CHANNEL TEMPLATE_CHANNEL SPINE_WIDTH
                  LANE_CHANNEL EAST_MARGIN} {
        set [string tolower $name] $::env(TOP_$name)
    }

    # Core origin on the site grid
    set x0 [top_ceil $die_margin $site_w]
    set y0 [top_ceil $die_margin $row_h]

    # Columns from west to east: ingest strip, SRAM column, spine, lanes
    set tile_x [expr {$x0 + $ingest_width}]
    set spine_x [expr {$tile_x + $tile_w}]
    set lane_x [expr {$spine_x + $spine_width}]
    set core_w [top_ceil [expr {$lane_x + $lane_w + $east_margin - $x0}] $site_w]

    # Core height from the lane stack or the SRAM column, whichever is taller
    set lane_stack [expr {4 * $lane_h + 3 * $lane_channel}]
    set column [expr {$write_margin + 5 * $tile_h + 2 * $read_channel + 2 * $write_channel + $template_channel}]
    set core_h [top_ceil [expr {max($lane_stack, $column)}] $row_h]
    set x1 [expr {$x0 + $core_w}]
    set y1 [expr {$y0 + $core_h}]
    dict set plan core [list $x0 $y0 $x1 $y1]
    dict set plan die [list 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]]

    # Tile SRAMs from the south: write margin, 0, read channel A, 1, write channel, 2, read channel B, 3,
    # write channel, then the template SRAM with its read edge north
    set bottom [expr {$y0 + $write_margin}]
    foreach k {0 1 2 3} orient {R0 MX R0 MX} gap [list $read_channel $write_channel $read_channel $write_channel] {
        set top [top_sram_top [expr {$bottom + $tile_h}]]
        set y [top_round [expr {$top - $tile_h}] $grid]
        dict set plan tile$k [list $tile_x $y $orient]
        set bottom [expr {$y + $tile_h + $gap}]
    }
    set top [top_sram_top [expr {$bottom + $tile_h}]]
    set y [top_round [expr {$top - $tile_h}] $grid]
    dict set plan tmpl [list $tile_x $y R0]

    # Channels between the SRAMs of the column, kept for the wires that cross them
    foreach k {0 1 2 3} upper {tile1 tile2 tile3 tmpl} {
        set low [expr {[lindex [dict get $plan tile$k] 1] + $tile_h}]
        set high [lindex [dict get $plan $upper] 1]
        dict set plan column_channel$k [list $tile_x $low $spine_x $high]
    }
    set channel [expr {$y1 - $y - $tile_h}]
    if {$channel < $template_channel} {
        error "compact_plan: template channel of $channel um, less than $template_channel"
    }
    dict set plan template_channel [list $tile_x [expr {$y + $tile_h}] $spine_x $y1]

    # Lanes from the south, flush with the core's edge
    foreach k {0 1 2 3} {
        dict set plan lane$k [list $lane_x [expr {$y0 + $k * ($lane_h + $lane_channel)}] R0]
    }

    # Channels kept for routing
    foreach k {0 1 2} {
        set low [expr {$y0 + $k * ($lane_h + $lane_channel) + $lane_h}]
        dict set plan lane_channel$k [list $lane_x $low [expr {$lane_x + $lane_w}] [expr {$low + $lane_channel}]]
    }
    return $plan
}
