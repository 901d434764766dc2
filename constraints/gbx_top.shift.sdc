# gbx_top scan shift constraints

# Clock
# scan_clk reaches dev_clk_root and cfg_clk_root through the scan muxes, frm_clk through the open divider gate, and the partitions' lane registers through their scan_clk pins and lane muxes.
create_clock -name scan_clk -period 8000 [get_ports scan_clk]
set_clock_uncertainty -setup 240 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Hold scan_mode high so that every root mux passes scan_clk and the reset synchronizers stay released.
set_case_analysis 1 [get_ports scan_mode]
# Hold the lane clocks low, since the PHYs are quiet in shift and the partitions' lane muxes pass scan_clk.
set_case_analysis 0 [get_ports rx_lclk_*]
# Hold scan_en high so that every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The remap banks have only a typical view, so they are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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
set functional_inputs [get_ports {sysref_rx sysref_tx rx_data_* reg_req reg_write reg_addr* reg_wdata*}]
set functional_outputs [get_ports {sync_n* tx_data_* tx_frm_clk reg_ack reg_rdata*}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Lane resets
# The partitions' functional views keep a recovery check on rx_rst_n, so the lane resets keep their bound in shift.
set_max_delay -ignore_clock_latency -from [get_ports rx_rst_n_*] 1000
# Drop removal on the lane resets because the pins are asynchronous.
set_false_path -hold -from [get_ports rx_rst_n_*]

# Scan flip-flop data pins
# With scan_en held at 1 every scan flip-flop captures SI, yet the timer keeps the unconditional D checks of SDFH. Hold is dropped on paths into those D pins from registers and partitions in this mode alone, and the scan shift check holds scan_en at 1 through every shift. Paths from the ports keep their hold check.
# Scan flip-flops are swapped in after the floorplan, so the synthesized netlist has none.
set scan_flops [get_cells -quiet -hierarchical * -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
    # Drop hold into the scan flip-flops' D pins from registers and partitions, as above.
    set_false_path -hold -from [concat [all_registers] [get_cells * -filter "ref_name == rx_port"]] \
        -to [get_pins -of_objects $scan_flops -filter "name == D"]
}
