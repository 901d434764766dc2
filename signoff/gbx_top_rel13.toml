include = ["signoff/gbx_top.limits.toml", "signoff/gbx_top.common.toml", "signoff/gbx_top.release_1_2.toml"]
design = "designs/gbx_top_rel13.json"
patience = 4

# Partition views of release 1.2, which release 1.3 places
[vars]
port_views = "build/rel12/rx_port/abstract"

# Release 1.3's synthesis and final database
[files]
synth = "build/rel13/gbx_top/results/asap7/gbx_top/base/1_2_yosys.v"
odb = "build/rel13/gbx_top/results/asap7/gbx_top/base/6_final.odb"
gds = "build/rel13/gbx_top/results/asap7/gbx_top/base/6_final.gds"

# Port partitions, hardened, of release 1.2
[[macro]]
name = "rx_port"
lef = "$port_views/rx_port.lef"
gds = "build/rel12/rx_port/results/asap7/rx_port/base/6_final.gds"
lib = { slow = "$port_views/rx_port_slow.lib", typical = "$port_views/rx_port_typical.lib", fast = "$port_views/rx_port_fast.lib" }
report = "build/signoff/rx_port_rel13/report.json"
