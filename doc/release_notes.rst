Release notes
=============

gbx_top is released with its eight rx_port partitions as one hard block. Release 1.0 is the first build in which both levels give SIGNOFF PASS. Release 1.1 is release 1.0 with ECO 1, which fixes an erratum inside rx_port and leaves the top's database as it was. Release 1.2 mends the defects at the ports of releases 1.0 and 1.1 in a new layout of both levels. Release 1.3 mends a defect of release 1.2's top data path by an ECO. Release 1.4 mends the top's clock tree of releases 1.2 and 1.3 by scripted stages on release 1.3's routed top, and it is the release that you should integrate. Release 2.0 is to be gbx_top_compact, the same top in a smaller outline, and it is not made yet. Every figure below names the run that made it, and the record of each run is in ``runs/``.

Release 1.0
-----------

Release 1.0 is commit 89e6c13, where its note first stood. The repository carries no tag for it. Its RTL, constraints and flow files are those that built run 17. Both levels were built from an empty build folder at commit 1f9c8ff, and the top's final stage was redone at commit 129abdc with two steps ahead of it. The first takes out the clock steps that a nested branch got twice, and the second ties the supply pins of the scan trees. The commits between 129abdc and 89e6c13 change only the documents, the run records, the text of the pending row and the recorded sign-off figures. ``make signoff`` on main builds release 1.0's layouts with run 17's layout and timing figures (runs 20 and 33). With the present testbench, which checks the defects at the ports that release 1.2 mends, its sign-off gives SIGNOFF OPEN at both levels (run 33): the bench, coverage, mutant and gate-level checks, the power and IR drop checks, whose workload runs the testbench on the final netlists, and the top's throughput goal, which reads the testbench's figure, fail and stand in ``signoff/pending``.

What release 1.0 closed:

- SIGNOFF PASS at both levels, with 28 checks passed at rx_port and 29 at gbx_top, and the release runs (``signoff run --release``), which gave SIGNOFF PASS with 29 checks at rx_port and 30 at gbx_top (run 17).
- The top's slew. No pin is over 0.32 ns at any corner, against 95, 104 and 152 pins at SS, TT and FF in run 16.
- The SYSREF registers' place against the mean dev_clk arrival, 26.7 ps of the 47.1 ps allowed at SS.
- Every own check but the top's clock check (run 17), and the hand-off views of both levels.

What stays open in release 1.0:

- dev_clk's insertion delay, 446.7 ps at SS against 350 ps. It stands in ``signoff/pending`` under ``clock_tree``.
- scan_clk's skew in shift, 104.7 ps at SS against 80 ps over the top's own sinks (run 33), a rule that the clock check judges since release 1.2. cfg_clk's sinks behind the scan muxes arrive first (u_reg_port at 726.0 to 751.2 ps) and dev_clk's at 769.7 to 830.7 ps. It stands in ``signoff/pending`` under ``scan_clk_release_1_0``. cfg_clk's skew (25.1 ps) and frm_clk against dev_clk at 1,477 crossing register pairs (68.7 ps) are met.
- The checks of the present testbench that release 1.0's RTL fails, as above (run 33).
- The four-state check on the final netlists: 3,432 samples with an unknown control output, the first on scan_out (run 33). It stands in ``signoff/pending`` under ``four_state_release_1_0``.
- The idle power check, whose workload fails on the final netlists (run 33). It stands in ``signoff/pending`` under ``idle_power_release_1_0``.
- The mutants that the sign-off draw left alive, which run 17's record lists with the outcome of each.

Erratum, fixed in release 1.1. While both lanes of a partition are held in reset, that partition's frame-clock gate is shut, so dev_rst_n does not clear its late and buffer-error flags. This goes against the reset table of *Quandong-GBX interface*. The late_dev run shows it on release 1.0's RTL. With release 1.0's views you must not rely on LANE_FAULT's late bit after a dev_rst_n taken with both lanes of the partition in reset.

The scan run landed after release 1.0. At gate level it failed from one start state on release 1.0's testbench, and the cause was the testbench (run 18). Release 1.0's databases pass it with the fixed testbench (run 20). The weaknesses of the flow that do not change the released layout are listed in *Integrating gbx_top*, section "Open items".

Every figure in the table is from run 17. Sign-off figures are from ``signoff run`` on that build, and the rows marked "own check" are from the project's checks in ``scripts/``, which ``make signoff`` ran on the same final databases. The register files have a typical Liberty view only, so every timing, power and IR figure that rests on them is an estimate.

.. list-table:: Release 1.0 against its targets (run 17)
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Sign-off, rx_port
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed
     - sign-off
   * - Sign-off, gbx_top
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed
     - sign-off
   * - Throughput
     - 128 bits every dev_clk cycle
     - 128
     - sign-off bench
   * - Setup at SS with OCV, rx_port
     - no negative slack, both modes
     - func +1452.7 / +1466.7 / +1474.7 ps and shift +2527.5 / +2679.2 / +2764.2 ps at SS / TT / FF
     - sign-off
   * - Hold, rx_port
     - no negative slack at SS, TT and FF, both modes
     - func +42.5 / +23.8 / +11.5 ps, shift +48.9 / +22.3 / +7.5 ps
     - sign-off
   * - Setup at SS with OCV, gbx_top
     - dev_clk at 941 ps, both modes
     - func +29.2 / +164.4 / +238.4 ps, shift +959.7 / +972.8 / +982.1 ps at SS / TT / FF
     - sign-off
   * - Hold, gbx_top
     - no negative slack at SS, TT and FF, both modes
     - func +24.2 / +13.5 / +6.6 ps, shift +24.2 / +13.5 / +5.7 ps
     - sign-off
   * - Flat timing of both levels
     - setup at SS, hold at SS, TT and FF, both modes
     - 8 of 8 pass. Func setup +31.9 ps and hold +24.2 / +13.5 / +6.6 ps, shift setup +932.7 ps and hold +37.0 / +20.8 / +7.7 ps
     - own check
   * - Slew and capacitance
     - within the Liberty and SDC limits
     - met at both levels in both modes at every corner. gbx_top's worst slew is 0.300 ns against 0.32 ns (wire3986/A at SS) and its worst load 9.2 fF against 23.0 fF
     - sign-off
   * - Clock slew at TT
     - 60 ps
     - rx_port 24.1 ps, gbx_top 31.9 ps
     - sign-off
   * - Port registers against the mean clock arrival
     - 5% of the period
     - dev_clk 26.7 ps of 47.1 ps at SS. Every other clock is within a quarter of its bound
     - sign-off
   * - Insertion, rx_lclk
     - 350 ps
     - 211.3 and 219.9 ps
     - own check
   * - Skew within rx_port
     - 80 ps a clock
     - frm_clk 43.3 ps, rx_lclk 38.6 and 42.1 ps
     - own check
   * - Insertion, dev_clk
     - 350 ps
     - **446.7 ps, open** (arrivals 385.7 to 446.7 ps over 2,206 sinks)
     - own check
   * - Skew, dev_clk
     - 80 ps
     - 61.1 ps over every sink, the banks' clock pins and the tx_frm_clk register included
     - own check
   * - Insertion, frm_clk
     - 714 ps through both levels
     - 474.5 ps
     - own check
   * - Skew, frm_clk
     - 80 ps at the top, 100 ps across the nine placements and to dev_clk at the gearbox registers
     - 25.2 ps at the top, 59.3 ps across the placements, 68.7 ps to dev_clk
     - own check
   * - Hold buffers
     - under 8% (rx_port) and 10% (gbx_top) of standard-cell area
     - rx_port 4.39%, gbx_top 7.33% (3,573 buffers, 356.4 um2)
     - own check
   * - Idle power
     - under 15% of full-load standard-cell power
     - 10.48% in all (rx_port 7.70%, gbx_top 12.59%), from gate-level activity of the final netlists. With the present testbench the workload fails on release 1.0's RTL, so the check fails, having read 10.49% (run 33, listed under ``idle_power_release_1_0``)
     - own check
   * - SLVT
     - under 25% of cells
     - 0% at both levels
     - own check
   * - Utilization, rx_port
     - 54%
     - 53.8% with fill counted
     - sign-off
   * - Die area, gbx_top
     - at most 70,000 um2 (``die_area_um2``)
     - 406.242 x 171.18 um (69,540.5 um2), 45.6% of the core in cells
     - sign-off
   * - Channels between partitions
     - 12 um at most
     - 11.976 um
     - own check
   * - Static IR drop
     - 3% a rail, 1.0% in rx_port and 2.0% in gbx_top
     - rx_port 0.84% on its worse rail, gbx_top 1.00% on VDD and 1.20% on VSS, and 1.84% and 2.04% with rx_port's added
     - sign-off
   * - Power at the workload, TT
     - 
     - gbx_top 186.7 mW, each partition counted at its own 5.72 mW and each bank at 2.0 mW
     - sign-off
   * - Routing, DRC, LVS
     - clean at both levels
     - clean at both levels. The top's DRC ran on 148 of its 738 windows, and on two more draws of 148 (seeds 2 and 3) with no violation
     - sign-off
   * - Coverage
     - 90% of lines and of branches
     - rx_port 99.8% / 97.8%, gbx_top 99.4% / 98.0%
     - sign-off
   * - Mutants
     - 85% of 30, and 70% of 20 in control logic
     - rx_port 28 of 30 and 15 of 20, gbx_top 26 of 30 and 19 of 20
     - sign-off
   * - Scan shift
     - every chain shifts
     - rx_port 3 chains. gbx_top 27 chains with 4,122 scan flip-flops at the top (2,172, 1,320 and 630 on its own chains, 24 through the partitions), 0 wrong bits
     - own check
   * - Four-state start-up
     - no control output unknown after reset
     - pass, 3,248 samples after reset, on the RTL (the check did not simulate the netlists then). On the final netlists it fails: 3,432 unknown output samples, the first on scan_out (run 33, listed under ``four_state_release_1_0``)
     - own check

``make handoff`` writes release 1.0's views from the final database of each level to ``build/handoff/LEVEL/``. They are not committed.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, built by ``make eco`` from release 1.0's final databases. ECO 1's files are those of commit 86554a4, and its figures are from run 20. With the testbench of that run, ``signoff run`` gave SIGNOFF PASS for rx_port_eco1 and gbx_top_eco1 with 29 checks passed each, and the release runs (``signoff run --release``) gave SIGNOFF PASS for both with 30 checks each. The present testbench checks the defects at the ports that release 1.2 mends, which release 1.1's RTL still has. With it both levels give SIGNOFF OPEN (run 33), on the same kinds of rows in ``signoff/pending`` as release 1.0, and the summary of ``make eco`` passes with its open items: the two levels, dev_clk's insertion delay, scan_clk's skew in shift, the four-state check and the idle power check, each with release 1.0's figure, since the top's database is release 1.0's. Release 1.1 is therefore not signed off.

The fix. ECO 1 opens each partition's frame-clock gate while frm_rst_n is asserted, so that dev_rst_n clears the elastic buffers' late and buffer-error flags as the reset table of *Quandong-GBX interface* requires. The RTL change is ``eco/eco1/rtl.patch``, which make applies to a copy of the RTL, and the plan and its bounds are in ``eco/eco1/plan.rst``. At rx_port the ECO adds one OR2x2 cell in the place of a decap cell and routes its three nets with every other net held. Sign-off's frozen check gives 1 cell added and 3 nets rerouted, with placement, pins, ports and clock tree frozen. The top's database is release 1.0's byte for byte, and only its partition views and GDS are new.

Every timing, slew, IR, hold-buffer and idle figure is that of run 17. The table gives the figures that differ from release 1.0 (run 20).

.. list-table:: Figures of release 1.1 that differ from release 1.0 (run 20)
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 17)
     - Release 1.1 (run 20)
   * - rx_port standard-cell area
     - 1144.94 um2
     - 1145.03 um2 (+0.087 um2, the OR2)
   * - rx_port wire length
     - 31,997 um
     - 32,010 um
   * - rx_port static IR drop, VDD / VSS
     - 0.84% / 0.82%
     - 0.837% / 0.822%
   * - Mutants caught at rx_port, all / control
     - 28 of 30 / 15 of 20
     - 29 of 30 / 20 of 20
   * - Mutants caught at gbx_top, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 / 20 of 20

The testbench of release 1.1 differs from release 1.0's in these runs:

- The scan run follows the rule for a return from scan_mode in *Quandong-GBX interface*, section "Resets".
- The idle run's seeds 2 to 5 pass, and they are replayed in both run lists and in CI.
- The late_dev run replaces the late run in ECO 1's run lists.
- New phases catch mutants rx_port 96, 97 and 105 and gbx_top 23 (runs 18 and 19).

The mutants that survive ECO 1's draw are rx_port 24 and gbx_top 8, 18 and 24, and runs 19 and 20 give the reason for each. With the same tests on release 1.0's RTL, run 19 measured coverage of 99.77% of lines and 98.32% of branches at rx_port and 99.61% and 98.64% at gbx_top.

What stays open in release 1.1 is dev_clk's insertion delay (``signoff/pending``, key ``clock_tree``), scan_clk's skew in shift (``scan_clk_release_1_0``), the four-state check on the netlists (``four_state_release_1_0``) and the checks of the present testbench that its RTL fails (run 33).

``make eco1-handoff`` writes release 1.1's views from ECO 1's final databases to ``build/eco1/handoff/LEVEL/``. They are not committed. The sizes in the table are in bytes, from run 20's ``make eco1-handoff``, with the first 12 hex digits of each file's SHA-1.

.. list-table:: Hand-off views of release 1.1 (run 20)
   :header-rows: 1

   * - View
     - rx_port
     - gbx_top
     - Contents
   * - ``LEVEL.gds``
     - 12,733,936 (c25267cf0f00)
     - 89,392,606 (b11789ad1525)
     - GDS, with the partitions' layout merged in at the top. The register files are empty cells
   * - ``LEVEL.lef``
     - 34,167 (b9ecece132be)
     - 213,739 (e82bd30ef1ab)
     - abstract LEF, pins and obstructions
   * - ``LEVEL_slow.lib``
     - 224,157 (a1f454a1384c)
     - 537,722 (9eaefb0a4b6c)
     - Liberty at SS. rx_port's also times the lane registers' clock from scan_clk
   * - ``LEVEL_typical.lib``
     - 223,855 (05c1c75456da)
     - 537,458 (6aa250603b35)
     - Liberty at TT
   * - ``LEVEL_fast.lib``
     - 223,568 (b1f7f65c5a07)
     - 536,052 (94865d3d8d58)
     - Liberty at FF
   * - ``LEVEL.v``
     - 1,837,724 (4d21b8b93777)
     - 5,707,743 (29286c657955)
     - scan-inserted netlist
   * - ``LEVEL.pg.v``
     - 2,822,923 (6698527c07dd)
     - 16,850,145 (bbcaf2b7facb)
     - scan-inserted netlist with VDD and VSS
   * - ``LEVEL.chains.csv``
     - 167 (25d85c589c91)
     - 1,734 (a51642ad031d)
     - scan chains, with their ports, the flip-flops at the level, the partitions passed, the length and the scan_out polarity
   * - ``LEVEL.spef``
     - 11,802,958 (2a3b8ebf8e14)
     - 67,881,003 (e88afeb4d84d)
     - extracted parasitics, one file for every corner, since the kit has one set of extraction rules
   * - ``LEVEL.func.sdc``
     - 79,320 (80153a66c7d3)
     - 472,480 (3e14f304ae85)
     - function-mode constraints as the tool wrote them
   * - ``LEVEL.shift.sdc``
     - 79,196 (66f6915471ed)
     - 1,104,937 (228b888a57dd)
     - shift-mode constraints as the tool wrote them
   * - ``constraints/LEVEL.func.sdc``, ``.shift.sdc``
     - 5,629 and 2,633
     - 8,648 and 3,407
     - the constraints of both modes as written by hand

Against run 17's views, rx_port's GDS, netlists and SPEF grew by the ECO's cell and nets, and the top's GDS by the new partition GDS. Both LEFs and the top's netlists and SPEF kept their sizes. The views of releases 1.0 and 1.1 were not compared byte by byte.

Release 1.2
-----------

Release 1.2 mends the defects at the ports of releases 1.0 and 1.1 that the README lists: stale TX samples from before a start, the first TX block after tx_on, the JESD204C sync header stream and bit order, the JESD204B FCHK, the SYSREF moved flags after dev_rst_n, a lane held in reset from power-up and configuration copies that a write could race. Its RTL is release 1.1's with the patches in ``releases/1.2``, and both levels are laid out again by ``make rel12`` with release 1.0's scripts and constraints, so its outline, pins, floorplan and grid are release 1.0's. The testbench checks each defect, and the RTL of releases 1.0 and 1.1 fails it, so signoff/pending lists their bench, coverage, mutant and gate-level checks, their power and IR drop checks, which run the testbench's workload on the final netlists, and the top's throughput goal of both, which reads the testbench's figure (run 33).

The partition is run 29's. The top is run 29's routed and mended database with a close stage (run 30): the tree stage had hung the taps of banks 6 and 7 on a register leaf, which left dev_clk with 80.8 ps of skew, and cfg_clk's tree was 100 ps shorter than dev_clk's in shift, which left scan_clk with 173.2 ps. ``releases/1.2/close_clocks.tcl`` moves those taps and holds back cfg_clk's scan input, the ECO's rounds run again, and one ECO route wires the changes with 0 violations. Release 1.2's commit is the one that records run 30.

What release 1.2 closed:

- SIGNOFF PASS at both levels: rx_port_rel12 with 28 checks (run 29) and gbx_top_rel12 with 29 (run 30), and the release runs (``signoff run --release``), which gave SIGNOFF PASS with 29 checks at rx_port_rel12 and 30 at gbx_top_rel12 (run 30).
- The testbench, coverage, mutant and gate-level checks on the mended RTL with run 30's testbench. The testbench's table run now shows release 1.3's defect on it, so signoff/pending lists those checks for release 1.2.
- Every skew rule of the clock check, which now also judges cfg_clk, scan_clk in shift and every register pair that crosses between frm_clk and dev_clk.
- The four-state check on the final netlists of both levels, which it now simulates.

What stays open in release 1.2:

- A defect of the top's data path, which release 1.3 mends: after a change of RELEASE, TX samples can come from another cycle (see Release 1.3).
- dev_clk's insertion delay, 473.1 ps at SS against 350 ps (``signoff/pending``, key ``clock_tree``), 26.4 ps more than release 1.0's.
- The mutants that the sign-off draw left alive: rx_port_rel12 2 of 30, gbx_top_rel12 4 of 30 and 2 of 20 in control logic. Run 30's record lists each with what a test would need.
- The partitions' scan_clk sinks are not judged against the top's in shift.

.. list-table:: Release 1.2 against release 1.1 (runs 20, 29 and 30)
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 20)
     - Release 1.2 (runs 29 and 30)
   * - Setup at SS, func / shift
     - +29.2 ps / +959.7 ps
     - +20.7 ps / +917.3 ps
   * - Hold at SS, TT and FF, func
     - +24.2 / +13.5 / +6.6 ps
     - +32.8 / +20.0 / +12.0 ps
   * - Hold at SS, TT and FF, shift
     - +24.2 / +13.5 / +5.7 ps
     - +32.8 / +20.0 / +11.2 ps
   * - rx_port setup and hold at SS
     - +1.453 ns, +7.5 ps
     - +1.368 ns, +10.3 ps
   * - Synthesized cells, rx_port / gbx_top
     - 8,170 / 24,770
     - 8,456 / 35,107
   * - Wire length, rx_port / gbx_top
     - 32,010 / 424,320 um
     - 33,472 / 493,131 um
   * - Power at the workload, gbx_top
     -
     - 188.6 mW
   * - dev_clk insertion and skew
     - 446.7 ps, 61.1 ps
     - 473.1 ps, 57.2 ps
   * - Hold buffers, rx_port / gbx_top
     - 4.39% / 7.33%
     - 4.33% / 6.14%
   * - Idle power
     - 10.48%
     - 10.38%
   * - Static IR drop, gbx_top VDD / VSS
     - 1.00% / 1.20%
     - 1.00% / 1.20%
   * - Coverage, gbx_top lines / branches
     - 99.61% / 98.64% (run 19)
     - 99.63% / 98.69%
   * - Mutants, rx_port / gbx_top, all and control
     - 29 of 30, 20 of 20 / 27 of 30, 20 of 20
     - 28 of 30, 20 of 20 / 26 of 30, 18 of 20

The top has 10,337 more synthesized cells than release 1.1's (35,107 against 24,770), in the same outline, with 6,079 um2 of standard-cell area after layout. How they divide among the mends was not broken down.

``make rel12-handoff`` writes release 1.2's views, with the RTL that they were built from, to ``build/rel12/handoff/``. They are not committed. The sizes in the table are in bytes, from run 30's ``make rel12-handoff``, with the first 12 hex digits of each file's SHA-1.

.. list-table:: Hand-off views of release 1.2 (run 30)
   :header-rows: 1

   * - View
     - rx_port
     - gbx_top
     - Contents
   * - ``LEVEL.gds``
     - 13,257,240 (fd73f032305a)
     - 107,687,496 (3ccc7a15f43e)
     - GDS, with the partitions' layout merged in at the top. The register files are empty cells
   * - ``LEVEL.lef``
     - 34,167 (b9ecece132be)
     - 213,739 (e82bd30ef1ab)
     - abstract LEF, pins and obstructions
   * - ``LEVEL_slow.lib``
     - 225,119 (675974253471)
     - 537,718 (c04530a6c438)
     - Liberty at SS. rx_port's also times the lane registers' clock from scan_clk
   * - ``LEVEL_typical.lib``
     - 224,826 (8ba44dcd3612)
     - 537,304 (89cd7c5f48c9)
     - Liberty at TT
   * - ``LEVEL_fast.lib``
     - 224,591 (1756c2af423a)
     - 535,905 (e8e828d3fd72)
     - Liberty at FF
   * - ``LEVEL.v``
     - 1,914,669 (e90994d3818f)
     - 7,785,082 (a8e77679ccea)
     - scan-inserted netlist
   * - ``LEVEL.pg.v``
     - 2,916,251 (56c8c13d1a54)
     - 19,594,441 (28bee6f7f1f6)
     - scan-inserted netlist with VDD and VSS
   * - ``LEVEL.chains.csv``
     - 167 (25d85c589c91)
     - 1,735 (78a92d5d30bb)
     - scan chains, with their ports, the flip-flops at the level, the partitions passed, the length and the scan_out polarity
   * - ``LEVEL.spef``
     - 12,416,546 (64da4732a357)
     - 90,102,761 (147cd8c48676)
     - extracted parasitics, one file for every corner
   * - ``LEVEL.func.sdc``
     - 81,980 (e8c68755b8f9)
     - 472,678 (60dec9dcf93f)
     - function-mode constraints as the tool wrote them
   * - ``LEVEL.shift.sdc``
     - 79,196 (09ff261abfa7)
     - 1,124,942 (48f1ac46c2eb)
     - shift-mode constraints as the tool wrote them
   * - ``constraints/LEVEL.func.sdc``, ``.shift.sdc``
     - 5,629 and 2,633
     - 8,338 and 3,407
     - the constraints of both modes as written by hand; the top's functional file is release 1.2's copy without the cfg_clk to frm_clk bound
   * - ``rtl/``
     - 
     - 
     - release 1.2's RTL, which both levels were built from

Release 1.3
-----------

Release 1.3 mends a defect of release 1.2's top: after a change of RELEASE, and after a realignment of P, TX samples could come from another cycle than the one their slot stands for. The lanes that run at the change were released by the old offset and P, and they go on sending until the fall of sync_n reaches their partitions, but gearbox_in and the remap placed and marked their words by the new ones, 4 positions a step of RELEASE away from P(t). ``releases/1.3/gbx_top.patch`` holds the remap's marks cleared, and the framers' start back, until every lane that ran at the change has stopped, so those samples read as zero, as *Quandong-GBX specification*, section "Latency", now gives. The testbench's table run shows the defect on release 1.2's RTL, so signoff/pending lists release 1.2's bench, coverage, mutant and gate-level checks.

Release 1.3 places release 1.2's partition unchanged. Its top is release 1.2's routed database with the change put in by a scripted ECO (``make rel13``, run 31): ``releases/1.3/eco_stale.tcl`` adds the new register, in its scan chain, and four gates, the ECO's setup and hold rounds add 12 hold buffers, one ECO route wires the changes with 0 violations, and the top's final stage follows. Sign-off's equivalence check proves the final netlist equal to the synthesis of release 1.3's RTL. Release 1.3's commit is the one that records run 31.

What release 1.3 closed:

- SIGNOFF PASS at both levels: rx_port_rel13 with 28 checks and gbx_top_rel13 with 29, and the release runs (``signoff run --release``), which gave SIGNOFF PASS with 29 checks at rx_port_rel13 and 30 at gbx_top_rel13 (run 31).
- The testbench, coverage, mutant and gate-level checks on the mended RTL with no pending row.

What stays open in release 1.3:

- dev_clk's insertion delay, 473.1 ps at SS against 350 ps, as in release 1.2. That is past the 446.7 ps to which the clock check now holds it while the target is open, so the clock check and ``make rel13-summary`` fail on it, and release 1.4 mends it. The clock round aims every branch at the partition tree's east leg, which release 1.2's tree stage gave two buffers where the west leg has one.
- The mutants that the sign-off draw leaves alive, the same as release 1.2's: rx_port_rel13 2 of 30, gbx_top_rel13 4 of 30 and 2 of 20 in control logic.
- Samples from before a realignment of P are not judged by the testbench, which finds no realignment with lanes running that its runs can reach.
- The partitions' scan_clk sinks are not judged against the top's in shift.

Release 1.3's figures differ from release 1.2's by less than 1 ps of slack and 0.1% elsewhere, and run 31's record gives both side by side: setup +20.2 ps at SS, hold +32.8 / +20.0 / +12.0 ps in both modes, 493,348 um of wire, 188.6 mW, hold buffers 6.15% of the top's standard-cell area, coverage 99.64% of lines and 98.70% of branches, and 26 of 30 and 18 of 20 mutants caught.

``make rel13-handoff`` writes release 1.3's views, with the RTL that they were built from, to ``build/rel13/handoff/``, in the same form as release 1.2's. Only the top's views differ from release 1.2's. The target was not run in run 31, so this release has no table of view sizes and SHA-1.

Release 1.4
-----------

Release 1.4 mends a defect of the top's clock tree in releases 1.2 and 1.3: dev_clk's insertion delay of 473.1 ps at SS, past the 446.7 ps that the open item gave for releases 1.0 and 1.1. The ECO's clock round had aimed every branch at the partition tree's east leg, to which the tree stage gave two buffers where the west leg has one, and held every register branch back to it. While the 350 ps target stays open, the clock check now holds the insertion to 446.7 ps and fails releases 1.2 and 1.3 on it.

Release 1.4 places release 1.2's partition unchanged. Its top is release 1.3's routed database with two scripted stages before the final stage (``make rel14``, run 32): ``releases/1.4/clock_feeds.tcl`` lays the partition tree again from the divider, two legs and four quarter buffers that each drive two partitions' frm_clk pins, and hangs the clock pins of banks 6 and 7 in front of the register tap that they shared, and an ECO route wires it. ``releases/1.4/clock_retarget.tcl`` then reads the routed branches at SS and takes out every clock step that holds a branch later than the latest register branch without steps (235 steps out, 16 in), cfg_clk's scan mux input follows in shift, the ECO's setup and hold rounds add 20 hold buffers, and one ECO route wires all of it with 0 violations. The RTL is release 1.3's with ``releases/1.4/gbx_top.patch``, which mends a comment of frame_timing, and synthesizes to the same 35,084 cells. Sign-off's equivalence check proves the final netlist equal to that synthesis. Release 1.4's commit is the one that records run 32.

What release 1.4 closed:

- SIGNOFF PASS at both levels: rx_port_rel14 with 28 checks and gbx_top_rel14 with 29, and the release runs (``signoff run --release``), which gave SIGNOFF PASS with 29 checks at rx_port_rel14 and 30 at gbx_top_rel14 (run 32).
- dev_clk's insertion of 441.9 ps at SS, within the clock check's 446.7 ps, with every other rule of the clock check met: dev_clk skew 63.2 ps, cfg_clk 24.3 ps, scan_clk 63.7 ps in shift, frm_clk 28.4 ps at the top, 59.8 ps across the nine placements and 443.6 ps through both levels, 57.5 ps to dev_clk at the gearbox registers and 56.5 ps over 4,047 crossing register pairs.

What stays open in release 1.4:

- dev_clk's insertion delay against the 350 ps target (``signoff/pending``, key ``clock_tree``). What is left is the tree from the dev_clk pin through the scan mux, the trunk and the taps to the register leaves, which no clock step holds back.
- The mutants that the sign-off draw leaves alive, the same as release 1.2's: rx_port_rel14 2 of 30, gbx_top_rel14 4 of 30 and 2 of 20 in control logic.
- Samples from before a realignment of P are not judged by the testbench, which finds no realignment with lanes running that its runs can reach.
- The partitions' scan_clk sinks are not judged against the top's in shift.

Release 1.4's figures against release 1.3's (run 32): setup +19.2 ps at SS (+20.2), hold +35.9 / +20.0 / +6.1 ps in func and +35.9 / +20.0 / +6.6 ps in shift (+32.8 / +20.0 / +12.0 ps in both), 492,969 um of wire (493,348), 188.3 mW (188.6), standard-cell area 6,061.33 um2 (6,080.57), hold buffers 6.19% of the top's standard-cell area (6.15%), coverage 99.64% of lines and 98.70% of branches and 26 of 30 and 18 of 20 mutants caught (the same). The worst hold at FF is on register branches that the clock stage brought up to one clock step earlier than their neighbours. Run 32's record gives the rest.

``make rel14-handoff`` writes release 1.4's views, with the RTL that they were built from, to ``build/rel14/handoff/`` (run 32): for each level the GDS, the LEF, Liberty at SS, TT and FF, each corner written in a session of its own, the netlists with and without supplies, the scan chain list, the SPEF and the SDC of both modes. The top's GDS is 107,589,892 bytes, its SPEF 90,013,885 and its netlist 7,762,458. rx_port's views are those of release 1.2's partition.

Release 2.0 (not yet made)
--------------------------

Release 2.0 is to be gbx_top_compact, the same top in an outline of at most 56,000 um2 (``die_area_um2`` in ``signoff/gbx_top_compact.limits.toml``), with release 1.1's rx_port. Its floorplan is given in *Quandong-GBX specification*, section "Floorplan". The partition row is as in gbx_top but flush with the core at both sides, and a 62.91 um band holds the sixteen banks in one row, which gives a die of 388.638 x 143.91 um (55,928.9 um2). It also carries spare gates for metal-only ECOs. Findings P1 to P5 of *Design review* come from the review of this floorplan before its build. Release 2.0 has no commit yet, because the derivative is not signed off, and its open item stands in ``signoff/pending`` under ``compact_build``. Its sign-off was last run in run 27. On release 1.1's RTL, which it builds, the testbench's workload now fails (run 33, at RTL), so its power and IR drop checks and its throughput goal, which read that workload, are expected to fail as well; ``signoff/pending`` lists them from that reading, and they have not been run on its netlists.

You build it with ``make compact``, which builds release 1.0's rx_port where it is absent, ECO 1's partition and then the derivative, signs off rx_port_eco1 and gbx_top_compact, runs the derivative's floorplan check and the own checks on its databases, and prints its summary. ``make compact-handoff`` writes its views to ``build/compact/handoff/``, ``make compact-wire-groups`` gives its global-route wire length by net group, and ``make compact-gcell-usage`` the GCell usage of its bands. ``make release-hashes`` prints the stage hashes of releases 1.0 and 1.1, which the derivative's files leave as they are (run 22). CI places the derivative, checks its outline, pins, macros, layers, scan chains and spare gates, judges it early (step ``compact``) and runs its bench (step ``compact-bench``).

.. list-table:: Builds of gbx_top_compact so far
   :header-rows: 1

   * - Run
     - Stage reached
     - Figures
   * - 21
     - placement only, without spare gates, to judge the floorplan
     - setup WNS +117.7 ps on dev_clk with ideal clocks, fences 14.1%, 11.4% and 24.2% full
   * - 22
     - synthesis to the ECO's repair rounds, stopped in the ECO's route
     - 267 spare gates of 13 kinds. Setup -480.9 ps routed before the ECO and +12.7 ps after its setup round. The clock round added 1,046 BUFx2 for an aim of 549.6 ps, because the partition tree's west pins were late. rx_port_eco1 signed off again with SIGNOFF PASS (29 checks)
   * - 23
     - tree stage only, on run 22's placement
     - partition frm_clk pins 10.6 ps apart, against 31.8 ps in run 22
   * - 24
     - placement, tree and global route, stopped in detailed route
     - partition pins 1.1 ps apart at the tree stage, but the tree's nets routed up to 2.07 times their designed length. 612,215 um at global route
   * - 25
     - tree, route, the ECO and its route. The mend stage was still running when last recorded
     - partition pins 1.2 ps apart at the tree stage and 7.1 ps on the routed wires. The clock round added 287 BUFx2 for an aim of 455.2 ps. Setup -485.7 ps routed before the ECO and +13.4 ps after its setup round. 589,651 um at global route, against 486,107 um for gbx_top
   * - 26
     - tree, route, the ECO and its route, the mend's first reading. Stopped for run 27
     - ECO route 0 violations in 1 h 08 min without a restart. The mend then found 6 slew misses at FF on strip nets. 585,608 um at global route, 1.41 times the spanning trees
   * - 27
     - final database, sign-off and release run
     - banks flipped north to south. 548,576 um at global route, 1.29 times the spanning trees, 420 hot strip GCells against 2,211. Flow route 0 violations in 52 min, ECO route in 51 min, no mend route. SIGNOFF FAIL on slack (setup -19.3 ps, hold -33.8 ps, shift output hold -75.5 ps) and clocks (SYSREF port skew 127.3 ps, clock slew 203.3 ps). dev_clk insertion 518.0 ps

Run 27 is the first build of the derivative to reach a final database. It flips every bank north to south (R180 and MX), so that the read data pins face gearbox_out and the crossbar's stage 1 stands north of the row instead of in the gearbox_in strip, and it starts gearbox_out's fence 4.40 um above the row to give stage 1 a band of 12 rows. Findings P6 to P10 of *Design review* come from the review of that change. Its ECO was routed once, and sign-off passed every group but slack and clocks. The SYSREF registers' lead of run 26 breaks sign-off's port window, and a buffer that the ECO's setup round put on scan_clk's net caused the clock slew and the shift output-hold misses. Run 28 fixed the clock causes and added a close stage that repairs setup and hold once more on the routed database, but with the SYSREF lead inside the port window the tree stage padded the SYSREF inputs again for shift hold, and the build was stopped in detailed route (runs 27 and 28).

On run 27's final database the top's scan shift and idle power (10.43%) pass, the four-state start-up check passes on release 1.1's RTL, and flat timing repeats sign-off's misses and adds shift hold at the SYSREF inputs (-127.9 ps at SS). The hand-off views of the derivative are not yet written. dev_clk's insertion is 518.0 ps against 350 ps (run 27). The crossbar's wires are longer than in gbx_top, and *Quandong-GBX specification*, section "Floorplan", gives the figures by net group.

Build times
-----------

Run 20 ran on one machine of 15 cores. Its build stages ran at the thread counts pinned in ``signoff.mk`` (rx_port 8 and gbx_top 12), and its sign-off steps at the counts that the table gives. A full ``make signoff`` from an empty build folder takes about 2 h 45 min, and ``make eco`` about 55 min more (run 20).

.. list-table:: Releases 1.0 and 1.1 (run 20)
   :header-rows: 1

   * - Step
     - Command
     - Wall time
   * - Release 1.0, both levels to GDS from an empty build folder
     - ``make signoff-build``
     - 1 h 52 min, of which rx_port took 15 min
   * - Release 1.0 sign-off on that build
     - ``make signoff BESIDE_CORES=7 SIGNOFF_CORES=7``
     - 51 min
   * - ECO 1 build
     - ``make eco1-build ECO1_CORES=8``
     - 6 min
   * - ECO 1 sign-off and own checks
     - ``make eco SIGNOFF_CORES=8``
     - 49 min
   * - Release runs
     - ``signoff run signoff/LEVEL.toml --release``
     - 6 min for rx_port_eco1 at 7 threads, 17 min for gbx_top_eco1 at 12 threads

In release 1.0's build, the top's ECO route took 39 minutes for 727 new or resized cells, and the mend stage's incremental route 32 minutes (run 17).

gbx_top_compact was built at 12 threads (``NUM_CORES=12``). Run 22 is the first build of it, and runs 24 and 25 are the build with the partition tree of release 2.0.

.. list-table:: gbx_top_compact by stage
   :header-rows: 1

   * - Stage
     - Run 22
     - Runs 24 and 25
   * - Synthesis
     - 1 min 30 s
     - 
   * - Floorplan and placement
     - 8 min
     - 8 min
   * - Tree and hold sessions
     - 8 min and 3 min
     - 11 min
   * - Global route
     - 11 min
     - 11 min
   * - Detailed route
     - 1 h 20 min
     - 1 h 14 min
   * - ECO repair rounds
     - 19 min
     - 18 min
   * - ECO route
     - stopped after 2 h 4 min, of which the global route took about 1 h 36 min
     - 68 min, of which the global route took 5 min and the detailed route 59 min (run 25)

The ECO's route of run 22 ran at gbx_top's global-route adjustment of 0.5, at which the routed strip overflows. In run 25 the same global route had not ended after about 9 minutes and was stopped, and the derivative's ECO route now runs at 0.25.
