# ---------------------------------------------------------------------------
# func.sdc : flat_top constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load -pin_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
# The source holds din for 0.5 ns after the edge, which covers the top's
# clock insertion to r_src.
set_input_delay  -clock core_clk -max 3.0 [get_ports din]
set_input_delay  -clock core_clk -min 0.5 [get_ports din]
set_output_delay -clock core_clk -max 3.0 [get_ports dout]
set_output_delay -clock core_clk -min 0.0 [get_ports dout]

# The reset is released asynchronously.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_false_path -from [get_ports rst_n]
