# Spare cells of the compact derivative

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Cell mix of one cluster, as name and master
set spare_mix {
    flop0 sdfrtp_1  flop1 sdfrtp_1
    nand0 nand2_2   nand1 nand2_2
    nor0 nor2_2     nor1 nor2_2
    aoi a21oi_2     oai o21ai_2
    mux mux2_2      xnor xnor2_1
    inv0 inv_2      inv1 inv_2
    buf buf_4       delay dlygate4sd3_1
}

# Collect the macros and the top's placed standard cells
set srams {}
set lanes {}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$master isBlock]} {
        if {[string match sky130_sram* [$master getName]]} {
            lappend srams [list $x0 $y0 $x1 $y1]
        } else {
            lappend lanes [list $x0 $y0 $x1 $y1]
        }
    } elseif {[$master getType] eq "CORE"} {
        lappend logic [list [$inst getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}
if {[llength $srams] == 0 || [llength $lanes] == 0} {
    error "spares: no SRAM or lane macro found"
}
set srams [lsort -real -index 1 $srams]

# Find the SRAM column and the spine between it and the lanes
set column_x0 [tcl::mathfunc::min {*}[lmap box $srams {lindex $box 0}]]
set column_x1 [tcl::mathfunc::max {*}[lmap box $srams {lindex $box 2}]]
set spine_x1 [tcl::mathfunc::min {*}[lmap box $lanes {lindex $box 0}]]
set spine_x0 $column_x1
puts [format "spares: core %.1f to %.1f x %.1f to %.1f um, spine x %.1f to %.1f, SRAM column x %.1f to %.1f" \
    $core_x0 $core_x1 $core_y0 $core_y1 $spine_x0 $spine_x1 $column_x0 $column_x1]

# Centre of the cells whose names match a pattern
proc centre {logic pattern} {
    set xs {}
    set ys {}
    foreach cell $logic {
        if {[string match $pattern [lindex $cell 0]]} {
            lappend xs [lindex $cell 1]
            lappend ys [lindex $cell 2]
        }
    }
    if {[llength $xs] == 0} {
        error "spares: no placed cell matches $pattern"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle] [llength $xs]]
}

set clusters {}

# Spine grid, 2 columns by 12 rows
set rows 12
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
set pitch_x [expr {($spine_x1 - $spine_x0) / 2}]
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    for {set column 0} {$column < 2} {incr column} {
        set x [expr {$spine_x0 + ($column + 0.5) * $pitch_x}]
        lappend clusters [format "spine%02d%s" $row [lindex {w e} $column]] $x $y
    }
}
puts [format "spares: spine grid pitch %.1f x %.1f um" $pitch_x $pitch_y]

# Ingest strip west of the SRAM column, at the spine's row pitch
set ingest_x [expr {($core_x0 + $column_x0) / 2}]
for {set row 0} {$row < $rows} {incr row} {
    lappend clusters [format "ingest%02d" $row] $ingest_x [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
}

# SRAM column channels that hold logic: one cluster at the median, or two at the quartiles where they lie
# more than 150 um apart
set gaps [list [list $core_y0 [lindex $srams 0 1]]]
for {set index 1} {$index < [llength $srams]} {incr index} {
    lappend gaps [list [lindex $srams [expr {$index - 1}] 3] [lindex $srams $index 1]]
}
lappend gaps [list [lindex $srams end 3] $core_y1]
set channel 0
foreach gap $gaps {
    lassign $gap gap_y0 gap_y1
    set xs {}
    foreach cell $logic {
        lassign $cell name x y
        if {$x > $column_x0 && $x < $column_x1 && $y > $gap_y0 && $y < $gap_y1} {
            lappend xs $x
        }
    }
    set count [llength $xs]
    puts [format "spares: channel %d, y %.1f to %.1f um, %d cells" $channel $gap_y0 $gap_y1 $count]
    if {$count > 0} {
        set xs [lsort -real $xs]
        set y [expr {($gap_y0 + $gap_y1) / 2}]
        set quarter [lindex $xs [expr {$count / 4}]]
        set three_quarters [lindex $xs [expr {3 * $count / 4}]]
        if {$three_quarters - $quarter > 150} {
            lappend clusters "channel${channel}a" $quarter $y
            lappend clusters "channel${channel}b" $three_quarters $y
        } else {
            lappend clusters "channel${channel}" [lindex $xs [expr {$count / 2}]] $y
        }
    }
    incr channel
}

# Register block, the host port's read data register and the result output stage
lassign [centre $logic "u_regs.*"] x y count
lappend clusters regs0 [expr {$x - 30}] $y regs1 [expr {$x + 30}] $y
lassign [centre $logic "u_host_port.read_data_q*"] x y count
lappend clusters host0 [expr {$x - 30}] $y host1 [expr {$x + 30}] $y
lassign [centre $logic "u_result.result_data*"] x y count
lappend clusters result0 [expr {$x - 30}] $y result1 [expr {$x + 30}] $y

# Edge stage east of the lanes, two clusters above and below its centre inside its placement region, joined
# to the region's group so that detailed placement keeps them there. Only the speed grade has an edge stage.
set edge_group NULL
if {[info exists ::env(TOP_SPARE_EDGE_STAGE)] && $::env(TOP_SPARE_EDGE_STAGE) ne ""} {
    lassign [centre $logic "$::env(TOP_SPARE_EDGE_STAGE).*"] x y count
    set edge_group [$block findGroup $::env(TOP_SPARE_EDGE_GROUP)]
    if {$edge_group eq "NULL"} {
        error "spares: no placement group $::env(TOP_SPARE_EDGE_GROUP) for the edge stage's clusters"
    }
    set box [lindex [[$edge_group getRegion] getBoundaries] 0]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set offset $::env(TOP_SPARE_EDGE_OFFSET)
    lappend clusters edge0 $x [expr {$middle - $offset}] edge1 $x [expr {$middle + $offset}]
}

# Channels between the lanes, at a quarter and three quarters of the lanes' width, where the repeaters of
# the wires to the east edge stand. Only the speed grade asks for them.
if {[info exists ::env(TOP_SPARE_LANE_CHANNELS)] && $::env(TOP_SPARE_LANE_CHANNELS)} {
    set lanes [lsort -real -index 1 $lanes]
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        lassign [lindex $lanes [expr {$index - 1}]] lane_x0 - lane_x1 below
        set y [expr {($below + [lindex $lanes $index 1]) / 2}]
        set quarter [expr {($lane_x1 - $lane_x0) / 4}]
        lappend clusters "lanes${index}a" [expr {$lane_x0 + $quarter}] $y "lanes${index}b" [expr {$lane_x1 - $quarter}] $y
    }
}

# Create each cluster around its centre, inputs on its own tie cell
set db [ord::get_db]
set row_height 2.72
set spare_gates {}
set spare_count 0
set spare_list [open $::env(RESULTS_DIR)/spares.txt w]
foreach {cluster x y} $clusters {
    set tie_name spare_${cluster}_tie
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] $tie_name]
    set tie_net [odb::dbNet_create $block ${tie_name}_lo]
    [$tie findITerm LO] connect $tie_net
    lappend spare_gates $tie_name
    set cells [list tie $tie]
    foreach {cell master} $spare_mix {
        set name spare_${cluster}_${cell}
        set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        if {![string match flop* $cell]} {
            lappend spare_gates $name
        }
        lappend cells $cell $inst
    }

    # Lay the cluster out in three rows of about 20 um, which detailed placement then legalizes
    set offset_x 0.0
    set offset_row 0
    foreach {cell inst} $cells {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$offset_x + $width > 24.0} {
            set offset_x 0.0
            incr offset_row
        }
        if {$edge_group ne "NULL" && [string match edge* $cluster]} {
            $edge_group addInst $inst
        }
        set cell_x [expr {min(max($x - 12.0 + $offset_x, $core_x0), $core_x1 - $width)}]
        set cell_y [expr {min(max($y + ($offset_row - 1) * $row_height, $core_y0), $core_y1 - $row_height)}]
        $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
        $inst setPlacementStatus PLACED
        puts $spare_list "$cluster [$inst getName] [[$inst getMaster] getName]"
        set offset_x [expr {$offset_x + $width}]
        incr spare_count
    }
    puts [format "spares: cluster %-10s at %7.1f %7.1f um" $cluster $x $y]
}
close $spare_list
global_connect

# Keep every spare gate through repair; the flops stay free because the tree builder stops on a dont_touch flop
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets spare_*_tie_lo]
puts "spares: [expr {[llength $clusters] / 3}] clusters, $spare_count cells, [llength $spare_gates] gates kept"

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
