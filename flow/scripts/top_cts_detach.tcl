# Lane clock pins held out of the tree

source [file join [file dirname [info script]] top_padding.tcl]

# Detach each lane's clk pin, so that the tree balances the top's registers and SRAM clock pins alone.
# top_cts.tcl hangs the pins back on their root gates, early by the lane's own insertion delay.
set block [ord::get_db_block]
set ::top_lane_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_LANE_MACRO)} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "top_cts: [$inst getName]/clk is on no net" }
    lappend ::top_lane_clocks [list [$inst getName] [$net getName]]
    $iterm disconnect
}
puts "top_cts: [llength $::top_lane_clocks] lane clock pins held out of the tree"
