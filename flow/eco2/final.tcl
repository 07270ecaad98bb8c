# ---------------------------------------------------------------------------
# final.tcl : ECO 2 wiring, fill and final views
# ---------------------------------------------------------------------------
source flow/corners.tcl
set in_session [expr {$::env(ECO_ROUTE) eq "session"}]
read_db $build_dir/[expr {$in_session ? "2_route.odb" : "1_edit.odb"}]
source flow/settings.tcl
if {$level eq "bsm_top"} {
    source flow/bsm_top/corner_rc.tcl
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set layers  $::env(ECO_FILL_LAYERS)

source flow/eco1/wires.tcl
set input [open $build_dir/eco_nets.txt]
set eco_nets [lmap line [split [string trim [read $input]] \n] {lindex $line 0}]
close $input

# Held nets that the scratch session released at its markers and routed
# again lose their old wires here.
set released {}
if {[file exists $build_dir/eco_nets_extra.txt]} {
    set input [open $build_dir/eco_nets_extra.txt]
    set released [lmap line [split [string trim [read $input]] \n] {lindex $line 0}]
    close $input
}
foreach name $released {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "released net $name is missing"
    }
    if {[$net getWire] ne "NULL" && !$in_session} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend eco_nets $name
}

# ---------------------------------------------------------------------------
# Wiring of the changed nets
# ---------------------------------------------------------------------------
# Each net takes the scratch session's wiring whole, and every pin must
# touch one connected set of its pieces.
if {!$in_session} {
    set routes [def_nets $build_dir/2_route.def]
    set added  0
    foreach name $eco_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            error "$name already has a wire"
        }
        set pieces [wire_pieces [dict get $routes $name]]
        if {$pieces eq ""} {
            error "$name has no routing in the routed DEF"
        }
        encode_pieces [odb::dbWire_create $net] $pieces
        incr added [llength $pieces]

        set groups [piece_groups $pieces]
        set joined {}
        foreach iterm [$net getITerms] {
            set touching [pieces_on_pin $pieces [pin_rect $iterm]]
            if {$touching eq ""} {
                error "$name does not reach [$iterm getName]"
            }
            foreach group $groups {
                if {[lindex $touching 0] in $group} {
                    lappend joined [lsearch -exact $groups $group]
                }
            }
        }
        if {[llength [lsort -unique $joined]] != 1} {
            error "$name: its pins lie on [llength [lsort -unique $joined]] separate parts"
        }
    }
}
if {$in_session} {
    puts "final: [llength $eco_nets] nets routed in the edit session"
} else {
    puts "final: [llength $eco_nets] nets wired with $added new pieces, every pin joined"
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
if {$antennas > 0} {
    error "$antennas nets break the antenna rules"
}
puts "final: no antenna violation"

# ---------------------------------------------------------------------------
# Metal fill
# ---------------------------------------------------------------------------
# Fill is drawn again on the ECO's layers alone, with the start's rules.
set input [open $::env(START_DIR)/metal_fill.json]
set rules [read $input]
close $input
set kept {}
foreach layer $layers {
    if {![regexp "\"$layer\": \\{\[^{}\]*\\{\[^{}\]*\\}\\}" $rules rule]} {
        error "the start has no fill rule for $layer"
    }
    lappend kept $rule
}
set output [open $build_dir/eco_fill.json w]
puts $output "{\"layers\": {[join $kept ", "]}}"
close $output
file copy -force $::env(START_DIR)/metal_fill.json $build_dir/metal_fill.json
set before [llength [$block getFills]]
density_fill -rules $build_dir/eco_fill.json
puts "final: [expr {[llength [$block getFills]] - $before}] fill shapes drawn on [join $layers {, }]"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $build_dir/final.v

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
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
close $report

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [exec cat $reports/final.rpt]
