# Modes and configuration copies of release 1.2

# Modes
# The functional constraints are release 1.0's without the bound from cfg_clk
# into frm_clk, which no path of release 1.2 takes (make rel12-sdc).
[[mode]]
name = "func"
sdc = ["build/rel12/constraints/gbx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbx_top.shift.sdc"]

# Crossings into dev_clk
[[crossing]]
scheme = "qualified"
from = ["u_reg_port*"]
to = ["u_frame_timing*", "u_remap*"]
reason = "dev_clk copies of LINK, RELEASE, REMAP_DELAY and the slot table, which follow reg_port while both synchronized enables are low and hold from the cycle after either rises; a register write and an enable's rise are whole cfg_clk cycles apart, and no reset changes a copy"

# Frame reset into the partitions
[[crossing]]
scheme = "other"
from = ["u_top_clocking*frm_reset_chain_q*"]
to = ["u_port_*"]
modes = ["func"]
reason = "frm_rst_n, a dev_clk reset, runs into the partitions, which assert it at once into each lane clock through their own reset_sync to keep the lane gate open, as rx_port's own crossing check shows"
