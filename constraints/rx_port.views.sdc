# rx_port timing view constraints

# Functional clocks and budgets
source [file join [file dirname [info script]] rx_port.func.sdc]

# Shift clock path
# The lane muxes are left free and scan_clk gets a clock of its own, so that the views carry the lane registers' clock from the scan_clk pin beside rx_lclk. The top times shift through that pin, as the silicon is clocked.
unset_case_analysis [get_ports scan_mode]
create_clock -name scan_clk -period 8000 [get_ports scan_clk]
