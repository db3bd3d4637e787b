# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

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

# Spine inputs. Every bit is captured by a flop at the tile's edge, so the top's
# launching flop and its wire get 590 ps (63% of the period). The minimum of 0 makes
# the tile repair its own hold against a launch at its mean clock arrival.
set_input_delay {*}$outside -max 590 [get_ports {bcast_data[*] bcast_ctrl[*] partial_in[*] byte_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bcast_data[*] bcast_ctrl[*] partial_in[*] byte_in[*]}]

# The lane number is tied at the top and registered at the edge.
set_input_delay {*}$outside -max 590 [get_ports {lane_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lane_id[*]}]

# advance and rst_n are not registered at the edge: they reach every clock-gate enable
# and stage hold in the same cycle. The top drives each tile from the last register of its
# balanced advance and reset trees, placed at the tile's pins, so the outside gets only that
# register's clock-to-output and a short wire, 300 ps (32% of the period).
set_input_delay {*}$outside -max 300 [get_ports {advance rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {advance rst_n}]

# result_out leaves a flop, and the top's capturing flop and its wire get 590 ps.
set_output_delay {*}$outside -max 590 [get_ports {result_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_out[*]}]

# Scan ports end and start at flops as well, with the same budget as the spine.
set_input_delay {*}$outside -max 590 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 590 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
