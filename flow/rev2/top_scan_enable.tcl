# ---------------------------------------------------------------------------
# top_scan_enable.tcl : release 2.0 bsm_top, the scan-enable tree rebuilt on
# the routed database
# ---------------------------------------------------------------------------
# The flow leaves the setup of scan_en out (flow.sdc), so its repair serves
# the pin's loads, every scan flop's and clock gate's SCE and the four
# partitions' scan_en pins, by fanout alone, in strings of sg13g2_buf_1. The
# shift mode times the change of scan_en into every one of them within the
# 40 ns shift cycle. This stage keeps the pin's own delay cell and buffer,
# takes out every buffer and delay cell behind them, and drives the loads
# from a tree built by location: groups of at most eight loads (the kit's
# fanout limit), each driven by a buffer at the load nearest the group's
# centre, then groups of those buffers, up to one root buffer. Each level's
# buffer is as strong as the span of its group asks. Delay cells at the
# root keep the hold margin of the nearest loads. The cells are legalized
# with fill and decap taken out, the changed nets are routed again and
# every other wire stays (as in the ECO stage, top_eco.tcl).
source flow/corners.tcl
read_db $build_dir/12_eco.odb
source flow/settings.tcl
source flow/bsm_top/corner_rc.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

source flow/bsm_top/join_gaps.tcl

# The shift mode's constraints time scan_en (shift.sdc); the flow's leave
# its setup out.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/bsm_top/shift.sdc

# Worst setup and hold slack of the paths from scan_en at each corner, for
# each path group (core_clk, and the bound into the TAP's flops)
proc scan_enable_timing {} {
    set lines {}
    foreach corner {slow fast} {
        foreach {side kind} {max setup min hold} {
            foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner \
                              -group_path_count 1 -sort_by_slack] {
                lappend lines [format "%-4s %-5s slack %8.3f ns at %s" $corner $kind \
                    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    if {[llength $lines] < 4} {
        error "scan_enable_timing: [llength $lines] paths from scan_en found"
    }
    return $lines
}
proc worst_scan_enable_slack {side corner} {
    set worst 1e9
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner \
                      -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {$worst == 1e9} {
        error "worst_scan_enable_slack: no path from scan_en at $corner"
    }
    return $worst
}

# Wires are extracted from a saved database by a session of its own
# (extract.tcl), which keeps the router's patches in this one.
proc extracted {name db} {
    exec env EXTRACT_DB=$db EXTRACT_SPEF=$::build_dir/$name.spef \
        openroad -no_init -no_splash -exit flow/bsm_top/extract.tcl > $::build_dir/$name.log 2>@1
    read_corner_spef $::build_dir/$name.spef
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set lines [scan_enable_timing]
    lappend lines [format "slew violations %d, capacitance violations %d, fanout violations %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    return $lines
}
set before [extracted scan_enable_before $build_dir/12_eco.odb]
puts [join $before \n]

# ---------------------------------------------------------------------------
# The present network
# ---------------------------------------------------------------------------
proc buffer_like {inst} {
    expr {![[$inst getMaster] isBlock] && [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]}
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "output_net: [$inst getName] has no output"
}
proc input_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# The pin's own cells: from the port through single loads that are buffers
# or delay cells, up to the first net with more than one load.
set port_net [[$block findBTerm scan_en] getNet]
set net      $port_net
set kept     {}
while 1 {
    set loads [input_loads $net]
    if {[llength $loads] != 1 || ![buffer_like [[lindex $loads 0] getInst]]} break
    set inst [[lindex $loads 0] getInst]
    lappend kept $inst
    set net [output_net $inst]
}
if {![llength $kept]} {
    error "scan_en: no buffer at the pin"
}
set root_driver [lindex $kept end]
set root_net    $net
puts "scan_en: kept at the pin [lmap inst $kept {list [$inst getName] [[$inst getMaster] getName]}]"

# Every buffer and delay cell behind them, and the loads they serve
set removed {}
set sinks   {}
set queue   [list $root_net]
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getBTermCount] > 0 && $net ne $port_net} {
        error "scan_en: [$net getName] reaches a port"
    }
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[buffer_like $inst]} {
            lappend removed $inst
            lappend queue [output_net $inst]
        } else {
            lappend sinks $iterm
        }
    }
}
set counts {}
foreach inst $removed {
    dict incr counts [[$inst getMaster] getName]
}
set kinds {}
foreach iterm $sinks {
    dict incr kinds [regsub {_\d+$} [[[$iterm getInst] getMaster] getName] {}]/[[$iterm getMTerm] getName]
}
puts "scan_en: [llength $removed] cells behind the pin ($counts), [llength $sinks] loads ($kinds)"

# ---------------------------------------------------------------------------
# The tree
# ---------------------------------------------------------------------------
# Cells as they stand, so that moved cells can be found afterwards
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Cells that stood before the stage are locked while the new ones (names
# matching movable) are legalized, so that only the new ones move and no
# other net is routed again (with the placer free to move them, 420 cells moved on the first
# build of this stage and six of their nets broke an antenna ratio).
proc legalize_new {movable} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![string match $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Fill and decap make room, and go back where nothing now covers them.
set spacers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend spacers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "scan_en: [llength $spacers] fill and decap cells taken out"

global_route -start_incremental

# The old cells go, with every net between them and the loads.
set old_nets [dict create [$root_net getName] $root_net]
foreach inst $removed {
    set net [output_net $inst]
    dict set old_nets [$net getName] $net
}
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $removed {
    odb::dbInst_destroy $inst
}
dict for {name net} $old_nets {
    if {$net ne $root_net} {
        odb::dbNet_destroy $net
    }
}
set wire [$root_net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}

# A load is {x y iterms}. An antenna diode stays on the net of the input
# that it guards: it joins the load of the nearest other pin, a partition's
# scan_en pin or a cell's input.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set diodes {}
set guarded {}
foreach iterm $sinks {
    if {[string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes $iterm
    } else {
        dict set guarded [$iterm getId] [list $iterm]
    }
}
foreach diode $diodes {
    lassign [pin_centre $diode] x y
    set best ""
    set distance 1e18
    foreach iterm $sinks {
        if {[lsearch -exact $diodes $iterm] >= 0} continue
        lassign [pin_centre $iterm] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $iterm
        }
    }
    if {$best eq "" || $distance > 50 * $::dbu} {
        error "scan_en: antenna diode [[$diode getInst] getName] is not beside another load"
    }
    dict lappend guarded [$best getId] $diode
    puts "scan_en: antenna diode [[$diode getInst] getName] stays with [[$best getInst] getName]/[[$best getMTerm] getName]"
}
set loads {}
foreach iterm $sinks {
    if {![dict exists $guarded [$iterm getId]]} continue
    lappend loads [list {*}[pin_centre $iterm] [dict get $guarded [$iterm getId]]]
}

# Groups of at most `size` pins by recursive bisection along the longer
# side, the groups as full as their number allows
proc pins_of {items} {
    set count 0
    foreach item $items { incr count [llength [lindex $item 2]] }
    return $count
}
proc groups {items size} {
    set count [pins_of $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set items [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $items]]
    set parts [expr {($count + $size - 1) / $size}]
    set goal  [expr {$count * ($parts / 2) / $parts}]
    set taken 0
    set cut 0
    foreach item $items {
        set pins [llength [lindex $item 2]]
        if {$taken + $pins > $goal && $cut > 0} break
        incr taken $pins
        incr cut
    }
    concat [groups [lrange $items 0 [expr {$cut - 1}]] $size] [groups [lrange $items $cut end] $size]
}

# Each group's buffer stands at the member nearest the group's centre, and
# is as strong as the group's span asks (half perimeter of its members).
proc strength {span_um} {
    if {$span_um < 120} { return sg13g2_buf_2 }
    if {$span_um < 400} { return sg13g2_buf_4 }
    if {$span_um < 1200} { return sg13g2_buf_8 }
    return sg13g2_buf_16
}
set made 0
set level 0
set made_by_master {}
set new_nets {}
while {[pins_of $loads] > 8 || [llength $loads] > 1} {
    incr level
    set next {}
    foreach group [groups $loads 8] {
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set cx [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set cy [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        set best ""
        set distance 1e18
        foreach item $group {
            set d [expr {abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy)}]
            if {$d < $distance} {
                set distance $d
                set best $item
            }
        }
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                               [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
        set master_name [strength $span]
        set master [[ord::get_db] findMaster $master_name]
        set name   scan_enable_tree_${level}_[incr made]
        set buffer [odb::dbInst_create $block $master $name]
        set net    [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $net
        foreach item $group {
            foreach iterm [lindex $item 2] {
                $iterm connect $net
            }
        }
        lassign $best bx by
        set x [expr {$bx - [$master getWidth] / 2}]
        set y [expr {$by - [$master getHeight] / 2}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict incr made_by_master $master_name
        lappend new_nets $net
        lappend next [list {*}[pin_centre [$buffer findITerm A]] [list [$buffer findITerm A]]]
    }
    puts "scan_en: level $level, [llength $next] buffers"
    set loads $next
}
# The last level's buffers hang on the pin's buffer.
foreach item $loads {
    foreach iterm [lindex $item 2] {
        $iterm connect $root_net
    }
}
puts "scan_en: $made buffers in $level levels ($made_by_master)"

# ---------------------------------------------------------------------------
# Hold at the nearest loads
# ---------------------------------------------------------------------------
# Until it is routed, each new net is timed with the wire capacitance of its
# half perimeter (the platform's signal wire at the slow corner's scale, as
# in top_eco.tcl). Delay cells go in at the root, after the pin's buffer,
# until the worst hold slack from scan_en at the fast corner is at least
# the margin below, or nine stand there.
proc estimate_new_nets {nets} {
    foreach net $nets {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [pin_centre $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} continue
        set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                               [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
        set_load [expr {$hpwl * 1.73072e-4 * $::corner_scale(slow)}] [get_nets [$net getName]]
    }
}
set hold_margin 0.15
estimate_new_nets [concat $new_nets [list $root_net]]
puts "scan_en: estimate before delay cells"
puts [join [scan_enable_timing] \n]
set delays 0
while {[worst_scan_enable_slack min fast] < $hold_margin && $delays < 9} {
    set name   scan_enable_delay_[incr delays]
    set cell   [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    set box    [[$root_driver findITerm X] getBBox]
    foreach iterm [input_loads $root_net] {
        $iterm disconnect
        $iterm connect $net
    }
    [$cell findITerm A] connect $root_net
    [$cell findITerm X] connect $net
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set root_net $net
    lappend new_nets $net
    estimate_new_nets [concat $new_nets]
}
puts "scan_en: $delays delay cells at the root"
puts [join [scan_enable_timing] \n]

legalize_new scan_enable_*
check_placement -verbose

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set changed {}
set touched 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    incr touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed [$net getName] $net
        }
    }
}
# Read back from the database, the trunk and H-tree wires of double width
# show as open or with Metal5 spacing markers of their own, so they are
# routed again with the rest, as in the ECO stage (top_eco.tcl). So are the
# nets into the partitions' clock pins, which this session keeps on Metal2
# and up: left as they were, each ran a Metal4 piece into its partition's
# obstruction after this stage's routing (12 shorts in the sign-off's
# routing check of its first full build).
foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|h1|h2)_} [$net getName]]} {
        dict set changed [$net getName] $net
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set changed [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "scan_en: $touched cells new or moved; the wires of $destroyed of their [dict size $changed] nets taken out"

# Cells by row, as sorted intervals, to find what each spacer would cover
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y intervals} $rows {
    dict set rows $y [lsort -integer -index 0 $intervals]
}
set restored 0
foreach spacer $spacers {
    lassign $spacer name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
        set intervals [dict get $rows $y]
        set index [lsearch -bisect -integer -index 0 $intervals $x1]
        for {set k $index} {$k >= 0} {incr k -1} {
            lassign [lindex $intervals $k] cell_x0 cell_x1
            if {$cell_x1 <= $x} {
                if {$cell_x1 + 50000 < $x} break
                continue
            }
            if {$cell_x0 < $x1} {
                set free 0
                break
            }
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "scan_en: $restored of [llength $spacers] fill and decap cells back in place"
set held [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? $inst : [continue]}}]
foreach inst $held {
    $inst setPlacementStatus FIRM
}
legalize_new scan_enable_*
filler_placement -prefix FILL_SCAN_ENABLE_ {sg13g2_fill_2 sg13g2_fill_1}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_scan_enable.rpt

detailed_route -output_drc $reports/route_drc_scan_enable.rpt -output_maze $build_dir/maze_scan_enable.log \
    -droute_end_iter 20 -drc_report_iter_step 4 -verbose 1

# Checks after routing, up to three rounds, as in top_eco.tcl: a net found
# open or left without wire is routed again without a non-default rule
# (an open gap between two of its own vias is joined first), and a net over
# an antenna ratio gets a diode in room taken from fill and decap beside its
# inputs.
set reach_x [expr {round(100.0 * $dbu)}]
set reach_y [expr {round(19.0 * $dbu)}]
proc open_nets {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers\.\n?(.*)$} $text -> count listed]} {
        error "report_parasitic_annotation gave no count of partly annotated drivers:\n$text"
    }
    set nets {}
    foreach name [regexp -all -inline -line {^ \S.*$} $listed] {
        set name [string map {\\ {}} [string trim $name]]
        set inst [$::block findInst [file dirname $name]]
        if {$inst ne "NULL"} {
            set net [[$inst findITerm [file tail $name]] getNet]
        } else {
            set net [[$::block findBTerm $name] getNet]
        }
        lappend nets $net
    }
    if {[llength $nets] != $count} {
        error "report_parasitic_annotation lists [llength $nets] of $count partly annotated drivers"
    }
    return $nets
}
set antenna_failed 0
set diodes_made 0
set changed_by_diodes {}
set last_names {}
set joined_nets {}
for {set round 0} {1} {incr round} {
    set unrouted [lmap net [$block getNets] {
        expr {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 ? $net : [continue]}
    }]
    write_db $build_dir/12_scan_enable_check.odb
    extracted scan_enable_check $build_dir/12_scan_enable_check.odb
    set reopen [open_nets]
    set antennas [check_antennas -report_file $reports/antenna_scan_enable.rpt]
    puts "scan_en: check $round: [llength $unrouted] nets without wire, [llength $reopen] open, $antennas antenna violations"
    if {![llength $unrouted] && ![llength $reopen] && !$antennas} break
    set names [lsort [lmap net [concat $unrouted $reopen] {$net getName}]]
    if {$round == 3 || ([llength $names] && $names eq $last_names) ||
        (![llength $names] && $antenna_failed)} {
        puts "scan_en: left open or unrouted: $names; $antennas nets over their antenna ratio"
        break
    }
    set joined 0
    set joined_before $joined_nets
    set joined_nets {}
    foreach net $reopen {
        if {[dict exists $joined_before [$net getName]]} continue
        set count [join_gaps $net]
        if {$count} {
            dict set joined_nets [$net getName] 1
            incr joined $count
        }
    }
    if {$joined} {
        puts "scan_en: $joined gaps joined"
        continue
    }
    set last_names $names
    foreach net [concat $unrouted $reopen] {
        puts "scan_en: [$net getName] routed again without its non-default rule"
        $net setNonDefaultRule NULL
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    if {$antennas} {
        set pins {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL" || ![ant::check_net_violation [$net getName]]} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend pins [$iterm getBBox]
                }
            }
        }
        set freed 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
            set box [$inst getBBox]
            foreach pin $pins {
                if {[$box xMax] > [$pin xMin] - $reach_x && [$box xMin] < [$pin xMax] + $reach_x &&
                    [$box yMax] > [$pin yMin] - $reach_y && [$box yMin] < [$pin yMax] + $reach_y} {
                    odb::dbInst_destroy $inst
                    incr freed
                    break
                }
            }
        }
        puts "scan_en: [llength $pins] input pins over an antenna ratio, $freed fill and decap cells taken out"
        # Each input of a net over a ratio gets a diode beside it, and only
        # the diodes move in legalization (repair_antennas failed here on a
        # full row, DPL-0036).
        set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
        set placed 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL" || ![ant::check_net_violation [$net getName]]} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set name scan_enable_diode_[incr diodes_made]
                set diode [odb::dbInst_create $block $diode_master $name]
                [$diode findITerm A] connect $net
                set box [$iterm getBBox]
                $diode setLocation [$box xMin] [$box yMin]
                $diode setPlacementStatus PLACED
                incr placed
                dict set changed_by_diodes [$net getName] $net
            }
        }
        puts "scan_en: $placed diodes beside the inputs of nets over their antenna ratio"
        set held [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? $inst : [continue]}}]
        foreach inst $held {
            $inst setPlacementStatus FIRM
        }
        legalize_new scan_enable_diode_*
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        dict for {name net} $changed_by_diodes {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        filler_placement -prefix FILL_SCAN_ENABLE_ANTENNA_${round}_ {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        check_placement -verbose
    }
    detailed_route -output_drc $reports/route_drc_scan_enable.rpt -output_maze $build_dir/maze_scan_enable.log \
        -droute_end_iter 20 -drc_report_iter_step 4 -verbose 1
}
file delete $build_dir/12_scan_enable_check.odb
if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}
write_db $build_dir/12_scan_enable.odb

set after [extracted scan_enable_after $build_dir/12_scan_enable.odb]
set report [open $reports/scan_enable.rpt w]
puts $report "before (routed, extracted, sign-off capacitance scale, shift mode)"
puts $report [join $before \n]
puts $report "after"
puts $report [join $after \n]
puts $report "[llength $removed] cells taken out ($counts); $made buffers in $level levels ($made_by_master); $delays delay cells at the root"
puts $report "[llength $sinks] loads ($kinds); $touched cells new or moved; $destroyed nets routed again"
close $report
puts [exec cat $reports/scan_enable.rpt]
