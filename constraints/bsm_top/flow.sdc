# ---------------------------------------------------------------------------
# flow.sdc : bsm_top constraints, placement and repair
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
# test_mode and scan_en are left free, so that one run times the functional
# paths at speed and the shift paths (flop to scan input) for hold as well.
# The sign-off modes hold test_mode by case analysis, and scan_en in every
# mode but shift.

source constraints/bsm_top/environment.sdc
source constraints/bsm_top/interface.sdc

# scan_en changes only in a 40 ns shift cycle, where the shift mode times
# it, and test_mode only while rst_n is low. Neither has a setup to meet at
# 7.518 ns, so theirs is left out here and repair does not chase it across
# the die; their hold is still repaired.
set_false_path -setup -from [get_ports {scan_en test_mode}]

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
