# ---------------------------------------------------------------------------
# bsm_top_capture_1ns.sdc : capture at speed with scan_en and test_mode free
# ---------------------------------------------------------------------------
# The release's capture mode with scan_en and test_mode no longer held, and
# both given 1.0 ns outside against core_clk, as the integration datasheet
# gave them before their budget moved to the shift cycle. Run in place of the
# capture mode's file (runs/scan_enable.rst):
#   signoff run signoff/bsm_top_rev2.toml --only timing \
#       -D capture_sdc=tests/cases/scan_enable/bsm_top_capture_1ns.sdc \
#       --out build/signoff/scan_enable_top_1ns
source constraints/bsm_top/capture.sdc

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set at_speed_outside [at_mean_arrival core_clk]
set_input_delay {*}$at_speed_outside -max 1.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$at_speed_outside -min 0.0 [get_ports {scan_en test_mode}]
