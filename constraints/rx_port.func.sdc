# rx_port functional constraints

# Clocks
# frm_clk is high for half a dev_clk period because the top's divider gate passes one high phase of dev_clk.
create_clock -name frm_clk -period 3764 -waveform {0 470.5} [get_ports frm_clk]
create_clock -name rx_lclk_0 -period 3763 [get_ports rx_lclk_0]
create_clock -name rx_lclk_1 -period 3763 [get_ports rx_lclk_1]
set_clock_uncertainty -setup 100 [get_clocks {frm_clk rx_lclk_0 rx_lclk_1}]
set_clock_uncertainty -hold 10 [get_clocks {frm_clk rx_lclk_0 rx_lclk_1}]

# Mode
# Hold scan_mode low so that the lane muxes pass rx_lclk.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that the flops take D and the root gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Timing views are written without drivers (SDC_NO_DRIVERS), since the model would count the clock driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The buffer macros have only a typical view, so they are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

source /opt/signoff/sdc.tcl

# RX words, south edge
# Keep the top's 1.5 ns and add 100 ps for its wire to the partition.
set outside [at_mean_arrival rx_lclk_0]
set_input_delay {*}$outside -max 1600 [get_ports rx_data_0*]
set_input_delay {*}$outside -min 0 [get_ports rx_data_0*]
set outside [at_mean_arrival rx_lclk_1]
set_input_delay {*}$outside -max 1600 [get_ports rx_data_1*]
set_input_delay {*}$outside -min 0 [get_ports rx_data_1*]

# frm_clk ports, north edge
# The top's registers take 40% of the frm_clk cycle on every north-edge port.
set frame_inputs [get_ports {frm_rst_n release_strobe sync_n}]
set frame_outputs [get_ports {sync_req lane_data_0* lane_data_1*}]
set outside [at_mean_arrival frm_clk]
set_input_delay {*}$outside -max 1500 $frame_inputs
set_input_delay {*}$outside -min 0 $frame_inputs
set_output_delay {*}$outside -max 1500 $frame_outputs
set_output_delay {*}$outside -min 0 $frame_outputs

# Lane clock crossings
# Bound the Gray write pointer into frm_clk below one period so that its bits reach the synchronizer in order.
set_max_delay -ignore_clock_latency -from [get_clocks rx_lclk_0] -to [get_clocks frm_clk] 3000
# Drop hold on the write pointer crossing because the clocks are asynchronous.
set_false_path -hold -from [get_clocks rx_lclk_0] -to [get_clocks frm_clk]
# Bound the registered sync_n and the lane frm_clk state on their way into the lane synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks frm_clk] -to [get_clocks rx_lclk_0] 3000
# Drop hold into the lane synchronizers because the clocks are asynchronous.
set_false_path -hold -from [get_clocks frm_clk] -to [get_clocks rx_lclk_0]
# Bound lane 1's Gray write pointer like lane 0's.
set_max_delay -ignore_clock_latency -from [get_clocks rx_lclk_1] -to [get_clocks frm_clk] 3000
# Drop hold on lane 1's write pointer crossing.
set_false_path -hold -from [get_clocks rx_lclk_1] -to [get_clocks frm_clk]
# Bound the crossing into lane 1's synchronizers like lane 0's.
set_max_delay -ignore_clock_latency -from [get_clocks frm_clk] -to [get_clocks rx_lclk_1] 3000
# Drop hold into lane 1's synchronizers.
set_false_path -hold -from [get_clocks frm_clk] -to [get_clocks rx_lclk_1]

# Configuration and status
# The conf_ inputs come from cfg_clk registers at the top. They are bounded below one lane period and loaded only while the synchronized enable is low.
set_max_delay -ignore_clock_latency -from [get_ports conf_*] 3000
# Drop hold on the conf_ inputs because cfg_clk is asynchronous to every partition clock.
set_false_path -hold -from [get_ports conf_*]
# The stat_ outputs are levels that the top synchronizes into cfg_clk, so they get a bound instead of an output delay.
set_max_delay -ignore_clock_latency -to [get_ports stat_*] 3000
# Drop hold on the stat_ outputs because their receiver runs on cfg_clk.
set_false_path -hold -to [get_ports stat_*]

# Lane resets
# rx_rst_n_0 and rx_rst_n_1 assert asynchronously and release through reset_sync on rx_lclk and on frm_clk.
set_max_delay -ignore_clock_latency -from [get_ports {rx_rst_n_0 rx_rst_n_1}] 1500
# Drop removal on the lane resets because the pins are asynchronous.
set_false_path -hold -from [get_ports {rx_rst_n_0 rx_rst_n_1}]

# Scan ports
# The stitched chains keep their ports in func, so each is timed on its chain's clock with a small budget.
set outside [at_mean_arrival rx_lclk_0]
set_input_delay {*}$outside -max 300 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]
set outside [at_mean_arrival rx_lclk_1]
set_input_delay {*}$outside -max 300 [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1]}]
set outside [at_mean_arrival frm_clk]
set_input_delay {*}$outside -max 300 [get_ports {scan_in[2]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[2]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[2]}]
