include = ["signoff/rx_port.limits.toml", "signoff/rx_port.common.toml"]
design = "designs/rx_port_eco1.json"

# The patched RTL's synthesis, and release 1.0's final database after the ECO
[files]
synth = "build/eco1/rx_port_synth/results/asap7/rx_port/base/1_2_yosys.v"
odb = "build/eco1/rx_port/results/asap7/rx_port/base/6_final.odb"
gds = "build/eco1/rx_port/results/asap7/rx_port/base/6_final.gds"

# Release 1.0's final database
[frozen]
start = "build/rx_port/results/asap7/rx_port/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]

# Bounds of the ECO plan
[[goal]]
figure = "cells_added"
min = 1
max = 1

[[goal]]
figure = "nets_rerouted"
min = 3
max = 10
