# ---------------------------------------------------------------------------
# global_route.tcl : release 2.0 global routing, repair on its parasitics,
# antennas; release 1.0's stage (flow/global_route.tcl) on the downsized
# database, with setup repair keeping REV2_SETUP_MARGIN
# ---------------------------------------------------------------------------
source flow/corners.tcl
read_db $build_dir/9_downsize.odb
source flow/settings.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/constraints.tcl

set reports $build_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Metal2 is kept light because every cell pin escapes on it; the router's
# later passes run far shorter than with one flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---------------------------------------------------------------------------
# Hardened blocks' pins
# ---------------------------------------------------------------------------
# A diode beside each input of a hardened block (the SRAMs) and beside each
# gate that one of its outputs drives, within 60 um of the pin or gate
# (flow/rev2/block_diodes.tcl).
source flow/rev2/block_diodes.tcl
set added [place_block_diodes 60.0 {RM_IHPSG13_* sram_diode}]
if {$added} {
    global_connect
    detailed_placement
    check_placement -verbose
}

# The diodes leave the estimator with edited nets that global routing alone
# does not clear, and repair would stop on them (EST-0104).
estimate_parasitics -placement

pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose} message]} {
    write_db $build_dir/10_global_route_failed.odb
    error "global routing did not converge, see $reports/congestion.rpt: $message"
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
source flow/corner_report.tcl

repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(REV2_SETUP_MARGIN) -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# Diodes go in now with 30% of margin on the ratio, since each repair after
# detailed routing costs another pass of the router.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/antenna_global_route.rpt

global_connect
estimate_parasitics -global_routing
report_design_area
source flow/corner_report.tcl
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/10_global_route.odb
