# gbx_top functional constraints

# dev_clk
create_clock -name dev_clk -period 941 [get_ports dev_clk]
set_clock_uncertainty -setup 30 [get_clocks dev_clk]
set_clock_uncertainty -hold 10 [get_clocks dev_clk]

# frm_clk
# The divider gate passes one high phase of dev_clk in every four cycles, so frm_clk is defined on its output with edges 1, 2 and 9.
set divider_output [get_pins u_top_clocking/u_divider_gate/u_icg/GCLK]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    # With the tree built, frm_clk takes a combinational copy of dev_clk on the gate output as its master. Traced from dev_clk itself, its latency at the fast corner ran through the gate's enable register.
    # The copy is created only after the tree, because two clocks on one pin stop the tree builder (CTS-0114).
    create_generated_clock -name dev_clk_gated -combinational -source [get_pins u_top_clocking/u_divider_gate/u_icg/CLK] -master_clock dev_clk $divider_output
    create_generated_clock -name frm_clk -source $divider_output -master_clock dev_clk_gated -edges {1 2 9} -add $divider_output
    # Stop the copy at the gate output, since it serves only as frm_clk's master and clocks no register itself.
    set_sense -type clock -stop_propagation -clocks [get_clocks dev_clk_gated] $divider_output
    set_clock_uncertainty -setup 30 [get_clocks dev_clk_gated]
    set_clock_uncertainty -hold 10 [get_clocks dev_clk_gated]
} else {
    create_generated_clock -name frm_clk -source [get_ports dev_clk] -master_clock dev_clk -edges {1 2 9} $divider_output
}
set_clock_uncertainty -setup 100 [get_clocks frm_clk]
set_clock_uncertainty -hold 10 [get_clocks frm_clk]

# tx_frm_clk
# The forwarded clock rises one dev_clk cycle before each frm_clk edge and falls one cycle after it (edges 7, 11 and 15 against frm_clk's 1, 2 and 9), so the PHYs take each tx_data word three cycles after its launch.
create_generated_clock -name tx_frm_clk -source [get_ports dev_clk] -master_clock dev_clk -edges {7 11 15} [get_ports tx_frm_clk]
set_clock_uncertainty -setup 100 [get_clocks tx_frm_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_frm_clk]
# Hold the forwarded clock's edge at its pin to the clock slew limit. Its net runs from the west of the field to the middle of the north edge and is neither a tree net nor a timed path.
set_max_transition 60 [get_ports tx_frm_clk]

# rx_lclk
for {set lane 0} {$lane < 16} {incr lane} {
    create_clock -name rx_lclk_$lane -period 3763 [get_ports rx_lclk_$lane]
}
set_clock_uncertainty -setup 100 [get_clocks rx_lclk_*]
set_clock_uncertainty -hold 10 [get_clocks rx_lclk_*]

# cfg_clk
create_clock -name cfg_clk -period 20000 [get_ports cfg_clk]
set_clock_uncertainty -setup 600 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Mode
# Hold scan_mode low so that the scan muxes pass dev_clk, cfg_clk and rx_lclk.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that the flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_clk low, since it is quiet in func and the partitions' views clock their lane registers from it as well.
set_case_analysis 0 [get_ports scan_clk]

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

# SYSREF inputs, west edge
set outside [at_mean_arrival dev_clk]
set_input_delay {*}$outside -max 470 [get_ports {sysref_rx sysref_tx}]
set_input_delay {*}$outside -min 0 [get_ports {sysref_rx sysref_tx}]

# SYNC~ outputs, west edge
set outside [at_mean_arrival frm_clk]
set_output_delay {*}$outside -max 2000 [get_ports sync_n*]
set_output_delay {*}$outside -min 0 [get_ports sync_n*]

# TX blocks, north edge
# tx_data is timed at the pin against the forwarded clock, not against the mean register arrival.
set_output_delay -clock tx_frm_clk -max 1700 [get_ports tx_data_*]
set_output_delay -clock tx_frm_clk -min 0 [get_ports tx_data_*]

# RX words, south edge
for {set lane 0} {$lane < 16} {incr lane} {
    set outside [at_mean_arrival rx_lclk_$lane]
    set words [get_ports "rx_data_${lane}\[*\]"]
    set_input_delay {*}$outside -max 1500 $words
    set_input_delay {*}$outside -min 0 $words
}

# Register port, west edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 10000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 10000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Configuration crossings
# Configuration copies and enable synchronizers take cfg_clk registers into dev_clk. Bound them to four dev_clk cycles.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks dev_clk] 3764
# Drop hold from cfg_clk to dev_clk because the clocks are asynchronous.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks dev_clk]
# Status levels and sticky events reach the reg_port synchronizers from dev_clk.
set_max_delay -ignore_clock_latency -from [get_clocks dev_clk] -to [get_clocks cfg_clk] 3764
# Drop hold from dev_clk to cfg_clk because the clocks are asynchronous.
set_false_path -hold -from [get_clocks dev_clk] -to [get_clocks cfg_clk]
# The framers' scrambling copies take a cfg_clk register into frm_clk.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks frm_clk] 3764
# Drop hold from cfg_clk to frm_clk because the clocks are asynchronous.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks frm_clk]
# sync_n and the partitions' frm_clk status levels reach the reg_port synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks frm_clk] -to [get_clocks cfg_clk] 3764
# Drop hold from frm_clk to cfg_clk because the clocks are asynchronous.
set_false_path -hold -from [get_clocks frm_clk] -to [get_clocks cfg_clk]

# Partition configuration and status
# The partitions take the conf_ pins as asynchronous inputs, so the top bounds its part of the wire from reg_port.
set_max_delay -ignore_clock_latency -to [get_pins u_port_*/conf_*] 2000
# Drop hold on the conf_ pins because the partitions' clocks are asynchronous to cfg_clk.
set_false_path -hold -to [get_pins u_port_*/conf_*]
# The stat_ levels from the partitions end on the first stage of reg_port's status synchronizer. The bound names that stage, so that it holds with or without arcs in the partition views.
set_max_delay -ignore_clock_latency -to [get_pins u_reg_port/u_status_sync/sync_stage1_q*/D] 3764
# Drop hold into the status synchronizer because cfg_clk is asynchronous to every launch clock.
set_false_path -hold -to [get_pins u_reg_port/u_status_sync/sync_stage1_q*/D]

# Resets
# dev_rst_n and cfg_rst_n assert asynchronously and release through reset_sync.
set_max_delay -ignore_clock_latency -from [get_ports {dev_rst_n cfg_rst_n}] 1500
# Drop removal on the block resets because the pins are asynchronous.
set_false_path -hold -from [get_ports {dev_rst_n cfg_rst_n}]
# The lane resets run straight down into the partitions, whose reset synchronizers release them.
set_max_delay -ignore_clock_latency -from [get_ports rx_rst_n_*] 1000
# Drop removal on the lane resets because the pins are asynchronous.
set_false_path -hold -from [get_ports rx_rst_n_*]

# Scan ports
# The stitched chains keep their ports in func, so each is timed on its chain's clock with a small budget.
# Chains 0 to 2 are the top's dev_clk, frm_clk and cfg_clk chains. Partition p owns chains 3p+3 to 3p+5 (lane 0, lane 1, frm_clk).
set chain_clocks {dev_clk frm_clk cfg_clk}
for {set port 0} {$port < 8} {incr port} {
    lappend chain_clocks rx_lclk_[expr {2 * $port}] rx_lclk_[expr {2 * $port + 1}] frm_clk
}
for {set chain 0} {$chain < 27} {incr chain} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$outside -max 300 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 300 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
