Release 1.4, the partition tree fed from the divider
====================================================

This run builds release 1.4: release 1.2's partition as it is, and release 1.3's routed top with the partition tree laid again from the divider and every clock branch aimed again, by scripted stages on the routed database. It signs off both levels and runs the own checks.

The fault
---------

On the final databases of releases 1.2 and 1.3 (runs 30 and 31, SS, extracted) dev_clk reaches its 2,233 sinks 415.9 to 473.1 ps after its pin, past the 446.7 ps that the open item clock_tree gave for releases 1.0 and 1.1 (runs 17 and 20). The ECO's clock round aims every branch at the latest one, and in release 1.2's layout that was the partition tree's east leg (476.2 ps), which the tree stage gave two BUFx24 where the west leg has one, since it put the hub 23 um west of the partition row's centre. 694 BUFx2 steps then held the register branches back to it. Run 31's record gives the reading.

The clock check (``scripts/clock_tree.tcl``) now judges dev_clk_insertion_listed beside dev_clk_insertion: while the 350 ps target is missed and listed under clock_tree, the insertion must stay within 446.7 ps, to the 0.1 ps in which that figure was given, and the summaries require that rule to pass. On run 31's database it fails (``make rel13-own-gbx_top-clock``)::

    FAIL dev_clk_insertion 473.1 ps (limit 350 ps) (SS, 6_final.odb, extracted)
    FAIL dev_clk_insertion_listed 473.1 ps (limit 446.7 ps) (the open item's figure, SS, 6_final.odb, extracted)

and ``make rel13-summary`` fails with "gbx_top-clock FAIL, not open: dev_clk_insertion_listed is not listed under clock_tree in signoff/pending". summary.py now reads a limit with one decimal.

The mend
--------

``make rel14-gbx_top-feeds`` copies release 1.3's ECO-routed top (5_route_pre_clock_nest.odb) and runs ``releases/1.4/clock_feeds.tcl``, the script of run 31's clock trial, unchanged. It takes out the partition tree's 21 buffers with the clock round's steps in front of its pins, lays two BUFx24 legs beside the divider (179.9, 120.8 um) on the partition row and four quarter BUFx24, each driving two partitions' frm_clk pins, and moves the four clock pins of banks 6 and 7 off dev_clk_dp_tap_7, where they came level with the register leaves at 438.6 to 440.2 ps, in front of that tap (324.5 ps). The ECO route wired the 78 changes with 0 violations in 41 min at 12 threads.

``make rel14-gbx_top-clock`` reads that routed database at SS and runs ``releases/1.4/clock_retarget.tcl``:

- The latest floor of the register and partition branches is 433.5 ps, that of clock_leaf_net_dev_clk_dp_tap_6_1, which has no step. The branches had met at 473.0 ps.
- Each branch loses steps while its aim stays above that target, so none is left late and a branch may come up to one step early. The trial's rule left a branch up to a quarter of a step late: on the same database its plan, with each branch's spread from the step's log added, put dev_clk's latest sink at 443.0 ps (clock_leaf_net_dev_clk_dp_tap_9_2, whose 55 registers spread over 9 ps), while the 446.3 ps that run 31's record gives is the top of frm_clk's own branches, which the plan's range includes. With the new rule the step took 235 steps out and put 16 in, and planned dev_clk's sinks at 372.7 to 434.5 ps.
- scan_retarget took one of the five steps in front of cfg_clk's scan mux out (-19.3 ps, against a planned shift of -28.2 ps).
- The ECO's setup round found +27.6 ps at SS and added nothing. The hold rounds added 20 HB1xp67: 2 in shift at TT, 17 in shift at FF and 1 in func at FF.
- One ECO route wired all of it with 0 violations in 30 min at 12 threads.

The final stage's nest step found no nested branch with steps of its own, and read the branches' aims at 410.4 to 444.5 ps on the routed wires. The feeds stage took 44 min, the clock stage 71 min and the final stage 12 min, after a synthesis of 2 min.

Release 1.4's RTL is release 1.3's with ``releases/1.4/gbx_top.patch``, which mends a comment of frame_timing: a lane that ran at a change goes on sending until the fall of sync_n reaches its partition, not its ADC. Its synthesis gives release 1.3's 35,084 cells.

Sign-off and own checks
-----------------------

``make rel14-partition`` gives SIGNOFF PASS for rx_port_rel14, release 1.2's partition in release 1.4's testbench, with 28 checks, and ``make rel14-signoff-gbx_top`` SIGNOFF PASS for gbx_top_rel14 with 29. The equiv check proves the final netlist equal to release 1.4's synthesis (570 outputs, 4,282 registers, 3,344 macro inputs). The release runs (``signoff run signoff/LEVEL.toml --release``) give SIGNOFF PASS with 29 checks at rx_port_rel14 and 30 at gbx_top_rel14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 31)
     - Release 1.4 (run 32)
   * - Setup at SS, func / shift
     - +20.2 / +917.3 ps
     - +19.2 / +917.3 ps
   * - Hold at SS, TT and FF, func
     - +32.8 / +20.0 / +12.0 ps
     - +35.9 / +20.0 / +6.1 ps
   * - Hold at SS, TT and FF, shift
     - +32.8 / +20.0 / +12.0 ps
     - +35.9 / +20.0 / +6.6 ps
   * - Worst slew
     - 0.310 ns at SS (u_remap/_12851_/A), no pin over at any corner
     - 0.310 ns at SS (u_remap/_12851_/A), no pin over at any corner
   * - Worst clock slew at TT
     - 
     - 47.8 ps against 60 ps
   * - Wire length
     - 493,348 um
     - 492,969 um
   * - Standard-cell area
     - 6,080.57 um2
     - 6,061.33 um2
   * - Power at the workload
     - 188.6 mW
     - 188.3 mW
   * - Static IR drop, VDD / VSS
     - 1.00% / 1.20%
     - 1.00% / 1.20%
   * - Coverage, lines / branches
     - 99.64% / 98.70%
     - 99.64% / 98.70%
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20, the same survivors
   * - rx_port coverage and mutants
     - 99.78% / 98.36%, 28 of 30 / 20 of 20
     - 99.78% / 98.36%, 28 of 30 / 20 of 20, the same survivors

The worst func hold at FF is u_gearbox_out/beat_q[53] to block_next[202] (+6.1 ps), and in shift at FF u_gearbox_in/bank_wdata[103] to bank_wdata[75]'s scan input (+6.6 ps): register branches that the retarget brought up to one step earlier than their neighbours. The setup path at SS is still sysref_tx into u_sysref_tx's sample register. Sign-off's DRC ran on 148 of the die's 738 windows, with no violation.

The own checks on the final databases: hold buffers 6.19% of the top's standard-cell area (3,797 buffers, 374.88 um2) and rx_port's 4.33%, SLVT 0%, channels 11.976 um, scan shift through all 27 chains of the top's final netlist with the partition's (chains 0 to 2 of 2,199, 1,445 and 632 stages) and the partition's 3 chains, the four-state check on the final netlists of both levels, flat timing of both final netlists with sign-off's extraction of each corner 8 of 8 (func setup +19.4 ps, hold +35.9 / +20.0 / +6.1 ps; shift setup +934.0 ps, hold +46.0 / +28.0 / +15.2 ps) and idle power 10.31% of full-load standard-cell power (rx_port 7.87%, gbx_top 12.03%, against 12.13% in release 1.3, with 219 fewer clock steps).

.. list-table::
   :header-rows: 1

   * - Rule
     - Run 31's final database (SS, extracted)
     - Run 32's final database (SS, extracted)
     - Limit
   * - dev_clk insertion
     - **473.1 ps** (415.9 to 473.1 ps over 2,233 sinks)
     - **441.9 ps** (378.7 to 441.9 ps over 2,233 sinks), listed under clock_tree
     - 350 ps
   * - dev_clk insertion against the open item's figure
     - **473.1 ps**
     - 441.9 ps
     - 446.7 ps
   * - dev_clk skew
     - 57.2 ps
     - 63.2 ps
     - 80 ps
   * - cfg_clk skew
     - 24.3 ps
     - 24.3 ps
     - 80 ps
   * - scan_clk skew in shift
     - 57.2 ps over 4,312 sinks
     - 63.7 ps over 4,312 sinks
     - 80 ps
   * - frm_clk at the top, across the nine placements, through both levels
     - 33.8 ps, 60.6 ps, 498.3 ps
     - 28.4 ps, 59.8 ps, 443.6 ps
     - 80 ps, 100 ps, 714 ps
   * - frm_clk to dev_clk at the gearbox registers and over every crossing register pair
     - 71.1 ps, 69.7 ps over 4,047 pairs
     - 57.5 ps, 56.5 ps over 4,047 pairs
     - 100 ps

dev_clk's latest sinks are now the register branches that had no step to lose: the retarget's target branch clock_leaf_net_dev_clk_dp_tap_6_1 came at 438.8 to 440.3 ps on the routed wires, against 432.8 to 434.3 ps read before the clock route, and clock_leaf_net_dev_clk_dp_tap_7_9 at up to 441.9 ps. The ECO route moved the register branches about 6 ps later than planned. What is left to 350 ps is the tree from the dev_clk pin through the scan mux, the trunk and the taps to the leaves, which no step holds back.

The summary (``make rel14-summary``) passes with one open item, dev_clk's insertion of 441.9 ps against 350 ps, listed under clock_tree in signoff/pending. The clock check was run again on both databases after it came to judge the listed figure to 0.1 ps, with the same lines. CI (``.ci/run`` on a clean clone of commit f0508ff, empty HOME, 4 and 3 cores) passed 12 of 12 steps in 1,806 s.

Not run or not judged
---------------------

- ``make rel14-handoff`` ran and wrote both levels' views to build/rel14/handoff, the top's Liberty one corner a session; no tool read them back.
- The partitions' scan_clk sinks are still not judged against the top's in shift, and the testbench still judges RELEASE changes only, not realignments with lanes running.
- The surviving mutants are those of releases 1.2 and 1.3, and no test was added for them.
- Run 31's clock trial target (``make rel13-clock-trial``, commit c1e4cb3) is gone: its two scripts are release 1.4's feeds and clock stages, and release 1.4's clock stage leaves no branch late where the trial left one up to a quarter of a step late.
