# ---------------------------------------------------------------------------
# block_diodes.tcl : antenna diodes at the pins of hardened blocks
# ---------------------------------------------------------------------------
# Sourced by release 2.0's global routing stages of both levels, before the
# first global route. A hardened block's abstract gives the router only a
# part of the metal and gate behind each pin: the partition's abstract
# carries no antenna values, and an SRAM's own wire behind an input takes up
# to 41% of the rule's 200 on the GDS. A route that check_antennas passes
# can therefore break the rule on the GDS, and repair_antennas, even with a
# wide ratio margin, leaves some of these nets, while a new route moves the
# misses to other nets. So every input of every hardened block gets a
# diode, and so does every gate that an output of a block drives, at the
# nearest point of a row within the reach, where the router joins it to
# the net on the lower metal beside the pin.
#
# place_block_diodes reach_um kinds
#   kinds: a list of master name patterns of the blocks to serve, each with
#   the prefix of its diodes' instance names, {pattern prefix ...}.
# Returns the number of diodes added; pins with no row within the reach
# are reported by name and counted in ::block_diodes_unserved.
proc place_block_diodes {reach_um kinds} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    if {$diode eq "NULL"} {
        error "block_diodes: no sg13g2_antennanp master"
    }
    set width  [$diode getWidth]
    set height [$diode getHeight]
    set reach  [expr {round($reach_um * $dbu)}]
    set rows   {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [expr {[$box xMax] - $width}] [$box yMin]]
    }
    set added    0
    set counts   [dict create]
    set unserved {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set prefix ""
        foreach {pattern name} $kinds {
            if {[string match $pattern [$master getName]]} {
                set prefix $name
                break
            }
        }
        if {$prefix eq ""} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set targets {}
            if {[$pin isInputSignal]} {
                lappend targets [$pin getBBox]
            } elseif {[$pin isOutputSignal]} {
                foreach sink [$net getITerms] {
                    if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                        lappend targets [[$sink getInst] getBBox]
                    }
                }
            }
            foreach target $targets {
                set x [expr {([$target xMin] + [$target xMax]) / 2 - $width / 2}]
                set y [expr {([$target yMin] + [$target yMax]) / 2 - $height / 2}]
                set best ""
                foreach row $rows {
                    lassign $row x0 x1 row_y
                    if {$x1 < $x0} continue
                    set px [expr {min(max($x, $x0), $x1)}]
                    set distance [expr {abs($px - $x) + abs($row_y - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $px $row_y]
                    }
                }
                if {$best eq "" || [lindex $best 0] > $reach} {
                    lappend unserved "[$inst getName]/[[$pin getMTerm] getName]"
                    continue
                }
                set new [odb::dbInst_create $block $diode ${prefix}_$added]
                [$new findITerm A] connect $net
                $new setLocation [lindex $best 1] [lindex $best 2]
                $new setPlacementStatus PLACED
                dict incr counts $prefix
                incr added
            }
        }
    }
    set ::block_diodes_unserved [llength $unserved]
    dict for {prefix count} $counts {
        puts "block_diodes: $count diodes named ${prefix}_*"
    }
    puts "block_diodes: $added diodes at hardened blocks' pins and the gates their outputs drive;\
        [llength $unserved] pins with no row within $reach_um um"
    foreach name $unserved {
        puts "block_diodes: no row within $reach_um um of $name"
    }
    return $added
}
