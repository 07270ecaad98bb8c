# ---------------------------------------------------------------------------
# top_abstract.tcl : bsm_top LEF and timing view of one corner
# ---------------------------------------------------------------------------
# One session a corner: with several corners loaded, a view can take another
# corner's delays. The cells, the SRAMs and the partition's own view of the
# same corner are read by flow/setup.tcl, and the top's wires from its SPEF
# of that corner (scripts/handoff/extract.tcl, with the sign-off's
# capacitance scale).
source flow/setup.tcl

set db   $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set out  $::env(HANDOFF_OUT)
foreach file [list $db $spef] {
    if {![file exists $file]} {
        error "top_abstract: no file $file"
    }
}
read_db $db
source flow/settings.tcl
file mkdir $out

# Timing view
# Only the two clocks are declared, with the periods of the functional
# mode, and the clock tree is propagated: every arc then holds the top's tree
# from its clock port and, through the partitions' views, the partitions'
# trees. No driver is set on a clock port, so that none is counted into the
# arcs. Port budgets and modes are the chip's, from the SDC of each mode.
read_spef $spef
create_clock -name core_clk -period 7.518 [get_ports core_clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_groups -asynchronous -group core_clk -group tck
set_propagated_clock [all_clocks]
write_timing_model -library_name bsm_top_$corner -cell_name bsm_top $out/bsm_top_$corner.lib

# LEF, with the slow view
# OpenROAD's abstract blocks each layer over the box of its shapes, which
# leaves a strip at the west edge open where the GDS holds fill. Each
# layer's obstruction is written again over the whole die, less the shapes
# of the pins on that layer (the signal pins and the supply taps), so that
# the chip's router reaches every pin and nothing else.
set block [ord::get_db_block]
proc die_less_holes {x1 y1 holes} {
    set xs [list 0 $x1]
    foreach hole $holes {
        lappend xs [lindex $hole 0] [lindex $hole 2]
    }
    set xs [lsort -integer -unique $xs]
    set rects {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        set cuts {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $xa && $hx1 >= $xb} {
                lappend cuts [list $hy0 $hy1]
            }
        }
        set y 0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cy0 cy1
            if {$cy0 > $y} {
                lappend rects [list $xa $y $xb $cy0]
            }
            set y [expr {max($y, $cy1)}]
        }
        if {$y < $y1} {
            lappend rects [list $xa $y $xb $y1]
        }
    }
    return $rects
}

if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $out/bsm_top_full.lef

    set units [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set die_x [$die xMax]
    set die_y [$die yMax]
    array set holes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend holes([[$box getTechLayer] getName]) \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set input  [open $out/bsm_top_full.lef]
    set output [open $out/bsm_top.lef w]
    set in_obstruction 0
    set obstructed {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            lappend obstructed $layer
            puts $output $line
            set layer_holes [expr {[info exists holes($layer)] ? $holes($layer) : {}}]
            foreach rect [die_less_holes $die_x $die_y $layer_holes] {
                puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                    {*}[lmap value $rect {expr {double($value) / $units}}]]
            }
            continue
        } elseif {$in_obstruction && [regexp {^\s*RECT\s} $line]} {
            continue
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $out/bsm_top_full.lef
    puts "top_abstract: LEF obstructions over the die on [join $obstructed {, }], less the pins on [join [lsort [array names holes]] {, }]"
}

# Counts for the log and the view check
set signals 0
set supplies 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        incr supplies
    } else {
        incr signals
    }
}
puts "top_abstract: bsm_top $corner, $signals signal ports, $supplies supply ports, $out/bsm_top_$corner.lib"
