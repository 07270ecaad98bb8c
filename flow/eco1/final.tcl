# ---------------------------------------------------------------------------
# final.tcl : ECO wiring, fill and final views of the partition
# ---------------------------------------------------------------------------
source flow/corners.tcl
read_db $build_dir/1_edit.odb
source flow/settings.tcl

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set layers  $::env(ECO_FILL_LAYERS)

source flow/eco1/wires.tcl
set input [open $build_dir/eco_nets.txt]
foreach line [split [string trim [read $input]] \n] {
    dict set eco_nets [lindex $line 0] [lindex $line 1]
}
close $input

# ---------------------------------------------------------------------------
# Wiring of the ECO nets
# ---------------------------------------------------------------------------
# A net routed whole takes the scratch session's wiring as its wire. A net
# with a branch is written again from its old pieces, split where the branch
# meets them, and the branch. Every pin of each net must then touch one
# connected set of its pieces.
set routes [def_nets $build_dir/2_route.def]
set edited [def_nets $build_dir/1_edit.def]
set added  0
set joins  0
dict for {name kind} $eco_nets {
    set net    [$block findNet $name]
    set pieces {}
    if {$kind ne "trimmed"} {
        set pieces [wire_pieces [dict get $routes $name]]
        if {$pieces eq ""} {
            error "$name has no routing in the routed DEF"
        }
    }
    set all $pieces
    if {$kind eq "trimmed"} {
        set all [wire_pieces [dict get $edited $name]]
    } elseif {$kind eq "branch"} {
        lassign [join_pieces [wire_pieces [dict get $edited $name]] $pieces] old jumpers
        set all [concat $old $jumpers $pieces]
        odb::dbWire_destroy [$net getWire]
        encode_pieces [odb::dbWire_create $net] $all
        incr joins [llength $jumpers]
    } else {
        if {[$net getWire] ne "NULL"} {
            error "$name already has a wire"
        }
        encode_pieces [odb::dbWire_create $net] $pieces
    }
    incr added [llength $pieces]

    set groups [piece_groups $all]
    set joined {}
    foreach iterm [$net getITerms] {
        set touching [pieces_on_pin $all [pin_rect $iterm]]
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
puts "final: [dict size $eco_nets] ECO nets wired with $added new pieces and $joins jumpers, every pin joined"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# A diode would be a new cell, so an antenna violation is not repaired
# here: the stage stops and the route must change.
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
if {$antennas > 0} {
    error "$antennas nets break the antenna rules"
}
puts "final: no antenna violation"

# ---------------------------------------------------------------------------
# Metal fill
# ---------------------------------------------------------------------------
# Fill is drawn again on the routed layers alone, with release 1.0's rules.
set input [open $::env(START_DIR)/metal_fill.json]
set rules [read $input]
close $input
set kept {}
foreach layer $layers {
    if {![regexp "\"$layer\": \\{\[^{}\]*\\{\[^{}\]*\\}\\}" $rules rule]} {
        error "release 1.0 has no fill rule for $layer"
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
# The tie nets of the used groups keep the group's spare gates tied, and
# are dont_touch again.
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

set report [open $reports/final.rpt w]
source flow/corner_report.tcl
puts $report [join $lines \n]
close $report
puts [exec cat $reports/final.rpt]

# Paths through the fix, from the entry register to both write-data registers
set fixed [get_nets eco1_lane*_llr]
set report [open $reports/eco_paths.rpt w]
foreach corner {slow fast} {
    foreach {delay name} {max setup min hold} {
        set path [lindex [find_timing_paths -through $fixed -path_delay $delay -corner $corner -sort_by_slack] 0]
        puts $report [format "%-5s %-6s worst slack %7.3f ns  %s -> %s" $corner $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report
puts [exec cat $reports/eco_paths.rpt]
