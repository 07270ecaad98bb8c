# ---------------------------------------------------------------------------
# leveling.tcl : fewer and smaller clock leveling stages on the top
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Chains and groups
# ---------------------------------------------------------------------------
proc leveling_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc leveling_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc leveling_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc leveling_iterm {name} {
    [[ord::get_db_block] findInst [file dirname $name]] findITerm [file tail $name]
}

# Clock sinks below a net, through buffers, inverters, delay cells and
# clock gates
proc leveling_leaves {net} {
    set found {}
    foreach iterm [leveling_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && [regexp {^sg13g2_(buf|inv|dlygate|.*lgcp)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[leveling_leaves [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Each chain starts at a stage whose input no other stage drives and
# follows nets with one load each.
proc leveling_chains {pattern} {
    set stages {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            dict set stages [$inst getName] $inst
        }
    }
    set chains {}
    set count  0
    dict for {name inst} $stages {
        set driver [leveling_driver [[$inst findITerm A] getNet]]
        if {$driver ne "" && [dict exists $stages [[$driver getInst] getName]]} continue
        set chain [list $inst]
        while {1} {
            set loads [leveling_loads [[$inst findITerm X] getNet]]
            if {[llength $loads] != 1 || ![dict exists $stages [[[lindex $loads 0] getInst] getName]]} break
            set inst [[lindex $loads 0] getInst]
            lappend chain $inst
        }
        lappend chains $chain
        incr count [llength $chain]
    }
    if {$count != [dict size $stages]} {
        error "leveling: $count of [dict size $stages] $pattern stages lie on chains"
    }
    return $chains
}

# Latency in ps at the slow and fast corners, measured as the sign-off
# does with ::clock_arrival from the flow SDC, at the active edge and
# midway between early and late. Buffer and macro pins take the rising
# edge.
proc leveling_arrival {name clock} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "leveling: no pin $name"
    }
    set vertex [lindex [$pin vertices] 0]
    set edge   [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        set edge rise
    }
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $times $clock slow] || ![dict exists $times $clock fast]} {
        return {}
    }
    list [expr {1e12 * [dict get $times $clock slow]}] [expr {1e12 * [dict get $times $clock fast]}]
}

proc leveling_arrivals {names clock} {
    sta::find_timing_cmd 0
    set times {}
    foreach name $names {
        set time [leveling_arrival $name $clock]
        if {[llength $time]} {
            dict set times $name $time
        }
    }
    return $times
}

# {slow {mean latest} fast {mean latest}}
proc leveling_latency {times} {
    set result {}
    foreach corner {slow fast} index {0 1} {
        set values [lmap time [dict values $times] {lindex $time $index}]
        if {[llength $values]} {
            dict set result $corner [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values]]
        } else {
            dict set result $corner {0.0 0.0}
        }
    }
    return $result
}

# Every chain, the pins it drives and the registers below them. A chain
# that reaches no register (an SRAM's) is measured at its macro pins.
proc leveling_groups {{pattern clock_level_*} {clock core_clk}} {
    set groups {}
    foreach chain [leveling_chains $pattern] {
        set head   [lindex $chain 0]
        set input  [[$head findITerm A] getNet]
        set output [[[lindex $chain end] findITerm X] getNet]
        set registers {}
        set macros    {}
        foreach iterm [leveling_leaves $output] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macros [leveling_name $iterm]
            } else {
                lappend registers [leveling_name $iterm]
            }
        }
        set times [leveling_arrivals [expr {[llength $registers] ? $registers : $macros}] $clock]
        dict set groups [$head getName] [dict create \
            stages    [lmap inst $chain {$inst getName}] \
            masters   [lmap inst $chain {[$inst getMaster] getName}] \
            nets      [lmap inst $chain {[[$inst findITerm X] getNet] getName}] \
            input     [$input getName] \
            driver    [leveling_name [leveling_driver $input]] \
            sinks     [lmap iterm [leveling_loads $output] {leveling_name $iterm}] \
            registers [dict keys $times] \
            macros    $macros \
            latency   [leveling_latency $times]]
    }
    return $groups
}

proc leveling_report_groups {groups} {
    puts [format "%-22s %6s  %-48s %9s %9s %9s %9s %5s" chain stages "driven pin" \
        "slow mean" latest "fast mean" latest pins]
    dict for {name group} $groups {
        set latency [dict get $group latency]
        puts [format "%-22s %6d  %-48s %9.1f %9.1f %9.1f %9.1f %5d" $name [llength [dict get $group stages]] \
            [string range [lindex [dict get $group sinks] 0] end-47 end] \
            {*}[dict get $latency slow] {*}[dict get $latency fast] [llength [dict get $group registers]]]
    }
}

# ---------------------------------------------------------------------------
# Parasitics of reconnected nets
# ---------------------------------------------------------------------------
# A net whose pins are reconnected keeps only part of its extracted network,
# and the timer sees no wire to the new pin. est::estimate_parasitic_net
# crashes in this OpenROAD unless estimate_parasitics has run, which would
# replace the extraction everywhere. So the reduced models (pi and Elmore)
# of every net that a removal reconnects are saved from the extraction
# first and set again if the removal is undone, and the net that joins two
# stages across removed ones is given the sum of the removed nets' wires,
# scaled by the pin-to-pin distance. The ECO's routing and extraction
# replace both.
proc leveling_distance {driver load} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set from [[leveling_iterm $driver] getBBox]
    set to   [[leveling_iterm $load] getBBox]
    expr {(abs(([$from xMin] + [$from xMax]) - ([$to xMin] + [$to xMax])) +
           abs(([$from yMin] + [$from yMax]) - ([$to yMin] + [$to yMax]))) / 2.0 / $dbu}
}

# {scene {rf {min_max {c2 rpi c1 elmore}}}} of a driver and its one load,
# with the load's pin capacitance taken out of c1
proc leveling_save_parasitics {driver load} {
    set held  [sta::cmd_scene]
    set saved {}
    set net   [[sta::find_pin $driver] net]
    foreach scene_name [sta::scenes] {
        set scene [sta::find_scene $scene_name]
        sta::set_cmd_scene $scene
        foreach rf {rise fall} {
            foreach min_max {min max} {
                set pi [sta::find_pi_elmore [sta::find_pin $driver] $rf $min_max]
                if {![llength $pi]} {
                    sta::set_cmd_scene [sta::find_scene $held]
                    error "leveling: $driver has no reduced parasitics at $scene_name"
                }
                lassign $pi c2 rpi c1
                dict set saved $scene_name $rf $min_max [list $c2 $rpi \
                    [expr {$c1 - [$net pin_capacitance $scene $min_max]}] \
                    [sta::find_elmore [sta::find_pin $driver] [sta::find_pin $load] $rf $min_max]]
            }
        }
    }
    sta::set_cmd_scene [sta::find_scene $held]
    return $saved
}

# The load's pin capacitance as it is now goes back into c1.
proc leveling_set_parasitics {driver load models} {
    set held [sta::cmd_scene]
    set net  [[sta::find_pin $driver] net]
    dict for {scene_name by_rf} $models {
        set scene [sta::find_scene $scene_name]
        sta::set_cmd_scene $scene
        dict for {rf by_min_max} $by_rf {
            dict for {min_max model} $by_min_max {
                lassign $model c2 rpi c1 elmore
                set c1 [expr {$c1 + [$net pin_capacitance $scene $min_max]}]
                sta::set_pi_model_cmd [sta::find_pin $driver] $rf $min_max $c2 $rpi $c1
                sta::set_elmore_cmd [sta::find_pin $driver] [sta::find_pin $load] $rf $min_max $elmore
            }
        }
    }
    sta::set_cmd_scene [sta::find_scene $held]
}

# Sum of the saved wires with their length scaled by ratio, capacitance
# and resistance in proportion and the Elmore delay with its square
proc leveling_joined_parasitics {saved ratio} {
    set joined {}
    dict for {scene_name by_rf} [lindex $saved 0] {
        dict for {rf by_min_max} $by_rf {
            dict for {min_max first} $by_min_max {
                set sums {0.0 0.0 0.0 0.0}
                foreach models $saved {
                    set sums [lmap sum $sums value [dict get $models $scene_name $rf $min_max] {expr {$sum + $value}}]
                }
                lassign $sums c2 rpi c1 elmore
                set near [expr {[lindex $first 0] / max(1e-18, [lindex $first 0] + [lindex $first 2])}]
                set wire [expr {($c1 + $c2) * $ratio}]
                dict set joined $scene_name $rf $min_max [list [expr {max(1e-18, $near * $wire)}] \
                    [expr {max(1e-3, $rpi * $ratio)}] [expr {(1.0 - $near) * $wire}] [expr {$elmore * $ratio * $ratio}]]
            }
        }
    }
    return $joined
}

# Models of every net that a removal has reconnected so far in this chain,
# with pair k as the net from stage k to stage k + 1. The joined net gets
# its estimate while stages start to start + count - 1 are out, and nets
# that are whole again get their saved models. A master swap on a net's
# pins sends the timer back to the broken network, so the models are set
# after every swap. Returns {driver load models ratio} of the joined net.
proc leveling_models {stages saved cut touched {scale 1.0}} {
    lassign $cut start count
    set joined {}
    if {$count} {
        set distances {}
        for {set index [expr {$start - 1}]} {$index < $start + $count} {incr index} {
            lappend distances [leveling_distance [lindex $stages $index]/X [lindex $stages $index+1]/A]
        }
        set driver [lindex $stages $start-1]/X
        set load   [lindex $stages $start+$count]/A
        set length [leveling_distance $driver $load]
        set sum    [tcl::mathop::+ {*}$distances]
        set models [lrange $saved $start-1 [expr {$start + $count - 1}]]
        set ratio  [expr {$sum > 0.1 ? $length / $sum : 1.0}]
        leveling_set_parasitics $driver $load [leveling_joined_parasitics $models [expr {$scale * $ratio}]]
        set joined [list $driver $load $models $ratio]
    }
    foreach index [lsort -integer -unique $touched] {
        if {$count && $index >= $start - 1 && $index < $start + $count} continue
        leveling_set_parasitics [lindex $stages $index]/X [lindex $stages $index+1]/A [lindex $saved $index]
    }
    return $joined
}

# Every joined net kept so far, at its estimate times scale
proc leveling_scale_joined {joined scale} {
    foreach net $joined {
        lassign $net driver load models ratio
        leveling_set_parasitics $driver $load [leveling_joined_parasitics $models [expr {$scale * $ratio}]]
    }
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
# The stages carry dont_touch from the clock tree stage, which odb enforces
# on every master swap and connection, so it is lifted for each edit only.
proc leveling_swap {name master {x ""}} {
    set inst [[ord::get_db_block] findInst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[[$inst getMaster] getName] ne $master && ![replace_cell $name $master]} {
        $inst setDoNotTouch $held
        error "leveling: $master cannot replace [[$inst getMaster] getName] at $name"
    }
    if {$x ne "" && $x != [[$inst getBBox] xMin]} {
        $inst setLocation $x [[$inst getBBox] yMin]
    }
    $inst setDoNotTouch $held
}

proc leveling_connect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set old_held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$old_held} {
        $old setDoNotTouch 0
    }
    $iterm disconnect
    if {$old_held} {
        $old setDoNotTouch 1
    }
    if {$net ne ""} {
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
    }
    $inst setDoNotTouch $held
}

# Stages start to start + count - 1 leave the chain unconnected, with their
# nets, until the change is kept.
proc leveling_bypass {stages nets start count} {
    set block [ord::get_db_block]
    leveling_connect [[$block findInst [lindex $stages $start+$count]] findITerm A] \
        [$block findNet [lindex $nets $start-1]]
    foreach name [lrange $stages $start [expr {$start + $count - 1}]] {
        set inst [$block findInst $name]
        leveling_connect [$inst findITerm A] ""
        leveling_connect [$inst findITerm X] ""
    }
}

proc leveling_rejoin {stages nets start count} {
    set block [ord::get_db_block]
    for {set index $start} {$index < $start + $count} {incr index} {
        set inst [$block findInst [lindex $stages $index]]
        leveling_connect [$inst findITerm A] [$block findNet [lindex $nets $index-1]]
        leveling_connect [$inst findITerm X] [$block findNet [lindex $nets $index]]
    }
    leveling_connect [[$block findInst [lindex $stages $start+$count]] findITerm A] \
        [$block findNet [lindex $nets [expr {$start + $count - 1}]]]
}

# A first stage on a trunk, tap or partition net, or on a net that was
# dont_touch before the ECO held every clock net, keeps its master, because
# a new one would send that net to the router.
proc leveling_protected {net} {
    set held [$net isDoNotTouch]
    if {[info exists ::released_nets] && [dict exists $::released_nets [$net getName]]} {
        set held 0
    }
    expr {$held || [regexp {^clock_(trunk|h1|h2|tap|partition)_} [$net getName]]}
}

# Worst and mean shift {slow fast} against the latency before the ECO
proc leveling_shift {names before clock} {
    set worst {0.0 0.0}
    dict for {name time} [leveling_arrivals $names $clock] {
        if {![dict exists $before $name]} continue
        set worst [lmap now $time was [dict get $before $name] most $worst {
            expr {abs($now - $was) > abs($most) ? $now - $was : $most}
        }]
    }
    return $worst
}

proc leveling_mean_shift {names before clock} {
    set sums  {0.0 0.0}
    set count 0
    dict for {name time} [leveling_arrivals $names $clock] {
        if {![dict exists $before $name]} continue
        set sums [lmap now $time was [dict get $before $name] sum $sums {expr {$sum + $now - $was}}]
        incr count
    }
    lmap sum $sums {expr {$count ? $sum / $count : 0.0}}
}

proc leveling_within {shift limit} {
    expr {abs([lindex $shift 0]) <= $limit && abs([lindex $shift 1]) <= $limit}
}

# ---------------------------------------------------------------------------
# Room for wider cells
# ---------------------------------------------------------------------------
# A delay cell is wider than the buffer it replaces. It goes only where it
# fits on the buffer's row over nothing but fill and decap, which it then
# replaces, so that legalization moves neither it nor its neighbours.
proc leveling_room {} {
    set block [ord::get_db_block]
    set room  [dict create step [expr {20 * [$block getDbUnitsPerMicron]}] cells {} fill {} rows {}]
    foreach inst [$block getInsts] {
        leveling_room_add room $inst [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? "fill" : "cells"}]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend room rows [list [$box xMin] [$box yMin] [$box xMax]]
    }
    return $room
}

proc leveling_room_add {name inst {kind cells}} {
    upvar $name room
    set step [dict get $room step]
    set box  [$inst getBBox]
    for {set x [expr {[$box xMin] / $step}]} {$x <= [$box xMax] / $step} {incr x} {
        for {set y [expr {[$box yMin] / $step}]} {$y <= [$box yMax] / $step} {incr y} {
            dict set room $kind $x,$y [concat [expr {[dict exists $room $kind $x,$y] ?
                [dict get $room $kind $x,$y] : {}}] [list [$inst getName]]]
        }
    }
}

# Fill and decap under a stage that grew
proc leveling_clear_fill {room inst} {
    set block [ord::get_db_block]
    set step  [dict get $room step]
    set box   [$inst getBBox]
    set count 0
    for {set x [expr {[$box xMin] / $step}]} {$x <= [$box xMax] / $step} {incr x} {
        for {set y [expr {[$box yMin] / $step}]} {$y <= [$box yMax] / $step} {incr y} {
            if {![dict exists $room fill $x,$y]} continue
            foreach name [dict get $room fill $x,$y] {
                set fill [$block findInst $name]
                if {$fill eq "NULL"} continue
                set other [$fill getBBox]
                if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax] &&
                    [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
                    $fill setDoNotTouch 0
                    odb::dbInst_destroy $fill
                    incr count
                }
            }
        }
    }
    return $count
}

# Box {x0 y0 x1 y1} of a stage with another master, growing to the right
# from its origin or else to the left from its right edge, or "" where it
# fits neither way beside the cells left out (removed stages) and the
# boxes given
proc leveling_fit {room name master left_out boxes} {
    set block [ord::get_db_block]
    set box   [[$block findInst $name] getBBox]
    set width [[[ord::get_db] findMaster $master] getWidth]
    foreach x0 [list [$box xMin] [expr {[$box xMax] - $width}]] {
        set found [leveling_free $room $name $x0 [$box yMin] [expr {$x0 + $width}] [$box yMax] $left_out $boxes]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

proc leveling_free {room name x0 y0 x1 y1 left_out boxes} {
    set block [ord::get_db_block]
    if {![llength [lmap row [dict get $room rows] {
            expr {[lindex $row 1] == $y0 && [lindex $row 0] <= $x0 && $x1 <= [lindex $row 2] ? 1 : [continue]}}]]} {
        return ""
    }
    set step [dict get $room step]
    for {set x [expr {$x0 / $step}]} {$x <= $x1 / $step} {incr x} {
        for {set y [expr {$y0 / $step}]} {$y <= $y1 / $step} {incr y} {
            if {![dict exists $room cells $x,$y]} continue
            foreach other [dict get $room cells $x,$y] {
                if {$other eq $name || $other in $left_out} continue
                set inst [$block findInst $other]
                if {$inst eq "NULL"} continue
                set box [$inst getBBox]
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    return ""
                }
            }
        }
    }
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} {
            return ""
        }
    }
    list $x0 $y0 $x1 $y1
}

# Masters for the kept stages, the first and the last as chosen and the
# middle ones handed out widest first to the stages where they fit, and
# the new x of each stage that grows to the left. "" when a wider master
# finds no room.
proc leveling_assign {room remaining option left_out} {
    set block  [ord::get_db_block]
    set widths {}
    foreach master [lsort -unique [concat $option [lmap stage $remaining {[[$block findInst $stage] getMaster] getName}]]] {
        dict set widths $master [[[ord::get_db] findMaster $master] getWidth]
    }
    set count  [llength $remaining]
    set result $option
    set boxes  {}
    set moves  {}
    set places [expr {$count > 1 ? [list 0 [expr {$count - 1}]] : {0}}]
    foreach index $places {
        set stage  [lindex $remaining $index]
        set master [lindex $option $index]
        if {[dict get $widths $master] > [dict get $widths [[[$block findInst $stage] getMaster] getName]]} {
            set box [leveling_fit $room $stage $master $left_out $boxes]
            if {$box eq ""} {
                return ""
            }
            lappend boxes $box
            dict set moves $stage [lindex $box 0]
        }
    }
    set free    {}
    for {set index 1} {$index < $count - 1} {incr index} {
        lappend free $index
    }
    set masters [lsort -command [list apply {{widths one two} {
        expr {[dict get $widths $two] - [dict get $widths $one]}}} $widths] [lrange $option 1 end-1]]
    foreach master $masters {
        set found ""
        foreach index $free {
            set stage [lindex $remaining $index]
            if {[dict get $widths $master] <= [dict get $widths [[[$block findInst $stage] getMaster] getName]]} {
                set found [list $index {}]
                break
            }
            set box [leveling_fit $room $stage $master $left_out $boxes]
            if {$box ne ""} {
                set found [list $index $box]
                break
            }
        }
        if {$found eq ""} {
            return ""
        }
        lassign $found index box
        lset result $index $master
        set free [lsearch -all -inline -not -exact $free $index]
        if {$box ne ""} {
            lappend boxes $box
            dict set moves [lindex $remaining $index] [lindex $box 0]
        }
    }
    set moves [dict filter $moves script {stage x} {
        expr {$x != [[[$block findInst $stage] getBBox] xMin]}
    }]
    list $result $moves
}

# ---------------------------------------------------------------------------
# Stage power
# ---------------------------------------------------------------------------
# Power of one stage of each master in the middle of a chain, its own and
# the change it makes to its driver's switching, with the session's
# activity at typ (or at the first corner without typ)
proc leveling_stage_power {group masters} {
    set scene  [sta::find_scene [expr {"typ" in [sta::scenes] ? "typ" : [lindex [sta::scenes] 0]}]]
    set stages [dict get $group stages]
    set middle [lindex $stages 1]
    set start  [[[[ord::get_db_block] findInst $middle] getMaster] getName]
    set power  {}
    foreach master $masters {
        leveling_swap $middle $master
        sta::find_timing_cmd 0
        set sum 0.0
        foreach name $stages {
            set sum [expr {$sum + [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]}]
        }
        dict set power $master $sum
    }
    leveling_swap $middle $start
    set whole [dict get $power $start]
    set each  [expr {$whole / [llength $stages]}]
    dict map {master sum} $power {expr {1e6 * ($each + $sum - $whole)}}
}

# ---------------------------------------------------------------------------
# Choice of replacement
# ---------------------------------------------------------------------------
# Each cut removes count stages from start on. The first and the last stage
# stay, because their pins sit on the tree's own nets, and the last one
# stays a buffer, because it drives a clock gate or a leaf buffer. At most
# two delay cells go in a chain. The shift of a choice is predicted from
# the loss of the cut and from the change that each master made in the
# first, a middle and the last place, and only choices within the limits
# and cheaper than the chain as it is are kept, cheapest first.
proc leveling_choices {count cuts changes power buffers delays limits original_cost} {
    set choices {}
    set masters [concat $buffers $delays]
    foreach cut [concat [list {{0 0} {0.0 0.0}}] $cuts] {
        lassign $cut where loss
        set kept [expr {$count - [lindex $where 1]}]
        if {$kept == 1} {
            set places {last}
        } else {
            set places [concat first [lrepeat [expr {$kept - 2}] middle] last]
        }
        set options [list {}]
        foreach place $places {
            set next {}
            foreach option $options {
                set used [llength [lmap master $option {expr {$master in $delays ? 1 : [continue]}}]]
                foreach master [expr {$place eq "last" ? $buffers : $masters}] {
                    if {$master in $delays && $used >= 2} continue
                    # Middle places are alike, so their masters go in one order.
                    if {$place eq "middle" && [llength $option] > 1 &&
                        [lsearch $masters $master] < [lsearch $masters [lindex $option end]]} continue
                    lappend next [concat $option [list $master]]
                }
            }
            set options $next
        }
        foreach option $options {
            set shift [lmap value $loss {expr {-$value}}]
            set cost  0.0
            foreach master $option place $places {
                set shift [lmap value $shift change [dict get $changes $place $master] {expr {$value + $change}}]
                set cost  [expr {$cost + [dict get $power $master]}]
            }
            if {$cost >= $original_cost - 0.05} continue
            set fits 1
            foreach value $shift limit $limits {
                if {$value < [lindex $limit 0] || $value > [lindex $limit 1]} {
                    set fits 0
                }
            }
            if {$fits} {
                set spread [tcl::mathfunc::max {*}[lmap value $shift {expr {abs($value)}}]]
                lappend choices [list $cost $spread $where $option $shift]
            }
        }
    }
    lsort -real -index 0 [lsort -real -index 1 $choices]
}

# ---------------------------------------------------------------------------
# Replacement
# ---------------------------------------------------------------------------
# Each chain is changed, timed incrementally at both corners and kept only
# when every clock pin below its input net, its own registers and its
# neighbours', stays within max_shift_ps of its latency before the ECO. A
# removal must also hold with the joined wire tolerance longer and shorter
# than its estimate.
proc leveling_replace {{max_shift_ps 10} {pattern clock_level_*} {clock core_clk} {tolerance 0.3} {tries 24}} {
    set block   [ord::get_db_block]
    set buffers {sg13g2_buf_2 sg13g2_buf_1}
    set delays  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set groups  [leveling_groups $pattern $clock]

    # Latency before the ECO
    set below {}
    set names {}
    dict for {name group} $groups {
        set pins [lmap iterm [leveling_leaves [$block findNet [dict get $group input]]] {leveling_name $iterm}]
        dict set below $name $pins
        lappend names {*}$pins
    }
    set before [leveling_arrivals [lsort -unique $names] $clock]
    puts "leveling: [dict size $groups] chains, [dict size $before] clock pins below their inputs"

    set sample [lindex [lmap {name group} $groups {expr {[llength [dict get $group stages]] >= 3 ? $group : [continue]}}] 0]
    set power  [leveling_stage_power $sample [concat $buffers $delays]]
    puts "leveling: stage power (uW) [dict map {master value} $power {format %.2f $value}]"

    set room      [leveling_room]
    set cleared   0
    set estimates {}
    set joined    {}
    set rows      {}
    set reroute   {}
    set order     [lsort -integer -decreasing -index 1 [lmap {name group} $groups {list $name [llength [dict get $group stages]]}]]
    foreach item $order {
        set name      [lindex $item 0]
        set group     [dict get $groups $name]
        set stages    [dict get $group stages]
        set nets      [dict get $group nets]
        set originals [dict get $group masters]
        set count     [llength $stages]
        set registers [lsort -unique [dict get $group registers]]
        set others    [lmap pin [dict get $below $name] {expr {$pin in $registers ? [continue] : $pin}}]
        set probes    [lsort -unique [lmap index [list 0 [expr {[llength $registers] / 3}] \
            [expr {2 * [llength $registers] / 3}] end] {lindex $registers $index}]]

        # Where the group stands now, after its neighbours' changes
        set offset [leveling_mean_shift $probes $before $clock]
        set limits [lmap value $offset {list [expr {-$max_shift_ps - $value}] [expr {$max_shift_ps - $value}]}]

        # Change of each master in the first, a middle and the last place
        set places [expr {$count == 1 ? {last 0} : $count == 2 ? {first 0 last 1} :
                          [list first 0 middle 1 last [expr {$count - 1}]]}]
        set changes {}
        foreach {place index} $places {
            dict set changes $place [lindex $originals $index] {0.0 0.0}
            foreach master [expr {$place eq "last" ? $buffers : [concat $buffers $delays]}] {
                if {$master eq [lindex $originals $index]} continue
                leveling_swap [lindex $stages $index] $master
                dict set changes $place $master [lmap value [leveling_mean_shift $probes $before $clock] was $offset {
                    expr {$value - $was}
                }]
                leveling_swap [lindex $stages $index] [lindex $originals $index]
            }
        }

        # For each number of removed stages, the cut whose joined wire is
        # shortest, and its loss from the arrivals at the stage inputs
        set times [leveling_arrivals [lmap stage $stages {string cat $stage /A}] $clock]
        set cuts  {}
        for {set removed 1} {$removed <= $count - 2} {incr removed} {
            set best ""
            for {set start 1} {$start + $removed <= $count - 1} {incr start} {
                set length [leveling_distance [lindex $stages $start-1]/X [lindex $stages $start+$removed]/A]
                if {$best eq "" || $length < [lindex $best 0]} {
                    set best [list $length $start]
                }
            }
            set start [lindex $best 1]
            lappend cuts [list [list $start $removed] [lmap late [dict get $times [lindex $stages $start+$removed]/A] \
                early [dict get $times [lindex $stages $start]/A] {expr {$late - $early}}]]
        }

        set original_cost [tcl::mathop::+ {*}[lmap master $originals {dict get $power $master}]]
        set choices [leveling_choices $count $cuts $changes $power $buffers $delays $limits $original_cost]

        set origins {}
        foreach stage $stages {
            dict set origins $stage [[[$block findInst $stage] getBBox] xMin]
        }
        set saved {}
        for {set index 0} {$index < $count - 1} {incr index} {
            lappend saved [leveling_save_parasitics [lindex $stages $index]/X [lindex $stages $index+1]/A]
        }

        # A miss teaches the error of the prediction for its cut and delay
        # cells, and later choices of that kind are judged with it before
        # they are tried. A miss on the neighbours alone comes from the
        # first stage's input capacitance, so that stage then keeps its
        # master, as it does on a protected net.
        set input   [$block findNet [dict get $group input]]
        set first   [expr {[leveling_protected $input] ? [lindex $originals 0] : ""}]
        set kept    ""
        set tried   0
        set current {0 0}
        set touched {}
        set errors  {}
        foreach choice $choices {
            if {$tried >= $tries} break
            lassign $choice cost spread cut option predicted
            lassign $cut start removed
            if {$first ne "" && [lindex $option 0] ne $first} continue
            set kind [list $cut [lsort [lmap master $option {expr {$master in $delays ? $master : [continue]}}]]]
            if {[dict exists $errors $kind]} {
                set corrected [lmap value $predicted error [dict get $errors $kind] {expr {$value + $error}}]
                if {[llength [lmap value $corrected limit $limits {
                        expr {$value < [lindex $limit 0] || $value > [lindex $limit 1] ? 1 : [continue]}}]]} continue
            }
            set left_out [expr {$removed ? [lrange $stages $start [expr {$start + $removed - 1}]] : {}}]
            set remaining [expr {$removed ? [concat [lrange $stages 0 $start-1] [lrange $stages $start+$removed end]] : $stages}]
            lassign [leveling_assign $room $remaining $option $left_out] option moves
            if {$option eq ""} continue
            incr tried
            if {$cut ne $current} {
                if {[lindex $current 1]} {
                    leveling_rejoin $stages $nets {*}$current
                }
                if {$removed} {
                    leveling_bypass $stages $nets $start $removed
                    for {set index [expr {$start - 1}]} {$index < $start + $removed} {incr index} {
                        lappend touched $index
                    }
                }
                set current $cut
            }
            foreach stage $remaining master $option {
                leveling_swap $stage $master [expr {[dict exists $moves $stage] ? [dict get $moves $stage] : ""}]
            }
            leveling_models $stages $saved $current $touched
            set inside  [leveling_shift $registers $before $clock]
            set outside [leveling_shift $others $before $clock]
            set worst   [lmap one $inside two $outside {expr {abs($one) >= abs($two) ? $one : $two}}]
            if {[leveling_within $worst $max_shift_ps]} {
                # Every joined net, this chain's and those kept before, is
                # taken longer and then shorter by the tolerance together.
                set holds 1
                if {$removed || [llength $estimates]} {
                    foreach scale [list [expr {1.0 + $tolerance}] [expr {1.0 - $tolerance}]] {
                        if {!$holds} break
                        leveling_models $stages $saved $current $touched $scale
                        leveling_scale_joined $estimates $scale
                        set holds [leveling_within [leveling_shift [dict get $below $name] $before $clock] $max_shift_ps]
                    }
                    set estimate [leveling_models $stages $saved $current $touched]
                    leveling_scale_joined $estimates 1.0
                }
                if {$holds} {
                    set kept [list $cut $option $remaining $worst $predicted]
                    if {$removed} {
                        lappend estimates $estimate
                    }
                    break
                }
            } elseif {[leveling_within $inside $max_shift_ps]} {
                set first [lindex $originals 0]
            } else {
                dict set errors $kind [lmap value [leveling_mean_shift $probes $before $clock] was $offset guess $predicted {
                    expr {$value - $was - $guess}
                }]
            }
            foreach stage $remaining {
                leveling_swap $stage [lindex $originals [lsearch $stages $stage]] [dict get $origins $stage]
            }
        }

        if {$kept eq ""} {
            foreach stage $stages master $originals {
                leveling_swap $stage $master [dict get $origins $stage]
            }
            if {[lindex $current 1]} {
                leveling_rejoin $stages $nets {*}$current
            }
            leveling_models $stages $saved {0 0} $touched
            set kept [list {0 0} $originals $stages [leveling_shift [dict get $below $name] $before $clock] {0.0 0.0}]
        } else {
            # The removed stages and their nets go, and the joined net
            # loses its wire, which ended at the first removed stage.
            lassign [lindex $kept 0] start removed
            if {$removed} {
                set last [expr {$start + $removed - 1}]
                foreach stage [lrange $stages $start $last] net [lrange $nets $start $last] {
                    set inst [$block findInst $stage]
                    $inst setDoNotTouch 0
                    odb::dbInst_destroy $inst
                    set net [$block findNet $net]
                    $net setDoNotTouch 0
                    odb::dbNet_destroy $net
                }
                set net [$block findNet [lindex $nets $start-1]]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lappend reroute [$net getName]
                lappend joined [$net getName]
            }
        }

        # A stage with a new master or place loses the wires on its pins,
        # as resized cells do in the ECO, because the router finds no
        # segment at the new pins. Wider stages replace the fill below.
        lassign $kept cut option remaining worst predicted
        foreach stage $remaining master $option {
            set inst [$block findInst $stage]
            leveling_room_add room $inst
            incr cleared [leveling_clear_fill $room $inst]
            if {$master eq [lindex $originals [lsearch $stages $stage]] &&
                [[$inst getBBox] xMin] == [dict get $origins $stage]} continue
            foreach pin {A X} {
                set net [[$inst findITerm $pin] getNet]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lappend reroute [$net getName]
            }
        }
        set was   [dict get $group latency]
        set after [leveling_latency [leveling_arrivals $registers $clock]]
        set shift [lmap corner {slow fast} {expr {[lindex [dict get $after $corner] 0] - [lindex [dict get $was $corner] 0]}}]
        lappend rows [dict create chain $name stages_before $count stages_after [llength $remaining] \
            cells_before $originals cells_after $option before $was after $after \
            shift $shift worst $worst predicted $predicted tried $tried]
        puts [format "leveling: %-22s %d -> %d stages, group %+.1f %+.1f ps, worst below its input %+.1f %+.1f ps, predicted %+.1f %+.1f ps, %d tried" \
            $name $count [llength $remaining] {*}$shift {*}$worst {*}$predicted $tried]
    }
    leveling_report $rows
    set reroute [lsort -unique $reroute]
    puts "leveling: [llength $reroute] nets to route again, $cleared fill and decap cells taken out under wider stages"
    return [dict create rows $rows reroute $reroute joined $joined]
}

proc leveling_cells {masters} {
    set counts {}
    foreach master $masters {
        dict incr counts [string map {sg13g2_ "" dlygate4 d} $master]
    }
    join [lmap {master count} $counts {string cat $count x $master}] " "
}

proc leveling_report {rows} {
    puts [format "%-22s %3s %3s  %-10s %-36s %17s %17s %17s %17s %13s %13s" chain was now before after \
        "slow before" "slow after" "fast before" "fast after" "group shift" "worst below"]
    set worst  {0.0 0.0}
    set below  {0.0 0.0}
    set stages {0 0}
    foreach row $rows {
        set shift [dict get $row shift]
        puts [format "%-22s %3d %3d  %-10s %-36s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %+6.1f %+6.1f %+6.1f %+6.1f" \
            [dict get $row chain] [dict get $row stages_before] [dict get $row stages_after] \
            [leveling_cells [dict get $row cells_before]] [leveling_cells [dict get $row cells_after]] \
            {*}[dict get $row before slow] {*}[dict get $row after slow] \
            {*}[dict get $row before fast] {*}[dict get $row after fast] {*}$shift {*}[dict get $row worst]]
        set worst  [lmap value $shift most $worst {expr {abs($value) > abs($most) ? $value : $most}}]
        set below  [lmap value [dict get $row worst] most $below {expr {abs($value) > abs($most) ? $value : $most}}]
        set stages [list [expr {[lindex $stages 0] + [dict get $row stages_before]}] \
            [expr {[lindex $stages 1] + [dict get $row stages_after]}]]
    }
    puts [format "leveling: %d chains, %d -> %d stages, worst group shift %+.1f ps slow %+.1f ps fast, worst pin %+.1f ps slow %+.1f ps fast" \
        [llength $rows] {*}$stages {*}$worst {*}$below]
}
