include = ["signoff/gbx_top.limits.toml", "signoff/gbx_top.common.toml", "signoff/gbx_top.release_1_0.toml"]
design = "design.json"
patience = 4

# Partition views: signoff run ... -D port_views=DIR for another set
[vars]
port_views = "build/rx_port/abstract"

[files]
synth = "build/gbx_top/results/asap7/gbx_top/base/1_2_yosys.v"
odb = "build/gbx_top/results/asap7/gbx_top/base/6_final.odb"
gds = "build/gbx_top/results/asap7/gbx_top/base/6_final.gds"

# Port partitions, hardened
[[macro]]
name = "rx_port"
lef = "$port_views/rx_port.lef"
gds = "build/rx_port/results/asap7/rx_port/base/6_final.gds"
lib = { slow = "$port_views/rx_port_slow.lib", typical = "$port_views/rx_port_typical.lib", fast = "$port_views/rx_port_fast.lib" }
