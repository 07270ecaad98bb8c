# ---------------------------------------------------------------------------
# edit.tcl : ECO 2 power recovery, judged before routing
# ---------------------------------------------------------------------------
set_thread_count $::env(THREADS)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $build_dir/reports

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# Setup is judged at slow, hold at slow and fast, and power at typical with
# the sign-off's activity. The kit's fast SRAM view is characterised at
# -55 C, the cells' at -40 C.
define_corners slow fast typ
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$name.lib
    set prefix [regsub {_[^_]*$} $name ""]
    foreach lib $::env(MACRO_LIBS) {
        read_liberty -corner $corner [lindex [glob [string map [list slow_1p08V_125C $prefix*] $lib]] 0]
    }
}
read_db $::env(START_DB)
source flow/settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
    read_spef -corner $corner $::env(SPEF_DIR)/$name.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source flow/constraints.tcl

namespace eval ::so {}
source $::env(POWER_LOADS)
source $::env(ACTIVITY)

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
proc power_mw {} {
    sta::redirect_string_begin
    report_power -scene typ -digits 6
    set text [sta::redirect_string_end]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
        error "report_power gave no total:\n$text"
    }
    expr {1e3 * $total}
}

proc slacks {} {
    lmap {corner side} {slow max slow min fast min} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
        expr {1e-9 * [get_property $path slack]}
    }
}

set figures {}
# The router's incremental state reads the old wire of a changed net and
# finds no segment at the new pins (GRT-0703), so the wires of every net on
# a resized cell go as soon as the cell changes. They are routed again.
# Signal nets and clock nets below the top's trunk and H-tree, which keep
# their wires
proc routable {net} {
    expr {[$net getSigType] eq "SIGNAL" ||
          ([$net getSigType] eq "CLOCK" && ![regexp {^clock_(trunk|h1|h2)_} [$net getName]])}
}

proc drop_resized_wires {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name] || [dict get $::start_cells $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [routable $net] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
    }
    return $count
}

proc record {step} {
    lassign [slacks] setup hold_slow hold_fast
    set power [power_mw]
    puts "edit: $step: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
    lappend ::figures [list $step $power $setup $hold_slow $hold_fast]
    puts [format "edit: %-28s power %8.3f mW  setup %7.3f  hold slow %7.3f fast %7.3f ns" $step $power \
        [expr {$setup * 1e9}] [expr {$hold_slow * 1e9}] [expr {$hold_fast * 1e9}]]
}
record "start"

# ---------------------------------------------------------------------------
# Cells held
# ---------------------------------------------------------------------------
# The clock network, spare cells, macros, port buffers and hold buffers keep
# their masters. Clock cells are those with a pin on a clock net.
set held 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    set clock  0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
            break
        }
    }
    if {$clock || [$master isBlock] || [$master getType] ne "CORE" ||
        [regexp {^(spare_|input|output|hold|clock_|clk|partition_diode)} [file tail $name]]} {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            dict set released $name 1
        }
        incr held
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        dict set released_nets [$net getName] 1
    }
}
puts "edit: $held cells held"

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# Metal2 is kept light, as in the flow's global routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# ---------------------------------------------------------------------------
# Clock leaves of the top
# ---------------------------------------------------------------------------
# The tree builder put sg13g2_buf_16 on every leaf, and a leaf that drives
# only registers and clock gates (eight pins at most) can take a smaller
# buffer. Each one does where every sink below it stays within
# ECO_LEAF_SHIFT_PS of its release 1.1 latency at slow and at fast and the
# hold margin holds at those sinks. The trunk, H-tree, taps and partition
# pins keep their cells. The sinks' start latencies are read before any
# lever, so that the leveling stages' shift counts against the same bound.
set leaf_buffers {}
if {"leaves" in $::env(ECO_LEVERS)} {
    source flow/eco2/leveling.tcl
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
        if {[regexp {^clock_(trunk|h1|h2|h_|tap|partition|delay)} [$inst getName]] || [string match spare_* [$inst getName]]} continue
        set output [$inst findITerm X]
        set net    [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set plain 1
        foreach iterm [leveling_loads $net] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                set plain 0
            }
        }
        if {!$plain} continue
        set sinks [lmap iterm [leveling_leaves $net] {leveling_name $iterm}]
        lappend leaf_buffers [list $inst $sinks]
    }
    set leaf_start {}
    foreach entry $leaf_buffers {
        dict for {name time} [leveling_arrivals [lindex $entry 1] core_clk] {
            dict set leaf_start $name $time
        }
    }
    puts "edit: [llength $leaf_buffers] clock leaves of sg13g2_buf_16 with [dict size $leaf_start] sinks"
}

# ---------------------------------------------------------------------------
# Leveling stages of the top
# ---------------------------------------------------------------------------
if {"leveling" in $::env(ECO_LEVERS)} {
    source flow/eco2/leveling.tcl
    leveling_replace 10
    puts "edit: wires of [drop_resized_wires] nets on resized cells taken out"
    record "leveling stages"
}

# A buffer tree fed from a port (reset, scan enable, test mode) carries
# constraints and almost no activity, and stays.
proc fed_from_port {driver} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[$net getBTermCount]} {
            return 1
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} {
            return 0
        }
        set driver [lindex $drivers 0]
    }
    return 1
}

if {"leaves" in $::env(ECO_LEVERS)} {
    set shift_limit $::env(ECO_LEAF_SHIFT_PS)
    set leaves_done 0
    set leaf_rows {}
    foreach entry $leaf_buffers {
        lassign $entry inst sinks
        set name [$inst getName]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set kept sg13g2_buf_16
        foreach master {sg13g2_buf_4 sg13g2_buf_8} {
            replace_cell $name $master
            set worst 0.0
            foreach {sink time} [leveling_arrivals $sinks core_clk] {
                lassign [dict get $leaf_start $sink] slow fast
                set worst [expr {max($worst, abs([lindex $time 0] - $slow), abs([lindex $time 1] - $fast))}]
            }
            set hold 1e9
            foreach sink $sinks {
                foreach data [get_pins -quiet [string map {\\ {}} [file dirname $sink]]/*] {
                    if {[get_property $data direction] eq "input" && [get_property $data is_clock] ne "1"} {
                        set slack [get_property $data slack_min]
                        if {$slack ne "" && $slack ne "INF"} {
                            set hold [expr {min($hold, $slack)}]
                        }
                    }
                }
            }
            if {$worst <= $shift_limit && $hold >= $hold_margin} {
                set kept $master
                break
            }
            replace_cell $name sg13g2_buf_16
        }
        $inst setDoNotTouch $held
        if {$kept ne "sg13g2_buf_16"} {
            incr leaves_done
            lappend leaf_rows [list $name $kept $worst]
        }
    }
    puts "edit: $leaves_done of [llength $leaf_buffers] clock leaves made smaller"
    set output [open $build_dir/reports/clock_leaves.rpt w]
    puts $output [format "%-48s %-14s %9s" leaf cell shift_ps]
    foreach row $leaf_rows {
        puts $output [format "%-48s %-14s %9.1f" {*}$row]
    }
    close $output
    puts "edit: wires of [drop_resized_wires] nets on resized cells taken out"
    record "clock leaves"
}

# ---------------------------------------------------------------------------
# Downsizing
# ---------------------------------------------------------------------------
# Each cell of drive 2 and above takes the smallest size of its function
# that keeps the setup margin at slow and the hold margin at both corners
# on every path through it, strongest power first. repair_timing
# -recover_power saved a tenth as much here and left setup under its
# margin. A resized cell keeps its nets' extracted wires in this session.
proc cell_slacks {inst} {
    set setup 1e9
    set hold  1e9
    set slew  0.0
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]]] {
        if {[get_property $pin direction] ne "output"} continue
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold  [expr {min($hold, [get_property $pin slack_min])}]
        set slew  [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    list $setup $hold $slew
}

if {"downsize" in $::env(ECO_LEVERS)} {
    set candidates {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} continue
        if {![regexp {^(sg13g2_.*)_(\d+)$} [[$inst getMaster] getName] -> base drive] || $drive < 2} continue
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$output eq "" || [fed_from_port $output] || [$output getNet] eq "NULL"} continue
        set drives_macro 0
        foreach load [[$output getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set drives_macro 1
            }
        }
        if {$drives_macro} continue
        set sizes {}
        foreach size {1 2 4 8} {
            if {$size < $drive && [[ord::get_db] findMaster ${base}_$size] ne "NULL"} {
                lappend sizes ${base}_$size
            }
        }
        if {![llength $sizes]} continue
        set power [lindex [sta::instance_power [sta::find_instance [string map {\\ {}} [$inst getName]]] [sta::find_scene typ]] 3]
        lappend candidates [list $inst $sizes $power]
    }
    set downsized  0
    set slew_limit 0.8
    foreach entry [lsort -real -decreasing -index 2 $candidates] {
        lassign $entry inst sizes
        set name   [string map {\\ {}} [$inst getName]]
        set before [[$inst getMaster] getName]
        foreach master $sizes {
            replace_cell $name $master
            lassign [cell_slacks $inst] setup hold slew
            if {$setup >= $setup_margin && $hold >= $hold_margin && $slew <= $slew_limit} {
                incr downsized
                break
            }
            replace_cell $name $before
        }
    }
    puts "edit: $downsized of [llength $candidates] cells of drive 2 and above downsized"
    if {[info exists ::env(ECO_DEBUG)]} { report_check_types -max_slew -violators }
    record "downsizing"
    puts "edit: wires of [drop_resized_wires] nets on resized cells taken out"
    record "downsizing, wires out"
}

# ---------------------------------------------------------------------------
# Repair buffers
# ---------------------------------------------------------------------------
# A buffer left by placement or timing repair goes when its driver can take
# its loads: at most eight sinks in all, an estimated load within the
# driver's own limit, and slack to spare on both sides. The merged net has
# no extracted wire in this session, so each removal is judged on its
# placement estimate and on the slack that the buffer's delay leaves.
proc pin_cap {iterm corner} {
    set pin [sta::find_pin [string map {\\ {}} [$iterm getName]]]
    set port [$pin liberty_port]
    if {$port eq "NULL"} {
        return 0.0
    }
    return [$port capacitance [sta::find_scene $corner] max]
}

if {"unbuffer" in $::env(ECO_LEVERS)} {
    set removed {}
    set touched {}
    set wire_cap [expr {0.22e-15}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst isDoNotTouch] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        if {![regexp {^(place|wire|fanout|rebuffer|split|max_length)\d+$} [file tail $name]]} continue
        set in_net  [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm X] getNet]
        if {$in_net eq "NULL" || $out_net eq "NULL" || [$out_net getBTermCount] || [$in_net getBTermCount]} continue
        set drivers [lmap iterm [$in_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} continue
        set driver [lindex $drivers 0]
        if {[[[$driver getInst] getMaster] isBlock] || [fed_from_port $driver]} continue
        set neighbours [lsort -unique [concat [list [$driver getInst]] [lmap iterm [$out_net getITerms] {$iterm getInst}]]]
        if {[dict exists $touched $name] || [llength [lmap other $neighbours {expr {[dict exists $touched [$other getName]] ? 1 : [continue]}}]]} continue
        set sinks [expr {[$in_net getITermCount] - 2 + [$out_net getITermCount] - 1}]
        if {$sinks > 8} continue

        # merged load on the driver, pins and a wire of the merged box
        set xs {}
        set ys {}
        set load 0.0
        foreach net [list $in_net $out_net] {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                set box [[$iterm getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$iterm ne $driver} {
                    set load [expr {$load + [pin_cap $iterm slow]}]
                }
            }
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set load [expr {$load + $span * $wire_cap}]
        set drive 1
        regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> drive
        if {$load > $drive * 60e-15 || $span > 150} continue

        set setup [get_property [get_pins [string map {\\ {}} $name]/A] slack_max]
        set hold  [get_property [get_pins [string map {\\ {}} $name]/X] slack_min]
        if {$setup < 1.0 || $hold < 0.15} continue
        lappend removed [list $name $setup $hold $sinks $load $span]
        dict set touched $name 1
        foreach other $neighbours {
            dict set touched [$other getName] 1
        }
    }
    # Each buffer is taken out in the database itself: its loads move onto
    # its input net. remove_buffers stops on the router's incremental state
    # (GRT-0703) even with both nets' wires gone.
    set names [lmap entry $removed {lindex $entry 0}]
    foreach name $names {
        set inst    [$block findInst $name]
        set in_net  [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm X] getNet]
        foreach net [list $in_net $out_net] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        foreach iterm [$out_net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} continue
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $in_net
            $load setDoNotTouch $held
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
    }
    puts "edit: [llength $names] repair buffers removed"
    set output [open $build_dir/reports/unbuffered.rpt w]
    puts $output [format "%-36s %9s %9s %5s %9s %8s" buffer setup_ns hold_ns sinks load_fF span_um]
    foreach entry $removed {
        lassign $entry name setup hold sinks load span
        puts $output [format "%-36s %9.3f %9.3f %5d %9.2f %8.1f" $name $setup $hold \
            $sinks [expr {$load * 1e15}] $span]
    }
    close $output
    record "buffer removal ([llength $names])"
}

# ---------------------------------------------------------------------------
# Changed cells and their nets
# ---------------------------------------------------------------------------
set resized {}
set removed_cells {}
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "the ECO added $name, which this stage does not route"
    }
    if {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
        lappend resized [list $name [dict get $start_cells $name] [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [routable $net]} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
}
dict for {name master} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed_cells [list $name $master]
    }
}
# Nets that lost their wire with a buffer
foreach net [$block getNets] {
    if {[routable $net] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        dict set changed_nets [$net getName] $net
    }
}
puts "edit: [llength $resized] cells resized, [llength $removed_cells] removed, [dict size $changed_nets] nets to route"

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------
lassign [slacks] setup hold_slow hold_fast
if {$setup < $::env(ECO_SETUP_FLOOR) * 1e-9 || min($hold_slow, $hold_fast) < 0.020e-9} {
    error [format "the edit leaves setup %.3f ns and hold %.3f / %.3f ns" \
        [expr {$setup * 1e9}] [expr {$hold_slow * 1e9}] [expr {$hold_fast * 1e9}]]
}

# ---------------------------------------------------------------------------
# Wires and fill
# ---------------------------------------------------------------------------
# Each changed net is routed again whole. Metal fill on the ECO's routing
# layers and on Metal1 is drawn again after routing, and the sites that
# cells left take plain fill cells: decap placed beside routed wires breaks
# Metal1 spacing (M1.b).
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set fill_removed 0
foreach fill [$block getFills] {
    if {[lsearch -exact $::env(ECO_FILL_LAYERS) [[$fill getTechLayer] getName]] >= 0} {
        odb::dbFill_destroy $fill
        incr fill_removed
    }
}
# Resized cells are legalized with every other cell locked; a smaller cell
# keeps its origin.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set moved {}
foreach entry $resized {
    set inst [$block findInst [lindex $entry 0]]
    dict set origins [lindex $entry 0] [$inst getLocation]
}
detailed_placement
foreach entry $resized {
    set inst [$block findInst [lindex $entry 0]]
    if {[$inst getLocation] ne [dict get $origins [lindex $entry 0]]} {
        lappend moved [lindex $entry 0]
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "edit: [llength $moved] resized cells moved by legalization"

set before [llength [$block getInsts]]
filler_placement -prefix FILL_ECO2_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
puts "edit: [expr {[llength [$block getInsts]] - $before}] fill cells in the freed sites, $fill_removed fill shapes taken out on $::env(ECO_FILL_LAYERS)"

# Held cells go back to their own dont_touch, spare cells keep theirs.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    } elseif {[dict exists $released [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[info exists released_nets] && [dict exists $released_nets [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
set output [open $build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $output [list $name route]
}
close $output

set output [open $build_dir/reports/eco_cells.rpt w]
puts $output [format "%-48s %-22s %-22s" instance before after]
foreach entry [lsort -index 0 $resized] {
    puts $output [format "%-48s %-22s %-22s" {*}$entry]
}
foreach entry [lsort -index 0 $removed_cells] {
    puts $output [format "%-48s %-22s %-22s" [lindex $entry 0] [lindex $entry 1] removed]
}
close $output

set output [open $build_dir/reports/edit.rpt w]
puts $output [format "%-28s %10s %9s %9s %9s" step power_mw setup_ns hold_slow hold_fast]
foreach entry $figures {
    lassign $entry step power setup hold_slow hold_fast
    puts $output [format "%-28s %10.3f %9.3f %9.3f %9.3f" $step $power [expr {$setup * 1e9}] \
        [expr {$hold_slow * 1e9}] [expr {$hold_fast * 1e9}]]
}
puts $output "[llength $resized] cells resized, [llength $removed_cells] removed, [dict size $changed_nets] nets to route"
close $output
puts [exec cat $build_dir/reports/edit.rpt]

write_db  $build_dir/1_edit.odb
write_def $build_dir/1_edit.def

# ---------------------------------------------------------------------------
# Routing in this session
# ---------------------------------------------------------------------------
# The partition's changed nets are routed here, on every routing layer, by
# the router's incremental pass and a detailed pass over the whole block,
# which keeps the wires of unchanged nets where it can. The top routes its
# changed nets in a scratch session instead, so that its trunk and H-tree
# keep their wires (flow/eco1/route.tcl).
if {$::env(ECO_ROUTE) ne "session"} {
    exit
}
set reports $build_dir/reports
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build_dir/maze.log \
    -droute_end_iter 20 -drc_report_iter_step 5 -verbose 1

# The router's patches on the wires that ECO 1 spliced in are not its own,
# and it routes new wires into them: on this block 12 Metal2 shorts stayed
# through 30 passes. The nets at each marker lose their wires and are
# routed again, up to three rounds.
proc marker_nets {file} {
    if {![file exists $file]} {
        return {}
    }
    set names {}
    foreach {-> list} [regexp -all -inline -line {^\s*srcs: (.*)$} [exec cat $file]] {
        foreach source $list {
            if {[regexp {^net:(.*)$} $source -> name]} {
                lappend names $name
            }
        }
    }
    return [lsort -unique $names]
}
for {set round 0} {$round < 3} {incr round} {
    set names [marker_nets $reports/route_drc.rpt]
    if {![llength $names]} break
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "edit: marker round $round, the wires of [llength $names] nets taken out: $names"
    detailed_route -output_drc $reports/route_drc.rpt -output_maze $build_dir/maze.log \
        -droute_end_iter 20 -drc_report_iter_step 5 -verbose 1
}

# Antenna repair, as in the antenna stage: fill and decap within reach of
# each input over the ratio make room for a diode.
set reach_x [expr {round(15.0 * $dbu)}]
set reach_y [expr {round(4.0 * $dbu)}]
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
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
    puts "edit: antenna round $round, [llength $pins] input pins, $freed fill and decap cells taken out"
    repair_antennas
    filler_placement -prefix FILL_ECO2_ANTENNA_${round}_ {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/route_drc.rpt -output_maze $build_dir/maze.log \
        -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
}
set antennas [check_antennas -report_file $reports/antenna_eco.rpt]
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]
}
puts "edit: routed, $markers router markers, $antennas antenna violations"
if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}
write_db $build_dir/2_route.odb
