# ---------------------------------------------------------------------------
# top_clock_tree.tcl : release 2.0 bsm_top clock trunk, H-tree and register
# trees designed for power
# ---------------------------------------------------------------------------
# Release 1.0's stage (flow/bsm_top/clock_tree.tcl) with four changes: the
# trunk, H-tree and taps keep their sg13g2_buf_16 stages, wires and rule
# widths, and below the taps the register trees are built and sized as in
# the partition (flow/rev2/clock_tree.tcl); the leveling stages are
# sg13g2_buf_1 chains; each SRAM's clock chain is sized against its
# partition pin plus the partition's latest register latency, one stage at
# a time until the measured arrival reaches its aim; and setup repair keeps
# REV2_SETUP_MARGIN.
source flow/corners.tcl
read_db $build_dir/8_collectors.odb
source flow/settings.tcl
source flow/bsm_top/corner_rc.tcl
source flow/constraints.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc center {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
# The H-tree runs along the middle of the band between the partition row
# and the SRAM row. Its four leaves stand below the partitions' clock pins.
set partitions [lmap name {u_carrier0 u_carrier1 u_carrier2 u_carrier3} {$block findInst $name}]
set srams      [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && $inst ni $partitions ? $inst : [continue]}
}]
set partition_pins [lmap partition $partitions {$partition findITerm core_clk}]
set leaf_x         [lmap pin $partition_pins {lindex [center [$pin getBBox]] 0}]
set partition_low  [microns [tcl::mathfunc::min {*}[lmap partition $partitions {[$partition getBBox] yMin}]]]
set sram_high      [microns [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] yMax}]]]
set band_y         [expr {($partition_low + $sram_high) / 2}]

set clock_port [$block findBTerm core_clk]
lassign [center [$clock_port getBBox]] port_x port_y
set core     [$block getCoreArea]
set core_lly [microns [$core yMin]]

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
# A port buffer on the clock input is kept as the trunk's first stage.
set root_net [$clock_port getNet]
set sinks    [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $sinks] == 1 && [[[lindex $sinks 0] getInst] getMaster] ne "" &&
        [string match sg13g2_buf_* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    set port_buffer [[lindex $sinks 0] getInst]
    $port_buffer setLocation [expr {round($port_x * $dbu)}] [expr {round(($core_lly + 1.0) * $dbu)}]
    $port_buffer setPlacementStatus PLACED
    set root_net [[$port_buffer findITerm X] getNet]
    set sinks    [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
foreach iterm $sinks {
    $iterm disconnect
}

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------
# Trunk and H-tree buffers are placed by hand on the tree's line and kept
# from repair. Stages stand at most 700 um apart: at the slow corner a
# stage costs about 0.18 ns whatever its wire, and 300 um stages took the
# partition pins 3.5 ns from the corner pin.
set spacing   700.0
set trunk_buf [$db findMaster sg13g2_buf_16]
set trunk     {}

proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block $master $name]
    set net   [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    set width [$master getWidth]
    $inst setLocation [expr {round($x * $::dbu) - $width / 2}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk $inst
    return $net
}

# Stages evenly spaced on a path of straight legs, the last at its end
proc add_path {prefix points input} {
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set stages [expr {max(1, int(ceil($length / $::spacing)))}]
    set step   [expr {$length / $stages}]
    set net    $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set distance [expr {$stage * $step}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            if {$distance <= $leg + 1e-6} break
            set distance [expr {$distance - $leg}]
        }
        set share [expr {$leg > 0 ? $distance / $leg : 0.0}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        set net [add_buffer ${prefix}_$stage $::trunk_buf $x $y $net]
    }
    return $net
}

# Trunk from the corner pin north to the band, then east to the centre
set center_x   [expr {([lindex $leaf_x 1] + [lindex $leaf_x 2]) / 2}]
set center_net [add_path clock_trunk [list [list $port_x $core_lly] [list $port_x $band_y] [list $center_x $band_y]] $root_net]

# H-tree: centre to the two halves, each half to its two leaves
set leaf_nets {}
foreach side {west east} pair {{0 1} {2 3}} {
    set half_x   [expr {([lindex $leaf_x [lindex $pair 0]] + [lindex $leaf_x [lindex $pair 1]]) / 2}]
    set half_net [add_path clock_h1_$side [list [list $center_x $band_y] [list $half_x $band_y]] $center_net]
    foreach carrier $pair {
        lappend leaf_nets [add_path clock_h2_$carrier \
            [list [list $half_x $band_y] [list [lindex $leaf_x $carrier] $band_y]] $half_net]
    }
}

# Leaves: one buffer to each partition's pin, and one to the tap of the
# top's registers around it
set tap_nets {}
foreach carrier {0 1 2 3} leaf $leaf_nets pin $partition_pins x $leaf_x {
    set net [add_buffer clock_partition_$carrier $trunk_buf $x [expr {$partition_low - 15.0}] $leaf]
    $pin connect $net
    lappend tap_nets [add_buffer clock_tap_$carrier [$db findMaster sg13g2_buf_8] [expr {$x + 8.0}] $band_y $leaf]
}

# The top's sinks join the tap of the nearest leaf. An SRAM sits among its
# interface registers, so it joins the same tap.
proc nearest_leaf {inst} {
    set x [lindex [center [$inst getBBox]] 0]
    set nearest 0
    foreach carrier {1 2 3} {
        if {abs($x - [lindex $::leaf_x $carrier]) < abs($x - [lindex $::leaf_x $nearest])} {
            set nearest $carrier
        }
    }
    return $nearest
}

set groups {}
foreach iterm $sinks {
    if {[$iterm getInst] in $partitions} continue
    set nearest [nearest_leaf [$iterm getInst]]
    $iterm connect [lindex $tap_nets $nearest]
    dict incr groups $nearest
}
foreach carrier {0 1 2 3} {
    puts [format "tap %d: %d sinks" $carrier [dict get $groups $carrier]]
}

# A clock gate whose registers spread over several taps' regions is cloned,
# one copy a region, each on its region's tap and placed among its
# registers. A gated branch millimetres long would otherwise come out up to
# 2 ns later than the registers beside it.
set clones 0
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ni $tap_nets} continue
    set gated   [[$gate findITerm GCLK] getNet]
    set regions {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend regions [nearest_leaf [$iterm getInst]] $iterm
        }
    }
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 0 \
        [concat {*}[dict values [dict map {region pins} $regions {list [llength $pins] $region}]]]] 1]
    dict for {region pins} $regions {
        if {$region == $largest} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_region_$region]
            foreach pin [$gate getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ne "CLK"} {
                    [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
                }
            }
            set net [odb::dbNet_create $block [$gated getName]_region_$region]
            [$copy findITerm GCLK] connect $net
            foreach pin $pins {
                $pin disconnect
                $pin connect $net
            }
            incr clones
        }
        set xs [lmap pin $pins {lindex [center [[$pin getInst] getBBox]] 0}]
        set ys [lmap pin $pins {lindex [center [[$pin getInst] getBBox]] 1}]
        $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] * $dbu)}] \
            [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] * $dbu)}]
        $copy setPlacementStatus PLACED
        [$copy findITerm CLK] disconnect
        [$copy findITerm CLK] connect [lindex $tap_nets $region]
    }
}
puts "clock gates: $clones copies for other regions"

# A gate placed among its registers can stand hundreds of microns from the
# cell that drives its enable, which the placer had put beside the gate: on
# the top of ff2c6c3 a sg13g2_nor4_1 drove 250 um of wire to one receive
# entry's gate in 1.21 ns, and the enable missed the gate's setup check by
# 0.30 ns after routing. Each gate more than 100 um from its enable's
# driver gets a buffer beside that driver, which drives the long wire.
set enable_buffers 0
set enable_master  [$db findMaster sg13g2_buf_4]
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
    set pin [$gate findITerm GATE]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    lassign [center [$driver getBBox]] driver_x driver_y
    lassign [center [$pin getBBox]] gate_x gate_y
    if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) <= 100.0} continue
    set name   clock_enable_[incr enable_buffers]
    set buffer [odb::dbInst_create $block $enable_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $pin connect $output
    $buffer setLocation [expr {round($driver_x * $dbu)}] [expr {round($driver_y * $dbu)}]
    $buffer setPlacementStatus PLACED
}
puts "clock gates: $enable_buffers enable buffers beside drivers more than 100 um away"
if {[llength [$root_net getITerms]] != 1} {
    error "the clock root net keeps [llength [$root_net getITerms]] pins"
}

foreach inst $::trunk {
    $inst setDoNotTouch 1
}
detailed_placement
foreach inst $::trunk {
    $inst setPlacementStatus FIRM
}

# Trunk and H-tree wires get double width and spacing on Metal4, Metal5 and
# TopMetal1, to which global routing keeps them (global_route.tcl), and
# double spacing at the usual width on Metal2 and Metal3, where they reach
# the buffers' pins. With double width on every layer, seven of these nets
# were left open at the next buffer's input, with Min_Area markers on their
# wide Metal3 stubs.
create_ndr -name clock_trunk \
    -width   {Metal2 0.20 Metal3 0.20 Metal4 0.40 Metal5 0.40 TopMetal1 3.28} \
    -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.28}
foreach inst $::trunk {
    if {[string match clock_tap_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Register trees
# ---------------------------------------------------------------------------
# The tree builder works below the taps only, and on the gated nets behind
# the clock gates, which it would leave unbuffered otherwise. The JTAG clock
# gets a tree of its own.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tck_net [[[$block findBTerm tck] getNet] getName]
set tck_sinks [[[$block findBTerm tck] getNet] getITerms]
if {[llength $tck_sinks] == 1 && [string match sg13g2_buf_* [[[[lindex $tck_sinks 0] getInst] getMaster] getName]]} {
    set tck_net [[[[lindex $tck_sinks 0] getInst] findITerm X] getNet]
    set tck_net [$tck_net getName]
}

# A falling-edge register is clocked through an inverter, which synthesis
# leaves beside the rest of its logic: the TAP's tdo register, at the west
# edge by its port, was clocked over a millimetre of wire from an inv_1, with
# 622 ps of slew at its clock pin. Each such inverter moves to its registers,
# and the tck tree then reaches its input.
set moved_inverters 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set clocks [lmap iterm $sinks {expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}]
    if {![llength $sinks] || [llength $clocks] != [llength $sinks]} continue
    set x 0
    set y 0
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [$box yMin]
    }
    $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $inst setPlacementStatus PLACED
    incr moved_inverters
}
puts "clock inverters moved to their registers: $moved_inverters"
detailed_placement

estimate_parasitics -placement
# The names go in as one plain string: the builder splits it at spaces, and
# a Tcl list would brace the escaped names of generated nets. The gated nets
# come first, so that their trees' insertion is known when the taps' trees
# are balanced.
clock_tree_synthesis -clk_nets [join [concat $gated_nets [lmap net $tap_nets {$net getName}] $tck_net]] \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
    -distance_between_buffers 200 -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement

# ---------------------------------------------------------------------------
# Sizing below the taps
# ---------------------------------------------------------------------------
# The builder's cells take the smallest size whose worst slew at its loads
# stays within 0.100 ns at slow on the placement estimate (leaves down to
# sg13g2_buf_2, the levels above to sg13g2_buf_4), raised one size a pass
# where the cells above have slowed their input, as in the partition. A
# clock gate whose enable comes from a port or a partition's pin through
# logic alone keeps sg13g2_buf_16 below it, and so its branch's delay: its
# enable is timed from the registers' mean arrival but captured at its own
# clock pin (ldpc_ready to the output gate was the worst flat path of
# release 1.1, +0.143 ns).
set slew_aim 0.100
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc output_slew {name pin} {
    set net [[[ord::get_db_block] findInst $name] findITerm $pin]
    set worst 0.0
    foreach iterm [[$net getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [sta::find_pin [$iterm getName]]
        if {$load eq "NULL" || $load eq ""} {
            set load [sta::find_pin [string map {\\ {}} [$iterm getName]]]
        }
        set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    return $worst
}
proc is_leaf {inst} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
proc enable_from_port {gate} {
    set net [[$gate findITerm GATE] getNet]
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [dict size $seen] < 5000} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                if {[$master getName] eq "bsm_carrier"} { return 1 }
                continue
            }
            if {[[$iterm getInst] findITerm CLK] ne "NULL"} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return 0
}
# Cells of the builder below a tap, deepest first
proc builder_cells {} {
    set found {}
    foreach carrier {0 1 2 3} {
        set queue [list [list [[[[ord::get_db_block] findInst clock_tap_$carrier] findITerm X] getNet] 0]]
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net level
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "GATE"} continue
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv|.*lgcp)} [[$inst getMaster] getName]]} continue
                if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
                    dict set found [$inst getName] [expr {$level + 1}]
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$level + 1}]]
                    }
                }
            }
        }
    }
    set tck_queue [list [list [$::block findNet $::tck_net] 0]]
    while {[llength $tck_queue]} {
        set tck_queue [lassign $tck_queue item]
        lassign $item net level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} continue
            if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
                dict set found [$inst getName] [expr {$level + 1}]
            }
            lappend tck_queue [list [[$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet] [expr {$level + 1}]]
        }
    }
    lsort -integer -decreasing -stride 2 -index 1 $found
}
set held_cells {}
set held_gates {}
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]] || ![enable_from_port $gate]} continue
    lappend held_gates [$gate getName]
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
            dict set held_cells [$inst getName] 1
            lappend queue [[$inst findITerm X] getNet]
        }
    }
}
puts "sizing: [llength $held_gates] clock gates with an enable from a port or partition pin keep sg13g2_buf_16 below them: $held_gates"
set order [builder_cells]
set start {}
foreach {name level} $order {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    dict set start $name $master
    if {$master ni $sizes} continue
    set smallest [expr {[dict exists $held_cells $name] ? "sg13g2_buf_16" :
                        [lindex $sizes [expr {[is_leaf $inst] ? 1 : 2}]]}]
    if {$master ne $smallest} {
        $inst swapMaster [[ord::get_db] findMaster $smallest]
    }
}
for {set pass 0} {$pass < 10} {incr pass} {
    estimate_parasitics -placement
    set raised 0
    foreach {name level} $order {
        set inst [$block findInst $name]
        if {[dict exists $held_cells $name]} continue
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        if {[output_slew $name X] > $slew_aim} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
            incr raised
        }
    }
    puts "sizing: pass $pass, $raised buffers taken one size up"
    if {!$raised} break
}
set resized {}
foreach {name level} $order {
    set after [[[$block findInst $name] getMaster] getName]
    if {$after ne [dict get $start $name]} {
        dict incr resized "[dict get $start $name] -> $after"
    }
}
dict for {change count} $resized {
    puts "sizing: $change: $count"
}
detailed_placement

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
# The partitions' registers sit the partition's own insertion behind their
# pins. Delays are judged at the slow corner.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set insertion_file [file join [file dirname [lindex [lsearch -all -inline $::env(MACRO_LIBS) *bsm_carrier_*] 0]] \
    bsm_carrier_slow_1p08V_125C.insertion]
set partition_insertion [string trim [read [open $insertion_file]]]
set partition_latest [string trim [read [open [file rootname $insertion_file].latest]]]
puts [format "partition insertion %.3f ns, latest register %.3f ns (slow)" $partition_insertion $partition_latest]

proc latency {name} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $name"
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk slow]} {
        error "no clock arrival at $name: $times"
    }
    expr {1e9 * [dict get $times core_clk slow]}
}

# Registers below a tap in groups that can be delayed as one: the registers
# behind each clock gate that hangs on the tap's tree, and those on each of
# the tree's own leaf nets. Each group is keyed by the instance and pin that
# a delay goes ahead of. SRAMs are left out, as in the sign-off's latency
# measure.
proc is_gate {inst} {
    string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]] || [is_gate $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$output getNet]]
                }
            }
        } else {
            lappend found [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $found
}

proc tap_groups {net} {
    set groups {}
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_gate $inst]} {
            dict set groups [list $inst CLK] [registers_below [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
            if {$output ne "NULL"} {
                set groups [dict merge $groups [tap_groups $output]]
            }
        } else {
            dict lappend groups [list $driver A] [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $groups
}

proc register_latency {name} {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set edge   [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        return ""
    }
    expr {1e9 * [dict get [::clock_arrival::at_vertex $vertex $edge] core_clk slow]}
}

# {key {mean registers}} for every group below every tap
proc group_means {} {
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set means {}
    foreach carrier {0 1 2 3} {
        dict for {key names} [tap_groups [[[$block findInst clock_tap_$carrier] findITerm X] getNet]] {
            set times [lmap name $names {
                set time [register_latency $name]
                expr {$time eq "" ? [continue] : $time}
            }]
            if {[llength $times]} {
                dict set means [linsert $key end $carrier] \
                    [list [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] [llength $times]]
            }
        }
    }
    return $means
}

proc weighted_mean {means {carrier ""}} {
    set sum   0.0
    set count 0
    dict for {key entry} $means {
        if {$carrier ne "" && [lindex $key 2] != $carrier} continue
        lassign $entry time registers
        set sum   [expr {$sum + $time * $registers}]
        incr count $registers
    }
    expr {$sum / $count}
}

# Buffers ahead of a pin, placed beside its instance. The trunk's own nets
# and buffers are dont_touch, which odb enforces on every connection, so it
# is lifted for the edit.
proc delay_ahead {inst pin_name stages master prefix} {
    set pin   [$inst findITerm $pin_name]
    set net   [$pin getNet]
    set first $net
    set held  [list [$inst isDoNotTouch] [$first isDoNotTouch]]
    $inst setDoNotTouch 0
    $first setDoNotTouch 0
    lassign [center [$inst getBBox]] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set net [add_buffer ${prefix}_$stage [[ord::get_db] findMaster $master] [expr {$x - 2.0}] $y $net]
    }
    $pin disconnect
    $pin connect $net
    $inst setDoNotTouch [lindex $held 0]
    $first setDoNotTouch [lindex $held 1]
}

proc report_groups {title} {
    set means [group_means]
    set times [lmap entry [dict values $means] {lindex $entry 0}]
    puts [format "%s: %d groups, %.3f to %.3f ns, mean %.3f ns (slow)" $title [dict size $means] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [weighted_mean $means]]
    return $means
}

# The gates whose registers come out latest hang a few levels down their
# tap's tree. Up to six of them, those more than 0.15 ns behind their tap's
# mean, move onto the tap net itself, as far as the fanout limit of 8
# leaves room.
estimate_parasitics -placement
set means [report_groups "after the tree"]
set advanced 0
foreach carrier {0 1 2 3} {
    set tap_net [[[$block findInst clock_tap_$carrier] findITerm X] getNet]
    set limit   [weighted_mean $means $carrier]
    set late    [lsort -real -decreasing -index 1 [lmap {key entry} $means {
        expr {[lindex $key 2] == $carrier && [lindex $key 1] eq "CLK" && [lindex $entry 0] > $limit + 0.15
              ? [list [lindex $key 0] [lindex $entry 0]] : [continue]}
    }]]
    set room [expr {8 - [llength [lmap iterm [$tap_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]}]
    foreach item [lrange $late 0 [expr {min(5, $room - 1)}]] {
        set pin [[lindex $item 0] findITerm CLK]
        $pin disconnect
        $pin connect $tap_net
        incr advanced
    }
}
puts "balance: $advanced clock gates moved onto their tap nets"

# The tree builder leaves a few nets with more than the 8 loads that
# Liberty allows on the clock too. Their loads are shared out, west to east,
# over buffers of their own.
proc limit_fanout {net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 8} {
        set loads [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [center [[$iterm getInst] getBBox]] 0]}]]
        set size  [expr {int(ceil([llength $loads] / ceil([llength $loads] / 8.0)))}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set part [lmap item [lrange $loads $first [expr {$first + $size - 1}]] {lindex $item 0}]
            set xs   [lmap iterm $part {lindex [center [[$iterm getInst] getBBox]] 0}]
            set ys   [lmap iterm $part {lindex [center [[$iterm getInst] getBBox]] 1}]
            set output [add_buffer clock_fanout_[incr ::fanouts] [[ord::get_db] findMaster sg13g2_buf_4] \
                [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $net]
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $output
            }
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|.*lgcp)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    limit_fanout [$output getNet]
                }
            }
        }
    }
}

set ::fanouts 0
foreach carrier {0 1 2 3} {
    limit_fanout [[[$block findInst clock_tap_$carrier] findITerm X] getNet]
}
limit_fanout [$block findNet $tck_net]
puts "balance: $::fanouts buffers for nets over the fanout limit"

# Registers that share a net with the tree's buffers or gates move onto a
# buffer of their own, so that each group can be delayed alone.
proc split_registers {net} {
    set registers {}
    set tree      {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^sg13g2_(buf|inv|.*lgcp)} [[$inst getMaster] getName]]} {
            lappend tree $inst
        } else {
            lappend registers $iterm
        }
    }
    set split 0
    if {[llength $registers] && [llength $tree]} {
        set xs [lmap iterm $registers {lindex [center [[$iterm getInst] getBBox]] 0}]
        set ys [lmap iterm $registers {lindex [center [[$iterm getInst] getBBox]] 1}]
        set output [add_buffer clock_split_[incr ::splits] [[ord::get_db] findMaster sg13g2_buf_4] \
            [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $net]
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $output
        }
    }
    foreach inst $tree {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                split_registers [$iterm getNet]
            }
        }
    }
}

set ::splits 0
foreach carrier {0 1 2 3} {
    split_registers [[[$block findInst clock_tap_$carrier] findITerm X] getNet]
}
puts "balance: $::splits register groups moved onto buffers of their own"

# Every group is then delayed towards the latest group's mean, across all
# taps, by sg13g2_buf_1 stages of about 0.10 ns ahead of its gate or leaf
# driver, but never past the target with its own latest register. One
# sg13g2_buf_1 stage is 86 ps at slow and 37 ps at fast without wire (2.32,
# the partition's register tree 2.32 at the clock-tree stage), and
# sg13g2_buf_2 93 and 40 ps. A delay moves all
# that hangs below, so in each round a group below one already delayed
# waits for the next round and its new figures.
proc register_latencies {} {
    sta::worst_slack_cmd max
    set times {}
    foreach carrier {0 1 2 3} {
        foreach name [registers_below [[[[ord::get_db_block] findInst clock_tap_$carrier] findITerm X] getNet]] {
            set time [register_latency $name]
            if {$time ne ""} {
                dict set times $name $time
            }
        }
    }
    return $times
}

set stage       0.12
set level_stage 0.10
set delays 0
estimate_parasitics -placement
set means  [report_groups "before leveling"]
set target [tcl::mathfunc::max {*}[lmap entry [dict values $means] {lindex $entry 0}]]
for {set round 0} {$round < 4} {incr round} {
    set times      [register_latencies]
    set candidates {}
    foreach carrier {0 1 2 3} {
        dict for {key names} [tap_groups [[[$block findInst clock_tap_$carrier] findITerm X] getNet]] {
            lassign $key inst pin
            if {[string match clock_tap_* [$inst getName]]} continue
            set below  [expr {$pin eq "CLK" ? [registers_below [[$inst findITerm GCLK] getNet]] : $names}]
            set latest [tcl::mathfunc::max 0.0 {*}[lmap name $below {
                expr {[dict exists $times $name] ? [dict get $times $name] : [continue]}
            }]]
            lappend candidates [list [llength $below] $inst $pin $latest $below]
        }
    }
    set blocked {}
    set moved   0
    foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
        lassign $candidate count inst pin latest below
        set stages [expr {int(floor(($target - $latest) / $level_stage))}]
        if {$stages < 1} continue
        if {[llength [lmap name $below {expr {[dict exists $blocked $name] ? $name : [continue]}}]]} continue
        delay_ahead $inst $pin $stages sg13g2_buf_1 clock_level_${round}_$delays
        foreach name $below {
            dict set blocked $name 1
        }
        incr delays $stages
        incr moved
    }
    detailed_placement
    estimate_parasitics -placement
    if {!$moved} break
}
report_groups "leveled to [format %.3f $target] ns with $delays stages"

# The partitions' pins, or the taps if the partitions come out later, are
# then delayed until the two means agree within half a stage.
set added 0
for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set means [group_means]
    set moved 0
    foreach carrier {0 1 2 3} pin $partition_pins {
        set partition_mean [expr {[latency [[$pin getInst] getName]/core_clk] + $partition_insertion}]
        set top_mean       [weighted_mean $means $carrier]
        if {$partition_mean - $top_mean >= $stage / 2} {
            delay_ahead [$block findInst clock_tap_$carrier] A 1 sg13g2_buf_4 clock_delay_${carrier}_$round
        } elseif {$top_mean - $partition_mean >= $stage / 2} {
            delay_ahead [$block findInst clock_partition_$carrier] A 1 sg13g2_buf_4 clock_delay_${carrier}_$round
        } else {
            continue
        }
        incr moved
        incr added
    }
    if {!$moved} break
    detailed_placement
}
estimate_parasitics -placement
set means [group_means]
foreach carrier {0 1 2 3} pin $partition_pins {
    set at_pin [latency [[$pin getInst] getName]/core_clk]
    puts [format "leaf %d: partition pin %.3f ns, partition registers %.3f ns, top registers %.3f ns (slow)" \
        $carrier $at_pin [expr {$at_pin + $partition_insertion}] [weighted_mean $means $carrier]]
}
puts "balance: $added delay stages ahead of the taps and partition pins"

# SRAM clocks
# The tree builder hangs each SRAM's clock pins high on its tap's tree,
# about 1 ns ahead of its interface registers. Each SRAM's clock pins on one
# net get a chain of sg13g2_buf_2 stages above their pin edge, aimed 0.58 ns
# before the latest register of the block: the latest of the top's own and
# of each partition pin plus the partition's latest register latency (not
# its mean, which is 0.14 ns earlier in a cheaper partition tree). Release
# 1.1 counted the stages in 0.12 ns where a stage is about 0.104 ns at slow,
# which is why its 0.58 ns aim came out at 0.741 ns of skew after routing;
# here the stages are first counted at 0.10 ns, rounded down, and then added
# one at a time until the measured arrival is within 50 ps of the aim.
set sram_lead  0.58
set sram_stage 0.10
set latest    [tcl::mathfunc::max {*}[dict values [register_latencies]]]
foreach pin $partition_pins {
    set latest [expr {max($latest, [latency [[$pin getInst] getName]/core_clk] + $partition_latest)}]
}
set sram_aim [expr {$latest - $sram_lead}]
puts [format "sram: latest register %.3f ns, aim %.3f ns (slow)" $latest $sram_aim]
set sram_stages 0
set chains {}
foreach sram $srams {
    set by_net {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend by_net [[$iterm getNet] getName] $iterm
        }
    }
    dict for {net_name iterms} $by_net {
        set first   [lindex $iterms 0]
        set arrival [latency [$sram getName]/[[$first getMTerm] getName]]
        set stages  [expr {max(0, int(floor(($sram_aim - $arrival) / $sram_stage)))}]
        lassign [center [$first getBBox]] x y
        set net [$first getNet]
        for {set index 0} {$index < $stages} {incr index} {
            set net [add_buffer clock_sram_[incr sram_stages] [$db findMaster sg13g2_buf_2] $x [expr {$sram_high + 12.0}] $net]
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lappend chains [list $sram $iterms $x]
    }
}
detailed_placement
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach chain $chains {
        lassign $chain sram iterms x
        set first [lindex $iterms 0]
        set arrival [latency [$sram getName]/[[$first getMTerm] getName]]
        if {$arrival >= $sram_aim - 0.05} continue
        set net [add_buffer clock_sram_[incr sram_stages] [$db findMaster sg13g2_buf_2] $x [expr {$sram_high + 12.0}] \
            [$first getNet]]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        incr added
    }
    puts "sram: round $round, $added stages added"
    if {!$added} break
    detailed_placement
}
detailed_placement
estimate_parasitics -placement
foreach sram $srams {
    puts [format "sram %s: clock %.3f ns, latest registers %.3f ns (slow)" [$sram getName] \
        [latency [$sram getName]/A_CLK] $latest]
}
puts "balance: $sram_stages delay stages ahead of the SRAM clock pins"
# The nets into the partitions' clock pins stay free of dont_touch, which
# would stop the antenna diodes that the partitions' inputs get before
# global routing.
foreach inst $::trunk {
    $inst setDoNotTouch 1
    if {[string match clock_partition_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setDoNotTouch 0
    }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
source flow/constraints.tcl
estimate_parasitics -placement
source flow/corner_report.tcl

repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(REV2_SETUP_MARGIN) -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_design_area
source flow/corner_report.tcl
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/9_clock_tree.odb
