include = ["signoff/rx_port.limits.toml", "signoff/rx_port.common.toml"]
design = "designs/rx_port.json"

[files]
synth = "build/rx_port/results/asap7/rx_port/base/1_2_yosys.v"
odb = "build/rx_port/results/asap7/rx_port/base/6_final.odb"
gds = "build/rx_port/results/asap7/rx_port/base/6_final.gds"
