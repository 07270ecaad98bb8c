# ---------------------------------------------------------------------------
# flow.sdc : bsm_carrier constraints, placement and repair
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
# test_mode and scan_en are left free, so that one run times the functional
# paths at speed and the shift paths (flop to scan input) for hold as well.
# The sign-off modes hold test_mode by case analysis, and scan_en in every
# mode but shift.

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
