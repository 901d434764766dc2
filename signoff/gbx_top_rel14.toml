include = ["signoff/gbx_top.limits.toml", "signoff/gbx_top.common.toml", "signoff/gbx_top.release_1_2.toml"]
design = "designs/gbx_top_rel14.json"
patience = 4

# Partition views of release 1.2, which release 1.4 places
[vars]
port_views = "build/rel12/rx_port/abstract"

# Release 1.4's synthesis and final database
[files]
synth = "build/rel14/gbx_top/results/asap7/gbx_top/base/1_2_yosys.v"
odb = "build/rel14/gbx_top/results/asap7/gbx_top/base/6_final.odb"
gds = "build/rel14/gbx_top/results/asap7/gbx_top/base/6_final.gds"

# Port partitions, hardened, of release 1.2
[[macro]]
name = "rx_port"
lef = "$port_views/rx_port.lef"
gds = "build/rel12/rx_port/results/asap7/rx_port/base/6_final.gds"
lib = { slow = "$port_views/rx_port_slow.lib", typical = "$port_views/rx_port_typical.lib", fast = "$port_views/rx_port_fast.lib" }
report = "build/signoff/rx_port_rel14/report.json"
