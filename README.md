# Quandong-GBX

Quandong-GBX is the lane-rate gearbox of a converter-to-FPGA retimer, hardened in ASAP7 with dev_clk at 1.0625 GHz. It receives 16 JESD204B lanes at 10.625 Gb/s from eight dual-lane ADCs, reorders their samples through a 32-slot table, and sends them on 8 JESD204C lanes at 17.53125 Gb/s, at a latency that the two SYSREFs and the programmed offsets fix across power cycles and link restarts. It is built in two levels: the partition rx_port, placed eight times, and the top gbx_top with sixteen 64x64 remap banks.

![gbx_top routed, with the eight partitions along the south edge and the sixteen banks in the band (run 15)](doc/images/gbx_top.png)

The design is **not signed off**. rx_port gives SIGNOFF PASS with all its own checks passing, in run 15 as in run 13, each a build from a fresh clone with an empty build folder. Run 15 routed the top for the first time with clock structure E, the forwarded clock's new phase (tx_frm_clk high in beats 3 and 0, commits b84ffe6 and a9c563d) and the partitions' grid halo: detailed routing converged to 0 violations, and the ECO repaired setup at SS and hold in both modes at SS, TT and FF. On the routed top before the ECO, dev_clk reaches its sinks at 368.9 to 533.6 ps and frm_clk spreads over 168.5 ps across the nine placements, so insertion and skew miss their targets although the tree stage's estimate had them near 390 ps and within 50 ps. The top's sign-off of run 15 gives SIGNOFF FAIL with 22 checks passing, lvs and ir among them; routing and drc fail on the double-width clock rule of structure E, and slack and electrical stay open. Run 15 was built in one fresh clone with an empty build folder, but in steps (rx_port, then the top, restarted twice at its ECO) rather than by one `make signoff`, as its record in `runs/` describes. Every open item stands in `signoff/pending` with its figure. The table gives every target against the figure measured, with the run in `runs/` that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, rx_port | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, on a fresh clone with an empty build folder | runs 13 and 15 (commit 566fa3c) |
| Sign-off, gbx_top | SIGNOFF PASS | SIGNOFF FAIL: 22 passed (lvs, rtl, gatesim, equiv, crossings, power, mutants and bench among them); failed routing (7 M6 spacings) and drc (M6.W.3, M7.W.3 on the double-width clock rule); open slack and electrical; ir, clocks, levels and record failed only on their pending rows, which their passing items made stale and which are now removed | run 15 |
| Throughput | 128 bits every dev_clk cycle | 128 | workload run, runs 08 and 11 |
| Setup at SS with OCV, rx_port | no negative slack, both modes | func +1.453 / +1.467 / +1.475 ns and shift +2.527 / +2.679 / +2.764 ns at SS / TT / FF | runs 13 and 15 |
| Hold at SS, TT and FF, rx_port | no negative slack, both modes | func +42.5 / +23.8 / +11.5 ps, shift +48.9 / +22.3 / +7.5 ps | runs 13 and 15 |
| Setup at SS with OCV, gbx_top | dev_clk 941 ps, both modes | func -150.2 ps at SS on 7 endpoints, the data-path gate's enable from the west fence to the hub; shift met | run 15 |
| Hold, gbx_top | no negative slack at SS, TT and FF, both modes | func +38.0 / +22.1 / +3.8 ps at SS / TT / FF, output hold +124.9 / +83.4 / +56.8 ps with the tx_data pins among them; shift +4.9 ps at SS, -12.2 ps at TT and -25.2 ps at FF on the scan_in[23] path into u_port_6 (2 and 5 endpoints) | run 15 |
| Flat timing | setup at SS, hold at SS, TT and FF, both modes | func setup -150.2 ps at SS; func hold +38.0 / +22.1 / +3.8 ps; shift setup +933.3 ps; shift hold +42.9 / +22.6 / +5.8 ps at SS / TT / FF | run 15, own flat check |
| Insertion, rx_lclk | 350 ps | 211.3 and 219.9 ps | run 15, own clock check |
| Skew within rx_port | 80 ps per clock | frm_clk 43.3 ps, rx_lclk 38.6 and 42.1 ps | run 15, own clock check |
| Insertion, dev_clk | 350 ps | 533.6 ps routed with structure E, before the ECO (tree-stage estimate 390 ps); 570.9 ps with structure C (run 11) | run 15, own clock check on the routed database before the ECO |
| Skew, dev_clk | 80 ps | 164.8 ps over all 2,206 sinks, the tx_frm_clk register on the balanced ungated branch and the banks' taps included, routed with E before the ECO; 312.5 ps with C (run 11) | run 15, own clock check before the ECO |
| Insertion, frm_clk | 714 ps through both levels | 569.9 ps routed with E before the ECO (run 11: 546.4 ps) | run 15, own clock check before the ECO |
| Skew, frm_clk | 80 ps at the top, 100 ps across all nine placements and to dev_clk at the gearbox registers | 111.0 ps at the top, 168.5 ps across placements, 154.1 ps to dev_clk, routed with E before the ECO (run 11: 44.8, 80.9 and 105.4 ps) | run 15, own clock check before the ECO |
| Hold buffers | under 8% (rx_port), 10% (gbx_top) | rx_port 4.39%, gbx_top 10.22% (over) | run 15, own check |
| Idle power | under 15% of full-load standard-cell power | 10.64% in all from gate-level activity of the final netlists, every pin annotated (rx_port 7.70%, gbx_top 12.91%) | run 15, own idle-power check |
| SLVT | under 25% of cells | 0% at both levels | run 15, own check |
| Utilization, rx_port | 54% | 53.8% with fill counted, 53.1% without (run 08) | run 11 |
| Top channels | 12 um at most | 11.976 um | run 15 |
| Static IR drop | 3% per rail, shared 1.0% rx_port and 2.0% gbx_top | rx_port 0.84%; gbx_top 1.00% on VDD and 1.20% on VSS, 1.84% and 2.04% summed | run 15 |
| Routing, DRC, LVS | clean at both levels | rx_port clean (runs 13 and 15); gbx_top: router 0 violations, sign-off's routing check 7 M6 spacings along the clock strip, DRC 270 M6.W.3 and 63 M7.W.3 markers on the double-width clock rule (148 of 738 windows), LVS clean | run 15 |
| Coverage | 90% of lines and branches | gbx_top 99.35% / 97.97%, rx_port 99.8% / 97.8% | commit c62420d, run 11 |
| Mutants | 85% of 30, 70% of 20 in control | gbx_top 26/30, 19/20; rx_port 28/30, 15/20 | commit c62420d, run 11 |
| Scan shift | every chain shifts | rx_port 3 chains, gbx_top 27 chains, 0 wrong bits | run 15, own check |
| Four-state start-up | no control output unknown after reset | pass | run 15, own check on the RTL |

## Open work

The top now routes clean, and the forwarded clock no longer needs an early register, but dev_clk and frm_clk miss their insertion and skew targets on the routed structure E by far more than the tree stage's estimate showed (run 15): the data-path sinks spread from 368.9 to 533.6 ps and the partitions' frm_clk pins from 390.8 to 471.8 ps, against 341 to 390 ps and 327 to 330 ps estimated. The next step is to find where the routed clock nets lose that time (their layers, their detours and the double-width rule against the M7 estimate) and to balance the trees on the routed parasitics. dev_clk's insertion may stay open with its three structures C, D and E, but the skew rules may not. The hold-buffer share and the idle ratio of the final top are read by the own checks of run 15's sign-off. doc/integration.rst gives the block's use in the chip, with every open item.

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
