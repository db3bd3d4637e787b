# CLOCKS
create_clock -name clk -period 943 [get_ports clk]

# axi_clk is clk divided by two outside the engine, with rising edges aligned, so paths
# between the two clocks are timed.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The chip's tree may deliver the two clock pins up to 30 ps apart, and the engine's own
# tree cannot see that skew, so it is added to every path between the clocks.
set_clock_uncertainty -setup 58 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 58 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 38 -from [get_clocks axi_clk] -to [get_clocks clk]

# MODE
# scan_en is left free here, unlike in the sign-off modes, so that the shift paths, those
# behind clock gates too, are timed and get hold repair. It changes only between shift and
# capture, many cycles apart, so its own paths get ten cycles of the capturing clock. A
# false path would leave the scan enables untimed. The hold multiplier also counts
# capture cycles (-end), since on axi_clk the launch cycles would move the check by
# nine clk periods.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -end -from [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, which stands in for every corner with twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_64x256}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The tiles' views give their inputs no slew limit, so repair left nets to tile pins at up
# to 507 ps (run top-17, bcast_data). The kit's own limit applies to every pin instead.
set_max_transition 320 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Stream port
set_input_delay {*}$clk_outside -max 613 [get_ports {stream_in_valid stream_in_data[*] stream_out_ready}]
set_input_delay {*}$clk_outside -min 0 [get_ports {stream_in_valid stream_in_data[*] stream_out_ready}]
set_output_delay {*}$clk_outside -max 613 [get_ports {stream_in_ready stream_out_valid stream_out_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {stream_in_ready stream_out_valid stream_out_data[*]}]

# Job control
set_input_delay {*}$clk_outside -max 377 [get_ports start]
set_input_delay {*}$clk_outside -min 0 [get_ports start]
set_output_delay {*}$clk_outside -max 377 [get_ports {done irq}]
set_output_delay {*}$clk_outside -min 0 [get_ports {done irq}]

# AXI4-Lite
set_input_delay {*}$axi_outside -max 850 [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_input_delay {*}$axi_outside -min 0 [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_output_delay {*}$axi_outside -max 850 [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

# Scan chains keep a fifth of their clock's period outside. The tester moves the scan pins
# only in shift mode, and the chains of the south-row tiles cross a north-row tile on their
# way in. The last two chains run on axi_clk, all others on clk.
set_input_delay {*}$clk_outside -max 471 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set chain_count [llength [get_ports {scan_in[*]}]]
set axi_chains 2
set clk_scan_in {}
set clk_scan_out {}
set axi_scan_in {}
set axi_scan_out {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain [expr {$chain < $chain_count - $axi_chains ? "clk" : "axi"}]
  lappend ${domain}_scan_in "scan_in\[$chain\]"
  lappend ${domain}_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 189 [get_ports $clk_scan_in]
# Flat timing of run top-13 found hold 5.1 ps short at FF from a scan_in pin into a tile's
# first scan flop, where the tile's fast view left slack. The repair therefore sees these
# inputs 15 ps early. The sign-off modes keep 0.
set_input_delay {*}$clk_outside -min -15 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max 189 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$axi_outside -max 377 [get_ports $axi_scan_in]
set_input_delay {*}$axi_outside -min 0 [get_ports $axi_scan_in]
set_output_delay {*}$axi_outside -max 377 [get_ports $axi_scan_out]
set_output_delay {*}$axi_outside -min 0 [get_ports $axi_scan_out]

# RESETS
# Both resets are asserted asynchronously at their pins and reach only the first stage of
# their synchroniser. The wire there is bounded to one clk period so that it stays a short
# local path, and it has no hold check, since the pin may change at any time.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
