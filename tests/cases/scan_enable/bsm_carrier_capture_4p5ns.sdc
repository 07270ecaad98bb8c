# ---------------------------------------------------------------------------
# bsm_carrier_capture_4p5ns.sdc : capture at speed with scan_en and test_mode free
# ---------------------------------------------------------------------------
# The partition's capture mode with scan_en and test_mode no longer held, and
# both given the 4.5 ns outside that its interface constraints give every
# port at speed. Run in place of the capture mode's file
# (runs/scan_enable.rst):
#   signoff run signoff/bsm_carrier_rev2.toml --only timing \
#       -D capture_sdc=tests/cases/scan_enable/bsm_carrier_capture_4p5ns.sdc \
#       --out build/signoff/scan_enable_carrier_4p5ns
source constraints/bsm_carrier/capture.sdc

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set at_speed_outside [at_mean_arrival core_clk]
set_input_delay {*}$at_speed_outside -max 4.5 [get_ports {scan_en test_mode}]
set_input_delay {*}$at_speed_outside -min 0.0 [get_ports {scan_en test_mode}]
