# ---------------------------------------------------------------------------
# shift.sdc : bsm_carrier constraints, scan shift at 25 MHz
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift: the reset synchronizer is bypassed. test_mode changes only while
# rst_n is low, when both inputs of the bypass mux hold the reset asserted,
# so it is held here as in every mode. scan_en is left free: it changes only
# in a cycle of this 40 ns clock, within the 10 ns outside that every port
# has below. Its fall before the launch edge of an at-speed capture and its
# rise after the capture edge are timed here, into every scan flop and clock
# gate, across both arcs of each scan mux.
set_case_analysis 1 [get_ports test_mode]

source constraints/bsm_carrier/environment.sdc

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
# The tester gives every port 10 ns of the 40 ns shift cycle.
set outside [at_mean_arrival core_clk]
set inputs  [get_ports {smp_* llr_credit llr_flush cfg_* bist_start scan_en test_mode scan_in[*]}]
set outputs [all_outputs]
set_input_delay  {*}$outside -max 10.0 $inputs
set_input_delay  {*}$outside -min 0.0  $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0  $outputs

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
