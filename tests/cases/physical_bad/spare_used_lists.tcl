# ---------------------------------------------------------------------------
# spare_used_lists.tcl : lists of spare cells taken by an ECO
# ---------------------------------------------------------------------------
read_db $::env(USED_DB)
set block [ord::get_db_block]
set out   $::env(USED_LISTS)
file mkdir $out

set groups {}
set flop   ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    } elseif {$flop eq "" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        set flop [$inst getName]
    }
}

proc center {insts} {
    set xs [lmap inst $insts {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}}]
    set ys [lmap inst $insts {expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0}}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Of the gates whose inputs all sit on the group's tie nets, the one
# nearest the core centre is taken, which leaves the outer gate for the
# flops at the edges.
proc tied_gate {insts pattern} {
    lassign $::middle mx my
    set best ""
    foreach inst $insts {
        if {![regexp $pattern [[$inst getMaster] getName]]} continue
        set tied 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {^spare_\d+_(low|high)$} [$net getName]]} {
                set tied 0
            }
        }
        lassign [center [list $inst]] x y
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$tied && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list [$inst getName] $distance]
        }
    }
    lindex $best 0
}

proc write_list {path title names} {
    set output [open $path w]
    puts $output "# $title"
    foreach name $names {
        puts $output $name
    }
    close $output
    puts "used: [llength $names] names in $path"
}

set gates  {{^sg13g2_nand2_\d+$} {^sg13g2_nor2_\d+$} {^sg13g2_inv_\d+$}}
set core   [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]

# ---------------------------------------------------------------------------
# Lists
# ---------------------------------------------------------------------------
# One NAND2, NOR2 and inverter from each of the 14 groups nearest the core
# centre, so every group keeps one gate of each kind
set ranked [lsort -real -index 1 [lmap group [dict keys $groups] {
    lassign [center [dict get $groups $group]] x y
    list $group [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
}]]
set central {}
foreach entry [lrange $ranked 0 13] {
    foreach pattern $gates {
        set name [tied_gate [dict get $groups [lindex $entry 0]] $pattern]
        if {$name eq ""} {
            error "spare_[lindex $entry 0] has no tied gate like $pattern"
        }
        lappend central $name
    }
}
write_list $out/central.txt "one gate of each kind in the 14 central groups" $central

# One of each gate in every group, the spoiled ones left unlisted
set every {}
foreach group [lsort -integer [dict keys $groups]] {
    foreach pattern $gates {
        set name [tied_gate [dict get $groups $group] $pattern]
        if {$name ne ""} {
            lappend every $name
        }
    }
}
write_list $out/every.txt "one gate of each kind in every group" $every

# Every gate of the groups in the west half of the core, buffers and flops
# left unused
set region {}
dict for {group insts} $groups {
    if {[lindex [center $insts] 0] >= [lindex $middle 0]} continue
    foreach inst $insts {
        if {[regexp {^sg13g2_(nand2|nor2|inv)_\d+$} [[$inst getMaster] getName]]} {
            lappend region [$inst getName]
        }
    }
}
write_list $out/region.txt "every gate of the groups in the west half" [lsort -dictionary $region]

# A functional flop and a name absent from the database among spare cells
write_list $out/foreign.txt "two names that are not spare cells" \
    [list {*}[lrange $central 0 2] $flop spare_[dict size $groups]_nand_0]
