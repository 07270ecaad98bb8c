# ---------------------------------------------------------------------------
# antenna_diodes.tcl : diodes placed by hand on routed nets near or over an
# antenna ratio
# ---------------------------------------------------------------------------
# Sourced by release 2.0's top antenna stage (flow/rev2/top_antenna.tcl).
# The procedures are those of the partition's antenna margin stage
# (flow/rev2/antenna_margin.tcl), with the rows searched for room given as
# an argument and a lookup of the reported pin names.

# Pins within the margin (per cent): each "Partial/Cumulative ... ratio"
# line of check_antennas' verbose report is followed by the ratio that it
# must meet; 0 means none. Violations are within any margin.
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

# The database's pin of a name as check_antennas reports it
proc find_pin {pin} {
    set block [ord::get_db_block]
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
        error "antenna_diodes: no pin $pin in the database"
    }
    return $iterm
}

# A diode on the pin's net, in the nearest gap of its width in the rows
# within rows_reach rows and reach_um (15 um by default) of the pin, once
# the fill and decap there are taken out (counted in ::freed), in the row's
# orientation and on its sites. Returns its distance from the pin in
# microns.
proc place_diode {iterm name rows_reach {reach_um 15.0}} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set diode  [[ord::get_db] findMaster sg13g2_antennanp]
    set width  [$diode getWidth]
    set reach_x [expr {round($reach_um * $dbu)}]
    set pin    [$iterm getBBox]
    set px     [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py     [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set rows   {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs(([$box yMin] + [$box yMax]) / 2 - $py) <= ($rows_reach + 0.5) * [$box dy] &&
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
        error "antenna_diodes: no room for a diode beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect [$iterm getNet]
    $inst setOrient [lindex $best 3]
    $inst setLocation [lindex $best 1] [lindex $best 2]
    $inst setPlacementStatus FIRM
    return [expr {[lindex $best 0] / double($dbu)}]
}
