# ---------------------------------------------------------------------------
# shift.sdc : bsm_top constraints, scan shift at 25 MHz
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.22 [get_clocks tck]
set_clock_uncertainty -hold  0.05 [get_clocks tck]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift: the reset synchronizers are bypassed. test_mode changes only while
# rst_n is low, when both inputs of each bypass mux hold its reset asserted,
# so it is held here as in every mode. scan_en is left free: the tester
# changes it only in a cycle of this 40 ns clock, within the 10 ns outside
# that every port has below. Its fall before the launch edge of an at-speed
# capture and its rise after the capture edge are timed here, into every
# scan flop and clock gate, across both arcs of each scan mux.
set_case_analysis 1 [get_ports test_mode]

source constraints/bsm_top/environment.sdc

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
# The tester gives every port but JTAG 10 ns of the shift cycle, against
# core_clk or, for the TAP's chain, against tck.
set core_outside [at_mean_arrival core_clk]
set jtag_outside [at_mean_arrival tck]

set core_chain_in  {}
set core_chain_out {}
for {set bit 0} {$bit < 20} {incr bit} {
    lappend core_chain_in  "scan_in\[$bit\]"
    lappend core_chain_out "scan_out\[$bit\]"
}
set core_inputs  [get_ports [concat smp* cfg_valid cfg_data* ldpc_ready scan_en test_mode $core_chain_in]]
set core_outputs [get_ports [concat cfg_ready ldpc_valid ldpc_last ldpc_frame* ldpc_data* $core_chain_out]]
set_input_delay  {*}$core_outside -max 10.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs
set_input_delay  {*}$jtag_outside -max 10.0 [get_ports {scan_in[20]}]
set_input_delay  {*}$jtag_outside -min 0.0  [get_ports {scan_in[20]}]
set_output_delay {*}$jtag_outside -max 10.0 [get_ports {scan_out[20]}]
set_output_delay {*}$jtag_outside -min 0.0  [get_ports {scan_out[20]}]

# JTAG, against tck
set_input_delay  {*}$jtag_outside -max 20.0 [get_ports {tms tdi}]
set_input_delay  {*}$jtag_outside -min 0.0  [get_ports {tms tdi}]
set_output_delay {*}$jtag_outside -max 20.0 [get_ports tdo]
set_output_delay {*}$jtag_outside -min 0.0  [get_ports tdo]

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

# scan_en also reaches the scan flops of the TAP's chain, which shift on tck.
# The tester changes it at most 10 ns after a core_clk edge and at least 40 ns
# before the next edge of tck, so into the TAP's flops its change is bounded
# to 40 ns from that core_clk edge, in place of the crossing's one period
# above; its hold there is left out with the crossing's.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks tck]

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
