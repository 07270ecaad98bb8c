# ---------------------------------------------------------------------------
# check_physical.tcl : utilization, spare cells and decap of a routed level
# ---------------------------------------------------------------------------
# LEVEL names the level, and CHECK_DB the database (the level's final.odb
# when not given).
set level   $::env(LEVEL)
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/final.odb"}]
read_db $db_file

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set failed 0

proc result {ok name detail} {
    puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failed
    }
}

# A check that stops on an error fails, with the error as its detail.
proc measure {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result 0 $name "not measured: $message"
    }
}

proc area {master} {
    expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}

proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend found $bterm
        }
    }
    return $found
}

proc is_tie {driver} {
    expr {![string match *dbBTerm $driver] && [regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]}
}

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
# The spare share is "about 1.5%" in the specification, and is accepted
# from 1.0% to 2.0%.
set spare_reach_um    200.0
set spare_share_pct   {1.0 2.0}
set decap_share_pct   50.0
set plan_utilization  [dict create bsm_carrier "plan about 54%" bsm_top "no plan figure"]

# ---------------------------------------------------------------------------
# Cells by kind
# ---------------------------------------------------------------------------
set areas  {cells 0.0 macros 0.0 decap 0.0 fill 0.0 spare 0.0}
set flops  {}
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match sg13g2_decap_* $name]} {
        set kind decap
    } elseif {[string match sg13g2_fill_* $name]} {
        set kind fill
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [area $master]}]
    if {$kind ne "cells"} continue

    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
        dict set areas spare [expr {[dict get $areas spare] + [area $master]}]
    } elseif {[string match sg13g2_*df* $name]} {
        lappend flops $inst
    }
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# The figure is that of the routed design, so a database without detailed
# routing is refused.
measure utilization {
    set connected 0
    set routed    0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr connected
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    set core_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
    if {$routed == 0} {
        error "none of $connected signal nets carries detailed routing"
    }
    if {$core_area <= 0.0 || [dict get $areas cells] <= 0.0} {
        error "no core area or no cells"
    }
    set utilization [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]
    result 1 utilization [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2), %s, no limit; %d of %d signal nets routed" \
        $utilization [dict get $areas cells] [dict get $areas macros] $core_area [dict get $plan_utilization $level] $routed $connected]
}

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------
# A whole group has two flops, two NAND2, two NOR2, two inverters, two
# buffers and one or two tie cells, all placed. Only whole groups count
# for the reach of the flops.
set group_kinds {
    flop  {^sg13g2_\w*df}        {2}
    nand2 {^sg13g2_nand2_\d+$}   {2}
    nor2  {^sg13g2_nor2_\d+$}    {2}
    inv   {^sg13g2_inv_\d+$}     {2}
    buf   {^sg13g2_buf_\d+$}     {2}
    tie   {^sg13g2_tie(lo|hi)$}  {1 2}
}
set whole  {}
set broken {}
measure spare_groups {
    dict for {group insts} $groups {
        set counts [dict create]
        set stray  0
        foreach inst $insts {
            set name [[$inst getMaster] getName]
            set kind [lindex [lmap {kind pattern counts_allowed} $group_kinds {
                expr {[regexp $pattern $name] ? $kind : [continue]}
            }] 0]
            if {$kind eq "" || ![$inst isPlaced]} {
                incr stray
            } else {
                dict incr counts $kind
            }
        }
        set ok [expr {$stray == 0}]
        foreach {kind pattern allowed} $group_kinds {
            set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            if {$count ni $allowed} {
                set ok 0
            }
        }
        if {$ok} {
            lappend whole $group
        } else {
            lappend broken spare_$group
        }
    }
    result [expr {[llength $whole] > 0 && [llength $broken] == 0}] spare_groups \
        [format "%d groups, %d whole%s" [dict size $groups] [llength $whole] \
            [expr {[llength $broken] ? ", not whole or not placed: [lrange [lsort -dictionary $broken] 0 5]" : ""}]]
}

# Reach is measured centre to centre, along x plus y, from each flop of the
# level to the nearest cell of a whole group.
measure spare_reach {
    set points {}
    foreach group $whole {
        foreach inst [dict get $groups $group] {
            lappend points [center $inst]
        }
    }
    if {[llength $flops] == 0} {
        error "no flops outside the spare groups"
    }
    if {[llength $points] == 0} {
        error "no whole spare group"
    }
    set worst      0.0
    set worst_flop ""
    set beyond     0
    foreach flop $flops {
        lassign [center $flop] fx fy
        set nearest Inf
        foreach point $points {
            lassign $point px py
            set distance [expr {abs($fx - $px) + abs($fy - $py)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $spare_reach_um} {
            incr beyond
        }
        if {$nearest > $worst} {
            set worst      $nearest
            set worst_flop [$flop getName]
        }
    }
    result [expr {$beyond == 0}] spare_reach \
        [format "worst %.1f um (%s), %d of %d flops beyond %.0f um, x plus y between cell centres" \
            $worst $worst_flop $beyond [llength $flops] $spare_reach_um]
}

measure spare_share {
    set share [expr {100 * [dict get $areas spare] / [dict get $areas cells]}]
    lassign $spare_share_pct low high
    result [expr {$share >= $low && $share <= $high}] spare_share \
        [format "%.2f%% of %.0f um2 of cells other than fill and decap (%.0f um2 in spares), accepted %.1f%% to %.1f%%" \
            $share [dict get $areas cells] [dict get $areas spare] $low $high]
}

# Every input of a spare cell is driven by a tie cell alone, except the
# flops' clock pins, which hang on the clock tree.
measure spare_inputs {
    set inputs  0
    set clocked 0
    set loose   {}
    dict for {group insts} $groups {
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ni {INPUT INOUT}} continue
                incr inputs
                set pin "[$inst getName]/[$mterm getName]"
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend loose "$pin open"
                    continue
                }
                set sources [drivers $net]
                if {[$mterm getName] eq "CLK" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
                    if {[llength $sources] == 1 && ![is_tie [lindex $sources 0]]} {
                        incr clocked
                    } else {
                        lappend loose "$pin unclocked"
                    }
                } elseif {[llength $sources] != 1 || ![is_tie [lindex $sources 0]]} {
                    lappend loose "$pin on [$net getName]"
                }
            }
        }
    }
    if {$inputs == 0} {
        error "no spare inputs"
    }
    result [expr {[llength $loose] == 0}] spare_inputs \
        [format "%d inputs, %d tied, %d clock pins on the tree, %d not tied%s" \
            $inputs [expr {$inputs - $clocked - [llength $loose]}] $clocked [llength $loose] \
            [expr {[llength $loose] ? ": [lrange $loose 0 3]" : ""}]]
}

# ---------------------------------------------------------------------------
# Decap
# ---------------------------------------------------------------------------
# The free row area is the rows less the macros over them and the cells
# other than fill and decap. Sites left empty count as free, so a gap is
# never taken for decap.
measure decap {
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
        foreach macro $macros {
            set dx [expr {min([$box xMax], [$macro xMax]) - max([$box xMin], [$macro xMin])}]
            set dy [expr {min([$box yMax], [$macro yMax]) - max([$box yMin], [$macro yMin])}]
            if {$dx > 0 && $dy > 0} {
                set row_area [expr {$row_area - $dx * double($dy) / ($dbu * $dbu)}]
            }
        }
    }
    set decap  [dict get $areas decap]
    set fill   [dict get $areas fill]
    if {$decap + $fill <= 0.0} {
        error "no decap or fill cells in the rows"
    }
    set free   [expr {max($row_area - [dict get $areas cells], $decap + $fill)}]
    set empty  [expr {$free - $decap - $fill}]
    set share  [expr {100 * $decap / $free}]
    result [expr {$share >= $decap_share_pct}] decap \
        [format "%.1f%% of %.0f um2 of free row area (decap %.0f um2, fill cells %.0f um2, empty %.0f um2), at least %.0f%%" \
            $share $free $decap $fill $empty $decap_share_pct]
}

puts [expr {$failed ? "check_physical $level: $failed FAILED" : "check_physical $level: all passed"}]
exit [expr {$failed ? 1 : 0}]
