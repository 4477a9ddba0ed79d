# Top antenna check of the routed layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

# Check every net and keep the report
set report $::env(TOP_ANTENNA_REPORT)
check_antennas -report_file $report

# List each net that breaks a rule with the pin where it does
set file [open $report]
set lines [split [read $file] "\n"]
close $file
set found {}
foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && ![dict exists $found $net]} {
        dict set found $net $pin
    }
}
set file [open $::env(TOP_ANTENNA_NETS) w]
dict for {net pin} $found {
    puts $file "$net $pin"
}
close $file
puts "top_antenna_nets: [dict size $found] nets break an antenna rule, listed in $::env(TOP_ANTENNA_NETS)"
