# rx_port sign-off settings of every configuration

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rx_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_port.shift.sdc"]

# Port budgets, from the top's budgets less its wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "frm_rst_n"
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "release_strobe"
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "sync_n"
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "sync_req"
modes = ["func"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "lane_data*"
modes = ["func"]
output_ns = [0.0, 1.5]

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

# Elastic buffers
# Remap banks of the top, which the partition's bench instantiates around it
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# Crossings into the lanes
[[crossing]]
scheme = "synchroniser"
from = ["conf_rx_enable"]
reason = "RX enable from a cfg_clk register at the top, two stages into each lane clock and into frm_clk"

[[crossing]]
scheme = "qualified"
from = ["conf_log2_f", "conf_k_minus_1", "conf_scrambling", "conf_did", "conf_bid", "conf_m_minus_1", "conf_s_minus_1"]
reason = "configuration from cfg_clk registers, copied only while the synchronized conf_rx_enable is low"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n_0", "rx_rst_n_1"]
modes = ["func"]
reason = "lane resets assert at once and release through reset_sync on rx_lclk and on frm_clk"

# Crossings between the lane clocks and frm_clk
[[crossing]]
scheme = "synchroniser"
from = ["*write_gray_q*", "*write_pointer_q[5]"]
reason = "Gray write pointer of each buffer into frm_clk through u_wptr_sync, whose top bit synthesis shares with the binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_cgs_sync.cs_data"]
reason = "CS_DATA level of each lane into frm_clk through u_cgs_done_sync, for sync_req"

[[crossing]]
scheme = "synchroniser"
from = ["sync_n_q"]
reason = "registered sync_n into each lane clock through u_sync_n_sync, whose falling edge restarts CGS"

# Power
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
