# ---------------------------------------------------------------------------
# route.tcl : ECO 2 nets routed with every other wire held
# ---------------------------------------------------------------------------
# The detailed router moves neighbouring wires of a routed database, even
# fixed ones. This scratch session is read from the edited DEF and turns
# every wire into special wiring, which the router leaves alone. A net that
# keeps its wire gets a branch only: its old wire is held on a net of its
# own, and the net is routed from the new pins to a pin drawn on the old
# wire's Metal2 and Metal3. Only the new routing is taken back into the
# database. Nets with the trunk's non-default rule are held at its widths.
set_thread_count $::env(THREADS)
set build_dir $::env(BUILD_DIR)
source flow/eco1/wires.tcl

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $build_dir/1_edit.def

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set layers $::env(ECO_LAYERS)

set input [open $build_dir/eco_nets.txt]
foreach line [split [string trim [read $input]] \n] {
    dict set eco_nets [lindex $line 0] [lrange $line 1 end]
}
close $input

# ---------------------------------------------------------------------------
# Held wires
# ---------------------------------------------------------------------------
# Pieces become special wires of the truncated kind, which the router reads
# as the rectangles given.
proc hold {net pieces} {
    set tech    [[ord::get_db] getTech]
    set special [odb::dbSWire_create $net ROUTED]
    foreach piece $pieces {
        if {[lindex $piece 0] eq "via"} {
            lassign $piece kind layer name x y
            odb::dbSBox_create $special [find_via $name] $x $y COREWIRE
            continue
        }
        lassign [lindex [piece_rects $piece] 0] layer x1 y1 x2 y2
        if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
            incr x2
        }
        odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
    }
}

proc hold_rects {net rects} {
    set tech    [[ord::get_db] getTech]
    set special [odb::dbSWire_create $net ROUTED]
    foreach rect $rects {
        lassign $rect layer x1 y1 x2 y2
        if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
            incr x2
        }
        odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
    }
}

# Distance between two rectangles, along x plus y, layers aside
proc rect_distance {a b} {
    lassign $a layer_a ax1 ay1 ax2 ay2
    lassign $b layer_b bx1 by1 bx2 by2
    expr {max(0, $bx1 - $ax2, $ax1 - $bx2) + max(0, $by1 - $ay2, $ay1 - $by2)}
}

# Pieces of a net with a non-default rule, each segment at the rule's width.
# Its tapers near the pins are held at that width too, which only widens
# the keep-out there.
proc ndr_pieces {words widths} {
    set pieces {}
    foreach piece [wire_pieces [lsearch -all -inline -not -exact $words TAPER]] {
        if {[lindex $piece 0] eq "segment" && [dict exists $widths [lindex $piece 1]]} {
            lappend piece [dict get $widths [lindex $piece 1]]
        }
        lappend pieces $piece
    }
    return $pieces
}

proc hold_wide {net pieces} {
    set tech    [[ord::get_db] getTech]
    set special [odb::dbSWire_create $net ROUTED]
    foreach piece $pieces {
        if {[lindex $piece 0] eq "via"} {
            lassign $piece kind layer name x y
            odb::dbSBox_create $special [find_via $name] $x $y COREWIRE
            continue
        }
        set rect [lindex [piece_rects [lrange $piece 0 7]] 0]
        if {[lindex $piece 0] eq "segment" && [llength $piece] == 9} {
            lassign $piece kind layer x1 y1 x2 y2 ext1 ext2 width
            set half [expr {$width / 2}]
            set rect [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
        }
        lassign $rect layer x1 y1 x2 y2
        if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
            incr x2
        }
        odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
    }
}

set reach  [expr {round(25.0 * [$block getDbUnitsPerMicron])}]
set nets   [def_nets $build_dir/1_edit.def]
set held   0
set pieces 0
dict for {name words} $nets {
    if {[dict exists $eco_nets $name] && [lindex [dict get $eco_nets $name] 0] ne "trimmed"} continue
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        set widths {}
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING"} continue
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
                dict set widths [$layer getName] [$layer_rule getWidth]
            }
        }
        set net_pieces [ndr_pieces $words $widths]
        odb::dbWire_destroy [$net getWire]
        $net setSpecial
        hold_wide $net $net_pieces
    } else {
        set net_pieces [wire_pieces $words]
        odb::dbWire_destroy [$net getWire]
        $net setSpecial
        hold $net $net_pieces
    }
    incr held
    incr pieces [llength $net_pieces]
}
puts "route: $held nets held as special wiring ($pieces pieces)"

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------
set anchors 0
dict for {name entry} $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO net $name is missing"
    }
    lassign $entry kind pins
    if {$kind eq "trimmed"} continue
    if {$kind eq "route"} {
        if {[$net getWire] ne "NULL"} {
            error "$name still has a wire"
        }
        continue
    }

    # The new pins alone stay on the net
    set new {}
    foreach iterm [$net getITerms] {
        if {[$iterm getName] in $pins} {
            lappend new $iterm
        } else {
            $iterm disconnect
        }
    }
    if {[llength $new] != [llength $pins]} {
        error "$name: [llength $new] of the pins [join $pins {, }] found"
    }

    # Each part of the old wire gets a pin of its own, drawn on its metal of
    # the routing layers within 25 um of the part's piece nearest the new
    # pins (or, with none, nearest the middle of the old wire), so that the
    # branch stays short. The rest of the part is held, cuts, Metal1 and the
    # layers above too, so that the branch lands on the pin and never on a
    # held shape of its own net.
    set holder [odb::dbNet_create $block eco_hold_$anchors]
    $holder setSpecial
    set pieces [wire_pieces [dict get $nets $name]]
    set boxes  [lmap iterm $new {pin_rect $iterm}]
    if {$boxes eq ""} {
        set boxes [concat {*}[lmap piece $pieces {piece_rects $piece}]]
    }
    set middle_x [expr {[tcl::mathop::+ {*}[lmap box $boxes {expr {[lindex $box 1] + [lindex $box 3]}}]] / (2 * [llength $boxes])}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap box $boxes {expr {[lindex $box 2] + [lindex $box 4]}}]] / (2 * [llength $boxes])}]
    set part 0
    foreach group [piece_groups $pieces] {
        set routing {}
        set held_rects {}
        foreach index $group {
            foreach rect [piece_rects [lindex $pieces $index]] {
                if {[lindex $rect 0] in $layers} {
                    lappend routing $rect
                } else {
                    lappend held_rects $rect
                }
            }
        }
        if {$routing eq ""} {
            error "$name has a part with no wire on [join $layers {, }] to branch from"
        }
        set nearest [lindex [lsort -integer -index 0 [lmap rect $routing {
            list [rect_distance $rect [list [lindex $rect 0] $middle_x $middle_y $middle_x $middle_y]] $rect
        }]] 0 1]
        set pin_rects {}
        foreach rect $routing {
            if {[rect_distance $rect [list [lindex $rect 0] {*}[lrange $nearest 1 4]]] <= $reach} {
                lappend pin_rects $rect
            } else {
                lappend held_rects $rect
            }
        }
        hold_rects $holder $held_rects
        set anchor [odb::dbBTerm_create $net eco_anchor_${anchors}_$part]
        $anchor setIoType INPUT
        set pin [odb::dbBPin_create $anchor]
        foreach rect $pin_rects {
            lassign $rect layer x1 y1 x2 y2
            odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
        $pin setPlacementStatus FIRM
        incr part
    }
    odb::dbWire_destroy [$net getWire]
    incr anchors
}
puts "route: $anchors nets branch from their old wires"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set bottom [lindex $layers 0]
set top    [lindex $layers end]
set_routing_layers -signal $bottom-$top

# A changed cell's new pins can lie under a held wire of another net, which
# the router cannot move: on the top, 620 Metal2 shorts stayed after 30
# passes. The held nets at each marker (the trunk and H-tree aside) are
# released and routed again with the ECO's own, up to three rounds, and
# named in eco_nets_extra.txt for the final session.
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
set extra {}
for {set round 0} {1} {incr round} {
    global_route -allow_congestion -verbose
    detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -output_maze $build_dir/eco_maze.log \
        -disable_via_gen \
        -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1
    if {$round == 3} break
    set released 0
    foreach name [marker_nets $build_dir/reports/eco_route_drc.rpt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
        if {[regexp {^(eco_hold_|clock_(trunk|h1|h2)_)} $name] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        $net clearSpecial
        lappend extra $name
        dict set eco_nets $name route
        incr released
    }
    puts "route: round $round, $released held nets at the markers released"
    if {!$released} break
}
set output [open $build_dir/eco_nets_extra.txt w]
foreach name [lsort -unique $extra] {
    puts $output [list $name route]
}
close $output

set markers 0
if {[file exists $build_dir/reports/eco_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $build_dir/reports/eco_route_drc.rpt]]
}
set open 0
foreach name [dict keys $eco_nets] {
    if {[lindex [dict get $eco_nets $name] 0] eq "trimmed"} continue
    if {[[$block findNet $name] getWire] eq "NULL"} {
        puts "route: $name has no wire"
        incr open
    }
}
set routed [llength [lmap {name entry} $eco_nets {expr {[lindex $entry 0] eq "trimmed" ? [continue] : $name}}]]
puts "route: $routed nets routed on $bottom to $top, $markers markers, $open without a wire"
if {$markers > 0 || $open > 0} {
    error "the ECO nets are not routed clean"
}
write_def $build_dir/2_route.def
