# Modes and configuration copies of releases 1.0 and 1.1

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gbx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbx_top.shift.sdc"]

# Crossings into dev_clk
[[crossing]]
scheme = "qualified"
from = ["u_reg_port*"]
to = ["u_frame_timing*", "u_remap*"]
reason = "dev_clk copies of LINK, RELEASE, REMAP_DELAY and the slot table, loaded only while both synchronized enables are low"

# Crossings into frm_clk
[[crossing]]
scheme = "qualified"
from = ["u_reg_port*"]
to = ["u_framer_*"]
reason = "tx_scrambling, copied only while tx_on, carried from the synchronized tx_enable, is low"
