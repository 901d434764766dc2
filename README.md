# Quandong-GBX

Quandong-GBX is the lane-rate gearbox of a converter-to-FPGA retimer, hardened in ASAP7 with dev_clk at 1.0625 GHz. It receives 16 JESD204B lanes at 10.625 Gb/s from eight dual-lane ADCs, reorders their samples through a 32-slot table, and sends them on 8 JESD204C lanes at 17.53125 Gb/s, at a latency that the two SYSREFs and the programmed offsets fix across power cycles and link restarts. It is built in two levels: the partition rx_port, placed eight times, and the top gbx_top with sixteen 64x64 remap banks.

![gbx_top routed, with the eight partitions along the south edge and the sixteen banks in the band (run 16)](doc/images/gbx_top.png)

The design is **not signed off**. Run 17 (commit 1f9c8ff, record in `runs/`) rebuilt both levels by one `make signoff` from an empty build folder with the slew fixes: designed scan_en and scan_mode trees, scan port buffers at their pins, 30% repair margins with a 160 um wire bound, and a mend stage on the extracted wires after the ECO. Its mend stage read no pin over the slew limit at SS, TT or FF (worst 299.7 ps against 320 ps), with setup at +29.2 ps at SS and hold at +24.2, +13.5 and +6.6 ps at SS, TT and FF. rx_port gave SIGNOFF PASS there with 28 checks passed. The top's final stage failed once in the GDS merge, which the `-j 2` of `make signoff` ran beside the final report, and `make signoff` was run again on the same commit. The session ended before the top's sign-off and own checks had finished, so run 17 has no verdict for the top yet, and the figures below are still run 16's.

Run 16: rx_port gives SIGNOFF PASS with all its own checks passing (run 16, as in runs 13 and 15). Run 16 built both levels from an empty build folder at commit b176131, with the top's clock branches on rows of their own, the minimum-width clock rule with double spacing, and an ECO that balances the clock branches on the routed wires and times the paths behind the clock gates as sign-off does. A session stop cut its first build, so it was made again from an empty folder, and its sign-off steps were run by their own make targets after the final stage rather than within one `make signoff`, as its record in `runs/` describes. The top's sign-off gives SIGNOFF FAIL with 27 checks passing, slack, routing, drc, lvs and ir among them. It fails on slew (electrical: 95, 104 and 152 pins over 0.32 ns at SS, TT and FF), which the ECO's later rounds found but did not repair because they read the nets changed by earlier rounds without their routed wires, and on levels, only because the top's sign-off ran beside the partition's in that run (it passes once the partition's run has ended). A second repair_design pass on the routed result, tried on run 16's routed database, left the worst pins as they were, so that fix was taken out again. Every skew rule is met on the routed top, and dev_clk's insertion, 446.7 ps against 350 ps, stays open with its structures. Every open item stands in `signoff/pending` with its figure. The table gives every target against the figure measured, with the run in `runs/` that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, rx_port | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, from an empty build folder; a release run on the same build gives SIGNOFF PASS, 29 passed | run 16 (commit b176131), as runs 13 and 15 |
| Sign-off, gbx_top | SIGNOFF PASS | SIGNOFF FAIL: 27 passed; failed electrical (slew) and levels (the partition's run was not finished when the top's began; passes on its own afterwards) | run 16 |
| Throughput | 128 bits every dev_clk cycle | 128 | run 16, sign-off bench |
| Setup at SS with OCV, rx_port | no negative slack, both modes | func +1.453 / +1.467 / +1.475 ns and shift +2.527 / +2.679 / +2.764 ns at SS / TT / FF | run 16 |
| Hold at SS, TT and FF, rx_port | no negative slack, both modes | func +42.5 / +23.8 / +11.5 ps, shift +48.9 / +22.3 / +7.5 ps | run 16 |
| Setup at SS with OCV, gbx_top | dev_clk 941 ps, both modes | func +14.1 / +215.7 / +273.3 ps at SS / TT / FF; shift +958.7 / +972.1 / +981.7 ps | run 16 |
| Hold, gbx_top | no negative slack at SS, TT and FF, both modes | func +29.9 / +17.6 / +5.4 ps; shift +29.9 / +17.6 / +5.8 ps | run 16 |
| Flat timing | setup at SS, hold at SS, TT and FF, both modes | 8 of 8 pass: func setup +14.1 ps; func hold +29.9 / +17.6 / +5.4 ps; shift setup +932.6 ps; shift hold +29.9 / +17.6 / +8.4 ps | run 16, own flat check |
| Slew, capacitance, fanout | within Liberty and SDC limits | rx_port met; gbx_top 95 / 104 / 152 pins over 0.32 ns at SS / TT / FF, worst 0.546 ns | run 16 |
| Insertion, rx_lclk | 350 ps | 211.3 and 219.9 ps | run 16, own clock check |
| Skew within rx_port | 80 ps per clock | frm_clk 43.3 ps, rx_lclk 38.6 and 42.1 ps | run 16, own clock check |
| Insertion, dev_clk | 350 ps | 446.7 ps (open); 533.6 ps with E unbalanced (run 15), 570.9 ps with C (run 11) | run 16, own clock check |
| Skew, dev_clk | 80 ps | 61.2 ps over all 2,206 sinks, the banks' clock pins and the tx_frm_clk register included | run 16, own clock check |
| Insertion, frm_clk | 714 ps through both levels | 472.4 ps | run 16, own clock check |
| Skew, frm_clk | 80 ps at the top, 100 ps across all nine placements and to dev_clk at the gearbox registers | 31.7 ps at the top, 59.4 ps across placements, 71.8 ps to dev_clk | run 16, own clock check |
| Hold buffers | under 8% (rx_port), 10% (gbx_top) | rx_port 4.39%, gbx_top 7.58% | run 16, own check |
| Idle power | under 15% of full-load standard-cell power | 10.48% in all from gate-level activity of the final netlists, every pin annotated (rx_port 7.70%, gbx_top 12.63%) | run 16, own idle-power check |
| SLVT | under 25% of cells | 0% at both levels | run 16, own check |
| Utilization, rx_port | 54% | 53.8% with fill counted | run 16 |
| Die area, gbx_top | | 406.242 x 171.18 um (69,540.5 um2) | run 16 |
| Top channels | 12 um at most | 11.976 um | run 16 |
| Static IR drop | 3% per rail, shared 1.0% rx_port and 2.0% gbx_top | rx_port 0.84%; gbx_top 1.00% on VDD and 1.20% on VSS, 1.84% and 2.04% summed | run 16 |
| Routing, DRC, LVS | clean at both levels | clean at both levels; the top's DRC on 148 of its 738 windows | run 16 |
| Coverage | 90% of lines and branches | gbx_top 99.35% / 97.97%, rx_port 99.8% / 97.8% | run 16 |
| Mutants | 85% of 30, 70% of 20 in control | gbx_top 26/30, 19/20; rx_port 28/30, 15/20 | run 16 |
| Scan shift | every chain shifts | rx_port 3 chains; gbx_top 27 chains (its own 2,172, 1,320 and 630 flops, and 24 through the partitions), 0 wrong bits | run 16, own check |
| Four-state start-up | no control output unknown after reset | pass | run 16, own check on the RTL |

## Open work

Run 17's top must finish its sign-off and own checks, resumed by make on commit 1f9c8ff from its build folder. Its mend stage reads no slew miss, so the top's electrical check is expected to pass there, but only sign-off's verdict counts. The final stage's race between the final report and the GDS merge under `make signoff`'s `-j 2` is not yet fixed in the Makefile, because the release must be made from the files that built run 17. dev_clk's insertion stays open at 446.7 ps: the ECO holds every branch back to the latest ones, the partition tree's pins and the banks, and a shorter trunk or partition tree is the way to bring it down. The release (views, release runs and the tag) follows a run that signs off. doc/integration.rst gives the block's use in the chip, with every open item.

## Documents

- `doc/plan.rst`: the specification, with clocking, floorplan, budgets and verification.
- `doc/interface.rst`: ports, register map, protocol, resets and the outcome of colliding requests.
- `doc/design_review.rst`: the review findings, their fixes and the run that covers each.
- `doc/integration.rst`: how to place gbx_top in the chip: outline, pins, clocks, scan, power and the open items.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the machine's sign-off command `signoff`, which judges the design; only its verdict SIGNOFF PASS signs a level off. Its lvs check counts as well taps only the tap masters that the level itself places, so gbx_top places rx_port's tap cell (TAPCELL_ASAP7_75t_R) to have the partitions' taps counted (run 12). It also uses OpenROAD-flow-scripts with the ASAP7 platform in place under `$FLOW_HOME`, OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog and Python 3 with pytest.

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
| `make rx_port-picture`, `make gbx_top-picture` | the routed layout picture of the level, in `build/LEVEL/pictures/` |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run --record` and the own checks at rx_port while gbx_top is built, then at gbx_top, and prints one line for each level and check; it fails unless both levels give SIGNOFF PASS and every check passes. Its thread counts are pinned in `signoff.mk` (rx_port 8, gbx_top 12, the partition's sign-off beside the top's build 3) |
| `make handoff` | writes the views of each level from its final database to `build/handoff/LEVEL/`: GDS, LEF, Liberty at slow, typical and fast (rx_port's with the shift clock path through scan_clk), the netlist with and without supplies, the list of scan chains in `LEVEL.chains.csv` (scan-in and scan-out port, flops at the level, partitions passed through, length and scan_out polarity), one SPEF for all corners (the kit has one set of extraction rules), and the SDC of both modes, as the tool wrote it and as written by hand. With `LEVEL_HANDOFF_SOURCE=FOLDER` it takes a level's views from the 6_final files in that folder without building the level |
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
