# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# CLOCK SLEW
# Clock edges are held to 100 ps at every corner, so that the flops' clock-to-output and
# setup stay near the figures that the stage budget assumes.
set_max_transition 100 -clock_path [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n advance lane_id[*] bcast_data[*] bcast_ctrl[*] partial_in[*] byte_in[*] scan_en scan_in[*]}]
set_load 4 [get_ports {result_out[*] scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The tester gets half of the shift period on each side of the scan chains.
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports keep a budget in shift mode too, at the same half period.
set_input_delay {*}$outside -max 5000 [get_ports {rst_n advance lane_id[*] bcast_data[*] bcast_ctrl[*] partial_in[*] byte_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n advance lane_id[*] bcast_data[*] bcast_ctrl[*] partial_in[*] byte_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {result_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_out[*]}]
