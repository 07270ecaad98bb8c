# ---------------------------------------------------------------------------
# top_antenna_margin.tcl : release 2.0 bsm_top, a diode beside every input
# pin within 2% of an antenna ratio after the scan-enable stage
# ---------------------------------------------------------------------------
# check_antennas reads a little below the GDS: the kit's antenna deck with a
# driver or diode counted only from the metal that joins it measured
# place12047/A (net net7189) at 200.17 from Metal1 to Metal3 on the top's
# GDS, where check_antennas gave it 199.48 of 200, and a partition pin at
# 199.53 read 200.28. The top's antenna stage (flow/rev2/top_antenna.tcl)
# serves only the pins over a ratio, since serving the 14 pins within 15%
# there stalled the router, so this stage serves the pins within 2% on the
# routed database, five times the 0.35 to 0.38% that the two pins read
# above check_antennas. Each gets a diode of its own in the nearest gap of
# the rows within two rows and 15 um of it (four rows for a hardened
# block's pin), once the fill and decap there are taken out, and within
# twice and then four times the rows and 30 and then 60 um where those rows
# are full (flow/rev2/antenna_diodes.tcl). The rest of the room gets plain
# fill, since decap placed after routing breaks Metal1 spacing (M1.b); an
# incremental global route gives the router the new pins' guides. Read back
# from the database, the trunk and H-tree wires of double width show as open
# or with Metal5 spacing markers of their own (34 in this stage's first
# try), so they are routed again with the new pins, as are the nets into
# the partitions' clock pins, as in the scan-enable stage
# (flow/rev2/top_scan_enable.tcl); a net that the extraction then finds
# open gets its gaps joined or is routed again without its non-default
# rule, in up to three rounds. The stage fails if a net is left unrouted or
# open, a pin over a ratio or a pin within 2%.
source flow/corners.tcl
read_db $build_dir/12_scan_enable.odb
source flow/settings.tcl
source flow/bsm_top/corner_rc.tcl
source flow/bsm_top/join_gaps.tcl
source flow/rev2/antenna_diodes.tcl

set block   [ord::get_db_block]
set ::block $block
set reports $build_dir/reports
file mkdir $reports
set margin  2

# The global route's layers and adjustments (flow/rev2/top_global_route.tcl)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

set near [pins_near_limit $margin $reports/antenna_top_margin_before.rpt]
puts "top_antenna_margin: [dict size $near] input pins within $margin% of an antenna ratio"
dict for {pin rows} $near {
    foreach row $rows {
        lassign $row net layer value required
        puts [format "top_antenna_margin: %-50s %-36s %-8s %8.2f of %8.2f" $pin $net $layer $value $required]
    }
}

if {[dict size $near]} {
    global_route -start_incremental
    set ::freed 0
    set index 0
    dict for {pin rows} $near {
        set iterm [find_pin $pin]
        set rows_reach [expr {[[[$iterm getInst] getMaster] isBlock] ? 4 : 2}]
        set distance ""
        foreach {rows_wide reach_um} [list $rows_reach 15.0 [expr {2 * $rows_reach}] 30.0 [expr {4 * $rows_reach}] 60.0] {
            if {![catch {place_diode $iterm margin_diode_$index $rows_wide $reach_um} distance]} break
            puts "top_antenna_margin: $distance within $rows_wide rows and $reach_um um"
            set distance ""
        }
        if {$distance eq ""} {
            error "top_antenna_margin: no room for a diode within [expr {4 * $rows_reach}] rows and 60 um of $pin"
        }
        puts [format "top_antenna_margin: margin_diode_%d on %s, %.2f um from %s" $index [[$iterm getNet] getName] $distance $pin]
        incr index
    }
    puts "top_antenna_margin: $index diodes added, $::freed fill and decap cells taken out"
    filler_placement -prefix FILL_MARGIN_ {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    set changed [dict create]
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
    puts "top_antenna_margin: the wires of $destroyed trunk, H-tree and partition clock nets taken out"
    global_route -end_incremental -congestion_report_file $reports/congestion_antenna_margin.rpt
    detailed_route -output_drc $reports/route_drc_antenna_margin.rpt -output_maze $build_dir/maze.log \
        -droute_end_iter 20 -drc_report_iter_step 4 -verbose 1

    # Nets left without wire, or open by the extraction of a saved copy
    # (flow/bsm_top/extract.tcl, in a session of its own), as in the
    # scan-enable stage.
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
    set last_names {}
    set joined_nets {}
    for {set round 0} {1} {incr round} {
        set unrouted [lmap net [$block getNets] {
            expr {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 ? $net : [continue]}
        }]
        write_db $build_dir/12_antenna_margin_check.odb
        exec env EXTRACT_DB=$build_dir/12_antenna_margin_check.odb EXTRACT_SPEF=$build_dir/antenna_margin_check.spef \
            openroad -no_init -no_splash -exit flow/bsm_top/extract.tcl > $build_dir/antenna_margin_check.log 2>@1
        read_corner_spef $build_dir/antenna_margin_check.spef
        set reopen [open_nets]
        puts "top_antenna_margin: check $round: [llength $unrouted] nets without wire, [llength $reopen] open"
        if {![llength $unrouted] && ![llength $reopen]} break
        set names [lsort [lmap net [concat $unrouted $reopen] {$net getName}]]
        if {$round == 3 || $names eq $last_names} {
            error "top_antenna_margin: left open or unrouted: $names"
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
            puts "top_antenna_margin: $joined gaps joined"
            continue
        }
        set last_names $names
        foreach net [concat $unrouted $reopen] {
            puts "top_antenna_margin: [$net getName] routed again without its non-default rule"
            $net setNonDefaultRule NULL
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        detailed_route -output_drc $reports/route_drc_antenna_margin.rpt -output_maze $build_dir/maze.log \
            -droute_end_iter 20 -drc_report_iter_step 4 -verbose 1
    }
    file delete $build_dir/12_antenna_margin_check.odb
}

if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}
set left [pins_near_limit $margin $reports/antenna_top_margin_after.rpt]
set violations [check_antennas -report_file $reports/antenna_top_margin.rpt]
puts "top_antenna_margin: after the stage [dict size $left] input pins within $margin% of a ratio, $violations violations"
dict for {pin rows} $left {
    foreach row $rows {
        lassign $row net layer value required
        puts [format "top_antenna_margin: left %-45s %-36s %-8s %8.2f of %8.2f" $pin $net $layer $value $required]
    }
}
if {[dict size $left] || $violations} {
    error "top_antenna_margin: [dict size $left] pins within $margin% of an antenna ratio, $violations violations"
}
write_db $build_dir/12_antenna_margin.odb
