include = ["signoff/gbx_top_compact.limits.toml", "signoff/gbx_top.common.toml", "signoff/gbx_top.release_1_0.toml"]
design = "designs/gbx_top_eco1.json"
patience = 4

# Partition views of release 1.1
[vars]
port_views = "build/eco1/rx_port/abstract"

# The derivative's synthesis and final database
[files]
synth = "build/compact/gbx_top/results/asap7/gbx_top/base/1_2_yosys.v"
odb = "build/compact/gbx_top/results/asap7/gbx_top/base/6_final.odb"
gds = "build/compact/gbx_top/results/asap7/gbx_top/base/6_final.gds"

# Port partitions of release 1.1
[[macro]]
name = "rx_port"
lef = "$port_views/rx_port.lef"
gds = "build/eco1/rx_port/results/asap7/rx_port/base/6_final.gds"
lib = { slow = "$port_views/rx_port_slow.lib", typical = "$port_views/rx_port_typical.lib", fast = "$port_views/rx_port_fast.lib" }
report = "build/signoff/rx_port_eco1/report.json"
