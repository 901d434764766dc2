# Quandong-GBX

Quandong-GBX is the lane-rate gearbox of a converter-to-FPGA retimer, hardened in ASAP7 with dev_clk at 1.0625 GHz. It receives 16 JESD204B lanes at 10.625 Gb/s from eight dual-lane ADCs, reorders their samples through a 32-slot table, and sends them on 8 JESD204C lanes at 17.53125 Gb/s, at a latency that the two SYSREFs and the programmed offsets fix across power cycles and link restarts. It is built in two levels: the partition rx_port, placed eight times, and the top gbx_top with sixteen 64x64 remap banks.

![gbx_top routed, with the eight partitions along the south edge and the sixteen banks in the band (run 17, release 1.0)](doc/images/gbx_top.png)

On main, `make eco` gives release 1.1: ECO 1 on release 1.0's databases, with `signoff run` giving SIGNOFF PASS for rx_port_eco1 (29 checks passed) and gbx_top_eco1 (29 passed), and release runs (`signoff run --release`) giving SIGNOFF PASS for both (30 checks each), in run 20 at commit 86554a4 (record in `runs/20-eco1.rst`). Its summary passes with one item open: dev_clk's insertion delay, 446.7 ps at SS against 350 ps, which sign-off does not judge and the project's own clock check fails, so it stands in `signoff/pending` with its figure. Every skew rule is met. On the same machine, main's `make signoff` rebuilt release 1.0 from an empty build folder and gave SIGNOFF PASS for rx_port (28 checks) and gbx_top (29 checks), every figure equal to run 17's, with the same open item, on which that commit's summary exited with a fail (run 20, commit ace9384). Both summaries now show a miss that `signoff/pending` lists as OPEN and exit 0 on it. The derivative gbx_top_compact, the top in an outline of 55,928.9 um2 for release 2.0, is placed, routed and planned but not yet signed off (below). The open items, and what the checks leave out, are listed in `doc/integration.rst`.

## Release 2.0 (gbx_top_compact), not yet made

Release 2.0 is to be gbx_top_compact, the same top in an outline of at most 56,000 um2, with release 1.1's rx_port. Its floorplan is a section of *Quandong-GBX specification*, section "Floorplan": the partition row as in gbx_top, flush with the core at both sides, and a 62.91 um band with the sixteen banks in one row, which gives a die of 388.638 x 143.91 um. `make compact` builds it from an empty build folder (release 1.0's rx_port where absent, ECO 1, then the derivative), signs off rx_port_eco1 and gbx_top_compact, runs its floorplan check and the own checks on its databases, and prints its summary; `make compact-handoff` writes its views to `build/compact/handoff/`. Release 2.0 has no commit yet, because the derivative is not signed off. Run 25 rebuilt it with its own partition tree, rooted at the centre of the partition row with its long legs on a north row clear of the crossbar's strip, and with its ECO routed at the flow's global-route adjustment. It routed clean, ran the ECO's repair rounds and routed them to 0 violations. Its slew mend round's route then held at 32 violations after a restart, and the stage was still running when this was written, so no final database exists yet. The state and the next step are in run 25's record, and the item stands in `signoff/pending`.

| Target | gbx_top (release 1.1, run 20) | gbx_top_compact (run 25) |
|---|---|---|
| Die area, 56,000 um2 at most for the derivative | 69,540.5 um2 | 55,928.9 um2 |
| Sign-off and release run | SIGNOFF PASS, 29 and 30 checks | not run |
| Setup at SS, func | +29.2 ps | -485.7 ps routed before the ECO (two SYSREF paths held by hold buffers), +13.4 ps after its setup round; no final figure |
| Hold at SS, TT and FF | +24.2 / +13.5 / +6.6 ps | not measured |
| Routing | 0 violations, 424,320 um | 0 violations after the flow's and the ECO's routes, 589,651 um at global route (gbx_top: 486,107 um) |
| Partition frm_clk pins at SS | 349.4 to 362.7 ps routed (run 16) | 360.6 to 361.8 ps at the tree stage, 367.1 to 374.2 ps routed |
| dev_clk insertion, 350 ps | 446.7 ps, open | ECO clock round aimed at 455.2 ps, planned up to 480.7 ps, open |
| Spare gates | none | 267 of 13 kinds, 1% of the cells at global placement |
| Hold buffers, idle ratio, IR drop, power, own checks | 7.33%, 10.48%, 1.00% / 1.20%, 186.7 mW, all pass but dev_clk insertion | not measured |

The targets build these releases: `make signoff` release 1.0, `make eco` release 1.1 and `make compact` the derivative. In runs 24 and 25 the derivative took 8 min to place, 11 min to build its tree, 1 h 27 min to route (global route 11 min, detailed route 1 h 14 min), 18 min for the ECO's repair rounds and 68 min for the ECO's route (global route 5 min). `make compact-wire-groups` gives its global-route wire length by net group. CI places the derivative, checks its outline, pins, macros, layers, scan chains and spare gates, judges it early and runs its bench (step `compact`).

## Release 1.1

Release 1.1 is release 1.0 with ECO 1, built by `make eco` from release 1.0's final databases; ECO 1's files are those of commit 86554a4, and its figures are from run 20.

- Fixed: the late_dev erratum of release 1.0. ECO 1 opens each partition's frame-clock gate while frm_rst_n is asserted (`eco/eco1/rtl.patch`, plan in `eco/eco1/plan.rst`), so dev_rst_n clears the elastic buffers' late and buffer-error flags as the reset table of *Quandong-GBX interface* requires. At rx_port it adds one OR2x2 cell in place of a decap cell and routes its three nets with every other net held (sign-off: 1 cell added, 3 nets rerouted, placement, pins, ports and clock tree frozen). The top's database is release 1.0's byte for byte; only its partition views and GDS are new.
- Every timing, slew, IR, hold-buffer and idle figure is run 17's (setup and hold WNS at both levels in both modes at every corner, 0 slew pins over, IR 0.84% / 1.20%, hold buffers 4.39% / 7.33%, idle ratio 10.48%).
- Testbench: the scan run follows the new rule for a return from scan_mode (*Quandong-GBX interface*, section "Resets"), the idle run's seeds 2 to 5 pass and are replayed in both run lists and in CI, the late_dev run replaces the late run in ECO 1's lists, and new phases catch mutants rx_port 96, 97 and 105 and gbx_top 23 (runs 18 and 19). Survivors of ECO 1's draw: rx_port 24, gbx_top 8, 18 and 24, argued in runs 19 and 20.
- Open: dev_clk's insertion delay (`signoff/pending`).

## Release 1.0

Version 1.0 is commit 89e6c13, where this note first stood; the repository carries no tag for it. Its RTL, constraints and flow files are those that built run 17: both levels from an empty build folder at commit 1f9c8ff, and the top's final stage redone at commit 129abdc with two steps ahead of it, one that takes out the clock steps a nested branch got twice and one that ties the scan trees' supply pins. The commits between 129abdc and 89e6c13 change only the documents, the run records, the pending row's text and the recorded sign-off figures. `make signoff` on main still builds it exactly (run 20).

- Closed: SIGNOFF PASS at both levels, the top's slew (no pin over 0.32 ns at any corner, against 95, 104 and 152 in run 16), the SYSREF registers' place against the mean dev_clk arrival (26.7 ps of 47.1 ps at SS), every own check but one, the hand-off views of both levels, and the release runs.
- Open: dev_clk's insertion delay, 446.7 ps at SS against 350 ps (`signoff/pending`), and the mutants that the sign-off draw left alive, listed in run 17's record.
- Erratum (fixed in release 1.1): while both lanes of a partition are held in reset, that partition's frame-clock gate is shut, so dev_rst_n does not clear its late and buffer-error flags, against the reset table of *Quandong-GBX interface*. The late_dev run shows it and stays in CI as release 1.0's listed miss.
- The scan run, which landed after release 1.0, failed at gate level from one start state on release 1.0's testbench; the cause was the testbench (run 18), and release 1.0's databases pass it with the fixed testbench (run 20).
- Known weaknesses of the flow, which do not change the released layout, are listed in `doc/integration.rst`.

## Targets

Every figure is from run 17 (record in `runs/17-gbx_top-slew.rst`), and release 1.1's are the same (run 20, `runs/20-eco1.rst`): both levels built from an empty build folder at commit 1f9c8ff, and the top's final stage redone at commit 129abdc. Sign-off figures are from `signoff run` on that build, and the rows marked "own check" from the project's checks in `scripts/`, run by `make signoff` on the same final databases.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off, rx_port | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | sign-off |
| Sign-off, gbx_top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | sign-off |
| Throughput | 128 bits every dev_clk cycle | 128 | sign-off bench |
| Setup at SS with OCV, rx_port | no negative slack, both modes | func +1452.7 / +1466.7 / +1474.7 ps and shift +2527.5 / +2679.2 / +2764.2 ps at SS / TT / FF | sign-off |
| Hold, rx_port | no negative slack at SS, TT and FF, both modes | func +42.5 / +23.8 / +11.5 ps, shift +48.9 / +22.3 / +7.5 ps | sign-off |
| Setup at SS with OCV, gbx_top | dev_clk at 941 ps, both modes | func +29.2 / +164.4 / +238.4 ps, shift +959.7 / +972.8 / +982.1 ps at SS / TT / FF | sign-off |
| Hold, gbx_top | no negative slack at SS, TT and FF, both modes | func +24.2 / +13.5 / +6.6 ps, shift +24.2 / +13.5 / +5.7 ps | sign-off |
| Flat timing of both levels | setup at SS, hold at SS, TT and FF, both modes | 8 of 8 pass: func setup +31.9 ps, hold +24.2 / +13.5 / +6.6 ps; shift setup +932.7 ps, hold +37.0 / +20.8 / +7.7 ps | own check |
| Slew and capacitance | within Liberty's and the SDC's limits | met at both levels in both modes at every corner; gbx_top's worst slew 0.300 ns against 0.32 ns (wire3986/A at SS), worst load 9.2 fF against 23.0 fF | sign-off |
| Clock slew at TT | 60 ps | rx_port 24.1 ps, gbx_top 31.9 ps | sign-off |
| Port registers against the mean clock arrival | 5% of the period | dev_clk 26.7 ps of 47.1 ps at SS; every other clock within a quarter of its bound | sign-off |
| Insertion, rx_lclk | 350 ps | 211.3 and 219.9 ps | own check |
| Skew within rx_port | 80 ps per clock | frm_clk 43.3 ps, rx_lclk 38.6 and 42.1 ps | own check |
| Insertion, dev_clk | 350 ps | **446.7 ps, open** (arrivals 385.7 to 446.7 ps over 2,206 sinks) | own check |
| Skew, dev_clk | 80 ps | 61.1 ps over every sink, the banks' clock pins and the tx_frm_clk register included | own check |
| Insertion, frm_clk | 714 ps through both levels | 474.5 ps | own check |
| Skew, frm_clk | 80 ps at the top, 100 ps across the nine placements and to dev_clk at the gearbox registers | 25.2 ps at the top, 59.3 ps across placements, 68.7 ps to dev_clk | own check |
| Hold buffers | under 8% (rx_port) and 10% (gbx_top) of standard-cell area | rx_port 4.39%, gbx_top 7.33% (3,573 buffers, 356.4 um2) | own check |
| Idle power | under 15% of full-load standard-cell power | 10.48% in all (rx_port 7.70%, gbx_top 12.59%), from gate-level activity of the final netlists | own check |
| SLVT | under 25% of cells | 0% at both levels | own check |
| Utilization, rx_port | 54% | 53.8% with fill counted | sign-off |
| Die area, gbx_top | | 406.242 x 171.18 um (69,540.5 um2), 45.6% of the core in cells | sign-off |
| Channels between partitions | 12 um at most | 11.976 um | own check |
| Static IR drop | 3% a rail, 1.0% in rx_port and 2.0% in gbx_top | rx_port 0.84% on its worse rail; gbx_top 1.00% on VDD and 1.20% on VSS; 1.84% and 2.04% with rx_port's added | sign-off |
| Power at the workload, TT | | gbx_top 186.7 mW, each partition counted at its own 5.72 mW and each bank at 2.0 mW | sign-off |
| Routing, DRC, LVS | clean at both levels | clean at both levels; the top's DRC ran on 148 of its 738 windows, and on two more draws of 148 (seeds 2 and 3) with no violation | sign-off |
| Coverage | 90% of lines and of branches | rx_port 99.8% / 97.8%, gbx_top 99.4% / 98.0% | sign-off |
| Mutants | 85% of 30, and 70% of 20 in control logic | rx_port 28 of 30 and 15 of 20; gbx_top 26 of 30 and 19 of 20 | sign-off |
| Scan shift | every chain shifts | rx_port 3 chains; gbx_top 27 chains with 4,122 scan flip-flops at the top (2,172, 1,320 and 630 on its own chains, 24 through the partitions), 0 wrong bits | own check |
| Four-state start-up | no control output unknown after reset | pass, 3,248 samples after reset | own check |

## Hand-off views

`make eco1-handoff` writes release 1.1's views from ECO 1's final databases to `build/eco1/handoff/LEVEL/`, and `make handoff` release 1.0's to `build/handoff/LEVEL/`. They are not committed. Sizes are in bytes, from run 20's `make eco1-handoff`, with the first 12 hex digits of each file's SHA-1.

| View | rx_port | gbx_top | Contents |
|---|---|---|---|
| `LEVEL.gds` | 12,733,936 (c25267cf0f00) | 89,392,606 (b11789ad1525) | GDS, with the partitions' layout merged in at the top; the register files are empty cells |
| `LEVEL.lef` | 34,167 (b9ecece132be) | 213,739 (e82bd30ef1ab) | abstract LEF, pins and obstructions |
| `LEVEL_slow.lib` | 224,157 (a1f454a1384c) | 537,722 (9eaefb0a4b6c) | Liberty at SS; rx_port's with the lane registers' clock from scan_clk too |
| `LEVEL_typical.lib` | 223,855 (05c1c75456da) | 537,458 (6aa250603b35) | Liberty at TT |
| `LEVEL_fast.lib` | 223,568 (b1f7f65c5a07) | 536,052 (94865d3d8d58) | Liberty at FF |
| `LEVEL.v` | 1,837,724 (4d21b8b93777) | 5,707,743 (29286c657955) | scan-inserted netlist |
| `LEVEL.pg.v` | 2,822,923 (6698527c07dd) | 16,850,145 (bbcaf2b7facb) | scan-inserted netlist with VDD and VSS |
| `LEVEL.chains.csv` | 167 (25d85c589c91) | 1,734 (a51642ad031d) | scan chains: ports, flip-flops at the level, partitions passed, length and scan_out polarity |
| `LEVEL.spef` | 11,802,958 (2a3b8ebf8e14) | 67,881,003 (e88afeb4d84d) | extracted parasitics, one file for every corner, since the kit has one set of extraction rules |
| `LEVEL.func.sdc` | 79,320 (80153a66c7d3) | 472,480 (3e14f304ae85) | function-mode constraints as the tool wrote them |
| `LEVEL.shift.sdc` | 79,196 (66f6915471ed) | 1,104,937 (228b888a57dd) | shift-mode constraints as the tool wrote them |
| `constraints/LEVEL.func.sdc`, `.shift.sdc` | 5,629, 2,633 | 8,648, 3,407 | constraints of both modes as written by hand |

Against run 17's sizes, rx_port's GDS, netlists and SPEF grew by the ECO's cell and nets, the top's GDS by the new partition GDS, and both LEFs and the top's netlists and SPEF kept their sizes; release 1.0's and 1.1's views were not compared byte by byte.

## Building and testing

The test command is

    make test

which `.ci/run` calls. It compares the locked limits, runs the model's tests, runs the testbench with coverage and mutants at both levels through `signoff run --only`, runs the listed misses (the late_dev run, which must fail with its listed error until the erratum is fixed), runs the idle seeds that once failed, each alone, takes rx_port through placement, holds the placed partition to its constraints, macros and supplies, runs `signoff run --early` at both levels, places gbx_top_compact around the placed partition's views and holds it to its outline, pins, macros, layers, scan chains and spare gates, judges it early and runs its bench, and checks the partition's floorplan and scan targets.

Other targets:

| Target | What it does |
|---|---|
| `make rx_port-place`, `make gbx_top-place` | synthesis, floorplan, scan swap and stitch, placement |
| `make rx_port-final`, `make gbx_top-final` | clock tree, routing, the top's ECO and mend stages, fill and GDS |
| `make rx_port-abstract` | the partition's LEF and Liberty for each corner, one corner a session |
| `make rx_port-picture`, `make gbx_top-picture` | the routed layout picture of the level, in `build/LEVEL/pictures/` |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run --record` and the own checks at rx_port while gbx_top is built, then at gbx_top. Its thread counts are pinned in `signoff.mk` (rx_port 8, gbx_top 12, the partition's sign-off beside the top's build 3). The summary at the end prints one line for each level and check, and exits with 0 when every level gives SIGNOFF PASS and every check passes or stands open in `signoff/pending`, or else with 1 (below) |
| `make eco` | release 1.1: builds release 1.0 where it is absent, ECO 1 (`make eco1-build`), compares the top's database with release 1.0's, and runs `signoff run --record` on rx_port_eco1 and then gbx_top_eco1 and the own checks on ECO 1's databases. The summary at the end prints one line for each level and check, and exits with 0 when every level gives SIGNOFF PASS and every check passes or stands open in `signoff/pending`, or else with 1 (below) |
| `make eco1-handoff` | release 1.1's views in `build/eco1/handoff/LEVEL/` |
| `make compact` | the derivative gbx_top_compact: builds release 1.0's rx_port where absent and ECO 1's partition, then the derivative (`make compact-build`), runs `signoff run --record` on rx_port_eco1 and then gbx_top_compact, the derivative's floorplan check and the own checks on its databases. Its summary judges as the other two do |
| `make compact-handoff`, `make compact-picture` | the derivative's views in `build/compact/handoff/LEVEL/`, and its routed picture |
| `make release-hashes` | prints the stage hashes of releases 1.0 and 1.1, which the derivative's files leave as they are |
| `make handoff` | writes the views of each level from its final database to `build/handoff/LEVEL/` (table above). With `LEVEL_HANDOFF_SOURCE=FOLDER` it takes a level's views from the 6_final files in that folder without building the level |
| `python3 model/gen_workload.py` | regenerates the workload vectors in `tests/cases/workload` |

Both summaries judge in the same way (`scripts/summary.py`). Exit status 0 means that every level gave SIGNOFF PASS and that every check passed or is open. A failing own check is open, and shows as OPEN, when `signoff/pending` lists each rule that it fails and its log was taken on the expected final database, passes every other rule once and holds the check's closing line. The summary then lists the open items and their count, and the design is not signed off until none is left. Exit status 1 means that something failed or could not be read: a level without SIGNOFF PASS, a check that failed on anything unlisted, or a missing or garbled status, verdict or log. The make target then stops with an error. You can run a summary again on a kept folder with `make signoff-summary SIGNOFF_SUMMARY=FOLDER` or `make eco1-summary ECO1_SUMMARY=FOLDER`.

Each stage keeps its database under `build/` and is redone when the content of its inputs changes. In run 20, on 15 cores, `make signoff-build` from an empty build folder took 1 h 52 min and `make signoff` on that build 51 min, so a full `make signoff` takes about 2 h 45 min; `make eco` then took 6 min to build ECO 1 and 49 min to sign it off.

## Tools

The project needs the machine's sign-off command `signoff`, which judges the design; only its verdict SIGNOFF PASS signs a level off. Its lvs check counts as well taps only the tap masters that the level itself places, so gbx_top places rx_port's tap cell (TAPCELL_ASAP7_75t_R) to have the partitions' taps counted (run 12). It also uses OpenROAD-flow-scripts with the ASAP7 platform in place under `$FLOW_HOME`, OpenROAD, Yosys with its built-in slang front end, KLayout, Verilator, Icarus Verilog and Python 3 with pytest.

## Documents

- `doc/plan.rst`: the specification, with clocking, floorplan, budgets and verification.
- `doc/interface.rst`: ports, register map, protocol, resets and the outcome of colliding requests.
- `doc/design_review.rst`: the review findings, their fixes and the run that covers each.
- `doc/integration.rst`: how to place gbx_top in the chip: outline, pins, clocks, scan, power and the open items.
- `runs/`: the table of runs and a record of each run that decided something.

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
