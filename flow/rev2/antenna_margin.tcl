# ---------------------------------------------------------------------------
# antenna_margin.tcl : release 2.0 partition, diodes on the routed nets that
# come within 15% of an antenna ratio
# ---------------------------------------------------------------------------
# check_antennas counts a driver or diode only from the layer that joins it,
# as the kit's rule does, but its areas differ a little from the GDS's: a
# gate at 199.53 of the 200 allowed on Metal3 by check_antennas measured
# 200.28 on the GDS (the kit's antenna deck, a driver counted only from the
# metal that joins it). After the ECO stage, every input pin whose partial
# or cumulative ratio on some layer reaches 85% of the ratio that
# check_antennas requires of it gets a diode of its own beside it, in room
# taken from the fill and decap around it (repair_antennas with
# -ratio_margin 15 found no violation here), the rest of the room is filled
# again and the router runs. The stage fails if a net is left unrouted or a
# pin over 85% is left.
source flow/corners.tcl
read_db $build_dir/12_eco.odb
source flow/settings.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
set margin  15

# Pins within the margin: each "Partial/Cumulative ... ratio" line of the
# verbose report is followed by the ratio that it must meet; 0 means none.
proc pins_near_limit {margin report} {
    check_antennas -verbose -report_file $report
    set pins [dict create]
    set net ""
    set pin ""
    set layer ""
    set value ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} continue
        if {[regexp {ratio:\s+([-0-9.]+)\s*$} $line -> value] && ![string match *Required* $line]} continue
        if {[regexp {Required ratio:\s+([-0-9.]+)} $line -> required]} {
            if {$value eq ""} {
                close $file
                error "antenna_margin: a required ratio without its ratio in $report: $line"
            }
            if {$required > 0 && $value >= (1.0 - $margin / 100.0) * $required} {
                dict lappend pins $pin [list $net $layer $value $required]
            }
            set value ""
        }
    }
    close $file
    return $pins
}

set near [pins_near_limit $margin $reports/antenna_margin_before.rpt]
puts "antenna_margin: [dict size $near] input pins within $margin% of an antenna ratio"
dict for {pin rows} $near {
    foreach row $rows {
        lassign $row net layer value required
        puts [format "antenna_margin: %-50s %-36s %-8s %8.2f of %8.2f" $pin $net $layer $value $required]
    }
}

# Each pin's diode goes into the nearest gap of its own width in the rows
# within two rows and 15 um of the pin, once the fill and decap there are
# taken out, in the row's orientation and on its sites. The rest of the
# room is filled with plain fill cells again, since decap placed after
# routing breaks Metal1 spacing (M1.b).
proc place_diode {iterm index} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set diode  [[ord::get_db] findMaster sg13g2_antennanp]
    set width  [$diode getWidth]
    set reach_x [expr {round(15.0 * $dbu)}]
    set pin    [$iterm getBBox]
    set px     [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py     [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set rows   {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs(([$box yMin] + [$box yMax]) / 2 - $py) <= 2.5 * [$box dy] &&
            [$box xMax] > $px - $reach_x && [$box xMin] < $px + $reach_x} {
            lappend rows $row
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$box yMin] == [$row_box yMin] && [$box xMax] > $px - $reach_x - $width &&
                [$box xMin] < $px + $reach_x + $width} {
                odb::dbInst_destroy $inst
                incr ::freed
                break
            }
        }
    }
    set best ""
    foreach row $rows {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        set site [[$row getSite] getWidth]
        set x0 [expr {max([$row_box xMin], $px - $reach_x - $width)}]
        set x1 [expr {min([$row_box xMax], $px + $reach_x + $width)}]
        set taken {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box yMin] < $y + [$row_box dy] && [$box yMax] > $y && [$box xMax] > $x0 && [$box xMin] < $x1} {
                lappend taken [list [$box xMin] [$box xMax]]
            }
        }
        set cursor $x0
        foreach interval [concat [lsort -integer -index 0 $taken] [list [list $x1 $x1]]] {
            lassign $interval a b
            set start [expr {[$row_box xMin] + (($cursor - [$row_box xMin] + $site - 1) / $site) * $site}]
            for {set x $start} {$x + $width <= $a} {incr x $site} {
                set distance [expr {abs($x + $width / 2 - $px) + abs($y + [$row_box dy] / 2 - $py)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $x $y [$row getOrient]]
                }
            }
            set cursor [expr {max($cursor, $b)}]
        }
    }
    if {$best eq ""} {
        error "antenna_margin: no room for a diode beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set inst [odb::dbInst_create $block $diode margin_diode_$index]
    [$inst findITerm A] connect [$iterm getNet]
    $inst setOrient [lindex $best 3]
    $inst setLocation [lindex $best 1] [lindex $best 2]
    $inst setPlacementStatus FIRM
    return [expr {[lindex $best 0] / double($dbu)}]
}

if {[dict size $near]} {
    # The router joins a new pin only to the guides of an incremental
    # global route, as in the ECO stage.
    global_route -start_incremental
    set freed 0
    set index 0
    set nets [dict create]
    dict for {pin rows} $near {
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
            error "antenna_margin: no pin $pin in the database"
        }
        set distance [place_diode $iterm $index]
        puts [format "antenna_margin: margin_diode_%d on %s, %.2f um from %s" $index [[$iterm getNet] getName] $distance $pin]
        incr index
    }
    puts "antenna_margin: $index diodes added, $freed fill and decap cells taken out"
    filler_placement -prefix FILL_MARGIN_ {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $reports/congestion_antenna_margin.rpt
    detailed_route -output_drc $reports/route_drc.rpt -output_maze $build_dir/maze.log \
        -droute_end_iter 20 -drc_report_iter_step 4 -verbose 1
}

if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}
set left [pins_near_limit $margin $reports/antenna_margin_after.rpt]
set violations [check_antennas -report_file $reports/antenna_margin.rpt]
puts "antenna_margin: after the stage [dict size $left] input pins within $margin% of a ratio, $violations violations"
dict for {pin rows} $left {
    foreach row $rows {
        lassign $row net layer value required
        puts [format "antenna_margin: left %-45s %-36s %-8s %8.2f of %8.2f" $pin $net $layer $value $required]
    }
}
if {[dict size $left] || $violations} {
    error "antenna_margin: [dict size $left] pins within $margin% of an antenna ratio, $violations violations"
}
write_db $build_dir/12_antenna_margin.odb
