# gbx_top sign-off settings of every configuration

# The modes' constraints and the configuration copies' crossings follow the
# RTL of each release, in a file of its own

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Chain ports in func, on each chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Shift budgets, a quarter of scan_clk on every timed port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Remap banks
# The divider gate's output as a combinational clock, the master of frm_clk once the tree is built
[[timing.clock]]
name = "dev_clk_gated"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Elastic buffers inside the partitions
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# Crossings into dev_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port*", "u_top_clocking*u_cfg_reset_sync*"]
to = ["u_frame_timing*u_control_sync*"]
reason = "enables, the arm toggle and the synchronized cfg_clk reset, two stages into dev_clk"

# Crossings into cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_timing*", "u_port_*"]
to = ["u_reg_port*u_status_sync*"]
reason = "alignment, SYSREF toggles, sync_n and the lane status levels, two stages into cfg_clk"

# Crossings into the partitions
[[crossing]]
scheme = "other"
from = ["u_reg_port*"]
to = ["u_port_*"]
reason = "conf_ fields into the partitions, which synchronize conf_rx_enable and load their copies behind it, as rx_port's own crossing check shows"

[[crossing]]
scheme = "other"
from = ["rx_rst_n_*"]
to = ["u_port_*"]
reason = "lane resets run straight into the partitions, which release them through their own reset_sync on rx_lclk and frm_clk"

# Resets
[[crossing]]
scheme = "reset"
from = ["dev_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "block resets assert at once and release through reset_sync on dev_clk_root and cfg_clk_root"

# Power
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Byte address bits of the register port
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words on word addresses, so the port ignores the byte address bits, as the interface states"
