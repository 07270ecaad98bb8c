# ---------------------------------------------------------------------------
# interface.sdc : bsm_carrier port budgets at speed
# ---------------------------------------------------------------------------
# Every port goes into or comes from a register within 100 um of its pin,
# which needs at most 1.5 ns of the 7.518 ns cycle inside the partition. The
# top is given 4.5 ns outside: its own register and the wire through the
# band, or for the samples the top's 3.4 ns input budget and about 1 ns from
# the top's pin to this one. Minimum delays are 0 ns.
set outside [at_mean_arrival core_clk]

# Samples
set sample_ports [get_ports {smp_valid smp_sof smp_i[*] smp_q[*]}]
set_input_delay {*}$outside -max 4.5 $sample_ports
set_input_delay {*}$outside -min 0.0 $sample_ports

# LLR stream
set llr_inputs  [get_ports {llr_credit llr_flush}]
set llr_outputs [get_ports {llr_valid llr_sof llr_mod[*] llr_stamp[*] llr_data[*]}]
set_input_delay  {*}$outside -max 4.5 $llr_inputs
set_input_delay  {*}$outside -min 0.0 $llr_inputs
set_output_delay {*}$outside -max 4.5 $llr_outputs
set_output_delay {*}$outside -min 0.0 $llr_outputs

# Register bus
set bus_ports [get_ports {cfg_wr cfg_addr[*] cfg_wdata[*] cfg_run}]
set_input_delay {*}$outside -max 4.5 $bus_ports
set_input_delay {*}$outside -min 0.0 $bus_ports

# Status and BIST
set control_inputs  [get_ports bist_start]
set control_outputs [get_ports {sts_overflow sts_late bist_busy bist_done bist_fail[*]}]
set_input_delay  {*}$outside -max 4.5 $control_inputs
set_input_delay  {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 4.5 $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# Scan. The flow repairs the setup of scan_en and test_mode to this budget
# too; every sign-off mode that sources this file holds both by case
# analysis, and shift.sdc times the change of scan_en.
set scan_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 4.5 $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.5 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
