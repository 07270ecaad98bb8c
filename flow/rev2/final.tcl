# ---------------------------------------------------------------------------
# final.tcl : release 2.0 metal fill, final views and extracted timing;
# release 1.0's final stage (flow/final.tcl) on the partition's database
# after its ECO and antenna margin stages
# ---------------------------------------------------------------------------
source flow/corners.tcl
read_db $build_dir/12_antenna_margin.odb
source flow/settings.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Metal fill
# ---------------------------------------------------------------------------
# The platform's fill rules (one 5 x 2 um shape, 1 um from any wire) leave
# Metal2 to Metal5 under the kit's 35% density. These rules keep to the
# kit's own fill limits instead: 1 to 5 um wide, 0.42 um from other fill and
# from wires (MFil.a1, MFil.a2, MFil.b, MFil.c), and on TopMetal1 5 to 10 um
# wide and 3 um apart (TM1Fil.a, TM1Fil.a1, TM1Fil.b, TM1Fil.c). Metal2 and
# Metal3, which routing uses least, take the finest steps, and Metal1 is
# dense enough from the cells.
# layer     GDS  sizes (um)                              to fill  to wires
set fill_rules {
    Metal1      8  {5.0 2.0}                               1.20     1.00
    Metal2     10  {5.0 4.0 3.0 2.5 2.0 1.5 1.2 1.0}       0.42     0.42
    Metal3     30  {5.0 4.0 3.0 2.5 2.0 1.5 1.2 1.0}       0.42     0.42
    Metal4     50  {5.0 3.0 2.0 1.0}                       0.60     0.60
    Metal5     67  {5.0 3.0 2.0 1.0}                       0.60     0.60
    TopMetal1 126  {10.0 5.0}                              3.00     3.00
}
# The top owns TopMetal2, whose fill follows TopMetal1's rules (TM2Fil.a,
# TM2Fil.b).
if {$level eq "bsm_top"} {
    lappend fill_rules TopMetal2 134 {10.0 5.0} 3.00 3.00
}
set layers {}
foreach {layer number sizes to_fill to_wires} $fill_rules {
    set sizes [join $sizes ", "]
    lappend layers [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0, "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $layer $number $layer $sizes $sizes $to_fill $to_wires]
}
set rules [open $build_dir/metal_fill.json w]
puts $rules "{\"layers\": {[join $layers ", "]}}"
close $rules

# The feed-through columns stay clear for the top's TopMetal1 straps, and
# fill keeps the kit's 3 um (TM1Fil.c) from the columns' edges, since the
# top's straps in them are drawn after this fill. The columns are held by
# shapes of a scratch net while the fill is drawn: fill taken out of the
# columns and their margins afterwards cost a third of the TopMetal1
# density (28.8% down to 18.8%, under the 25% of TM1.c).
set columns {}
set property [odb::dbStringProperty_find $block feedthrough_columns]
if {$property ne "NULL"} {
    set columns [lmap column [split [$property getValue] ,] {
        lmap x $column {expr {round($x * $dbu)}}
    }]
}
set die [$block getDieArea]
set keep_out [odb::dbNet_create $block fill_keep_out]
$keep_out setSpecial
set keep_out_wire [odb::dbSWire_create $keep_out ROUTED]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
foreach column $columns {
    lassign $column x0 x1
    odb::dbSBox_create $keep_out_wire $top_metal1 $x0 [$die yMin] $x1 [$die yMax] STRIPE
}

density_fill -rules $build_dir/metal_fill.json
odb::dbNet_destroy $keep_out

set fill_clearance [expr {round(3.0 * $dbu)}]
set removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ne "TopMetal1"} continue
    set box [$fill getRect]
    foreach column $columns {
        lassign $column x0 x1
        if {[$box xMax] > $x0 - $fill_clearance && [$box xMin] < $x1 + $fill_clearance} {
            odb::dbFill_destroy $fill
            incr removed
            break
        }
    }
}
puts "final: [llength [$block getFills]] metal fill shapes, $removed within 3 um of the columns taken out"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $build_dir/final.v

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
# Utilization counts cells other than fill and decap, plus the SRAMs, over
# the core. Decap share is decap over all of the row area left free.
set areas {cells 0.0 macros 0.0 decap 0.0 fill 0.0 spare 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name   [$master getName]
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[string match sg13g2_decap_* $name]} {
        dict set areas decap [expr {[dict get $areas decap] + $area}]
    } elseif {[string match sg13g2_fill_* $name]} {
        dict set areas fill [expr {[dict get $areas fill] + $area}]
    } else {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        if {[string match spare_* [$inst getName]]} {
            dict set areas spare [expr {[dict get $areas spare] + $area}]
        }
    }
}
set core_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]

set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]
}

set report [open $reports/final.rpt w]
puts $report [format "core area             %.0f um2" $core_area]
puts $report [format "cell area             %.0f um2 (spares %.0f um2, %.2f %%)" \
    [dict get $areas cells] [dict get $areas spare] [expr {100 * [dict get $areas spare] / [dict get $areas cells]}]]
puts $report [format "macro area            %.0f um2" [dict get $areas macros]]
puts $report [format "utilization           %.1f %%" \
    [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]
puts $report [format "decap                 %.0f um2, %.1f %% of the free row area" \
    [dict get $areas decap] [expr {100 * [dict get $areas decap] / ([dict get $areas decap] + [dict get $areas fill])}]]
puts $report [format "fill cells            %.0f um2" [dict get $areas fill]]
puts $report [format "router markers        %d" $markers]
puts $report [format "antenna violations    %d" [check_antennas -report_file $reports/antenna_final.rpt]]
close $report

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
# Extraction comes after the views are written, because it drops the
# router's patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source flow/constraints.tcl
write_sdc $build_dir/final.sdc

set report [open $reports/final.rpt a]
source flow/corner_report.tcl
puts $report [join $lines \n]
close $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [exec cat $reports/final.rpt]
