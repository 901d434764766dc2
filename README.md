# Quandong-GBX

Quandong-GBX is the lane-rate gearbox of a converter-to-FPGA retimer, hardened in ASAP7 with dev_clk at 1.0625 GHz. It receives 16 JESD204B lanes at 10.625 Gb/s from eight dual-lane ADCs, reorders their samples through a 32-slot table, and sends them on 8 JESD204C lanes at 17.53125 Gb/s, at a latency that the two SYSREFs and the programmed offsets fix across power cycles and link restarts. It is built in two levels: the partition rx_port, placed eight times, and the top gbx_top with sixteen 64x64 remap banks.

![gbx_top routed, with the eight partitions along the south edge and the sixteen banks in the band (run 11)](doc/images/gbx_top.png)

The design is **not signed off**. rx_port gives SIGNOFF PASS in a whole run of `make signoff` on a fresh clone with an empty build folder (run 13). gbx_top's last whole sign-off run is run 11's: routed with its own clock structure, closed by the scripted ECO stage and streamed, with 22 checks passing, among them rtl, equiv, gatesim, crossings, drc and power; ir, lvs, slack, clocks and electrical failed, and levels and record waited for reruns. Since then the shift timing goes through the partitions' scan_clk pins, the chain ports get a shift hold repair, cfg_clk and scan_clk run by the clock hub, the bank taps are chosen by arrival, the top places rx_port's tap cell, and the ECO keeps HB cells out of its wire repair (runs 12 and 13). The top of run 13 carries all of these and the denser bank grid of commit 3a4aeac, but its detailed routing stalled at about 150 violations on M5 beside the grid's straps, and its sign-off did not run in this session. The flow has since moved to clock structure E (run 14), which no routed run has built yet. Every open item stands in `signoff/pending` with its figure. The table gives every target against the figure measured, with the run in `runs/` that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, rx_port | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, from `make signoff` on an empty build folder | run 13 (commit 7b1c4b4) |
| Sign-off, gbx_top | SIGNOFF PASS | not signed off: 22 passed; open ir, lvs, slack, clocks, electrical; failed levels and record, each in `signoff/pending` (run 11); run 13's top did not reach sign-off | run 11 |
| Throughput | 128 bits every dev_clk cycle | 128 | workload run, runs 08 and 11 |
| Setup at SS with OCV, rx_port | no negative slack, both modes | func +1.453 / +1.467 / +1.475 ns and shift +2.527 / +2.679 / +2.764 ns at SS / TT / FF | run 13 |
| Hold at SS, TT and FF, rx_port | no negative slack, both modes | func +42.5 / +23.8 / +11.5 ps, shift +48.9 / +22.3 / +7.5 ps | run 13 |
| Setup at SS with OCV, gbx_top | dev_clk 941 ps, both modes | func -80.5 ps at SS on 11 endpoints (run 09: -422.5 ps on 322), shift met | run 11 |
| Hold, gbx_top | no negative slack at SS, TT and FF, both modes | func -18.7 ps at SS on 44 endpoints, met at TT and FF; tx_data met; shift -1.31 ns at SS and scan_out output hold -1.40 ns (run 11); with run 12's shift constraints on the same database, -307.8 ps on 53 port paths, which the tree stage's shift hold repair now pads | runs 11 and 12 |
| Flat timing | setup at SS, hold at SS, TT and FF, both modes | func setup -80.5 ps at SS; func hold -18.7 ps at SS, +22.0 ps TT, +9.2 ps FF; shift setup +933.7 ps; shift hold -371.7 / -316.1 / -278.2 ps (run 09: -760.7 ps setup) | run 11, own flat check |
| Insertion, rx_lclk | 350 ps | 211.3 and 219.9 ps | run 11, own clock check |
| Skew within rx_port | 80 ps per clock | frm_clk 43.3 ps, rx_lclk 38.6 and 42.1 ps | run 11, own clock check |
| Insertion, dev_clk | 350 ps | 570.9 ps routed (run 09: 686.5 ps); structure E, now in the flow, 390 ps at the tree stage, not yet routed (run 14) | run 11, own clock check; run 14 |
| Skew, dev_clk | 80 ps | 312.5 ps over all 2,207 sinks, banks' early taps and the tx_frm_clk register included (run 09: 245.1 ps); structure E 48 ps over the data path and banks and about 190 ps with the early tx_frm_clk register, at the tree stage | run 11, own clock check; run 14 |
| Insertion, frm_clk | 714 ps through both levels | 546.4 ps (run 09: 728.5 ps) | run 11, own clock check |
| Skew, frm_clk | 80 ps at the top, 100 ps across all nine placements and to dev_clk at the gearbox registers | 44.8 ps at the top, 80.9 ps across placements, 105.4 ps to dev_clk (run 09: 64.5, 196.7 and 154.3 ps) | run 11, own clock check |
| Hold buffers | under 8% (rx_port), 10% (gbx_top) | rx_port 4.39% (run 13), gbx_top 7.92% (run 11) | runs 11 and 13, own check |
| Idle power | under 15% of full-load standard-cell power | 10.63% in all from gate-level activity of the final netlists, every pin annotated (rx_port 7.70%, gbx_top 12.96% on the top before its ECO) | run 11, own idle-power check |
| SLVT | under 25% of cells | 0% at both levels | run 11, own check |
| Utilization, rx_port | 54% | 53.8% with fill counted, 53.1% without (run 08) | run 11 |
| Top channels | 12 um at most | 11.976 um | run 11 |
| Static IR drop | 3% per rail, shared 1.0% rx_port and 2.0% gbx_top | rx_port 0.84% (run 13); gbx_top 2.49% on VDD and 2.56% on VSS (over its share), 3.33% and 3.40% summed (over); the grid of commit 3a4aeac reads 0.82% / 0.99% in OpenROAD analysis, not yet routed | runs 08 and 11 |
| Routing, DRC, LVS | clean at both levels | rx_port clean (run 13); gbx_top 0 router violations, DRC clean on the sampled windows, LVS open on 1,056 partition n-wells that the check did not see tied (run 11, cause in run 12); run 13's top stalled at about 150 router violations on M5 | runs 11 to 13 |
| Coverage | 90% of lines and branches | gbx_top 99.35% / 97.97%, rx_port 99.8% / 97.8% | commit c62420d, run 11 |
| Mutants | 85% of 30, 70% of 20 in control | gbx_top 26/30, 19/20; rx_port 28/30, 15/20 | commit c62420d, run 11 |
| Scan shift | every chain shifts | rx_port 3 chains (run 13), gbx_top 27 chains (run 11), 0 wrong bits | own check, runs 11 and 13 |
| Four-state start-up | no control output unknown after reset | pass | own check on the RTL at commit c62420d |

## Open work

The next run keeps the core's M5 straps off the partitions' north edge and routes the top clean: run 13's detailed routing stalled at about 150 violations, nearly all end-of-line, spacing and short rules on M5 beside the straps of the denser bank grid, which run 11's grid did not have. Once routed, its sign-off shows whether the shift clocking of run 12, the tap cell, the grid and the ECO's wire repair close ir, lvs, slack, clocks and electrical, and the top's levels and record checks run on the same build as rx_port's pass. dev_clk's insertion and skew missed their targets with structure C, which run 13 built (runs 10 and 11). The flow now builds structure E, H-trees of the data path and the framer tree laid by script with the divider and framer gates at the hub, which at the tree stage of run 13's placement reaches 390 ps with 48 ps of skew over the data path and banks and keeps the gearbox_out crossing within 52 ps (run 14); it is not yet routed. The tx_frm_clk register's early offset, which tx_data's hold relies on, conflicts with the 80 ps rule over all dev_clk sinks. doc/integration.rst gives the block's use in the chip, with every open item.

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
| `make signoff` | rebuilds both levels to GDS, runs `signoff run --record` and the own checks at rx_port while gbx_top is built, then at gbx_top, and prints one line for each level and check; it fails unless both levels give SIGNOFF PASS and every check passes. Give it `NUM_CORES=8`, with which the top of run 13 was built |
| `make handoff` | writes the views of each level from its final database to `build/handoff/LEVEL/`: GDS, LEF, Liberty at slow, typical and fast, the netlist with and without supplies, one SPEF for all corners (the kit has one set of extraction rules), and the SDC of both modes, as the tool wrote it and as written by hand |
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
