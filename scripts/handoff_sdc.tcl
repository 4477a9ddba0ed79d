# Hand-off constraints of one corner

# Load the signed-off layout and parasitics at this corner alone
# Read the database in OpenROAD, as sign-off does, because the mean arrival leaves out the SRAMs and lanes
# only where it can see which masters are blocks.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Record what at_mean_arrival returns for each clock
# The constraints define the procedure in a file that they source, so it is wrapped each time a source
# returns with a new definition.
set library ""
set picks {}
set wrapper {
    set words [::resolved_arrival $clock]
    if {[dict exists $::picks $clock] && [dict get $::picks $clock] ne $words} {
        error "at_mean_arrival $clock gave two answers: [dict get $::picks $clock] and $words"
    }
    dict set ::picks $clock $words
    return $words
}
proc wrap_arrival {command code result op} {
    if {[info procs ::at_mean_arrival] eq "" || [info body ::at_mean_arrival] eq $::wrapper} {
        return
    }
    set ::library [file normalize [lindex $command end]]
    catch {rename ::resolved_arrival ""}
    rename ::at_mean_arrival ::resolved_arrival
    proc ::at_mean_arrival {clock} $::wrapper
}
trace add execution source leave wrap_arrival

# Read the constraints as sign-off does, with the tree built
set sdc $::env(HANDOFF_SDC)
set ::clock_tree_built 1
source $sdc
trace remove execution source leave wrap_arrival
if {$library eq ""} {
    error "$sdc defines no at_mean_arrival"
}

# Write each answer with the pin's full name
set answers {}
dict for {clock words} $picks {
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "at_mean_arrival $clock gave no reference pin ($words), so the tree is not propagated"
    }
    set name [get_full_name [lindex $words 3]]
    set found [get_pins $name]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
        error "get_pins {$name} does not find the reference pin of $clock"
    }
    dict set answers $clock "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
    puts "handoff_sdc: $clock counts from $name"
}

# Text of a file with the answers written in and the project's own sources inlined
proc resolve {path} {
    global answers library
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set text {}
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> name]} {
            if {[file normalize $name] ne $library} {
                lappend text "# From [file tail $name]" {*}[lrange [resolve $name] 1 end]
            }
            continue
        }
        while {[regexp {\[at_mean_arrival\s+(\w+)\]} $line whole clock]} {
            if {![dict exists $answers $clock]} {
                error "$path:$number: at_mean_arrival $clock was never called"
            }
            set line [string map [list $whole [dict get $answers $clock]] $line]
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
            error "$path:$number: at_mean_arrival in a form that is not resolved"
        }
        lappend text $line
    }
    return $text
}

# Write the file below the source's title
set lines [resolve $sdc]
set written $::env(HANDOFF_WRITTEN)
set output [open $written w]
puts $output [lindex $lines 0]
puts $output ""
puts $output "# Written from $::env(HANDOFF_ORIGIN) for $::env(HANDOFF_LEVEL) at $::env(HANDOFF_CORNER) alone."
puts $output "# Each reference pin is the register clock pin nearest the mean clock arrival on the signed-off layout, as sign-off finds it."
set blank 0
foreach line [lrange $lines 1 end] {
    set empty [expr {[string trim $line] eq ""}]
    if {!($empty && $blank)} {
        puts $output $line
    }
    set blank $empty
}
close $output
puts "handoff_sdc: wrote $written with [dict size $answers] reference pins"
