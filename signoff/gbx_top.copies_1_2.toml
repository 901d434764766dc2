# Configuration copies of release 1.2

# Crossings into dev_clk
[[crossing]]
scheme = "qualified"
from = ["u_reg_port*"]
to = ["u_frame_timing*", "u_remap*"]
reason = "dev_clk copies of LINK, RELEASE, REMAP_DELAY and the slot table, which follow reg_port while both synchronized enables are low and hold from the cycle after either rises; a register write and an enable's rise are whole cfg_clk cycles apart, and no reset changes a copy"
