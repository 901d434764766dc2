# Quandong-GBX

Quandong-GBX is the lane-rate gearbox of a converter-to-FPGA retimer, hardened in ASAP7 with dev_clk at 1.0625 GHz. It receives 16 JESD204B lanes at 10.625 Gb/s from eight dual-lane ADCs, reorders their samples through a 32-slot table, and sends them on 8 JESD204C lanes at 17.53125 Gb/s, at a latency that the two SYSREFs and the programmed offsets fix across power cycles and link restarts. It is built in two levels: the partition rx_port, placed eight times, and the top gbx_top with sixteen 64x64 remap banks.

![gbx_top after placement, with the eight partitions along the south edge and the sixteen banks in the band (run 07)](doc/images/gbx_top.png)

The design is **not signed off**. rx_port is routed and streamed, and its first whole sign-off run left a few open items. gbx_top is placed and has a clock tree, but is not routed yet. The table gives every target against the figure measured so far, with the run in `runs/` that gave it. Open items stand in `signoff/pending`. The RTL is frozen as of commit 978db7d (see `runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 128 bits every dev_clk cycle | 128 | workload run of the bench, commit b2ed1b3 |
| dev_clk at SS with OCV | 941 ps, per level and flat | gbx_top placed +72.9 ps WNS, routed not yet | run 07 |
| Setup at SS, rx_port | no negative slack | +1.456 ns func, +2.531 ns shift | run 06 |
| Hold at SS, TT and FF, rx_port | no negative slack, both modes | func +0.040 / +0.022 / +0.010 ns; shift -0.109 / -0.088 / -0.076 ns (open) | run 06 |
| Insertion, rx_lclk | 350 ps | 213 and 217 ps | run 06, own clock check |
| Insertion, frm_clk in rx_port | 80 ps for the gate and tree (plan) | 55 to 97 ps (17 ps over) | run 06, own clock check |
| Skew within rx_port | 80 ps per clock | frm_clk 41.9, rx_lclk 39.9 and 41.5 ps | run 06, own clock check |
| Insertion and skew, gbx_top | dev_clk 350 ps, 80 ps; frm_clk 714 ps, 100 ps across placements and to dev_clk | dev_clk 326 / 145 ps, frm_clk 562 ps, 257 and 293 ps (open, stock tree) | run 07, estimated |
| Hold buffers | under 8% (rx_port), 10% (gbx_top) | 2.7%, 6.8% (after the tree) | runs 06 and 07 |
| Idle power | under 15% of full-load standard-cell power | rx_port 5.8% | idle-power check on run 06, RTL activity, estimate |
| SLVT | under 25% of cells | 0% at both levels | runs 06 and 07 |
| Utilization, rx_port | 54% | 53.1% | run 06 |
| Top channels | 12 um at most | 11.976 um | run 07 |
| Static IR drop | 1.0% in rx_port, 2.0% in gbx_top | rx_port 0.84%, gbx_top not yet | run 06 |
| Routing, DRC, LVS, rx_port | clean | 0 router violations, 0 DRC violations, LVS pass | run 06 |
| Coverage | 90% of lines and branches | gbx_top 99.4% / 98.0%, rx_port 99.8% / 97.8% | commit b2ed1b3 |
| Mutants | 85% of 30, 70% of 20 in control | gbx_top 26/30, 19/20; rx_port 28/30, 15/20 | commit b2ed1b3 |
| Scan shift, four-state start-up | every chain shifts, no control output unknown after reset | rx_port 3 chains, 0 wrong bits; four-state pass | own checks on run 06 and the RTL |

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
