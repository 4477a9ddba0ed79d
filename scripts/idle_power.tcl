# Idle standard-cell power against full load

# The environment names both levels' sign-off outputs (POWER_TOP, POWER_LANE),
# the typical libraries, the SDC and the two activity files with their scope.
set corner tt_025C_1v80
foreach lib $env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $env(POWER_LANE)/layout/final.v
read_verilog $env(POWER_TOP)/layout/final.v
link_design luffing_apl
read_spef $env(POWER_TOP)/parasitics/$corner.spef
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $env(POWER_LANE)/parasitics/$corner.spef
}
set ::clock_tree_built 1
source $env(POWER_SDC)
set_propagated_clock [all_clocks]

# Power of one window, standard cells only
proc cell_power {vcd} {
    read_vcd -scope $::env(POWER_SCOPE) $vcd
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    set total ""
    set macro 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set total $value
        }
        if {[regexp {^\s*Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set macro $value
        }
    }
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s} $line]} {
            puts "power:   [string trim $line]"
        }
    }
    if {$total eq ""} {
        puts $text
        error "power: no total in the report for $vcd"
    }
    return [list [expr {$total - $macro}] $total $macro]
}

lassign [cell_power $env(POWER_LOAD_VCD)] load load_total load_macro
puts [format "power: full load %.3f mW of standard cells (%.3f mW with macros)" [expr {$load * 1e3}] [expr {$load_total * 1e3}]]
lassign [cell_power $env(POWER_IDLE_VCD)] idle idle_total idle_macro
puts [format "power: idle %.3f mW of standard cells (%.3f mW with macros)" [expr {$idle * 1e3}] [expr {$idle_total * 1e3}]]
set share [expr {100.0 * $idle / $load}]
if {$share <= 15.0} {
    puts [format "power: pass  idle standard-cell power is %.1f%% of full load, limit 15%%" $share]
    exit 0
}
puts [format "power: FAIL  idle standard-cell power is %.1f%% of full load, limit 15%%" $share]
exit 1
