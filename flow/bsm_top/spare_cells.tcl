# ---------------------------------------------------------------------------
# spare_cells.tcl : bsm_top spare-cell groups on a grid over the rows
# ---------------------------------------------------------------------------
source flow/setup.tcl
read_db $build_dir/7_detail_place.odb
source flow/settings.tcl
source flow/constraints.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Group
# ---------------------------------------------------------------------------
# A group holds two flops, two NAND2, two NOR2, two inverters and two
# buffers, with one tie cell to each rail. The flops hang on core_clk, so
# the tree takes them as sinks and an ECO needs no clock wire.
set group {
    flop_0   sg13g2_dfrbp_1  flop_1   sg13g2_dfrbp_1
    nand_0   sg13g2_nand2_2  nand_1   sg13g2_nand2_2
    nor_0    sg13g2_nor2_2   nor_1    sg13g2_nor2_2
    inv_0    sg13g2_inv_2    inv_1    sg13g2_inv_2
    buf_0    sg13g2_buf_2    buf_1    sg13g2_buf_2
    tie_low  sg13g2_tielo    tie_high sg13g2_tiehi
}
set group_area 0.0
foreach {name cell} $group {
    set group_area [expr {$group_area + [area [$db findMaster $cell]]}]
}

set cell_area 0.0
set flops     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [area $master]}]
    if {[string match sg13g2_*df* [$master getName]]} {
        lappend flops [center [$inst getBBox]]
    }
}

# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------
# The top's rows form a band 5 mm long and a few hundred microns deep, where
# a regular grid needs about twice the groups that the reach asks for. The
# groups are placed by a sweep from west to east instead: the westmost flop
# not yet in reach fixes a group as far east as keeps that flop within
# 185 um (x plus y), at the median height of the flops ahead of it, but
# never more than half the reach above or below the flop. That leaves 15 um
# for legalization inside the 200 um reach.
set reach 185.0
set items [lsort -real -index 0 [lmap flop $flops {
    lassign $flop x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}]]
set points {}
while {[llength $items]} {
    lassign [lindex $items 0] first_x first_y
    set ahead [lsort -real [lmap item $items {
        expr {[lindex $item 0] <= $first_x + $reach ? [lindex $item 1] : [break]}
    }]]
    set rise [expr {min(max([lindex $ahead [expr {[llength $ahead] / 2}]] - $first_y, -$reach / 2), $reach / 2)}]
    set y    [expr {$first_y + $rise}]
    set x    [expr {$first_x + $reach - abs($rise)}]
    lappend points [list $x $y]
    set items [lmap item $items {
        expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y) <= $reach + 1e-6 ? [continue] : $item}
    }]
}
# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
# Flops and ties go on one row and the gates on the row above; detailed
# placement then finds them legal sites. Tie-low feeds the flops' data and
# the NAND2 and inverter inputs, tie-high the flops' resets and the NOR2
# and buffer inputs, eight pins each. The gates and ties are dont_touch so
# that repair leaves them be; the flops stay free for the tree builder.
set clock_net [[$block findBTerm core_clk] getNet]
set rows_y0   [[$block getCoreArea] yMin]
set site      [expr {round(0.48 * $dbu)}]
set row       [expr {round(3.78 * $dbu)}]
set index     0
set spares    {}
foreach point $points {
    lassign $point x y
    set prefix "spare_${index}_"
    set cells  {}
    foreach {name cell} $group {
        set inst [odb::dbInst_create $block [$db findMaster $cell] $prefix$name]
        dict set cells $name $inst
        lappend spares $inst
    }

    set low  [odb::dbNet_create $block ${prefix}low]
    set high [odb::dbNet_create $block ${prefix}high]
    [[dict get $cells tie_low] findITerm L_LO] connect $low
    [[dict get $cells tie_high] findITerm L_HI] connect $high
    foreach flop {flop_0 flop_1} {
        [[dict get $cells $flop] findITerm CLK] connect $clock_net
        [[dict get $cells $flop] findITerm D] connect $low
        [[dict get $cells $flop] findITerm RESET_B] connect $high
    }
    foreach {gate pins net} [list nand_0 {A B} $low nand_1 {A B} $low inv_0 A $low inv_1 A $low \
                                  nor_0 {A B} $high nor_1 {A B} $high buf_0 A $high buf_1 A $high] {
        foreach pin $pins {
            [[dict get $cells $gate] findITerm $pin] connect $net
        }
    }

    set base_x [expr {$site * round(($x - 16.0) * $dbu / $site)}]
    set base_y [expr {$rows_y0 + $row * round(($y * $dbu - $rows_y0) / $row)}]
    foreach names {{flop_0 flop_1 tie_low tie_high} {nand_0 nand_1 nor_0 nor_1 inv_0 inv_1 buf_0 buf_1}} line {0 1} {
        set cursor $base_x
        foreach name $names {
            set inst [dict get $cells $name]
            $inst setLocation $cursor [expr {$base_y + $line * $row}]
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
        }
    }
    incr index
}

# Supplies are joined before dont_touch, which global_connect respects.
global_connect
foreach inst $spares {
    if {![string match *_flop_? [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
proc worst_distance {flops points} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set worst 0.0
    foreach flop $flops {
        lassign $flop fx fy
        set nearest Inf
        foreach point $points {
            lassign $point px py
            set nearest [expr {min($nearest, abs($fx / double($dbu) - $px) + abs($fy / double($dbu) - $py))}]
        }
        set worst [expr {max($worst, $nearest)}]
    }
    return $worst
}

set places {}
foreach inst $spares {
    lassign [center [$inst getBBox]] x y
    dict lappend places [regexp -inline {^spare_\d+} [$inst getName]] [list $x $y]
}
set places [dict map {name centers} $places {
    set x [expr {[tcl::mathop::+ {*}[lmap center $centers {lindex $center 0}]] / double([llength $centers] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap center $centers {lindex $center 1}]] / double([llength $centers] * $dbu)}]
    list $x $y
}]
set report $build_dir/reports/spare_cells.rpt
file mkdir [file dirname $report]
set output [open $report w]
puts $output [format "groups                %d (sweep along the rows)" [dict size $places]]
puts $output [format "group area            %.1f um2" $group_area]
puts $output [format "spare share           %.2f %% of %.0f um2 of cells" \
    [expr {100 * [dict size $places] * $group_area / $cell_area}] $cell_area]
puts $output [format "worst flop distance   %.1f um (x plus y, to the nearest group centre)" \
    [worst_distance $flops [dict values $places]]]
dict for {name place} $places {
    puts $output [format "%-12s %8.1f %8.1f" $name {*}$place]
}
close $output
puts [exec head -4 $report]

write_db $build_dir/8_spare_cells.odb
