include = ["signoff/rx_port.limits.toml", "signoff/rx_port.common.toml"]
design = "designs/rx_port_rel14.json"

# Release 1.2's partition, which release 1.4 places
[files]
synth = "build/rel12/rx_port/results/asap7/rx_port/base/1_2_yosys.v"
odb = "build/rel12/rx_port/results/asap7/rx_port/base/6_final.odb"
gds = "build/rel12/rx_port/results/asap7/rx_port/base/6_final.gds"

# Crossings of the partition, besides those of every configuration
[[crossing]]
scheme = "reset"
from = ["frm_rst_n"]
to = ["*u_port_reset_*"]
modes = ["func"]
reason = "frm_rst_n asserts at once into each lane clock through reset_sync, to open the lane gate while it is asserted"
