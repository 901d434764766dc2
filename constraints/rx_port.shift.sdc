# rx_port scan shift constraints

# Clock
# In shift the top sends scan_clk on frm_clk through its open divider gate, so both ports carry one clock.
create_clock -name scan_clk -period 8000 [get_ports {scan_clk frm_clk}]
set_clock_uncertainty -setup 240 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Hold scan_mode high so that the lane muxes pass scan_clk and the reset synchronizers stay released.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high so that every flop shifts and every root gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# Chain ports
# Give the tester a quarter of the shift cycle on each side of the chains.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# Synchronous inputs and outputs are held to the chain budget, since scan_clk clocks their registers in this mode.
set functional_inputs [get_ports {rx_data_0* rx_data_1* frm_rst_n release_strobe sync_n}]
set functional_outputs [get_ports {sync_req lane_data_0* lane_data_1*}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Configuration inputs
# The conf_ inputs stay asynchronous in shift, so they keep their functional bound.
set_max_delay -ignore_clock_latency -from [get_ports conf_*] 3000
# Drop hold on the conf_ inputs because cfg_clk is asynchronous to every partition clock.
set_false_path -hold -from [get_ports conf_*]

# Status outputs
# The stat_ outputs keep their functional bound, since their receiver at the top is asynchronous.
set_max_delay -ignore_clock_latency -to [get_ports stat_*] 3000
# Drop hold on the stat_ outputs because their receiver runs on cfg_clk.
set_false_path -hold -to [get_ports stat_*]
