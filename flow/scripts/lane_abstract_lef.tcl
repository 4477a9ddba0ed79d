# Lane LEF abstract

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_db $::env(RESULTS_DIR)/6_final.odb

# Write the outline, pins and blockages
set lef $::env(LANE_VIEWS)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

# Set the gate area of every input pin to 0.06 um2
# The written gate areas are those of the input buffers (0.13 to 0.99 um2).
# The smaller figure has the top's antenna repair err on the safe side, because
# its GDS check can count less gate than the router does.
set gate_area $::env(LANE_ANTENNA_GATE_AREA)
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set output {}
set inputs 0
set input 0
set given 0
foreach line $lines {
    if {[regexp {^\s*PIN } $line]} {
        set input 0
        set given 0
    }
    if {$input && [regexp {^(\s*)ANTENNAGATEAREA \S+( LAYER .*)?$} $line -> indent layer]} {
        set line "${indent}ANTENNAGATEAREA $gate_area$layer"
        set given 1
    }
    if {$input && !$given && [regexp {^\s*PORT} $line]} {
        lappend output "    ANTENNAGATEAREA $gate_area ;"
        set given 1
    }
    lappend output $line
    if {[string trim $line] eq "DIRECTION INPUT ;"} {
        set input 1
        incr inputs
    }
}
set file [open $lef w]
puts -nonewline $file [join $output "\n"]
close $file
puts "lane_abstract: wrote $lef, gate area $gate_area um2 on $inputs input pins"
if {$inputs == 0} {
    puts "lane_abstract: FAIL, no input pin found in $lef"
    exit 1
}
