# ---------------------------------------------------------------------------
# bsm_carrier_bad.tcl : routed partition spoiled for the physical check
# ---------------------------------------------------------------------------
read_db $::env(GOOD_DB)
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The flow marks the spare gates and their tie nets dont_touch, which
# would refuse every edit below.
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        $inst setDoNotTouch 0
        dict lappend groups $group $inst
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# Groups in the west half of the core taken out
set kept {}
dict for {group insts} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap inst $insts {[$inst getBBox] xMin}]] / [llength $insts]}]
    if {$x < $middle} {
        foreach inst $insts {
            odb::dbInst_destroy $inst
        }
    } else {
        dict set kept $group $insts
    }
}
puts "bad: [expr {[dict size $groups] - [dict size $kept]}] of [dict size $groups] spare groups taken out"

proc member {insts pattern} {
    foreach inst $insts {
        if {[regexp $pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no $pattern among [lmap inst $insts {$inst getName}]"
}

# Of the groups left, one loses a NOR2, one has a NAND2 input left open and
# one an inverter input driven by a functional flop.
lassign [lsort -integer [dict keys $kept]] first second third
odb::dbInst_destroy [member [dict get $kept $first] {^sg13g2_nor2_\d+$}]
[[member [dict get $kept $second] {^sg13g2_nand2_\d+$}] findITerm A] disconnect

set flop [lindex [lmap inst [$block getInsts] {
    expr {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : [continue]}
}] 0]
set inverter [[member [dict get $kept $third] {^sg13g2_inv_\d+$}] findITerm A]
$inverter disconnect
$inverter connect [[$flop findITerm Q] getNet]
puts "bad: spare_$first without a NOR2, spare_$second with an open input, spare_$third driven by [$flop getName]"

# ---------------------------------------------------------------------------
# Decap
# ---------------------------------------------------------------------------
# Four decap cells in five are replaced by fill cells.
set count   0
set removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    if {[incr count] % 5} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
filler_placement -prefix FILL_BAD_ {sg13g2_fill_2 sg13g2_fill_1}
puts "bad: $removed of $count decap cells replaced by fill"

write_db $::env(BAD_DB)
