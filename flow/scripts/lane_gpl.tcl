# Lane global placement settings

source [file join [file dirname [info script]] cell_padding.tcl]

# Cap the density over the score registers and their adders
# The score_q fanout crosses this area on the horizontal layers, and global
# route kept one or two edges over there after hold repair. The blockage is
# soft, because the legalizer takes any other kind as a hard one.
lassign $::env(LANE_SCORE_AREA) x1 y1 x2 y2 max_density
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
$blockage setMaxDensity $max_density
$blockage setSoft
puts "lane_gpl: density cap $max_density% over ($x1, $y1) ($x2, $y2) um"
