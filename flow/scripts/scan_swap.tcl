# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0

# Replace each flip-flop by its scan twin, under the same name and nets. The
# twin has two pins more, which rules out swapMaster.
set macros 0
foreach cell [all_registers -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    set master [$inst getMaster]
    set master_name [$master getName]

    # Skip hardened lanes and SRAMs, which carry their own chains or none
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} $master_name -> library base]} {
        error "No scan twin is known for [$inst getName] ($master_name)."
    }
    set twin [$db findMaster ${library}s$base]
    if {$twin eq "NULL"} {
        error "The scan twin ${library}s$base of $master_name is missing."
    }

    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

puts "scan_swap: $swapped flip-flops replaced by scan flip-flops, $macros macros skipped"
