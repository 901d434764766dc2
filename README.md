# Quandong-GBX

Quandong-GBX is the lane-rate gearbox of a converter-to-FPGA retimer, hardened in ASAP7 with its main clock dev_clk at 1.0625 GHz. It receives 16 JESD204B lanes at 10.625 Gb/s from eight dual-lane ADCs, reorders their samples through a 32-slot remap table and sends them on 8 JESD204C lanes at 17.53125 Gb/s. The two SYSREFs and the programmed offsets fix its latency, so it is the same after every power cycle and link restart.

The block is hardened in two levels. The partition rx_port aligns, decodes and buffers two lanes and is placed eight times in a row along the south edge of the top, gbx_top. The top holds the SYSREF capture and frame timing, the 4:1 and 1:4 gearboxes, sixteen 64x64 remap banks with their read crossbar, the eight 64b/66b framers and the register port. gbx_top_compact is the same top in a smaller outline.

![gbx_top routed in run 32](doc/images/gbx_top_rel14.png)

*gbx_top as routed in run 32 (release 1.4, `make rel14-picture`), with the eight partitions along the south edge and the sixteen banks in the band above them. Release 1.3's layout of run 31 differs in the partition tree and the clock steps and is in doc/images/gbx_top_rel13.png. Release 1.0's layout of run 17 is in doc/images/gbx_top.png.*

## Releases

| Release | Design | Command | State |
|---|---|---|---|
| 1.0 | rx_port and gbx_top | `make signoff` | SIGNOFF OPEN at both levels (run 33): its RTL fails the testbench on the defects at the ports listed below, and signoff/pending lists every check that fails on them. Its layouts give the figures of run 17, which gave SIGNOFF PASS at both levels with the testbench of that run. It has an erratum in rx_port, which release 1.1 fixes. |
| 1.1 | ECO 1 on release 1.0 (rx_port_eco1, gbx_top_eco1) | `make eco` | SIGNOFF OPEN at both levels (run 33) on the same rows as release 1.0, since its RTL has the same defects at the ports. It gave SIGNOFF PASS at both levels and in both release runs with the testbench of run 20. dev_clk insertion is open. |
| 1.2 | both levels laid out again from release 1.1's RTL with the mends of its port defects (rx_port_rel12, gbx_top_rel12) | `make rel12` | SIGNOFF PASS at both levels (rx_port_rel12 in run 29, gbx_top_rel12 in run 30) and in both release runs (run 30). It has a defect in the top's data path, which release 1.3 mends; the present testbench's table run shows it, as signoff/pending lists (run 33, on the RTL). |
| 1.3 | release 1.2's partition, and its top with the mend of that defect by a scripted ECO (rx_port_rel13, gbx_top_rel13) | `make rel13` | SIGNOFF PASS at both levels and in both release runs (run 31). It has a defect in the top's clock tree, which release 1.4 mends. |
| 1.4 | release 1.3 with the partition tree fed from the divider and every clock branch aimed again, by scripted stages on its routed top (rx_port_rel14, gbx_top_rel14) | `make rel14` | SIGNOFF PASS at both levels and in both release runs (run 32). dev_clk insertion is open. The release to integrate. |
| 2.0 | gbx_top_compact with release 1.1's partition | `make compact` | Not made. Run 27 reached a final database and gives SIGNOFF FAIL on slack and clocks. Run 28, with the clock fixes, brought back the SYSREF padding and was stopped in detailed route. |

Releases 1.0 and 1.1 have defects at the ports, which release 1.2 mends:

- TX samples from before a link start carry stale or power-up bank content where zero is due.
- The first TX block after tx_on rises can carry the block left in gearbox_out's register from the last run.
- The TX sync header stream does not follow JESD204C (block 21 sends 0, EoEMB is never sent and two command bits are 1), so a JESD204C receiver never reaches extended multiblock lock.
- TX payload octets are sent least significant bit first, so a JESD204C receiver sees every sample bit-reversed within its octets.
- The ILAS FCHK is checked as a sum of octets, not as JESD204B's sum of fields, so a standard ILAS with SCR, SUBCLASSV or JESDV set reads as an ILAS error.
- dev_rst_n sets sysref_rx_moved or sysref_tx_moved again after software has cleared it.
- A lane held in reset from power-up can report cgs_done.
- The dev_clk configuration copies can freeze a value that a register write left half-written, when the write lands in the cycle in which a link starts after dev_rst_n.

Release 1.2 has a defect in the top's data path, which release 1.3 mends:

- After a change of RELEASE, and after a realignment of P, TX samples can come from another cycle than the one their slot stands for. The lanes that run at the change were released by the old offset and P, and they go on sending until the fall of sync_n reaches their partitions, but gearbox_in and the remap place and mark their words by the new ones, 4 positions a step of RELEASE away from P(t). With REMAP_DELAY 0 and a start within 512 positions of the stop, the first TX blocks then carry lane samples 4 cycles late or early where zero is due.

Releases 1.2 and 1.3 have a defect in the top's clock tree, which release 1.4 mends:

- dev_clk's insertion delay is 473.1 ps at SS (runs 30 and 31), past the 446.7 ps to which the clock check holds it while the 350 ps target is open. The ECO's clock round aimed every branch at the partition tree's east leg, to which the tree stage gave two buffers where the west leg has one, and held every register branch back to it.

The RTL of releases 1.0, 1.1 and 1.2 stays frozen, so that `make signoff`, `make eco` and `make rel12` still build them as released, and signoff/pending lists the checks that fail on these defects: the testbench, coverage, mutant and gate-level checks, and for releases 1.0 and 1.1 also the power and IR drop checks, whose workload runs the testbench on the final netlists, and the top's throughput goal, which reads the testbench's figure. Those levels therefore give SIGNOFF OPEN, not SIGNOFF PASS. Release 1.2's RTL is release 1.1's with the patches in `releases/1.2`, which `make rel12-rtl` applies to a copy under build/, release 1.3's is release 1.2's with `releases/1.3/gbx_top.patch` (`make rel13-rtl`), and release 1.4's is release 1.3's with `releases/1.4/gbx_top.patch` (`make rel14-rtl`), which mends a comment. Release 1.4 is the release to integrate. Only the verdict SIGNOFF PASS of the `signoff` command counts as signed off. Both levels of releases 1.3 and 1.4 give it (runs 31 and 32); those of releases 1.0, 1.1 and 1.2 gave it with the testbench of their runs (runs 17, 20, 29 and 30), and with the present testbench releases 1.0 and 1.1 give SIGNOFF OPEN (run 33) and release 1.2's testbench check fails its table run (run 33, on the RTL). The summaries of releases 1.2 and 1.3 passed before the clock check held dev_clk's insertion to 446.7 ps; `make rel13-summary` now fails on it (run 32), and release 1.2's database has the same figure. The design as a whole is not signed off, because dev_clk's insertion delay misses its target in the project's own clock check (see Open items). The notes of each release, its full figures, its hand-off views and the build times are in the [release notes](doc/release_notes.rst).

## Targets and results

The table gives the specification's targets for gbx_top and its partitions, with the locked limits by their names in `signoff/*.limits.toml`. Release 1.4's figures are from run 32 (rx_port_rel14 and gbx_top_rel14), and release 1.3's from run 31 (rx_port_rel13 and gbx_top_rel13). Both place run 29's partition layout, whose partition figures are run 29's. Releases 1.1 and 1.2 have their figures in the release notes. gbx_top_compact's figures are from run 27 (commit 236445f, which flips the banks, on run 26's flow files). Its final database fails sign-off, so its figures are measured but not signed off. gbx_top_compact places release 1.1's rx_port_eco1 unchanged. The register files have a typical Liberty view only, which sign-off derates by 10%, so every timing, power and IR figure that rests on them is an estimate.

| Target | Specification or limit | gbx_top, release 1.4 (runs 29 and 32) | gbx_top, release 1.3 (runs 29 and 31) | gbx_top_compact, release 2.0 (run 27) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS, rx_port_rel14 with 28 checks and gbx_top_rel14 with 29, and 29 and 30 in the release runs | SIGNOFF PASS, rx_port_rel13 with 28 checks and gbx_top_rel13 with 29, and 29 and 30 in the release runs | SIGNOFF FAIL on slack and clocks, 27 of 29 groups passed, and the same in the release run |
| Throughput, `bench_throughput_bits_per_cycle` | at least 128 bits every dev_clk cycle | 128 | 128 | 128 (sign-off's bench) |
| Die area, `die_area_um2` | at most 70,000 um2 for gbx_top and 56,000 um2 for gbx_top_compact | 69,540.5 um2 (406.242 x 171.18 um) | 69,540.5 um2 (406.242 x 171.18 um) | 55,928.9 um2 (388.638 x 143.91 um) |
| Setup at SS with OCV, both modes | no negative slack, dev_clk at 941 ps | func +19.2 ps, shift +917.3 ps | func +20.2 ps, shift +917.3 ps | **func -19.3 ps** (13 endpoints), shift +960.3 ps |
| Hold at SS, TT and FF, both modes | no negative slack | func +35.9 / +20.0 / +6.1 ps, shift +35.9 / +20.0 / +6.6 ps | func +32.8 / +20.0 / +12.0 ps, shift +32.8 / +20.0 / +12.0 ps | **func -33.8 / -28.3 / -28.6 ps** (one or two endpoints, a scan hop into frame_timing), **shift -75.5 / -64.5 / -59.0 ps** (reg_rdata outputs) |
| Flat timing of both levels (own check) | setup at SS, hold at SS, TT and FF, both modes | 8 of 8 pass, func setup +19.4 ps and hold +35.9 / +20.0 / +6.1 ps, shift hold +46.0 / +28.0 / +15.2 ps | 8 of 8 pass, func setup +20.2 ps and hold +32.8 / +20.0 / +12.0 ps, shift hold +46.0 / +28.0 / +15.2 ps | **func setup -19.3 ps, func hold -33.8 / -28.3 / -28.6 ps, shift hold -127.9 / -69.5 / -42.2 ps** (SYSREF inputs), shift setup +933.1 ps |
| Slew and capacitance | within the Liberty and SDC limits | met at every corner in both modes, worst slew 0.310 ns against 0.32 ns (u_remap/_12851_/A at SS), worst clock slew 47.8 ps at TT against 60 ps | met at every corner in both modes, worst slew 0.310 ns against 0.32 ns (u_remap/_12851_/A at SS) | **clock slew 203.3 ps at TT** against 60 ps on cfg_clk's reset synchronizer. Data slew and capacitance met at every corner |
| Insertion, dev_clk (own check) | 350 ps, gbx_top only | **441.9 ps, open** against 350 ps (arrivals 378.7 to 441.9 ps over 2,233 sinks), within the 446.7 ps that the clock check holds it to while the item is open | **473.1 ps, fails** the clock check's 446.7 ps (arrivals 415.9 to 473.1 ps over 2,233 sinks) | **518.0 ps, open**, above gbx_top's 446.7 ps, since the ECO's clock round aimed every branch at 481.0 ps |
| Insertion, frm_clk (own check) | 714 ps through both levels | 443.6 ps | 498.3 ps | 494.7 ps |
| Insertion, rx_lclk (own check) | 350 ps, rx_port only | 215.1 and 225.7 ps | 215.1 and 225.7 ps | 211.3 and 219.9 ps (release 1.1's partition, unchanged) |
| Skew (own check) | 80 ps a clock within a level. frm_clk 100 ps across the nine placements and to dev_clk at the crossing registers | dev_clk 63.2 ps, cfg_clk 24.3 ps, scan_clk 63.7 ps in shift over the top's own sinks, frm_clk 28.4 ps at the top, 59.8 ps across the placements, 57.5 ps to dev_clk at the gearbox registers and 56.5 ps at the worst of 4,047 register pairs that cross between frm_clk and dev_clk. In rx_port, frm_clk 48.3 ps and rx_lclk 36.8 and 42.8 ps | dev_clk 57.2 ps, cfg_clk 24.3 ps, scan_clk 57.2 ps in shift over the top's own sinks, frm_clk 33.8 ps at the top, 60.6 ps across the placements, 71.1 ps to dev_clk at the gearbox registers and 69.7 ps at the worst of 4,047 register pairs that cross between frm_clk and dev_clk. In rx_port, frm_clk 48.3 ps and rx_lclk 36.8 and 42.8 ps | **dev_clk 202.3 ps**, with the SYSREF registers 127.3 ps ahead of the mean (sign-off's port window: 47 ps). frm_clk 28.1 ps at the top, 49.7 ps across the placements and 57.5 ps to dev_clk |
| Hold buffers (own check) | under 8% of standard-cell area in rx_port and 10% at the top | rx_port 4.33%, gbx_top 6.19% (3,797 buffers, 374.9 um2) | rx_port 4.33%, gbx_top 6.15% (3,777 buffers, 373.7 um2) | gbx_top_compact 6.67% |
| Idle power (own check) | under 15% of full-load standard-cell power | 10.31% in all (rx_port 7.87%, gbx_top 12.03%) | 10.39% in all (rx_port 7.87%, gbx_top 12.13%) | 10.43% in all |
| SLVT (own check) | under 25% of cells | 0% at both levels | 0% at both levels | 0% at both levels |
| Channels between partitions (own check) | at most 12 um | 11.976 um | 11.976 um | 11.976 um |
| Static IR drop, `ir_drop_pct` | 3% a rail, shared as 1.0% in rx_port and 2.0% in gbx_top | rx_port 0.84% on VDD and 0.82% on VSS, gbx_top 1.00% and 1.20%, 1.84% and 2.02% with rx_port's added | rx_port 0.84% on VDD and 0.82% on VSS, gbx_top 1.00% and 1.20%, 1.84% and 2.02% with rx_port's added | 1.23% (sign-off's IR check passed) |
| Routing, DRC and LVS | clean at both levels | clean, 492,969 um of wire. The top's DRC ran on 148 of its 738 windows | clean, 493,348 um of wire. The top's DRC ran on 148 of its 738 windows | clean: 0 router violations and sign-off's DRC and LVS passed, 484,463 um of wire |
| Coverage | 90% of lines and of branches | rx_port_rel14 99.78% / 98.36%, gbx_top_rel14 99.64% / 98.70% | rx_port_rel13 99.78% / 98.36%, gbx_top_rel13 99.64% / 98.70% | met: 99.61% / 98.64% on the derivative's RTL (sign-off's coverage check) |
| Mutants | 85% of 30, and 70% of 20 in control logic | rx_port_rel14 28 of 30 and 20 of 20, gbx_top_rel14 26 of 30 and 18 of 20, the survivors of release 1.2, which run 30's record lists | rx_port_rel13 28 of 30 and 20 of 20, gbx_top_rel13 26 of 30 and 18 of 20, the survivors of release 1.2, which run 30's record lists | 90% of 30 and 100% of 20 in control logic (sign-off's mutants check on gbx_top_compact) |
| Scan shift and four-state start-up (own checks) | every chain shifts, and no control output is unknown after reset | scan shift passes on the final netlists (3 chains in rx_port, 27 at the top). The four-state check passes on the final netlists of both levels, the top's with rx_port's in its eight placements | scan shift passes on the final netlists (3 chains in rx_port, 27 at the top). The four-state check passes on the final netlists of both levels, the top's with rx_port's in its eight placements | scan shift passes on the derivative's final netlists (27 chains at the top). The four-state check passed on release 1.1's RTL, not on the netlists |

## Open items

Each miss stands as a row in `signoff/pending` with its figure. The rows whose keys name a configuration of releases 1.0, 1.1 and 1.2 or the derivative (bench, coverage, mutants and gatesim, and for releases 1.0 and 1.1 power, ir and the top's throughput goal) list checks that fail because their frozen RTL fails the testbench on the defects that releases 1.2 and 1.3 mend. The rows below use the project's own keys, which have no colon. Work can land while a row is open, and the summaries list every open row.

| Key | Item |
|---|---|
| `clock_tree` | dev_clk's insertion delay is 441.9 ps at SS against 350 ps on release 1.4's final database (run 32), arrivals 378.7 to 441.9 ps over 2,233 sinks. While this item is open, the clock check also holds the insertion to 446.7 ps, the figure that it gave for releases 1.0 and 1.1 (runs 17 and 20), and fails a layout above it, as it fails those of releases 1.2 and 1.3 at 473.1 ps. Release 1.4 lays the partition tree from the divider and aims every branch at the latest register branch that has no step to lose, so what is left to 350 ps is the tree from the dev_clk pin through the scan mux, the trunk and the taps to the register leaves (about 430 ps at SS before any step). Every other rule of the clock check is met on release 1.4's database. On release 1.0's database, which release 1.1 places unchanged, cfg_clk's skew (25.1 ps) and the 1,477 crossing register pairs (68.7 ps) are met, and scan_clk's skew in shift is listed under `scan_clk_release_1_0` (run 33). The structures tried are the stock tree, A, B/C (runs 09 to 11), D (run 14), E (runs 14 to 17) and release 1.4's partition feeds (run 32). |
| `scan_clk_release_1_0` | scan_clk's skew in shift is 104.7 ps at SS against 80 ps on release 1.0's final database (run 33), which release 1.1 places unchanged. cfg_clk's sinks behind the scan muxes arrive first (u_reg_port's 630 at 726.0 to 751.2 ps) and dev_clk's at 769.7 to 830.7 ps, since release 1.0's flow balances each clock in func alone. Release 1.2's close stage holds back cfg_clk's scan mux input for this (run 30). |
| `four_state_release_1_0` | On the final netlists of releases 1.0 and 1.1, started from X, the four-state check finds control outputs unknown after the resets are released, 3,432 output samples over 3,248 sample times, the first on scan_out; tx_data is zero throughout (run 33). The cause was not traced. |
| `idle_power_release_1_0` | The idle power check runs the testbench's workload on the final netlists of releases 1.0 and 1.1, and the workload fails on the defects of their RTL (run 33). The idle power that it read is 10.49% of full-load standard-cell power, against 15%. |
| `compact_build` | gbx_top_compact is not signed off. Run 27 flips the banks north to south, which relieved the gearbox_in strip (420 hot GCells at global route against 2,211 in run 26, routed length 1.29 times the spanning trees against 1.41), and reached a final database with one ECO route. It gives SIGNOFF FAIL on slack (setup -19.3 ps, hold -33.8 ps, shift output hold -75.5 ps) and clocks (the SYSREF registers' 150 ps lead breaks sign-off's 47 ps port window, and a buffer on scan_clk's net gave a clock pin 203.3 ps of slew). Run 28 fixed the clock causes, but a lead inside the port window brought back the SYSREF inputs' shift hold padding (-332.8 ps of setup at global route), so it was stopped; a derivative shift constraint that drops hold into the scan flip-flops' D pins from the functional inputs is the next step. dev_clk insertion is 518.0 ps against 350 ps. |

A row whose reason begins with `tool:` marks a fault of the `signoff` command. Such an item stays open, and the smallest own check stands in for it. No row begins so at present. What the checks leave out is listed in [Integrating gbx_top](doc/integration.rst), section "Open items".

## Building the releases

Each release builds from a clean checkout with the installed tools. Every stage keeps its database under `build/` and is redone when the content of its inputs changes. The thread counts are pinned in `signoff.mk` (rx_port 8, gbx_top 12, and 3 for the partition's sign-off beside the top's build), because a stage repeats exactly only at one thread count.

| Command | What it builds and checks |
|---|---|
| `make signoff` | Release 1.0. It rebuilds both levels to GDS, runs `signoff run --record` and the own checks on rx_port while gbx_top is built, then on gbx_top, and prints the summary. Both levels give SIGNOFF OPEN on the rows that signoff/pending lists for release 1.0's RTL, and the summary passes with 6 open items (run 33). `make signoff-build` builds the two levels without signing them off. |
| `make eco` | Release 1.1. It builds release 1.0 where it is absent and then ECO 1 (`make eco1-build`), which applies `eco/eco1/rtl.patch` to a copy of the RTL and edits release 1.0's final rx_port database by script. It checks that the top's database is release 1.0's byte for byte (`make eco1-top-same`), signs off rx_port_eco1 and then gbx_top_eco1, runs the own checks and prints the summary. |
| `make rel12` | Release 1.2. It copies release 1.1's RTL, applies `releases/1.2/rx_port.patch` and `gbx_top.patch` (`make rel12-rtl`), builds both levels in `build/rel12` with release 1.0's scripts and thread counts (`make rel12-build`, or `make rel12-LEVEL-STAGE` for one stage), signs off rx_port_rel12 beside the top's build and then gbx_top_rel12, runs the own checks and prints the summary. Between the top's mend and final stages, its close stage (`make rel12-gbx_top-close`, script `releases/1.2/close_clocks.tcl`) moves the bank taps that hang on a register leaf above that leaf's clock steps, holds back cfg_clk's scan mux input so that scan_clk meets its skew in shift, runs the ECO's setup and hold rounds again and routes the changes. The partition's stages hash only its own patch. `make rel12-handoff` writes the hand-off views with the RTL in `build/rel12/handoff`, and `make rel12-clock-bad` shows the top's clock check failing on a copy of the final database with two registers clocked late. |
| `make rel13` | Release 1.3. It copies release 1.2's RTL and applies `releases/1.3/gbx_top.patch` (`make rel13-rtl`), synthesizes the top from it, and puts the change into release 1.2's top as routed by its close stage: `releases/1.3/eco_stale.tcl` adds the new register and its four gates by script, the ECO's setup and hold rounds run again, one ECO route wires the changes and the top's final stage follows (`make rel13-gbx_top-eco`, `make rel13-gbx_top-final`). The partition is release 1.2's. It signs off rx_port_rel13, which is release 1.2's partition in release 1.3's testbench, beside the top's build and then gbx_top_rel13, runs the own checks and prints the summary. `make rel13-handoff` and `make rel13-picture` write its views and picture. |
| `make rel14` | Release 1.4. It copies release 1.3's RTL and applies `releases/1.4/gbx_top.patch` (`make rel14-rtl`), synthesizes the top from it for the equivalence check and the hand-off, and lays out the top on release 1.3's top as its ECO routed it, in three stages: the feeds stage (`make rel14-gbx_top-feeds`, script `releases/1.4/clock_feeds.tcl`) lays the partition tree again from the divider, moves the bank clock pins that hang on a register tap in front of it and routes that change; the clock stage (`make rel14-gbx_top-clock`, script `releases/1.4/clock_retarget.tcl`) reads the routed branches at SS, takes out every clock step that holds a branch later than the latest register branch without steps, lets cfg_clk's scan mux input follow in shift, runs the ECO's setup and hold rounds again and routes once; then the top's final stage (`make rel14-gbx_top-final`). The partition is release 1.2's. It signs off rx_port_rel14, which is release 1.2's partition in release 1.4's testbench, beside the top's build and then gbx_top_rel14, runs the own checks and prints the summary. `make rel14-handoff` and `make rel14-picture` write its views and picture. |
| `make compact` | Release 2.0. It builds release 1.0's rx_port where it is absent, ECO 1's partition and then gbx_top_compact (`make compact-build`), signs off rx_port_eco1 and then gbx_top_compact, runs the derivative's floorplan check and the own checks, and prints the summary. |
| `make handoff`, `make eco1-handoff`, `make compact-handoff` | The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, chain list, SPEF and SDC of both modes) of release 1.0, 1.1 and 2.0 in `build/handoff/`, `build/eco1/handoff/` and `build/compact/handoff/`, one folder for each level. With `LEVEL_HANDOFF_SOURCE=FOLDER`, `make handoff` takes a level's views from the 6_final files in that folder without building it. |
| `make release-hashes` | Prints the stage hashes of releases 1.0 and 1.1, which the derivative's files must leave as they are. |

The release bars are judged by `signoff run signoff/LEVEL.toml --release`, which no make target runs. Run 17 ran it on release 1.0, run 20 on release 1.1, run 30 on release 1.2, run 31 on release 1.3 and run 32 on release 1.4.

Every summary judges in the same way (`scripts/summary.py`). Exit status 0 means that every level gave SIGNOFF PASS or SIGNOFF OPEN, by which the command says that all that failed is on the pending list, and that every own check passed or is open. A failing clock check is open, and shows as OPEN, when `signoff/pending` lists each rule that it fails, its log was taken on the expected final database, it passes every other rule once and the log holds the check's closing line. In `make signoff` and `make eco` the four-state and idle power checks may stand open too: the check must have printed exactly one error line, and a row under its key must begin with that error's text, figures and all. The summary then lists the open items and their count. A release is signed off only when every level gives SIGNOFF PASS and the summary lists no open item. Exit status 1 means that something failed or could not be read, such as a level with neither SIGNOFF PASS nor SIGNOFF OPEN, a check that failed on anything unlisted, or a missing or garbled status, verdict or log, and the make target stops with an error. You can judge a kept folder again with `make signoff-summary SIGNOFF_SUMMARY=FOLDER`, `make eco1-summary ECO1_SUMMARY=FOLDER` or `make compact-summary COMPACT_SUMMARY=FOLDER`.

The stages of one level can also be built alone:

| Command | What it does |
|---|---|
| `make LEVEL-synth`, `-place`, `-cts`, `-route`, `-final` | the flow's stages of rx_port or gbx_top, up to fill and GDS |
| `make rx_port-abstract` | the partition's LEF and Liberty for each corner, one corner a session |
| `make LEVEL-picture`, `make compact-picture` | the routed layout picture, in `build/LEVEL/pictures/` or `build/compact/gbx_top/pictures/` |
| `make compact-place`, `-cts`, `-route`, `-final` | the stages of gbx_top_compact, in `build/compact/` |
| `make compact-wire-groups` | gbx_top_compact's global-route wire length by net group |
| `make rx_port-check` | the floorplan and scan targets of the placed partition |
| `python3 model/gen_workload.py` | regenerates the workload vectors in `tests/cases/workload` |

## Testing and CI

The test command is

    make test

which `.ci/run` calls on every landing. To run CI as it runs there, call `.ci/run` from the checkout. It installs make, git, python3, patch and pytest only where they are missing, fails when `signoff`, `openroad`, `yosys`, `verilator` or the flow under `$FLOW_HOME` is absent, and runs `make test` with 8 cores for the layout steps and 7 for the simulation steps (set `CI_CORES` and `CI_SIM_CORES` to change them).

The simulation steps read no layout, so they run beside the layout steps. Each step starts once the steps whose results it reads have passed, and a step whose prerequisite failed is reported as not run. `make test` fails when any step fails or is not run, names those steps, and keeps each step's log in `build/ci/logs/` and its time and result in `build/ci/times.txt`. A clean clone with an empty HOME, on 4 cores for the layout steps and 3 for the simulation steps, took 1,806 s (30.1 min) with release 1.4's ECO rounds and the partition's release run beside it (commit f0508ff), and the `bench` step, at 1,397 s, set that time. You can run one step with `make ci-STEP`, or a few with `make test CI_STEPS='lock model'`, which also runs the steps that they wait for.

| Step | Waits for | What it checks |
|---|---|---|
| `lock` | | the locked limits against their copies (`signoff lock`) |
| `model` | `lock` | the Python reference model's tests |
| `bench` | `lock` | `signoff run --only lock,design,bench,coverage,mutants` on release 1.4's RTL of rx_port_rel14 and gbx_top_rel14, side by side |
| `compact-bench` | `lock` | `signoff run --only lock,design,bench` on gbx_top_compact, which builds release 1.1's RTL and so fails the testbench on the rows that signoff/pending lists for it |
| `misses` | `lock` | the listed misses on release 1.4's RTL, each of which must fail with its listed error. Release 1.4 has none, so the step only builds the RTL testbench |
| `seeds` | `misses` | the idle seeds 2 to 5 that once failed, each run alone on release 1.4's RTL |
| `place`, `checks` | `lock`, `place` | release 1.2's rx_port, which release 1.4 places, through placement, held to its constraints, macros and supplies |
| `views` | `place` | LEF and Liberty of the placed partition, the three corners side by side |
| `early` | `views` | `signoff run --early` on the placed partition and on release 1.4's synthesized top against the placed partition's views |
| `compact` | `views` | gbx_top_compact placed around those views, held to its outline, pins, macros, layers, scan chains and spare gates, and judged early |
| `floorplan` | `place` | the floorplan and scan targets of the placed partition |

## Tools

The project needs the machine's sign-off command `signoff` (`signoff help`), which judges every level. Only its verdict SIGNOFF PASS signs a level off, and the project writes no copy of its checks. Its lvs check counts as well taps only the tap masters that the level itself places, so gbx_top places rx_port's tap cell (TAPCELL_ASAP7_75t_R) to have the partitions' taps counted (run 12). The flow also needs OpenROAD-flow-scripts with the ASAP7 platform under `$FLOW_HOME` (default `/opt/orfs/flow`), OpenROAD, Yosys with its built-in slang front end, KLayout, Verilator, Icarus Verilog and Python 3 with pytest.

## Documents

- [Quandong-GBX specification](doc/plan.rst): the plan, with clocking, floorplan, budgets and verification.
- [Quandong-GBX interface](doc/interface.rst): ports, register map, protocol, resets and the outcome of colliding requests.
- [Integrating gbx_top](doc/integration.rst): outline, pins, clocks, scan, power and open items for chip integration.
- [Design review](doc/design_review.rst): the review findings, their fixes and the run that covers each.
- [Release notes](doc/release_notes.rst): each release, its figures, hand-off views and build times.
- [Runs](runs/runs.rst): the table of runs, with a record of each run that decided something in `runs/`.
- [ECO 1 plan](eco/eco1/plan.rst): the change and the bounds of ECO 1.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `rx_port/`, `gbx_top/` |
| `sim/` | behavioural models of the two register-file macros |
| `tb/` | the self-checking testbench gbx_top_tb |
| `model/` | the Python reference model and its tests |
| `tests/cases/` | test inputs that the project generates |
| `constraints/` | SDC for each level and mode |
| `flow/` | the flow library and the settings and scripts of rx_port, gbx_top and gbx_top_compact |
| `eco/` | ECO 1's RTL patch, scripts and plan |
| `designs/` | the file lists of rx_port and of ECO 1's configurations |
| `scripts/` | the project's own checks and hand-off scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/`, `runs/` | the documents and the run records |
