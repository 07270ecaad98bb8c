# ---------------------------------------------------------------------------
# flat_timing.tcl : flat timing of one mode at one corner
# ---------------------------------------------------------------------------
sta::set_thread_count $::env(THREADS)

set design     $::env(FLAT_DESIGN)
set partitions $::env(FLAT_PARTITIONS)
set corner     $::env(CORNER)
set mode       $::env(MODE)
set clock_name $::env(FLAT_CLOCK)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

set figures [open $::env(FLAT_FIGURES) w]
proc figure {args} {
    puts $::figures [join $args]
}

# with_output_to_variable swallows an error in its body, so the output is
# taken here and an error goes on.
proc capture {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set output [sta::redirect_string_end]
    if {$failed} { error "$result\n$output" }
    return $output
}

foreach file [concat $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF) $::env(FLAT_SDC)] {
    if {![file readable $file]} { error "$file is missing" }
}

# ---------------------------------------------------------------------------
# Views of the corner
# ---------------------------------------------------------------------------
# The kit's fast SRAM views are characterised at -55 C, the cells' at -40 C.
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
set corner_prefix [regsub {_[^_]*$} $corner ""]
foreach lib $::env(MACRO_LIBS) {
    read_liberty [lindex [glob [string map [list slow_1p08V_125C $corner_prefix*] $lib]] 0]
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
set link_messages [capture {link_design -no_black_boxes $design}]
if {[regexp {not found|[Ee]rror} $link_messages]} {
    puts $link_messages
    error "$design does not link from [join $::env(FLAT_NETLISTS) ", "]"
}

set leaves 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf]} continue
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $instance] }
}
if {[llength $unlinked]} {
    error "[llength $unlinked] instances have no Liberty cell, such as [lrange $unlinked 0 4]"
}
foreach partition $partitions {
    if {[get_cells -quiet $partition] eq ""} { error "$design has no instance $partition" }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Each partition copy takes the partition's own extraction, and its port
# nets are stitched to the top's nets at the partition pins.
# As in the sign-off's extraction, the wires' capacitance counts 1.12 times
# at the slow corner and 0.88 times at the fast one: each SPEF is read
# through a copy whose capacitance unit is scaled.
set cap_scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
proc scaled_spef {spef role} {
    set input [open $spef]
    set text  [read $input]
    close $input
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::cap_scale PF" text]} {
        error "$spef has no '*C_UNIT 1 PF' line"
    }
    set copy [file join $::env(TMPDIR) flat_[pid]_${role}.spef]
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    return $copy
}
set top_spef       [scaled_spef $::env(FLAT_TOP_SPEF) top]
set partition_spef [scaled_spef $::env(FLAT_PARTITION_SPEF) partition]
read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $partition_spef
}
file delete $top_spef $partition_spef
figure [format "%-8s wire capacitance scaled by %.2f, as the sign-off's extraction at this corner" $mode $cap_scale] INFO

# Outputs that drive nothing, such as those of spare cells and of the
# tree's dummy loads, have no net in the extraction. They are counted
# apart, and every other driver must be annotated in full.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> unannotated listed partial]} {
    error "report_parasitic_annotation gave no driver counts:\n$annotation"
}
set names [regexp -all -inline -line {^ \S.*$} $listed]
if {[llength $names] != $unannotated} {
    error "report_parasitic_annotation lists [llength $names] of $unannotated unannotated drivers"
}
set unloaded 0
set missing {}
foreach name $names {
    set driver [sta::find_pin [string trim $name]]
    if {$driver eq "NULL"} { error "the unannotated driver [string trim $name] is not in the netlist" }
    set loads 0
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
        set pin [$connected next]
        if {$pin ne $driver && [$pin is_load]} { incr loads }
    }
    $connected finish
    if {$loads} { lappend missing [string trim $name] } else { incr unloaded }
}
if {[llength $missing] || $partial} {
    puts $annotation
    error "[llength $missing] loaded drivers have no parasitics and $partial only part of them, as the session log lists"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The sign-off helper places the port budgets at the mean arrival of the
# propagated tree only when told the tree is built.
set ::clock_tree_built 1
set sdc_messages [capture {read_sdc $::env(FLAT_SDC)}]
if {[regexp -nocase {warning|error} $sdc_messages]} {
    puts $sdc_messages
    error "$::env(FLAT_SDC) names nothing somewhere"
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    if {![string is double -strict $worst] || abs($worst) > 1.0} {
        error "no $check paths are timed"
    }
    set worst [expr {1e9 * $worst}]
    set total [expr {1e9 * $total}]
    figure [format "%-8s %-6s wns %8.3f ns  tns %10.3f ns" $mode $check $worst $total] \
        [expr {$worst >= 0 ? "PASS" : "FAIL"}]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
if {$mode ne $::env(FLAT_CLOCK_MODE)} {
    figure complete
    close $figures
    exit
}
figure [format "%-8s parasitics of %d cells, every loaded driver annotated, %d without load" \
    $mode $leaves $unloaded] INFO
figure [format "clock    %s arrivals in %s, midway between early and late" $clock_name $mode] INFO

# Budgets (ns)
set insertion_limit 5.1
set pin_budget      2.8
set inside_budget   2.0
set skew_limit      0.8
set partition_limit 0.35
set pin_limit       0.15
set top_limit       0.3

# Arrivals are midway between the early and the late arrival, as the
# partition's own reports take them, so the OCV derate counts as no skew.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc judge {value limit} {
    expr {$value <= $limit ? "PASS" : "FAIL"}
}

if {[llength [all_registers -fall_clock $clock_name -clock_pins]]} {
    error "some $clock_name sinks take the falling edge, which these figures leave out"
}
set all_sinks {}
set register_sinks {}
set sink_names {}
set late      {}
set top_sinks {}
foreach partition $partitions {
    set sinks($partition) {}
}
foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
    set time [arrival $pin]
    lappend all_sinks $time
    lappend sink_names [list $time [get_full_name $pin]]
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_sinks $time
    }
    lappend late [get_property $pin arrival_max_rise]
    set owner ""
    foreach partition $partitions {
        if {[string first $partition/ [get_full_name $pin]] == 0} { set owner $partition }
    }
    if {$owner eq ""} {
        lappend top_sinks $time
    } else {
        lappend sinks($owner) $time
    }
}
if {![llength $all_sinks]} { error "$clock_name reaches no register" }
if {[llength $partitions] && ![llength $top_sinks]} { error "$clock_name reaches no register of the top" }

# A partition pin has no timing node of its own: the partition's cells
# that load the pin's net stand for it.
set pin_arrivals    {}
set partition_sinks {}
set inside          0.0
foreach partition $partitions {
    if {![llength $sinks($partition)]} { error "$clock_name reaches no register in $partition" }
    set loads {}
    set connected [[get_pins $partition/$clock_name] connected_pin_iterator]
    while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_leaf] && [$pin is_load] && [string first $partition/ [get_full_name $pin]] == 0} {
            lappend loads [arrival $pin]
        }
    }
    $connected finish
    if {![llength $loads]} { error "$partition/$clock_name drives no cell inside $partition" }
    set pin_arrival [tcl::mathfunc::max {*}$loads]
    lappend pin_arrivals $pin_arrival
    set partition_sinks [concat $partition_sinks $sinks($partition)]
    set inside [expr {max($inside, [tcl::mathfunc::max {*}$sinks($partition)] - $pin_arrival)}]
}

# Insertion is judged at the slow corner alone.
set insertion [tcl::mathfunc::max {*}$all_sinks]
figure [format "clock    insertion, %5d sinks        %6.3f ns  limit %.3f ns (late %.3f ns)" \
    [llength $all_sinks] $insertion $insertion_limit [tcl::mathfunc::max {*}$late]] \
    [expr {$::env(FLAT_JUDGE_INSERTION) ? [judge $insertion $insertion_limit] : "INFO"}]
set ordered [lsort -real -index 0 $sink_names]
foreach {label entry} [list earliest [lindex $ordered 0] latest [lindex $ordered end]] {
    figure [format "clock    %-8s sink %6.3f ns at %s" $label {*}$entry] INFO
}
figure [format "clock    skew, every sink              %6.3f ns  limit %.3f ns" [spread $all_sinks] $skew_limit] \
    [judge [spread $all_sinks] $skew_limit]
figure [format "clock    skew, registers without SRAMs %6.3f ns" [spread $register_sinks]] INFO
foreach partition $partitions {
    figure [format "clock    skew inside %-17s %6.3f ns  limit %.3f ns" $partition \
        [spread $sinks($partition)] $partition_limit] [judge [spread $sinks($partition)] $partition_limit]
}
if {[llength $partitions]} {
    figure [format "clock    spread at the partition pins  %6.3f ns  limit %.3f ns (%s)" [spread $pin_arrivals] \
        $pin_limit [join [lmap time $pin_arrivals {format %.3f $time}] " "]] [judge [spread $pin_arrivals] $pin_limit]
    set offset [expr {[mean $top_sinks] - [mean $partition_sinks]}]
    figure [format "clock    top mean against partitions  %+6.3f ns  limit %.3f ns (%.3f against %.3f)" \
        $offset $top_limit [mean $top_sinks] [mean $partition_sinks]] [judge [expr {abs($offset)}] $top_limit]
    figure [format "clock    latest partition pin          %6.3f ns  budget %.3f ns" \
        [tcl::mathfunc::max {*}$pin_arrivals] $pin_budget] INFO
    figure [format "clock    latest sink after its pin     %6.3f ns  budget %.3f ns" $inside $inside_budget] INFO
}
figure complete
close $figures
