# ---------------------------------------------------------------------------
# top_collectors.tcl : release 2.0 bsm_top, 5 um between the TopMetal2
# collectors
# ---------------------------------------------------------------------------
# Release 1.0's grid (flow/bsm_top/grid.tcl) draws the two 40 um supply
# collectors along the north edge 4.0 um apart over their whole length,
# where the kit asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a
# parallel run of more than 50 um (TM2.bR). The collectors, their TopVia2
# arrays and the ten supply taps stay where they are, so that the taps keep
# release 1.1's places. Each collector's wire gives up 0.5 um along the
# edge that faces the other, so the two lie 5.0 um apart, except where a
# TopVia2 array of its own net reaches that edge (the array's own TopMetal2
# keeps the full width there) and under its taps, which keep their metal.
# Such full-width stretches closer than 2.5 um to one another are joined,
# so that no notch under TM2.b's 2.0 um is left, and the stage fails if a
# full-width stretch runs 49 um or more, since that stretch faces the other
# collector at less than 5.0 um.
source flow/corners.tcl
read_db $build_dir/8_spare_cells.odb
source flow/settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set top_metal2 [$tech findLayer TopMetal2]
set give  [expr {round(0.5 * $dbu)}]
set join  [expr {round(2.5 * $dbu)}]
set longest_allowed [expr {round(49.0 * $dbu)}]

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# The collectors: each supply net's TopMetal2 wires 40 um high
set collectors {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_metal2} continue
            if {[$box getDY] == round(40.0 * $dbu) && [$box getDX] > [$box getDY]} {
                lappend collectors [list $net_name $swire $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {[llength $collectors] != 2} {
    error "collectors: [llength $collectors] TopMetal2 collectors found, not 2"
}
set collectors [lsort -integer -index 4 $collectors]
lassign $collectors lower upper
set gap [expr {[lindex $upper 4] - [lindex $lower 6]}]
puts "collectors: [lindex $lower 0] below [lindex $upper 0], [microns $gap] um apart"
if {$gap < 0 || $gap + 2 * $give != round(5.0 * $dbu)} {
    error "collectors: a gap of [microns $gap] um is not the 4.0 um that this stage widens to 5.0 um"
}

# Full-width stretches of one collector: the x ranges where a TopVia2
# array of its net, or one of its taps, has TopMetal2 in the strip that the
# wire gives up (strip_y0 to strip_y1), joined when closer than 2.5 um
proc full_width {net_name strip_y0 strip_y1 x0 x1} {
    set block [ord::get_db_block]
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] via_x via_y
            foreach layer_box [$via getBoxes] {
                if {[$layer_box getTechLayer] eq $::top_metal2} {
                    lappend boxes [list [expr {$via_x + [$layer_box xMin]}] [expr {$via_y + [$layer_box yMin]}] \
                        [expr {$via_x + [$layer_box xMax]}] [expr {$via_y + [$layer_box yMax]}]]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] ne $net_name} continue
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                if {[$pin_box getTechLayer] eq $::top_metal2} {
                    lappend boxes [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
                }
            }
        }
    }
    set ranges {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by1 > $strip_y0 && $by0 < $strip_y1 && $bx1 > $x0 && $bx0 < $x1} {
            lappend ranges [list $bx0 $bx1]
        }
    }
    set merged {}
    foreach range [lsort -integer -index 0 $ranges] {
        lassign $range a b
        if {[llength $merged] && $a - [lindex $merged end 1] < $::join} {
            lset merged end 1 [expr {max($b, [lindex $merged end 1])}]
        } else {
            lappend merged [list $a $b]
        }
    }
    return $merged
}

set longest 0
foreach collector [list $lower $upper] side {top bottom} {
    lassign $collector net_name swire box x0 y0 x1 y1
    if {$side eq "top"} {
        set strip [list [expr {$y1 - $give}] $y1]
        set rest  [list $y0 [expr {$y1 - $give}]]
    } else {
        set strip [list $y0 [expr {$y0 + $give}]]
        set rest  [list [expr {$y0 + $give}] $y1]
    }
    set ranges [full_width $net_name {*}$strip $x0 $x1]
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $top_metal2 $x0 [lindex $rest 0] $x1 [lindex $rest 1] $type
    foreach range $ranges {
        lassign $range a b
        set a [expr {max($a, $x0)}]
        set b [expr {min($b, $x1)}]
        if {$b <= $a} continue
        odb::dbSBox_create $swire $top_metal2 $a [lindex $strip 0] $b [lindex $strip 1] $type
        set longest [expr {max($longest, $b - $a)}]
    }
    puts "collectors: $net_name gives up 0.5 um along its $side edge but for [llength $ranges] full-width stretches"
}
puts "collectors: longest full-width stretch [microns $longest] um"
if {$longest >= $longest_allowed} {
    error "collectors: a full-width stretch of [microns $longest] um faces the other collector at less than 5.0 um"
}

write_db $build_dir/8_collectors.odb
