gbx_top_compact with its banks flipped north to south
=====================================================

This run rebuilt the derivative from placement with ``make compact-final NUM_CORES=12`` on commit 236445f, which flips every bank north to south (R180 and MX), starts gearbox_out's fence on the row boundary 4.40 um above the bank row, and keeps spare clusters out of a second macro's halo. Synthesis is run 26's, whose stage hash the change leaves as it was. Trial D of run 26 had tested the same files to global route at 3 threads, and this run's global route repeats its figures exactly.

The gearbox_in strip
--------------------

The bank's read data pins lie in the bottom 6.2 um of its edge in R0 and MY, so in runs 22 to 26 the crossbar's stage 1 stood in the strip beside gearbox_in's write fan-out and sent its outputs north through the channels to gearbox_out. With the banks flipped, the read data leave each bank at the row's north edge, and the stage-1 logic settles in the channels' north halves and in the band of 12 rows below gearbox_out's fence. Review rows P6 to P10 in *Design review* cover the change.

.. list-table:: Global route (``make compact-gcell-usage`` and ``make compact-wire-groups``)
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
     - This run
   * - Extra iterations, overflow
     - 11, 0
     - 11, 0
     - 5, 0
   * - Wire length
     - 589,651 um
     - 585,608 um
     - 548,576 um
   * - Routed length against the spanning trees (gbx_top 1.26)
     - 1.42
     - 1.41
     - 1.29
   * - Strip GCells at 90% or more of their horizontal tracks, of 16,344
     - 2,025
     - 2,211
     - 420
   * - The same over the strip, the bank row and the north band, of 74,910
     - not read
     - 2,593
     - 1,267
   * - Vertical GCells at 90% or more over the three bands
     - not read
     - 470
     - 331
   * - Clock nets that lost their rule in global routing
     - 0
     - 0
     - 0

The north band took some of the load, as review row P10 expected: 579 hot horizontal GCells against 43, with M2 at 43.2% against 38.6%. By group, the bank inputs from gearbox_in fell from 1.81 to 1.50 times their spanning trees and the select decode from 1.73 to 1.45, and the scan_clk net to the partitions that had routed 3.67 times its design (clock_scan_port_1_0_net) now routes 1.20 times.

Not every clock net gained. The trunk's first net, which now carries the SYSREF leaf, routes 1.80 times its design (run 26: 1.38), dev_clk_free 1.39 (1.13) and dev_clk_hub 1.28 (1.09), while dev_clk_dp stays at 0.95. 24 of 80 upper clock nets are more than 10% over their design (run 26: 24 of 79 by the same count). The tree stage put six buffers on the SYSREF leaf, 159.4 ps ahead of the dev_clk mean of 391.1 ps, and the tree stage's setup WNS was +47.4 ps (run 26: +53.2 ps).

Route and ECO
-------------

The flow's detailed route ended at 0 violations in 51 min 34 s (run 26: 1 h 01 min), from 14,324 violations after its first iteration (run 26: 15,949). Before the ECO the routed design read -190.1 ps of setup at SS in the clock round's session (run 26: -197.7 ps), with a TNS of only -378.5 ps.

The ECO's clock round found the banks' clock pins, which now stand at the row's south edge, at 438 to 446 ps at SS, and the partition tree's quarters near 403 ps. It aimed every branch at 481.0 ps (run 26: 442.4 ps) and added 430 BUFx2, with planned aims from 466.2 to 496.2 ps. The SYSREF leaf's registers, routed at 240.3 ps, 159.4 ps ahead of the register mean as the tree stage laid them, kept that lead with four buffers. The later rounds added:

.. list-table:: ECO repair rounds
   :header-rows: 1

   * - Round
     - New cells
   * - Setup and slew at SS
     - 222 BUFx2 and 4 BUFx3, 45 resized, and 2 BUFx10 from the mend of the new nets
   * - Hold in shift at SS, TT and FF
     - 69, 8 and 166 HB1xp67, 1 BUFx2
   * - Hold in func at SS, TT and FF
     - 8, 26 and 190 HB1xp67

The setup round again found the SYSREF sample registers worst, at -156.3 ps after the clock round's buffers were replayed on nets that the round's extraction does not cover, and repaired them with the rest.

SYSREF
------

On the routed database before the ECO, the SYSREF inputs meet both checks with the tree stage's two HB4xp67 on each path (``report_checks`` to the SYSREF sample registers' D pins on 5_route_pre_eco.odb after a fresh extraction, one corner loaded in each session, from a scratch script that is not part of the flow):

.. list-table:: SYSREF inputs on the routed database before the ECO
   :header-rows: 1

   * - Check
     - Run 26
     - This run
   * - Setup at SS, func
     - +85.3 ps
     - +71.3 ps
   * - Hold at FF, shift
     - +74.2 ps
     - +83.1 ps, of which the two HB4xp67 give 65.8 ps

The SYSREF input delay refers to the dev_clk register nearest the mean arrival (``at_mean_arrival``), and at SS before the ECO that reference stood at 243.6 ps. The ECO's clock round moves every register branch, that reference's too, to its target of 481.0 ps, while it holds the SYSREF leaf 159.4 ps ahead of the target. The setup round's reading of -156.3 ps at the SYSREF registers is of that order, which suggests that the lead is kept against the wrong point: it is taken against the register mean, while the input's timing follows the reference register, so the round trades the SYSREF inputs' setup margin for a hold margin that the padding already gives. This reading was not confirmed by a path report after the clock round.

The ECO's route cleared the wires of 34,927 nets and ended at 0 violations in 51 min 2 s, from 14,638 after its first iteration, without DRT-1231 or a restart. The mend stage's readings at SS, TT and FF then found no pin over the slew limit, so it wrote no change and the ECO was routed once:

::

    [INFO FLW-0982] mend_1 at fast: 0 pins over the slew limit, 0 within 25 ps of it, worst none, setup WNS 218.3 ps, hold WNS -28.6 ps
    [INFO FLW-0982] mend_final at slow: 0 pins over the slew limit, 2 within 25 ps of it, worst u_top_clocking/u_cfg_mux/_3_/A at 298.81 ps, setup WNS -19.3 ps, hold WNS -33.8 ps

The final stage's clock nest found no nested branch with steps of its own, so it routed nothing more. On the routed wires the branches' aims spread from 437.9 to 516.4 ps at SS (78.6 ps), where the clock round had planned 466.2 to 496.2 ps.

The hold misses in these readings come from the flow's SDC, which leaves scan_en free. On a fresh extraction of the mended database at SS the only two are scan hops, from gearbox_out's frm_clk registers to frame_timing's own (-58.1 ps at u_frame_timing/count_q[1]/SI on dev_clk, -38.8 ps at u_frame_timing/block_zero_next/SI on frm_clk). The second launches at 246.7 ps from a tx tap and captures at 347.0 ps on frame_timing's own branch, whose six hold buffers (clock_frame_hold_0 to 5) the tree stage put there, so frm_clk has 100 ps of skew between those two branches at SS.

Sign-off
--------

``make compact SIGNOFF_CORES=7`` signed off rx_port_eco1 again (SIGNOFF PASS, 29 checks) and then the derivative, and ``signoff run signoff/gbx_top_compact.toml --release`` ran beside it. Both fail on two groups:

::

    FAIL  slack        29 of 39 items passed, 298 s
        fail setup/func/SS: -0.019273 ns (at least 0), u_frame_timing/aligned_rx$_SDFFE_PP0P_/QN to u_frame_timing/release_strobe$_SDFF_PN0_/D; 13 of 11497 endpoints miss, by 0.06107 ns in all
        fail hold/func/SS: -0.033846 ns (at least 0), u_remap/stage2_select_q[19]$_SDFF_PN0_/QN to u_frame_timing/count_q[1]$_SDFF_PN0_/SI; 1 of 11096 endpoints miss, by 0.03385 ns in all
        fail output_hold/shift/SS: -0.075533 ns (at least 0), u_reg_port/reg_rdata[23]$_SDFF_PN0_/QN to reg_rdata[23]; 30 of 597 endpoints miss, by 1.366 ns in all
    FAIL  clocks       11 of 16 items passed, 1106 s
        fail port_skew/func/SS/dev_clk: 0.1273 ns (at most 0.04705), u_sysref_tx/sample_q$_SDFF_PN0_/CLK at 0.295, mean 0.4223; 2 of 4 port registers over
        fail slew/func/TT: 203.3 ps (at most 60), u_top_clocking/u_cfg_reset_sync/stage2_q$_DFF_PN0_/CLK; 2 of 4126 pins over
    SIGNOFF FAIL gbx_top_compact (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed, DRC, LVS, IR, power, equivalence, gate-level simulation, coverage and mutants among them. The causes, read from the reports:

- port_skew: sign-off holds the registers on port paths within 5% of the period (47 ps) of the mean arrival at every corner. The SYSREF lead of 150 ps that run 26 introduced (159 ps as built) breaks that rule by design, at 127.3 ps at SS. The padding that it was to remove is what the port window leaves. CLOCK_SYSREF_LEAD is now 20 ps (commit 8bfb05d).
- Clock slew and shift output hold: the ECO's setup round frees scan_clk from case analysis, so func timing sees scan_clk's net to the clock muxes as data, and repair_design buffered it (wire7580, a BUFx2 driving 32 fF with 263 ps of slew at SS). In shift that put about 180 ps into dev_clk's path through u_dev_mux and so into the reference pin of reg_rdata's output delay, and cfg_clk's reset synchronizer got 203 ps of clock slew at TT. The derivative's repair rounds now hold every net that a clock port or a tree buffer drives while repair_design runs (commit 8bfb05d).
- Setup at SS and the scan hop's hold: the ECO's rounds time the cells of the rounds before them on nets that their extraction does not cover, the clock round's 430 buffers included, and its route moved the slack of these few paths by 20 to 80 ps. A close stage (commit efed00f) now runs the setup and hold rounds again on a fresh extraction of the routed database and routes their changes. Its setup round, tried once on this run's database before it was stopped, took the setup WNS from -19.3 to +22.5 ps with 26 BUFx2 and 10 resized cells.

.. list-table:: Sign-off and own checks on this run's final database
   :header-rows: 1

   * - Figure
     - gbx_top, release 1.1 (run 20)
     - This run
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, slack and clocks
   * - Setup WNS at SS, func and shift
     - +29.2 ps, +959.7 ps
     - -19.3 ps (13 endpoints), +960.3 ps
   * - Hold WNS, func at SS, TT and FF
     - +24.2, +13.5, +6.6 ps
     - -33.8, -28.3, -28.6 ps (one or two endpoints)
   * - Hold WNS, shift at SS, TT and FF, outputs included
     - +24.2, +13.5, +5.7 ps
     - -75.5, -64.5, -59.0 ps (reg_rdata)
   * - Wire length
     - 424,320 um
     - 484,463 um
   * - IR drop
     - 1.00% and 1.20%
     - 1.23%
   * - Power
     - 186.7 mW
     - 187.7 mW
   * - dev_clk insertion and skew at SS (own check)
     - 446.7 ps, 61.1 ps
     - 518.0 ps, 202.3 ps
   * - frm_clk insertion, skew at the top, across the placements, to dev_clk (own check)
     - 474.5, 25.2, 59.3, 68.7 ps
     - 494.7, 28.1, 49.7, 57.5 ps
   * - Hold buffers (own check)
     - 7.33%
     - 6.67%

dev_clk's skew includes the SYSREF registers' lead, and its insertion follows the clock round's target of 481.0 ps and the banks' 40 ps lead on it.

What failed or went unchecked
-----------------------------

- SIGNOFF FAIL in both the sign-off and the release run, on slack and clocks, as above. Run 28 rebuilds from synthesis with the two fixes of commit 8bfb05d and the close stage.
- dev_clk insertion is 518.0 ps against 350 ps and skew 202.3 ps against 80 ps.
- The own checks' flat-timing step did not run in ``make compact``, because a comma in its source note split make's call (fixed in commit 19fecf4), and the loop of own checks stopped there. The checks after it were then run one by one with ``make compact-own-NAME`` on this database. Flat timing first failed on every corner because the sign-off command now names its extraction SS.spef, TT.spef and FF.spef, which the check now reads as well (commit 16354a9). Run again, it gives func setup -19.3 ps and func hold -33.8, -28.3 and -28.6 ps, as sign-off does, shift setup +933.1 ps, and shift hold -127.9, -69.5 and -42.2 ps at SS, TT and FF at the SYSREF sample registers' D pins, a miss that sign-off's shift check does not report and that was not read further.
- The top's scan shift (27 chains) and idle power (10.43% against 15%) pass, and the four-state start-up check passes on release 1.1's RTL, which it simulated instead of the netlists. The summary fails on sign-off, flat timing and the top's clock check, whose dev_clk skew of 202.3 ps is a miss and whose insertion now stands under clock_tree_compact in signoff/pending.
- The close stage was stopped in its first hold round, so its route has not run. The hand-off views of this run were not written.
