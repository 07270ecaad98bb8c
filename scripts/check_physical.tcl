# ---------------------------------------------------------------------------
# check_physical.tcl : utilization, spare cells and decap of a routed level
# ---------------------------------------------------------------------------
# LEVEL names the level, and CHECK_DB the database (the level's final.odb
# when not given). SPARE_USED, when set and not empty, names the list of
# spare cells that a metal-only ECO has taken.
set level     $::env(LEVEL)
set db_file   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/final.odb"}]
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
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

proc spare_kind {inst} {
    set name [[$inst getMaster] getName]
    foreach {kind pattern allowed} $::group_kinds {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return ""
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

# A whole group has two flops, two NAND2, two NOR2, two inverters, two
# buffers and one or two tie cells, all placed. Every flop must reach an
# unused cell of each kind but the ties.
set group_kinds {
    flop  {^sg13g2_\w*df}        {2}
    nand2 {^sg13g2_nand2_\d+$}   {2}
    nor2  {^sg13g2_nor2_\d+$}    {2}
    inv   {^sg13g2_inv_\d+$}     {2}
    buf   {^sg13g2_buf_\d+$}     {2}
    tie   {^sg13g2_tie(lo|hi)$}  {1 2}
}
set reach_kinds {flop nand2 nor2 inv buf}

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
# Spare cells taken by an ECO
# ---------------------------------------------------------------------------
# The list holds one instance name a line, and lines starting with # are
# comments. A name that is not a spare cell of this database, or a list
# that cannot be read, fails the check. The names that are spare cells are
# still taken as used by the checks below.
set used      {}
set used_area 0.0
if {$used_file ne ""} {
    measure spare_used {
        if {![file isfile $used_file] || ![file readable $used_file]} {
            error "no readable list $used_file"
        }
        set input [open $used_file]
        set lines [split [read $input] \n]
        close $input

        set listed  {}
        set refused {}
        foreach line $lines {
            set name [string trim $line]
            if {$name eq "" || [string index $name 0] eq "#"} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend refused "$name absent"
            } elseif {![regexp {^spare_(\d+)_} $name -> group] || ![dict exists $groups $group]
                      || [lsearch -exact [dict get $groups $group] $inst] < 0} {
                lappend refused "$name not a spare cell"
            } elseif {[dict exists $listed $name]} {
                lappend refused "$name listed twice"
            } else {
                dict set listed $name $group
            }
        }
        if {[dict size $listed] == 0 && [llength $refused] == 0} {
            error "$used_file names no cell"
        }

        set used  $listed
        set kinds {}
        foreach name [dict keys $used] {
            set inst [$block findInst $name]
            set used_area [expr {$used_area + [area [$inst getMaster]]}]
            dict incr kinds [spare_kind $inst]
        }
        result [expr {[llength $refused] == 0}] spare_used \
            [format "%d cells from %d of %d groups%s in %s%s" [dict size $listed] \
                [llength [lsort -unique [dict values $listed]]] [dict size $groups] \
                [expr {$kinds eq "" ? "" : " ([join [lmap {kind count} [lsort -stride 2 $kinds] {expr {"$count $kind"}}] ", "])"}] $used_file \
                [expr {[llength $refused] ? ", [llength $refused] refused: [lrange $refused 0 3]" : ""}]]
    }
}
set using [expr {[dict size $used] > 0}]

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------
# Cells taken by the ECO keep their place and name, so they still count
# towards a whole group. Only whole groups count for the reach of the
# flops.
set whole  {}
set broken {}
measure spare_groups {
    dict for {group insts} $groups {
        set counts [dict create]
        set stray  0
        foreach inst $insts {
            set kind [spare_kind $inst]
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
        [format "%d groups, %d whole%s%s" [dict size $groups] [llength $whole] \
            [expr {$using ? ", [llength [lsort -unique [dict values $used]]] with cells in use" : ""}] \
            [expr {[llength $broken] ? ", not whole or not placed: [lrange [lsort -dictionary $broken] 0 5]" : ""}]]
}

# Reach is measured centre to centre, along x plus y, from each flop of the
# level to the nearest unused cell of each kind in a whole group.
measure spare_reach {
    set points {}
    foreach group $whole {
        foreach inst [dict get $groups $group] {
            set kind [spare_kind $inst]
            if {$kind in $reach_kinds && ![dict exists $used [$inst getName]]} {
                dict lappend points $kind [center $inst]
            }
        }
    }
    if {[llength $flops] == 0} {
        error "no flops outside the spare groups"
    }
    if {[llength $whole] == 0} {
        error "no whole spare group"
    }
    set worst  [dict create]
    set beyond 0
    set first  ""
    foreach kind $reach_kinds {
        dict set worst $kind [list 0.0 ""]
    }
    set beyond_any 0
    set worst_any  0.0
    foreach flop $flops {
        lassign [center $flop] fx fy
        set short 0
        set any   Inf
        foreach kind $reach_kinds {
            set nearest Inf
            if {[dict exists $points $kind]} {
                foreach point [dict get $points $kind] {
                    lassign $point px py
                    set distance [expr {abs($fx - $px) + abs($fy - $py)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
            if {$nearest > $spare_reach_um} {
                set short 1
                if {$first eq ""} {
                    set first [format "%s has no %s within %.0f um" [$flop getName] $kind $spare_reach_um]
                }
            }
            if {$nearest > [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $nearest [$flop getName]]
            }
            set any [expr {min($any, $nearest)}]
        }
        incr beyond $short
        if {$any > $spare_reach_um} {
            incr beyond_any
        }
        set worst_any [expr {max($worst_any, $any)}]
    }
    lassign [lindex [lsort -real -decreasing -index {1 0} [lmap {kind value} $worst {list $kind $value}]] 0] far_kind far
    # A level that an ECO has changed needs an unused cell of each kind within
    # reach. Other levels keep the rule they were laid out to, a spare cell of
    # any kind, and their figures by kind are reported alone.
    if {$using} {
        result [expr {$beyond == 0}] spare_reach \
            [format "worst by kind %s um (%s to %s), %d of %d flops beyond %.0f um of an unused cell of each kind%s, x plus y between cell centres" \
                [join [lmap {kind value} $worst {format "%s %.1f" $kind [lindex $value 0]}] ", "] \
                $far_kind [lindex $far 1] $beyond [llength $flops] $spare_reach_um \
                [expr {$first ne "" ? ", first $first" : ""}]]
    } else {
        result [expr {$beyond_any == 0}] spare_reach \
            [format "worst %.1f um to a spare cell of any kind, %d of %d flops beyond %.0f um, x plus y between cell centres (by kind, not judged: %s um, %d flops beyond)" \
                $worst_any $beyond_any [llength $flops] $spare_reach_um \
                [join [lmap {kind value} $worst {format "%s %.1f" $kind [lindex $value 0]}] ", "] $beyond]
    }
}

# Cells taken by the ECO are no longer spare, but stay in the cell area.
measure spare_share {
    set spare [expr {[dict get $areas spare] - $used_area}]
    set share [expr {100 * $spare / [dict get $areas cells]}]
    lassign $spare_share_pct low high
    result [expr {$share >= $low && $share <= $high}] spare_share \
        [format "%.2f%% of %.0f um2 of cells other than fill and decap (%.0f um2 in %sspares%s), accepted %.1f%% to %.1f%%" \
            $share [dict get $areas cells] $spare [expr {$using ? "unused " : ""}] \
            [expr {$using ? [format ", %.0f um2 in use" $used_area] : ""}] $low $high]
}

# Every input of an unused spare cell is driven by a tie cell alone, except
# the flops' clock pins, which hang on the clock tree. Cells taken by the
# ECO are driven by logic and are not checked, but those still wholly tied
# off are counted, as they may be listed in error.
measure spare_inputs {
    set inputs     0
    set clocked    0
    set loose      {}
    set still_tied 0
    dict for {group insts} $groups {
        foreach inst $insts {
            set in_use [dict exists $used [$inst getName]]
            set found  {}
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ni {INPUT INOUT}} continue
                set pin "[$inst getName]/[$mterm getName]"
                set net [$iterm getNet]
                if {!$in_use} {
                    incr inputs
                }
                if {$net eq "NULL"} {
                    lappend found "$pin open"
                    continue
                }
                set sources [drivers $net]
                if {[$mterm getName] eq "CLK" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
                    if {[llength $sources] == 1 && ![is_tie [lindex $sources 0]]} {
                        incr clocked [expr {!$in_use}]
                    } else {
                        lappend found "$pin unclocked"
                    }
                } elseif {[llength $sources] != 1 || ![is_tie [lindex $sources 0]]} {
                    lappend found "$pin on [$net getName]"
                }
            }
            if {!$in_use} {
                lappend loose {*}$found
            } elseif {[llength $found] == 0} {
                incr still_tied
            }
        }
    }
    if {$inputs == 0} {
        error "no inputs of unused spare cells"
    }
    result [expr {[llength $loose] == 0}] spare_inputs \
        [format "%d inputs, %d tied, %d clock pins on the tree, %d not tied%s%s" \
            $inputs [expr {$inputs - $clocked - [llength $loose]}] $clocked [llength $loose] \
            [expr {$using ? ", $still_tied of [dict size $used] cells in use still tied off and not checked" : ""}] \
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
