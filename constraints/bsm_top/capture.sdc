# ---------------------------------------------------------------------------
# capture.sdc : bsm_top constraints, scan capture at speed
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.22 [get_clocks tck]
set_clock_uncertainty -hold  0.05 [get_clocks tck]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Capture: the reset synchronizers are bypassed and the scan muxes select
# the functional data. scan_en falls in the 40 ns shift cycle before the
# launch edge and rises in the one after the capture edge, where shift.sdc
# times it, so it is low through every at-speed cycle.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/bsm_top/environment.sdc
source constraints/bsm_top/interface.sdc

# ---------------------------------------------------------------------------
# Crossings between core_clk and tck
# ---------------------------------------------------------------------------
# TAP requests and status cross through two-flop synchronizers in four-phase
# handshakes, and the status word is held steady until acknowledged. Each
# crossing is bounded to one core_clk period instead of being timed between
# the asynchronous clocks.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# rst_n and trst_n are asserted asynchronously. rst_n is released through
# the reset synchronizers (directly in test_mode), and trst_n resets the TAP
# alone. Their spread is bounded instead of being timed against a clock:
# rst_n crosses the die to the partitions, whose own bound from their pin is
# 5 ns, and trst_n stays beside the TAP. The zero input delays only give the
# ports a clock. They name no reference register, whose latency would count
# into the bound although -ignore_clock_latency is given (0.36 ns over on
# trst_n after the clock tree), so each bound runs from its pin.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_input_delay 0.0 -clock tck [get_ports trst_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n trst_n}]
