# ---------------------------------------------------------------------------
# capture.sdc : bsm_carrier constraints, scan capture at speed
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Capture: the reset synchronizer is bypassed and the scan muxes select the
# functional data. scan_en falls in the 40 ns shift cycle before the launch
# edge and rises in the one after the capture edge, where shift.sdc times
# it, so it is low through every at-speed cycle.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/bsm_carrier/environment.sdc
source constraints/bsm_carrier/interface.sdc

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through the reset
# synchronizer (directly in test_mode). Its spread is bounded instead of
# being timed against core_clk; the zero input delay only gives the port a
# reference.
set_input_delay 0.0 {*}$outside [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
