include = ["signoff/gbx_top.limits.toml", "signoff/gbx_top.common.toml"]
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

# Release 1.0's final database, which the patch does not touch at this level
[frozen]
start = "build/gbx_top/results/asap7/gbx_top/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree", "netlist", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "via"]

# Bounds of the ECO plan
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
