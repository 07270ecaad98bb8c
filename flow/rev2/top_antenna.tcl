# ---------------------------------------------------------------------------
# top_antenna.tcl : release 2.0 bsm_top antenna repair on the routed top,
# with a diode placed by hand beside every input pin over a ratio
# ---------------------------------------------------------------------------
# Release 1.0's stage (flow/bsm_top/antenna.tcl) let repair_antennas place
# the diodes; with release 2.0's diodes at the SRAMs' pins it found no site
# for one of them (DPL-0036, three nets over their ratio after detailed
# routing). Here every input pin that check_antennas finds over a ratio
# that it must meet gets a diode of its own in the nearest gap of the rows
# within two rows and 15 um of it (four rows for an SRAM's pins, which lie
# behind a 10 um keep-out), once the fill and decap there are taken out
# (flow/rev2/antenna_diodes.tcl); where the rows there are full (a flop of
# the output stage's dense rows), within twice and then four times the rows
# and 30 and then 60 um. The rest of the room gets plain fill, since decap
# placed after routing breaks Metal1 spacing (M1.b); an incremental global
# route gives the router the new pins' guides; in the first round the trunk
# and H-tree wires of double width are routed again from their guides, as in
# release 1.0's stage; and the router runs at most 20 passes. A first run
# that also served the 14 pins within 15% of a ratio (the partition's
# antenna margin) stalled in the router's third pass for over 25 minutes,
# so the top serves the pins over a ratio alone, in up to three rounds. The
# stage fails if a net is left unrouted or over a ratio.
source flow/corners.tcl
read_db $build_dir/11_detail_route.odb
source flow/settings.tcl
source flow/rev2/antenna_diodes.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
set margin  0

# The global route's layers and adjustments (flow/rev2/top_global_route.tcl)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

# Up to three rounds: a route that joins the new diodes can take another
# net over its ratio.
set index 0
for {set round 0} {$round < 3} {incr round} {
    set near [pins_near_limit $margin $reports/antenna_round_$round.rpt]
    puts "top_antenna: round $round, [dict size $near] input pins over an antenna ratio"
    dict for {pin rows} $near {
        foreach row $rows {
            lassign $row net layer value required
            puts [format "top_antenna: %-50s %-36s %-8s %8.2f of %8.2f" $pin $net $layer $value $required]
        }
    }
    if {![dict size $near]} break
    global_route -start_incremental
    set ::freed 0
    dict for {pin rows} $near {
        set iterm [find_pin $pin]
        set rows_reach [expr {[[[$iterm getInst] getMaster] isBlock] ? 4 : 2}]
        set distance ""
        foreach {rows_wide reach_um} [list $rows_reach 15.0 [expr {2 * $rows_reach}] 30.0 [expr {4 * $rows_reach}] 60.0] {
            if {![catch {place_diode $iterm antenna_diode_$index $rows_wide $reach_um} distance]} break
            puts "top_antenna: $distance within $rows_wide rows and $reach_um um"
            set distance ""
        }
        if {$distance eq ""} {
            error "top_antenna: no room for a diode within [expr {4 * $rows_reach}] rows and 60 um of $pin"
        }
        puts [format "top_antenna: antenna_diode_%d on %s, %.2f um from %s" $index [[$iterm getNet] getName] $distance $pin]
        incr index
    }
    puts "top_antenna: round $round, $::freed fill and decap cells taken out"
    filler_placement -prefix FILL_ANTENNA_${round}_ {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $reports/congestion_antenna.rpt
    if {$round == 0} {
        foreach net [$block getNets] {
            if {[regexp {^clock_(trunk|h1|h2)_} [$net getName]] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    detailed_route -output_drc $reports/route_drc.rpt -output_maze $build_dir/maze.log \
        -droute_end_iter 20 -drc_report_iter_step 4 -verbose 1
}
puts "top_antenna: $index diodes added"

if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}
set left [pins_near_limit $margin $reports/antenna_margin_after.rpt]
set violations [check_antennas -report_file $reports/antenna.rpt]
puts "top_antenna: after the stage [dict size $left] input pins over a ratio, $violations violations"
dict for {pin rows} $left {
    foreach row $rows {
        lassign $row net layer value required
        puts [format "top_antenna: left %-45s %-36s %-8s %8.2f of %8.2f" $pin $net $layer $value $required]
    }
}
if {[dict size $left] || $violations} {
    error "top_antenna: [dict size $left] pins over an antenna ratio, $violations violations"
}
write_db $build_dir/12_antenna.odb
