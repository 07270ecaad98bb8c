# ---------------------------------------------------------------------------
# global_place.tcl : partition port buffers and timing-driven global placement
# ---------------------------------------------------------------------------
source flow/setup.tcl
read_db $build_dir/4_grid.odb
source flow/settings.tcl
source flow/constraints.tcl

# Port buffers
# Every port gets a buffer of its own (the top, whose ports may run into a
# partition's pin, has a script of its own: bsm_top/global_place.tcl).
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# Every port goes into or comes from a register within 100 um of its pin,
# which the port budgets count on. The placer pulls some registers, and the
# port buffers and the few gates before an input's register, towards their
# logic instead, so each of them farther than 50 um is moved next to its pin.
# Detailed placement later finds it a legal site.
proc is_register {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}

proc fanout {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

# Cells from an input pin to its registers, through buffers and up to two
# gates of small fanout
proc input_cells {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
            lappend found $inst
            continue
        }
        set buffer [string match sg13g2_buf_* [[$inst getMaster] getName]]
        if {!$buffer && $depth == 2} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [fanout [$output getNet]] > 2 && !$buffer} continue
            set next [input_cells [$output getNet] [expr {$depth + !$buffer}]]
            if {[llength $next]} {
                lappend found $inst {*}$next
            }
        }
    }
    return $found
}

# Cells from an output's register to its pin, through buffers
proc output_cells {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return [list $inst]
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set before [output_cells [[$inst findITerm A] getNet]]
            return [expr {[llength $before] ? [concat $inst $before] : {}}]
        }
    }
    return {}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   [expr {round(3.78 * $dbu)}]
set site  [expr {round(0.48 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(core_clk|rst_n|trst_n|tck|scan_en|test_mode)$} [$bterm getName]]} continue
    set pin [$bterm getBBox]
    set px  [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py  [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set cells [expr {[$bterm getIoType] eq "INPUT" ? [input_cells [$bterm getNet] 0] : [output_cells [$bterm getNet]]}]
    foreach inst [lsort -unique $cells] {
        set box [$inst getBBox]
        if {abs([$box xMin] - $px) + abs([$box yMin] - $py) <= 50 * $dbu} continue
        set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$box getDX])}]
        set y [expr {min(max($py, [$core yMin] + $row), [$core yMax] - 2 * $row)}]
        $inst setLocation [expr {$site * ($x / $site)}] [expr {[$core yMin] + $row * (($y - [$core yMin]) / $row)}]
        incr moved
    }
}
puts "global_place: $moved port registers, buffers and gates moved to their pins"

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build_dir/5_global_place.odb
