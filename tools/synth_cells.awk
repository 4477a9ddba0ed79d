# Standard cells and their area in a synthesis cell report, macros left out
# Macros are the cell names given in the variable macros, separated by spaces.
BEGIN {
    count = split(macros, names, " ")
    for (i = 1; i <= count; i++)
        macro[names[i]] = 1
}

# Total of the top module
/^ *[0-9]+ +[0-9.]+ +cells$/ && !seen {
    cells = $1; area = $2; seen = 1
    next
}

# Macro instances under it
seen && NF == 3 && ($3 in macro) {
    cells -= $1; area -= $2
}

END {
    if (!seen) {
        print "synth_cells: no cell total in the report" > "/dev/stderr"
        exit 1
    }
    printf "%d %.0f\n", cells, area
}
