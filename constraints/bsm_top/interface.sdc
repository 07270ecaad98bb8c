# ---------------------------------------------------------------------------
# interface.sdc : bsm_top port budgets at speed
# ---------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]
set jtag_outside [at_mean_arrival tck]

# Samples from the adjacent front end
set sample_ports [get_ports {smp*}]
set_input_delay {*}$core_outside -max 3.4 $sample_ports
set_input_delay {*}$core_outside -min 0.0 $sample_ports

# Configuration side channel from the framer
set config_inputs  [get_ports {cfg_valid cfg_data[*]}]
set config_outputs [get_ports cfg_ready]
set_input_delay  {*}$core_outside -max 3.75 $config_inputs
set_input_delay  {*}$core_outside -min 0.0  $config_inputs
set_output_delay {*}$core_outside -max 3.75 $config_outputs
set_output_delay {*}$core_outside -min 0.0  $config_outputs

# LDPC decoder stream
set ldpc_inputs  [get_ports ldpc_ready]
set ldpc_outputs [get_ports {ldpc_valid ldpc_last ldpc_frame[*] ldpc_data[*]}]
set_input_delay  {*}$core_outside -max 3.0 $ldpc_inputs
set_input_delay  {*}$core_outside -min 0.0 $ldpc_inputs
set_output_delay {*}$core_outside -max 3.0 $ldpc_outputs
set_output_delay {*}$core_outside -min 0.0 $ldpc_outputs

# JTAG, against tck
set_input_delay  {*}$jtag_outside -max 20.0 [get_ports {tms tdi}]
set_input_delay  {*}$jtag_outside -min 0.0  [get_ports {tms tdi}]
set_output_delay {*}$jtag_outside -max 20.0 [get_ports tdo]
set_output_delay {*}$jtag_outside -min 0.0  [get_ports tdo]

# Scan and test
# Every sign-off mode that sources this file holds scan_en and test_mode by
# case analysis; they change only as shift.sdc says. The zero input delays
# give them a clock for the flow, which repairs their hold alone (flow.sdc).
set_input_delay {*}$core_outside 0.0 [get_ports {scan_en test_mode}]

# The tester holds the scan inputs steady through capture. 1 ns covers its
# own skew, and the rest of the cycle is left to the wires across the die to
# the partitions' scan pins. The TAP's chain (scan_in[20], scan_out[20]) runs
# on tck.
set core_chain_in  {}
set core_chain_out {}
for {set bit 0} {$bit < 20} {incr bit} {
    lappend core_chain_in  "scan_in\[$bit\]"
    lappend core_chain_out "scan_out\[$bit\]"
}
set test_inputs  [get_ports $core_chain_in]
set test_outputs [get_ports $core_chain_out]
set_input_delay  {*}$core_outside -max 1.0 $test_inputs
set_input_delay  {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 1.0 $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs
set_input_delay  {*}$jtag_outside -max 1.0 [get_ports {scan_in[20]}]
set_input_delay  {*}$jtag_outside -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$jtag_outside -max 1.0 [get_ports {scan_out[20]}]
set_output_delay {*}$jtag_outside -min 0.0 [get_ports {scan_out[20]}]
