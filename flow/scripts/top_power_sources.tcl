# Top power feed points

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set inset [expr {round(1.0 * $dbu)}]

# Take both ends of every met5 strap that reaches the west and the east edge
set lines {}
foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend points [format {["met5", %.3f, %.3f]} [expr {([$die xMin] + $inset) / double($dbu)}] $y]
            lappend points [format {["met5", %.3f, %.3f]} [expr {([$die xMax] - $inset) / double($dbu)}] $y]
        }
    }
    if {![llength $points]} { error "top_power_sources: no met5 strap of $name reaches both edges" }
    lappend lines "sources.$name = \[\n    [join $points ",\n    "],\n\]"
    puts "top_power_sources: $name fed at [llength $points] points"
}

set file [file join $::env(RESULTS_DIR) power_sources.toml]
set channel [open $file w]
puts $channel "\[power\]\n[join $lines \n]"
close $channel
puts "top_power_sources: wrote $file"
