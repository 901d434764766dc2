include = ["signoff/gbx_top.limits.toml", "signoff/gbx_top.common.toml", "signoff/gbx_top.release_1_0.toml"]
design = "designs/gbx_top_eco1.json"
patience = 4

# Partition views of the ECO
[vars]
port_views = "build/eco1/rx_port/abstract"

# Release 1.0's synthesis and final database, with the ECO's partition views and GDS
[files]
synth = "build/gbx_top/results/asap7/gbx_top/base/1_2_yosys.v"
odb = "build/eco1/gbx_top/results/asap7/gbx_top/base/6_final.odb"
gds = "build/eco1/gbx_top/results/asap7/gbx_top/base/6_final.gds"

# Port partitions, hardened, from the ECO
[[macro]]
name = "rx_port"
lef = "$port_views/rx_port.lef"
gds = "build/eco1/rx_port/results/asap7/rx_port/base/6_final.gds"
lib = { slow = "$port_views/rx_port_slow.lib", typical = "$port_views/rx_port_typical.lib", fast = "$port_views/rx_port_fast.lib" }
report = "build/signoff/rx_port_eco1/report.json"

# No [frozen] section and no goals: the ECO leaves the top's final database
# byte for byte as release 1.0 built it, and sign-off's frozen check refuses a
# start that is the final layout itself, so it would compare nothing. The
# make target eco1-top-same compares the two databases instead, and the ECO's
# summary fails unless they are the same. The plan's bounds for the top (no
# cell added, no net rerouted) follow from that identity.
