# Lane global placement cleanup

# Remove the density cap of lane_gpl.tcl
# A DEF blockage can't be soft and partial at once, so the cap would make the
# lane's DEF unreadable. Only global placement needs it.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "lane_gpl_post: removed $removed density caps"
