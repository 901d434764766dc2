# Quandong-GBX

Quandong-GBX is the lane-rate gearbox of a converter-to-FPGA retimer, hardened in ASAP7 with dev_clk at 1.0625 GHz. It receives 16 JESD204B lanes at 10.625 Gb/s from eight dual-lane ADCs, reorders their samples through a 32-slot table, and sends them on 8 JESD204C lanes at 17.53125 Gb/s, at a latency that the two SYSREFs and the programmed offsets fix across power cycles and link restarts. It is built in two levels: the partition rx_port, placed eight times, and the top gbx_top with sixteen 64x64 remap banks.

![gbx_top routed, with the eight partitions along the south edge and the sixteen banks in the band (run 09)](doc/images/gbx_top.png)

The design is **not signed off**. rx_port is routed and streamed and gives SIGNOFF PASS. gbx_top is routed and streamed with no router violations, but its whole sign-off runs fail, mainly on timing: the stock clock tree misses the plan's clock budget by several hundred picoseconds. The other open items are slew on the remap's select nets, static IR drop in the bank field, wells without a tap and the comparison of the netlist with the RTL (run 09). Every other check of the top passes, DRC and gate-level simulation included. The table gives every target against the figure measured so far, with the run in `runs/` that gave it. Open items stand in `signoff/pending`. The RTL is frozen as of commit 978db7d (see `runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, rx_port | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | run 08 |
| Sign-off, gbx_top | SIGNOFF PASS | not signed off: 23 checks passed, 6 open (rtl, ir, lvs, slack, clocks, electrical), each in `signoff/pending` | run 09 |
| Throughput | 128 bits every dev_clk cycle | 128 | workload run, run 08 |
| Setup at SS with OCV, rx_port | no negative slack, both modes | func +1.453 ns, shift +2.527 ns | run 08 |
| Hold at SS, TT and FF, rx_port | no negative slack, both modes | func +0.042 / +0.024 / +0.011 ns; shift +0.049 / +0.022 / +0.008 ns | run 08 |
| dev_clk at SS with OCV, gbx_top | 941 ps | routed: dev_clk -283.6 ps, frm_clk -422.5 ps (placed: +72.9 ps, run 07) | run 09 |
| Hold, gbx_top | no negative slack at SS, TT and FF, both modes | func -0.012 / -0.029 / -0.051 ns, tx_data output hold -0.133 ns at SS, shift -0.424 ns | run 09 |
| Flat timing | setup at SS, hold at SS, TT and FF, both modes | func setup -760.7 ps at SS; hold func -496 / -398 / -349 ps, shift -784 / -613 / -513 ps (the top's SDC lacks the partitions' own exceptions in the flat netlist) | run 09 |
| Insertion, rx_lclk | 350 ps | 211 and 220 ps | run 08, own clock check |
| Insertion, frm_clk in rx_port | 80 ps for the gate and tree (plan) | 55 to 98 ps (18 ps over) | run 08, own clock check |
| Skew within rx_port | 80 ps per clock | frm_clk 43.3 ps, rx_lclk about 40 ps | run 08, own clock check |
| Insertion and skew, gbx_top | dev_clk 350 ps and 80 ps; frm_clk 714 ps through both levels, 100 ps across placements and to dev_clk | dev_clk 686.5 ps and 245.1 ps; frm_clk 728.5 ps, 196.7 ps across placements, 154.3 ps to dev_clk | run 09 |
| Hold buffers | under 8% (rx_port), 10% (gbx_top) | rx_port 4.4%, gbx_top 6.7% | run 08, run 09 |
| Idle power | under 15% of full-load standard-cell power | rx_port 5.8%, gbx_top 0.65%, 1.3% in all (estimates from RTL activity) | idle-power check on runs 08 and 09 |
| SLVT | under 25% of cells | 0% at both levels | runs 07 and 08 |
| Utilization, rx_port | 54% | 53.1% | run 08 |
| Top channels | 12 um at most | 11.976 um | run 07 |
| Static IR drop | 1.0% in rx_port, 2.0% in gbx_top | rx_port 0.84%, gbx_top 2.49% on VDD and 2.56% on VSS (over) | run 08, run 09 |
| Routing, DRC, LVS | clean at both levels | rx_port 0 router violations, DRC and LVS pass; gbx_top 0 router violations, DRC clean on the sampled windows, 1,056 n-wells without a tap | run 08, run 09 |
| Coverage | 90% of lines and branches | gbx_top 99.4% / 98.0%, rx_port 99.8% / 97.8% | commit b2ed1b3, run 08 |
| Mutants | 85% of 30, 70% of 20 in control | gbx_top 26/30, 19/20; rx_port 28/30, 15/20 | commit b2ed1b3 |
| Scan shift | every chain shifts | rx_port 3 chains, 0 wrong bits; gbx_top 27 chains, 0 wrong bits | own check on runs 08 and 09 |
| Four-state start-up | no control output unknown after reset | pass | own check on the RTL at commit 978db7d |

## Open work

The next run of gbx_top builds the dev_clk trunk and the divider gate to the plan's clock budget and removes the delay buffers that the stock tree put on its three trees, repairs hold at the fast corner with tx_data included, places the tx_frm_clk register beside its pin, keeps the remap's stage-1 selects near their loads, and closes what is left by an ECO round on the routed database (run 09 gives the groups of failing paths and what each fix should recover). The bank field needs a denser grid for its 2.0% share of IR drop, the fill must reach every row, the top's SDC needs the partitions' own crossing exceptions for flat timing, and the comparison of the top's netlist with its RTL has to be explained.

## Documents

- `doc/plan.rst`: the specification, with clocking, floorplan, budgets and verification.
- `doc/interface.rst`: ports, register map, protocol, resets and the outcome of colliding requests.
- `doc/design_review.rst`: the review findings, their fixes and the run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the machine's sign-off command `signoff`, which judges the design; only its verdict SIGNOFF PASS signs a level off. It also uses OpenROAD-flow-scripts with the ASAP7 platform in place under `$FLOW_HOME`, OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog and Python 3 with pytest.

## Building and testing

The test command is

    make test

which `.ci/run` calls. It compares the locked limits, runs the model's tests, runs the testbench with coverage and mutants at both levels through `signoff run --only`, takes rx_port through placement, holds the placed partition to its constraints, macros and supplies, runs `signoff run --early` at both levels, and checks the floorplan and scan targets.

Other targets:

| Target | What it does |
|---|---|
| `make rx_port-place`, `make gbx_top-place` | synthesis, floorplan, scan swap and stitch, placement |
| `make rx_port-final`, `make gbx_top-final` | clock tree, routing, fill and GDS |
| `make rx_port-abstract` | the partition's LEF and Liberty for each corner, one corner a session |
| `make signoff` | rebuilds both levels to GDS and runs `signoff run` at rx_port and then gbx_top, then the project's own checks |
| `python3 model/gen_workload.py` | regenerates the workload vectors in `tests/cases/workload` |

Each stage keeps its database under `build/` and is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `rx_port/`, `gbx_top/` |
| `sim/` | behavioural models of the two register-file macros |
| `tb/` | the self-checking testbench gbx_top_tb |
| `model/` | the Python reference model and its tests |
| `tests/cases/` | test inputs that the project generates |
| `constraints/` | SDC for each level and mode |
| `flow/` | the flow library and each level's settings and scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
