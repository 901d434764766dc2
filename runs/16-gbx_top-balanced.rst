gbx_top balanced clock branches
===============================

This run builds both levels by one ``make signoff`` in a fresh clone of main (/work/run16) with an empty build folder, to close run 15's open classes at their causes: the clock rule that the deck forbids, the clock nets that detoured, the skews of the routed trees, the data-path gate's enable path, the ECO's blind spot behind the clock gates, its slew repair at SS only and its hold-buffer count. The thread count is pinned in signoff.mk: rx_port at 8, as in runs 13 and 15, the top at 12, and rx_port's sign-off beside the top's build at 3.

The run was made twice at commit b176131. The first ``make signoff`` (started 2026-12-21 06:46 UTC) found rx_port's stages up to date, since they had been made by ``make rx_port-final rx_port-abstract NUM_CORES=8`` in the same clone at commit 14a90ca with the same inputs, and built the top through its tree stage, detailed routing and the ECO's rounds. The build was cut at about 09:30 UTC during the ECO's incremental route, and the machine came back without the build folder. The second ``make signoff`` (started 09:34 UTC) ran in a new clone of the same commit with an empty build folder and built both levels from the RTL. The figures below from the tree stage to the ECO's hold rounds are the first build's. The sign-off figures are the second build's, which repeats the first at the same thread counts. Where the second build's logs differ from the first's, this record says so.

The views of rx_port are written again only when the routed level or their script changes (commit 1083549), since write_timing_model may order a pin's arcs differently from one session to the next. Two builds of run 15's layout gave typical and fast views that differed only in the order of two of scan_mode's scan_clk checks.

Changes built
-------------

Commit 8c9aafb, from trials on run 15's databases in scratch folders:

- The clock rule keeps the minimum width and doubles the spacing on M6 and M7 (``clock_spaced``). Run 15's ``clock_double`` doubled the width too, an even multiple of the minimum that the deck forbids (M6.W.3 and M7.W.3), and the wider wire needed more spacing than the router gave it. The technology LEF's width table for M6 and M7 allows 0.032, 0.16, 0.288, 0.416 and 0.544 um.
- Rows of their own for the clock branches. The partition tree, the scan_clk tree to the partitions and scan_clk's run from the east pin lie on three rows in the band between the partitions' north edge and the banks' south edge (84.1, 87.0 and 89.8 um). The ungated dev_clk branch, the frame chain, the scan feed to the hub and both cfg_clk runs rise from the hub on M7 to five rows above the banks and fences (162.5 to 168.9 um, 1.6 um apart), run west there and drop to their loads. Their buffers stand 60 um apart instead of 33, so that the longer way does not bring frm_clk's own registers late.
- A table of every upper clock net's designed length (the rectilinear spanning tree over its pins) against its routed length, written at global route (``report_clock_lengths`` in ``flow/gbx_top/clock_lengths.tcl``, ``build/gbx_top/reports/.../5_1_clock_lengths.txt``) and from the final database (``make gbx_top-clock-report``).
- A first ECO round, ``clock``, balances the branches at SS on the extracted routed wires (``flow/gbx_top/clock_balance.tcl``). Every clock net that drives dev_clk or frm_clk sinks is a branch, with the mean arrival of its registers, of its banks plus 40 ps, or of its partition pin plus rx_port's mean latency of 77 ps. Each branch more than 10 ps ahead of the latest register or partition branch gets BUFx2 steps in front of its last driver, as many as its lead over one step's delay asks for, up to 12.
- The hold repairs after the tree and in the ECO leave alone the nets of every path with less than 150 ps of setup slack at SS (``flow/gbx_top/critical.tcl``).
- The ECO reads the ICG cells' CLK to GCLK arcs without their ``when`` condition, as sign-off's timing does (``flow/gbx_top/liberty.tcl``), so it times the paths behind a gate whose SE or ENA is held at 1.
- The ECO's hold margins are 5, 5 and 12 ps at SS, TT and FF. An endpoint that repair_timing leaves under the margin gets an HB1xp67 in front of it unless its setup slack at SS is under 100 ps. Every hold round repairs slew and capacitance at its corner with the scan ports free.

Trials before the build
-----------------------

Each trial ran in a scratch folder on run 15's databases, which stay under /var/cache/quandong-run15.

*The ECO's reading against sign-off's.* Run 15's ECO read +15.0 ps of shift hold at FF on the scan_in[23] path into u_port_6, and sign-off -25.2 ps. An ECO-style session on run 15's final database at FF, with the kit's Liberty, read +29.3 ps on its own extraction and +29.5 ps on sign-off's SPEF, so neither the extraction nor the order of reading explains the gap. Sign-off reads its own copies of the SEQ libraries, in which the ICG cells' CLK to GCLK arcs have no ``when : "(ENA) + (!ENA * SE)"`` condition. OpenSTA passes no clock edge through an arc whose condition is false, and in shift scan_en holds SE at 1, so with the kit's Liberty scan_clk did not reach frm_clk or the partitions' frm_clk pins through the divider gate, and the ECO saw the path only through the partition's scan_clk pin. With the condition removed, the same session read -25.2 ps in shift at FF and +3.8 ps of hold and +197.3 ps of setup in func at FF, sign-off's figures to the tenth of a ps. The remaining difference is the ECO's own, because its new wires are timed unrouted. Run 15's last func rounds read +17.1, +15.2 and +15.0 ps at SS, TT and FF, where sign-off read the routed result at +38.0, +22.1 and +3.8 ps, so FF lost 11.2 ps to the routing and gets a 12 ps margin, and SS and TT get 5 ps.

*The ECO's rounds on run 15's routed database.* The clock round read 228 branches at SS with aims from 401.4 to 555.9 ps (154.5 ps of spread), aimed at the latest register or partition branch, 548.8 ps (a partition pin of the tree's branch to u_port_2 and u_port_3, plus 77 ps) and put in 825 BUFx2 of 24.7 to 31.3 ps each, for planned aims from 534.1 to 564.4 ps. A first version measured each branch again after its buffers. It put in 1,434 and read 84 ps of spread, because the nets whose pins move lose their extracted parasitics until the ECO route, so the round now plans from each branch's first buffer and leaves the reading to the final database. The setup round then read -152.7 ps and repaired it to +12.3 ps with 111 cells, and listed 588 nets on the paths to 172 endpoints under 150 ps. The func round at FF read -33.4 ps and added 375 hold buffers (+11.8 ps after), where run 15's round at 15 ps added 1,726. The shift round at FF added 62 and left one endpoint under its margin (RSZ-0064), u_sysref_rx/sample_q's D pin at -9.2 ps. Two hold cells in front of it brought the round to +12.0 ps.

*Clock nets at global route, on run 15's placement.* On run 15's routed database 28 of 80 upper clock nets are more than 10% longer than designed, the worst clock_scan_port_1_0_net at 4.29 times (40.9 um designed, 175.3 um routed) and clock_free_net_0 at 4.04 times. Its global route shows why. The 26 um net from (146.5, 125.4) to (172.1, 125.4) um rises on M7 to y = 157 um and runs there on M6, since the M6 tracks of the bank field were taken. Rows of their own 2.7 um apart inside the field left 33 of 82 nets over 10% (worst 3.69 times, clock_frame_net_1), and global routing again sent the west branches round the field. With the rows above the banks, 31 of 88 are over 10%, the worst dev_clk_dp_tap_4 at 1.83 times, and the west branches at 1.08 to 1.29 times. The nets still over 10% are the data-path H-tree's own nets in the field and short nets whose length the router's grid rounds up by 2 to 4 um.

*The tree stage, on run 15's placement.* With the branches at 33 um a buffer over their longer way, frm_clk's own registers landed at 486.6 ps against the data path's 363.1 ps. At 60 um they land at 396.9 ps against 363.5 ps, close to run 15's tree stage (386.7 against 355.5 ps). With the ICG arcs unconditioned in the tree stage's shift hold session as well, that session added 2,963 hold buffers instead of about 630, for frm_clk branches that the estimate puts 35 ps behind the data path and that the ECO's clock round evens out, so the tree stage keeps the kit's Liberty and the ECO repairs those paths.

Tree stage
----------

The placement and the tree came out as in the trial on run 15's placement, to the tenth of a ps, so the top's placement does not depend on the thread count. The clock arrivals are read with placement parasitics at SS (the flow's estimate).

.. list-table:: Clock arrivals at the tree stage, SS, estimated
   :header-rows: 1

   * - Sinks
     - Arrival
   * - Data-path gate, clock pin
     - 138.8 ps
   * - Divider gate, output
     - 173.7 ps
   * - Data-path registers, mean
     - 363.5 ps
   * - Framers
     - 403.8 ps
   * - Ungated registers, after three balancing buffers
     - 367.8 ps
   * - frm_clk's own registers
     - 396.9 ps
   * - Partitions' frm_clk pins, against a target of 273.5 ps
     - 342.8 to 346.3 ps

After the tree's setup repair the worst setup read +42.5 ps. The list of setup-critical nets held 689 nets on the paths to 161 endpoints, and the fast-corner hold session left those nets alone.

.. list-table:: Hold sessions at the tree stage
   :header-rows: 1

   * - Session
     - Endpoints found
     - Worst before
     - Buffers added
     - Worst after
     - Buffers in run 15
   * - Fast corner
     - 1,677
     - -67.3 ps
     - 2,386
     - +11.1 ps
     - 2,344
   * - Shift
     - 1,089
     - -19.2 ps
     - 1,001, 526 of them in their loads' fences
     - +17.0 ps
     - 630

Global route
------------

Global routing had no overflow at the end (472,820 um, M6 at 13.9%, M7 at 1.0%). The table of upper clock nets (``5_1_clock_lengths.txt``) has 18 of 78 nets more than 10% longer than designed, against 28 of 80 routed in run 15. The ten worst are listed here.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Designed
     - Globally routed
     - Ratio
   * - dev_clk_dp
     - 9
     - 166.2 um
     - 304.4 um
     - 1.83
   * - cfg_clk_branch
     - 2
     - 2.2 um
     - 4.0 um
     - 1.80
   * - dev_clk_dp_tap_4
     - 8
     - 59.9 um
     - 100.9 um
     - 1.68
   * - dev_clk_dp_tap_10
     - 12
     - 76.8 um
     - 124.3 um
     - 1.62
   * - clknet_1_0__leaf_cfg_clk_branch
     - 17
     - 41.8 um
     - 60.4 um
     - 1.44
   * - clock_dp_quarter_1_net
     - 5
     - 116.6 um
     - 163.6 um
     - 1.40
   * - dev_clk_root
     - 2
     - 1.4 um
     - 1.7 um
     - 1.26
   * - dev_clk_dp_tap_0
     - 4
     - 28.5 um
     - 33.6 um
     - 1.18
   * - clock_scan_port_0_net
     - 3
     - 99.6 um
     - 115.7 um
     - 1.16
   * - clknet_0_cfg_clk_branch
     - 3
     - 24.6 um
     - 28.5 um
     - 1.16

Every branch that runs west from the hub is now within 12% of its design (dev_clk_free 1.12, the frame, free, scan and cfg_clk chains 1.08 or less), and so are the partition tree's nets. The bound of 10% on every upper clock net is not met. The data-path H-tree's own nets in the bank field still detour (dev_clk_dp, from the data-path gate to its two halves and the banks' taps, by 1.83 times), and some short nets are longer by the 2 to 4 um that the router's grid adds at their pins (cfg_clk_branch, 2.2 um designed). The H-tree has to serve the field and was not moved. The ECO's clock round evens out what its detours cost.

Routing
-------

Detailed routing converged in seven iterations and 1 h 04 min at 12 threads, at a peak of 25.9 GB (run 15: nine iterations, 1 h 40 min at 8 threads):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 13,527
     - 3,300
     - 2,746
     - 127
     - 1
     - 1
     - 0

ECO
---

*Clock round.* On the routed database, extracted, the 228 branches' aims spread from 348.3 to 455.3 ps at SS (107.0 ps, against run 15's 154.5 ps). The latest were the partition tree's branches (pins at 349.4 to 362.7 ps, aims 426.4 to 439.7 ps) and banks 10 and 11 (arrivals 414.2 and 415.3 ps, aims 454.2 and 455.3 ps). The earliest were the data-path taps 0, 2 and 3 and the ungated leaves (348.3 to 358.3 ps). The round aimed at 439.7 ps and put 401 BUFx2 in front of 222 branches (68 with one, 134 with two, 15 with three and 5 with four), for planned aims from 425.8 to 455.3 ps (29.5 ps).

*Setup round at SS.* Setup read -35.3 ps with the clock round's buffers in, and +13.4 ps after 106 new cells (100 BUFx2, 6 BUFx24) and the resizing of repair_design and repair_timing. The list of setup-critical nets held 513 nets on the paths to 136 endpoints.

*Hold rounds*, each in a session of its own with one corner loaded, the slack columns the round's own reading before and after:

.. list-table::
   :header-rows: 1

   * - Round
     - Margin
     - Worst hold before
     - Endpoints under the margin
     - Hold buffers
     - Worst hold after
   * - shift SS
     - 5 ps
     - -6.7 ps
     - 3
     - 3
     - +7.6 ps
   * - shift TT
     - 5 ps
     - -4.2 ps
     - 11
     - 11
     - +5.1 ps
   * - shift FF
     - 12 ps
     - -10.3 ps
     - 197
     - 169
     - +12.0 ps
   * - func SS
     - 5 ps
     - +32.4 ps
     - 0
     - 0
     - +32.4 ps
   * - func TT
     - 5 ps
     - +17.5 ps
     - 0
     - 0
     - +17.5 ps
   * - func FF
     - 12 ps
     - +7.9 ps
     - 14
     - 14
     - +12.0 ps

The rounds added 197 hold buffers, against 3,237 in run 15, and no round left an endpoint for the fallback cell. No round found slew or capacitance to repair at its corner with the scan ports free. Func setup at SS read +9.5 ps in the last func round at SS.

*Incremental route.* The ECO placed 749 new or resized cells and rerouted 435 nets. Detailed routing went from 3,421 violations to 222, 147, 12 and 0 in 47 min at 12 threads (peak 26.3 GB). The second build's detailed routing, the ECO's rounds and the incremental route gave the same counts as the first build's, iteration by iteration, and the same cells in every round.

*GDS.* In the second build the first ``make signoff`` stopped at the GDS merge of the top, where KLayout could not open 6_final.def (``RuntimeError: Unable to open file ... 6_final.def (errno=2) in Layout.read``), although the final report had written that file seven minutes before and it was in place afterwards. The same merge command, run again outside make on the same files, read the DEF and wrote the GDS in 21 s. ``make signoff`` was started again on the same clone at 13:22 UTC, found every stage up to the ECO up to date, and made the final stage again (fill, final report and GDS), which passed. The cause of the failed read was not found.

*Sign-off steps.* To finish in time, the second ``make signoff`` was stopped after the top's final stage, and its remaining steps were run by the same make targets from 13:33 UTC: ``make signoff-gbx_top`` (8 threads) beside ``make signoff-partition`` (4 threads), then the top's own checks (``make signoff-own``) and ``make signoff-summary``. ``make signoff`` runs the top's sign-off after the partition's, but here the two ran side by side on the same build.

Routed clock nets and branches
------------------------------

On the final database (``make gbx_top-clock-report``, ``6_clock_lengths.txt``) 3 of 78 upper clock nets are more than 10% longer than designed, against 18 at global route and 28 of 80 in run 15:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Designed
     - Routed
     - Ratio
   * - dev_clk_dp
     - 9
     - 166.2 um
     - 281.9 um
     - 1.70
   * - clock_dp_quarter_1_net
     - 5
     - 116.6 um
     - 148.5 um
     - 1.27
   * - clock_scan_port_0_net
     - 3
     - 99.6 um
     - 111.9 um
     - 1.12
   * - dev_clk_dp_tap_8
     - 14
     - 126.2 um
     - 138.8 um
     - 1.10
   * - clock_scan_port_1_net
     - 3
     - 99.6 um
     - 108.7 um
     - 1.09
   * - clknet_1_0__leaf_cfg_clk_branch
     - 17
     - 41.8 um
     - 45.0 um
     - 1.07
   * - clock_scan_port_1_0_net
     - 3
     - 49.8 um
     - 53.0 um
     - 1.06
   * - clock_cfg_out_net_0
     - 2
     - 89.8 um
     - 94.6 um
     - 1.05
   * - clknet_0_cfg_clk_branch
     - 3
     - 24.6 um
     - 25.7 um
     - 1.05
   * - dev_clk_dp_tap_0
     - 4
     - 43.4 um
     - 45.3 um
     - 1.04

The bound of 10% is met by every upper clock net but the data-path H-tree's root net dev_clk_dp and its quarter net clock_dp_quarter_1_net, which leave the data-path gate at the hub through the bank field, and the scan_clk feed clock_scan_port_0_net. The short nets that global routing had rounded up by a few um are within bounds once routed in detail.

The branch table of the same report reads each branch's aim at SS from the final database's extracted wires (registers' mean arrival, banks' arrival plus 40 ps, partition pins plus rx_port's 77 ps):

.. list-table::
   :header-rows: 1

   * - Branches
     - Count
     - Before the clock round (routed, run 16)
     - Planned by the round
     - After (final database)
   * - Register leaves
     - 188
     - 348.3 to 408.2 ps
     - 
     - 400.6 to 449.2 ps
   * - Bank taps
     - 32
     - 389.6 to 455.3 ps
     - 
     - 425.5 to 446.8 ps
   * - Partition pins of the frm_clk tree
     - 8
     - 426.4 to 439.7 ps
     - 
     - 435.2 to 451.3 ps
   * - All
     - 228
     - 348.3 to 455.3 ps (107.0 ps)
     - 425.8 to 455.3 ps (29.5 ps)
     - 400.6 to 451.3 ps (50.7 ps)

The balancing halved the spread of the branches, but it missed its plan by 21 ps. The round plans each branch from the delay of one BUFx2 driving the branch's whole net, 26 to 31 ps, while a BUFx2 step that drives only the next step's input on a short wire gives less. The earliest branch after the round, the leaf clock_leaf_net_dev_clk_dp_tap_1_3 under the data-path tap 1, was planned from 366.4 to 425.8 ps with two steps and lands at 400.6 ps, so each step gave about 17 ps. The same holds for the other leaves of tap 1, which now form the early end of the table. A round that measures each step's delay on its own short wire, or a second round on the routed result, would close most of the remaining gap.

Sign-off
--------

rx_port gives SIGNOFF PASS with 28 checks passed, with the same figures as runs 13 and 15 (setup +1.453 ns at SS, hold +7.5 ps at FF in shift). A release run of rx_port on the same build (``signoff run signoff/rx_port.toml --release``) also gives SIGNOFF PASS, 29 passed.

The top gives SIGNOFF FAIL with 27 checks passed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 492 s
           fail slew/func/SS: 95 pins over; worst u_remap/stage1_select_q[291]$_DFF_P_/D 0.5459 ns (at most 0.32)
           fail slew/func/TT: 104 pins over; worst u_remap/stage1_select_q[291]$_DFF_P_/D 0.5029 ns (at most 0.32)
           fail slew/func/FF: 152 pins over; worst u_remap/stage1_select_q[291]$_DFF_P_/D 0.4821 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 499 s
   PASS  routing      6 of 6 items passed, 2107 s
   PASS  drc          3 of 3 items passed, 3241 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rx_port: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL gbx_top (not signed off): 27 passed; failed: electrical, levels

*levels* failed because the top's sign-off ran beside rx_port's, whose folder its first step had emptied. Once rx_port's run had ended with SIGNOFF PASS, ``signoff run signoff/gbx_top.toml --only levels`` on the same build passed (1 of 1). In ``make signoff`` the two run one after the other, so this failure comes from the way the steps were run here, not from the design.

*electrical* fails on slew at every corner, in both modes. The worst pins are the D pins of four stage-1 select registers of the remap, behind the wire buffer wire6671, a BUFx2 on a 73 um net with 37.6 fF (0.546 ns at SS, 175 ps of wire delay), an output buffer to scan_out[15] over 149 um, and scan_en's SE pins on the remap and gearbox_in registers, at about 0.37 ns. The ECO's logs show the cause. Its setup round found 115 slew violations at SS and repaired them with 106 buffers, and every hold round after it found some (56 at SS, 6 at TT, 7 at FF) and added none. Each round replays the earlier rounds' changes on the routed database and reads the changed nets with wires that no longer fit their pins, so repair_design's own estimate found those nets within the limit. On the final database, with every net routed and extracted, a session of repair_design at SS found 25 violating nets and repaired 24 of them with 8 buffers and one resized cell. Commit 566c262 added a second ECO pass that runs repair_design at SS, TT and FF on the routed result of the first pass and routes the changes again. Its trial, under Trial below, showed that it leaves the worst pins as they were, and it was taken out again.

The other checks pass: lvs, ir, drc (148 of 738 windows, 0 judged markers), routing, slack, clocks, corners, gatesim, equiv, crossings, power, mutants (26 of 30, 19 of 20 in control), bench and coverage (99.35% of lines, 97.97% of branches).

.. list-table::
   :header-rows: 1

   * - gbx_top at sign-off
     - Run 15
     - Run 16
   * - Setup, func, SS / TT / FF
     - -150.2 ps at SS
     - +14.1 / +215.7 / +273.3 ps
   * - Setup, shift, SS / TT / FF
     - met
     - +958.7 / +972.1 / +981.7 ps
   * - Hold, func, SS / TT / FF
     - +38.0 / +22.1 / +3.8 ps
     - +29.9 / +17.6 / +5.4 ps
   * - Hold, shift, SS / TT / FF
     - +4.9 / -12.2 / -25.2 ps
     - +29.9 / +17.6 / +5.8 ps
   * - Slew over 0.32 ns, pins at SS / TT / FF
     - 138 / 132 / 178
     - 95 / 104 / 152
   * - Routing check, DRC
     - 7 M6 spacings, and 270 M6.W.3 and 63 M7.W.3
     - clean, clean
   * - IR drop, VDD / VSS
     - 1.00% / 1.20%
     - 1.00% / 1.20%
   * - Cell area, power at the workload
     - 4,817.7 um2, 186.4 mW
     - 4,710.8 um2, 140.7 mW

Own checks
----------

All on the final databases of both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15
     - Run 16
   * - Clock, gbx_top at SS
     - dev_clk 533.6 ps, skew 164.8 ps, and frm_clk 111.0 / 168.5 / 154.1 ps (before the ECO)
     - dev_clk insertion 446.7 ps (fails 350 ps) and skew 61.2 ps. frm_clk skew 31.7 ps at the top, 59.4 ps across the nine placements and 71.8 ps to dev_clk at the gearbox registers. frm_clk insertion 472.4 ps through both levels
   * - Clock, rx_port at SS
     - rx_lclk 211.3 / 219.9 ps, skew 38.6 / 42.1 ps, frm_clk 43.3 ps
     - the same
   * - Flat timing, run 12's shift constraints
     - func setup -150.2 ps
     - 8 of 8 pass: func setup +14.1 ps, func hold +29.9 / +17.6 / +5.4 ps, shift setup +932.6 ps, shift hold +29.9 / +17.6 / +8.4 ps
   * - Hold buffers
     - gbx_top 10.22%, rx_port 4.39%
     - gbx_top 7.58% (3,584 buffers, 357.1 um2 of 4,710.5 um2), rx_port 4.39%
   * - SLVT share
     - 0%
     - 0% at both levels
   * - Channels
     - 11.976 um
     - 11.976 um
   * - Scan shift
     - 27 chains at the top, 3 in rx_port
     - 27 chains at the top (its own 2,172, 1,320 and 630 flops, and 24 through the partitions), 3 in rx_port, 0 wrong bits
   * - Four-state start-up
     - pass
     - pass
   * - Idle ratio
     - 10.64% (rx_port 7.70%, gbx_top 12.91%)
     - 10.48% (rx_port 7.70%, gbx_top 12.63%), every pin annotated

``make signoff-summary`` ends with every own check passing but the top's clock check, and the two sign-off verdicts:

.. code-block:: text

   rx_port              exit 0       SIGNOFF PASS rx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   gbx_top              exit 1       SIGNOFF FAIL gbx_top (not signed off): 27 passed; failed: electrical, levels; ...
   gbx_top-clock        exit 2       FAIL
   Not signed off: see the lines above and the logs in /work/run16/build/signoff-summary

The top's clock check fails on dev_clk's insertion alone, which the specification's closure rules let stand in signoff/pending with its structures. The data-path gate's enable path, which missed by 150.2 ps in run 15, reads +74.2 ps at SS from rx_on_q to the gate's ENA pin in a session on the final database with the flow's SPEF (sign-off's worst setup path, at +14.1 ps, runs from u_frame_timing/position[0] to a gearbox_in bank write register), since the hold repairs left the nets of every path under 150 ps alone and no hold buffer went onto rx_on_q's net. The shift hold on the scan_in[23] path into u_port_6 is met at every corner, since the ECO now times the paths behind the ICG cells as sign-off does.

Trial
-----

The second ECO pass of commit 566c262 was tried in a scratch folder on a copy of run 16's routed database after the first pass (5_route.odb after the incremental route), with the same scripts and settings that make gives it:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations found (nets)
     - Cells added or resized
     - Setup at the corner, before and after
     - Hold at the corner
   * - slew_slow
     - 25
     - 8 buffers (3 BUFx2, 5 BUFx24), 1 resized, 24 nets repaired
     - +14.1 to +16.9 ps
     - +29.9 ps
   * - slew_typical
     - 7
     - none
     - +230.5 ps
     - +17.6 ps
   * - slew_fast
     - 9
     - none
     - +275.8 ps
     - +5.4 ps

The round at SS, on wires that are all routed and extracted, repaired what the first pass had left. The rounds at TT and FF found 7 and 9 violating nets and repaired none. Which nets these are was not read. They may be the SS round's new nets, which those rounds read without routed wires as the first pass did, or clock nets, which repair_design leaves alone. Whether sign-off's misses at TT and FF are gone is known only from the routed result. The incremental route of the trial (8 threads, 9 new or resized cells, 10 nets rerouted) went from 476 violations to 363 and then to 0. Read on the routed result with the ECO's own extraction, 104 pins are over 0.32 ns at SS and 169 at FF, and the worst pins are exactly those of sign-off, at the same slews:

.. code-block:: text

   u_remap/stage1_select_q[291]$_DFF_P_/D  320.000  545.884 -225.884 (VIOLATED)
   u_remap/stage1_select_q[361]$_DFF_P_/D  320.000  527.648 -207.648 (VIOLATED)
   u_remap/stage1_select_q[111]$_DFF_P_/SE 320.000  377.193  -57.193 (VIOLATED)

The same reading on the database before the pass was not made, so the difference against sign-off's 95 and 152 pins may come from the two extractions as well as from the pass. Either way repair_design leaves the nets of the worst pins alone even with every wire routed and extracted. It counts them among its violations and then judges each net on its own wire estimate, which puts wire6671's 73 um net within the limit. The pass was taken out again, and the class needs a repair that measures each net over the limit on its extracted wires and buffers or resizes it in place, as mend_hold_ends does for hold.

What was not checked
--------------------

The second ECO pass (commit 566c262, taken out again) was tried on a copy of the routed database only, and its result was read with the project's own extraction, not by sign-off. The drc check ran on 148 of the top's 738 windows. The balancing round's step delay is taken from one buffer driving the whole branch net, and the routed result missed its plan by 21 ps.
