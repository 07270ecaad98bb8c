# ---------------------------------------------------------------------------
# edit.tcl : LLR range fix wired onto the partition's spare gates
# ---------------------------------------------------------------------------
set_thread_count $::env(THREADS)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
read_db $::env(START_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
    set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }]
    if {[llength $drivers] != 1} {
        error "net [$net getName] has [llength $drivers] drivers"
    }
    lindex $drivers 0
}

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------
# Lanes 0 to 6 can carry the code 10000. Each lane's five bits leave the
# demapper's entry register on one net, which feeds the same bit of both
# FIFO write-data registers.
set lanes {0 1 2 3 4 5 6}
foreach inst [$block getInsts] {
    if {[regexp {^u_fifo\.write_data([01])\\\[(\d+)\\\]} [$inst getName] -> macro bit]} {
        dict set write_data $macro $bit $inst
    }
}
foreach lane $lanes {
    foreach position {0 1 2 3 4} {
        set bit  [expr {5 * $lane + $position}]
        set data0 [dict get $write_data 0 $bit]
        set data1 [dict get $write_data 1 $bit]
        set net  [[$data0 findITerm D] getNet]
        if {$net ne [[$data1 findITerm D] getNet]} {
            error "bit $bit reaches the two write-data registers on different nets"
        }
        set source [driver $net]
        if {![regexp {^u_dsp\.u_demapper/entry\\\[(\d+)\\\]} [[$source getInst] getName] -> entry_bit] ||
            $entry_bit != $bit} {
            error "bit $bit is driven by [[$source getInst] getName], not by the entry register"
        }
        dict set bits $lane $position $net
        dict lappend entry_places $lane [center [$source getInst]]
    }
    dict set registers $lane [list [dict get $write_data 0 [expr {5 * $lane}]] [dict get $write_data 1 [expr {5 * $lane}]]]
    set places [dict get $entry_places $lane]
    dict set lane_place $lane [list \
        [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}] \
        [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]]
}

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------
# A group is usable when both of its NAND2, NOR2 and inverters are still
# spare, with every input on the group's tie nets.
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(nand|nor|inv)_([01])$} [$inst getName] -> group kind index]} {
        dict set groups $group ${kind}_$index $inst
    }
}
set candidates {}
dict for {group cells} $groups {
    set ties [list [$block findNet spare_${group}_low] [$block findNet spare_${group}_high]]
    set whole [expr {[dict size $cells] == 6}]
    dict for {name inst} $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $ties [$iterm getNet]] < 0} {
                set whole 0
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set whole 0
            }
        }
    }
    if {$whole} {
        set places [lmap inst [dict values $cells] {center $inst}]
        dict set group_place $group [list \
            [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / 6}] \
            [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / 6}]]
        lappend candidates $group
    }
}

# Two groups a lane, taken nearest first and then exchanged between lanes
# or with unused groups while the sum of squared distances falls, so that
# no lane is left with a group across the partition.
set pairs {}
foreach lane $lanes {
    foreach group $candidates {
        lappend pairs [list [distance [dict get $lane_place $lane] [dict get $group_place $group]] $lane $group]
    }
}
set chosen {}
set taken  {}
foreach pair [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $pairs]]] {
    lassign $pair length lane group
    if {[lsearch -exact $taken $group] >= 0} continue
    if {[dict exists $chosen $lane] && [llength [dict get $chosen $lane]] == 2} continue
    dict lappend chosen $lane $group
    lappend taken $group
}

proc spread {lane group} {
    expr {double([distance [dict get $::lane_place $lane] [dict get $::group_place $group]]) ** 2}
}

set better 1
while {$better} {
    set better 0
    foreach lane $lanes {
        foreach slot {0 1} {
            set group [lindex [dict get $chosen $lane] $slot]
            foreach other $lanes {
                if {$other == $lane} continue
                foreach other_slot {0 1} {
                    set other_group [lindex [dict get $chosen $other] $other_slot]
                    if {[spread $lane $other_group] + [spread $other $group] < [spread $lane $group] + [spread $other $other_group]} {
                        dict set chosen $lane [lreplace [dict get $chosen $lane] $slot $slot $other_group]
                        dict set chosen $other [lreplace [dict get $chosen $other] $other_slot $other_slot $group]
                        set group $other_group
                        set better 1
                    }
                }
            }
            foreach spare $candidates {
                if {$spare in $taken} continue
                if {[spread $lane $spare] < [spread $lane $group]} {
                    dict set chosen $lane [lreplace [dict get $chosen $lane] $slot $slot $spare]
                    set taken [lreplace $taken [lsearch -exact $taken $group] [lsearch -exact $taken $group] $spare]
                    set group $spare
                    set better 1
                }
            }
        }
    }
}
foreach lane $lanes {
    if {![dict exists $chosen $lane] || [llength [dict get $chosen $lane]] != 2} {
        error "lane $lane has no two whole spare groups"
    }
}

# ---------------------------------------------------------------------------
# Netlist edit
# ---------------------------------------------------------------------------
# b0' = b0 | (b4 & ~b3 & ~b2 & ~b1), from two NOR2, two NAND2 and two
# inverters. The group nearer the entry register drives the write-data
# registers, and the other one decodes -16 from b4 and b1.
# gate    group  kind  inputs                 output
set gates {
    inv_b4    far   inv   {A b4}                 inv_b4
    nor_b1    far   nor   {A b1 B inv_b4}        nor_b1
    nor_b32   near  nor   {A b3 B b2}            nor_b32
    nand_16   far   nand  {A nor_b32 B nor_b1}   nand_16
    inv_b0    near  inv   {A b0}                 inv_b0
    nand_llr  near  nand  {A inv_b0 B nand_16}   llr
}

# Of a group's two gates of a kind, the one nearer the core centre is used:
# the other, left spare, is then the nearer one for the flops at the core's
# edges, which set the reach.
set core   [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
proc gate_of {group kind} {
    set first  [dict get $::groups $group ${kind}_0]
    set second [dict get $::groups $group ${kind}_1]
    expr {[distance [center $second] $::middle] < [distance [center $first] $::middle] ? $second : $first}
}
set used     {}
set routed   {}
set branches [dict create]
set tie_pins [dict create]
foreach lane $lanes {
    lassign [lsort -command [list apply {{place a b} {
        expr {[distance $place [dict get $::group_place $a]] - [distance $place [dict get $::group_place $b]]}
    }} [dict get $lane_place $lane]] [dict get $chosen $lane]] near far
    set prefix eco1_lane${lane}_
    set lane_nets [dict create b0 [dict get $bits $lane 0] b1 [dict get $bits $lane 1] \
        b2 [dict get $bits $lane 2] b3 [dict get $bits $lane 3] b4 [dict get $bits $lane 4]]
    foreach {gate side kind inputs output} $gates {
        dict set lane_nets $output [odb::dbNet_create $block $prefix$output]
    }

    # Pins that bit 0 keeps: its driver and scan input
    set b0 [dict get $lane_nets b0]
    dict set kept $lane [lmap iterm [$b0 getITerms] {
        expr {[lsearch -exact [dict get $registers $lane] [$iterm getInst]] < 0 ? $iterm : [continue]}
    }]

    foreach group [list $near $far] {
        foreach tie {low high} {
            set net [$block findNet spare_${group}_$tie]
            $net setDoNotTouch 0
            dict set tie_pins [$net getName] {}
        }
    }
    foreach {gate side kind inputs output} $gates {
        set group [expr {$side eq "near" ? $near : $far}]
        set inst  [gate_of $group $kind]
        $inst setDoNotTouch 0
        foreach {pin name} $inputs {
            set iterm [$inst findITerm $pin]
            dict lappend tie_pins [[$iterm getNet] getName] $iterm
            $iterm disconnect
            $iterm connect [dict get $lane_nets $name]
            if {$name in {b1 b2 b3 b4}} {
                dict lappend branches [[dict get $lane_nets $name] getName] [$iterm getName]
            }
        }
        [$inst findITerm Y] connect [dict get $lane_nets $output]
        if {$output eq "llr"} {
            dict lappend branches [[dict get $lane_nets llr] getName] [[$inst findITerm Y] getName]
        }
        lappend used [list [$inst getName] [[$inst getMaster] getName] $lane $gate]
    }

    # Both write-data registers of bit 0 move to the fixed net
    foreach register [dict get $registers $lane] {
        set iterm [$register findITerm D]
        $iterm disconnect
        $iterm connect [dict get $lane_nets llr]
    }
    lappend routed $b0 {*}[lmap name {inv_b4 nor_b1 nor_b32 nand_16 inv_b0} {dict get $lane_nets $name}]
}

# The unused gates of the chosen groups stay spare and dont_touch
foreach group $taken {
    dict for {name inst} [dict get $groups $group] {
        if {[lsearch -exact -index 0 $used [$inst getName]] < 0} {
            $inst setDoNotTouch 1
        }
    }
}

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------
# Bit 1 to 4 keep their wires, and only a branch to the new gates is added.
# The wire of bit 0 goes over to the fixed net and the tie nets keep theirs,
# each less its Metal1 and Metal2 pieces and their vias over the pins that
# it gives up, so that the long wires to both write-data registers and
# every shape above Metal3 stay. A part left without a pin is dropped when
# it lies on Metal3 and below, and is joined again by the router otherwise.
# Bit 0 is routed again from the register to the scan input and the new
# inverter, and the new nets from scratch.
source flow/eco1/wires.tcl
set start_nets [def_nets $::env(START_DIR)/final.def]
set margin     [expr {round(0.5 * $dbu)}]
set low_layers {Metal1 Via1 Metal2 Via2 Metal3}

# Pieces of an old wire less those over the pins given up, and its parts
# that reach a pin kept or hold a shape above Metal3
proc trim {pieces given kept} {
    set cut {}
    foreach iterm $given {
        lassign [pin_rect $iterm] layer x1 y1 x2 y2
        set window [list [expr {$x1 - $::margin}] [expr {$y1 - $::margin}] [expr {$x2 + $::margin}] [expr {$y2 + $::margin}]]
        foreach piece $pieces index [lsearch -all $pieces *] {
            if {[bottom_layer $piece] ni {Metal1 Metal2}} continue
            foreach rect [piece_rects $piece] {
                if {[rects_touch [list [lindex $rect 0] {*}$window] $rect]} {
                    lappend cut $index
                    break
                }
            }
        }
    }
    set remaining {}
    foreach piece $pieces index [lsearch -all $pieces *] {
        if {$index ni $cut} {
            lappend remaining $piece
        }
    }

    # A via left standing on nothing below would leave a landing under the
    # minimum area, so it goes as well, until none is left.
    set dropping 1
    while {$dropping} {
        set dropping 0
        foreach piece $remaining index [lsearch -all $remaining *] {
            if {[lindex $piece 0] ne "via" || [bottom_layer $piece] ni {Metal1 Metal2}} continue
            set landing [lindex [lmap rect [piece_rects $piece] {
                expr {[lindex $rect 0] eq [bottom_layer $piece] ? $rect : [continue]}
            }] 0]
            set standing 0
            foreach other $remaining other_index [lsearch -all $remaining *] {
                if {$other_index == $index} continue
                foreach rect [piece_rects $other] {
                    if {[rects_touch $rect $landing]} {
                        set standing 1
                    }
                }
            }
            foreach iterm $kept {
                if {[rects_touch [pin_rect $iterm] $landing]} {
                    set standing 1
                }
            }
            if {!$standing} {
                set remaining [lreplace $remaining $index $index]
                set dropping 1
                break
            }
        }
    }
    set result {}
    set parts  0
    foreach group [piece_groups $remaining] {
        set group_pieces [lmap index $group {lindex $remaining $index}]
        set needed 0
        foreach iterm $kept {
            if {[pieces_on_pin $group_pieces [pin_rect $iterm]] ne ""} {
                set needed 1
            }
        }
        foreach piece $group_pieces {
            foreach rect [piece_rects $piece] {
                if {[lindex $rect 0] ni $::low_layers} {
                    set needed 1
                }
            }
        }
        if {$needed} {
            lappend result {*}$group_pieces
            incr parts
        }
    }
    foreach iterm $given {
        if {[pieces_on_pin $result [pin_rect $iterm]] ne ""} {
            error "[$iterm getName] is still touched by its old wire"
        }
    }
    list $result $parts [expr {[llength $pieces] - [llength $result]}]
}

# Kept pins that no piece reaches, which the branch must reach
proc unreached {pieces kept} {
    lmap iterm $kept {
        expr {[pieces_on_pin $pieces [pin_rect $iterm]] eq "" ? [$iterm getName] : [continue]}
    }
}

proc rewire {net pieces} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    encode_pieces [odb::dbWire_create $net] $pieces
}

set trimmed {}
foreach lane $lanes {
    set b0  [dict get $bits $lane 0]
    set llr [$block findNet eco1_lane${lane}_llr]
    set registers_d [lmap register [dict get $registers $lane] {$register findITerm D}]
    lassign [trim [wire_pieces [dict get $start_nets [$b0 getName]]] [dict get $kept $lane] $registers_d] pieces parts dropped
    odb::dbWire_destroy [$b0 getWire]
    rewire $llr $pieces
    dict lappend branches [$llr getName] {*}[unreached $pieces $registers_d]
    puts [format "edit: lane %d, bit 0's wire moved to %s less %d pieces, in %d parts" $lane [$llr getName] $dropped $parts]
}
dict for {name given} $tie_pins {
    set net      [$block findNet $name]
    set tie_kept [$net getITerms]
    lassign [trim [wire_pieces [dict get $start_nets $name]] $given $tie_kept] pieces parts dropped
    rewire $net $pieces
    set missing [unreached $pieces $tie_kept]
    if {$parts > 1 || $missing ne ""} {
        dict set branches $name $missing
    } else {
        lappend trimmed $net
    }
    puts [format "edit: %s gives up %d pins, less %d pieces, in %d parts" $name [llength $given] $dropped $parts]
}

foreach net $routed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Metal fill on the routing layers and on Metal1, which holds the vias'
# landings on the pins, is taken out here and drawn again after routing.
set layers $::env(ECO_FILL_LAYERS)
set removed 0
foreach fill [$block getFills] {
    if {[lsearch -exact $layers [[$fill getTechLayer] getName]] >= 0} {
        odb::dbFill_destroy $fill
        incr removed
    }
}

# Nets routed whole, nets that get a branch to the pins listed or between
# the parts of their old wire, and nets that only lost pieces
set output [open $build_dir/eco_nets.txt w]
foreach net [lsort -unique $routed] {
    puts $output [list [$net getName] route]
}
dict for {name pins} $branches {
    puts $output [list $name branch $pins]
}
foreach net $trimmed {
    puts $output [list [$net getName] trimmed]
}
close $output

set output [open $build_dir/spare_used.txt w]
puts $output "# spare cells used by ECO 1, one instance a line"
foreach cell $used {
    puts $output [lindex $cell 0]
}
close $output

set output [open $build_dir/reports/eco_cells.rpt w]
puts $output [format "%-18s %-16s %4s  %-9s %9s %9s" instance cell lane function x y]
foreach cell $used {
    lassign $cell name master lane gate
    lassign [center [$block findInst $name]] x y
    puts $output [format "%-18s %-16s %4d  %-9s %9.2f %9.2f" $name $master $lane $gate \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $output

set output [open $build_dir/reports/eco_groups.rpt w]
foreach lane $lanes {
    lassign [dict get $lane_place $lane] x y
    puts $output [format "lane %d  entry at %7.1f %7.1f  groups %s" $lane \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [join [lmap group [dict get $chosen $lane] {
            lassign [dict get $group_place $group] gx gy
            format "spare_%d (%.1f um away)" $group [expr {[distance [list $x $y] [list $gx $gy]] / double($dbu)}]
        }] ", "]]
}
close $output
puts [exec cat $build_dir/reports/eco_groups.rpt]
puts "edit: [llength $used] spare gates used, [llength [lsort -unique $routed]] nets routed whole, [dict size $branches] branched, [llength $trimmed] trimmed, $removed fill shapes taken out on $layers"

write_db $build_dir/1_edit.odb
write_def $build_dir/1_edit.def
