Release 1.3, the RELEASE change mend by ECO
===========================================

This run builds release 1.3: release 1.2's partition as it is, and release 1.2's top with one RTL change put in by a scripted ECO on its routed database. It signs off both levels and runs the own checks. A clock trial on a copy of the top looks at dev_clk's insertion delay apart from the release.

The defect
----------

After a change of RELEASE, TX samples came from another cycle than the one their slot stands for. The dev_clk RELEASE copy follows the register from the cycle after both synchronized enables fall, but the lanes that were released by the old offset go on sending until the fall of sync_n reaches their partitions, and the data path runs on while lane_running is high. gearbox_in placed their words at write_block = P[8:2] - release_offset - 3 and the remap marked them at P[8:2] - release_offset - 4, both by the new copy, so they landed 4 positions a step of RELEASE away from P(t). reload_q cleared the marks only around the cycle of the change, and datapath_steady rose again one frm_clk cycle later. A realignment of P while lanes still run has the same cause, since those lanes were released by the old P.

The testbench's table run now starts with eight rounds that write RELEASE while the links run, stop both links in each of the four frame-clock beats and start them again at once, with REMAP_DELAY 0 (512 positions). The scoreboard follows the register port and the enables' synchronizers to find the cycle from which the copy changes, and judges every sample sent before the last lane that ran at the change stopped as zero. RELEASE 8 to 9, as first reported, cannot run in the bench, whose ADCs share the receiver's LMFC and whose lanes would all be late at RELEASE 8, so the rounds use 14 and 15. On release 1.2's RTL the table run fails with 128 errors in the rounds whose stop lands in beat 2 or 3::

    t=7931 ERROR TX lane 0 block t=7928 beat 0: got 87c9, expected 0000 (slot 0, RX lane 0 sample 0 from t=7404)
    t=9487 ERROR TX lane 0 block t=9484 beat 0: got 3c5d, expected 0000 (slot 0, RX lane 0 sample 0 from t=8960)

0x87c9 is lane 0's sample of t=7408, 4 cycles late after RELEASE 14 to 15, and 0x3c5d its sample of t=8956, 4 cycles early after 15 to 14. ``signoff run signoff/gbx_top_rel12.toml --only lock,design,bench`` gives OPEN on that run, under the row that signoff/pending now has for release 1.2.

The mend
--------

``releases/1.3/gbx_top.patch`` adds stale_q to frame_timing. It is set at a realignment or a change of the RELEASE copy while lane_running_q or lane_drain_q is high, and it holds reload_q, and so bank_clear and datapath_steady, until both are low. Every word of a lane that ran at the change then lands in an unmarked block and reads as zero, and the framers start only after the last such lane has stopped. The specification's "Samples from before a start" says so. On release 1.3's RTL the table run passes, with 22,560 samples judged zero after a change, and every other run passes as before.

No realignment while lanes run could be made to show the fault on release 1.2 in the bench: arm and LINK are refused while the links are enabled, the lanes stop about 15 cycles after the enables fall, and the one realignment with lanes running, a SYSREF during cfg_rst_n, needs a second SYSREF after the lanes have stopped, which clears the marks on release 1.2 as well. The scoreboard therefore follows RELEASE changes only, and samples from before a realignment stay unjudged as before.

The ECO
-------

Release 1.3's RTL synthesizes to release 1.2's registers and one more, ``u_frame_timing/stale_q$_SDFF_PN0_`` (35,084 cells against 35,107). ``make rel13-gbx_top-eco`` starts from the database that release 1.2's close stage routed (5_route_pre_clock_nest.odb):

- ``releases/1.3/eco_stale.tcl`` adds stale_q under synthesis's name as an SDFHx1 on bank_clear's clock leaf and scan enable, in front of bank_clear in its scan chain, and four gates: INVx1 and NAND2x1 OR stale_q into bank_clear's old D, and AOI22x1 and AND2x2 make stale_q's D from that, the two lane flags' QN and dev_rst_n, taken from the copy of dev_rst_n_sync's buffer tree that reaches frame_timing (u_frame_timing/_275_). dev_rst_n folds into bank_clear's old D as its synchronous set, so the new D needs no reset of its own. The scan enable's nets are dont_touch, so the later sessions run the same procedure instead of the flow's replay commands.
- The setup round added nothing. The shift hold round at FF added 12 HB1xp67 (one on u_sysref_tx's sample register, one on the new hop into bank_clear's SI), and the other hold rounds nothing.
- The ECO route moved 17 new cells into place, rerouted 16 nets and ended with 0 violations after 36 min at 12 threads. The final stage found no nested branch with steps of its own. The ECO stage took 73 min from the first round to the end of the route, and the final stage 19 min.

Sign-off and own checks
-----------------------

``make rel13-partition`` gives SIGNOFF PASS for rx_port_rel13, release 1.2's partition in release 1.3's testbench, with 28 checks, and ``make rel13-signoff-gbx_top`` SIGNOFF PASS for gbx_top_rel13 with 29. The equiv check proves the ECO's netlist equal to release 1.3's synthesis, and the rtl check matches it to release 1.3's RTL (96 of 17,047 compare points over 20,000 random cycles, the rest by proof). The release runs (``signoff run signoff/LEVEL_rel13.toml --release``, each with its own --out) give SIGNOFF PASS for rx_port_rel13 with 29 checks and gbx_top_rel13 with 30.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 30)
     - Release 1.3 (run 31)
   * - Setup at SS, func / shift
     - +20.7 / +917.3 ps
     - +20.2 / +917.3 ps
   * - Hold at SS, TT and FF, func
     - +32.8 / +20.0 / +12.0 ps
     - +32.8 / +20.0 / +12.0 ps
   * - Hold at SS, TT and FF, shift
     - +32.8 / +20.0 / +11.2 ps
     - +32.8 / +20.0 / +12.0 ps
   * - Worst slew
     - 0.310 ns at SS
     - 0.310 ns at SS (u_remap/_12851_/A), no pin over at any corner
   * - Wire length
     - 493,131 um
     - 493,348 um
   * - Power at the workload
     - 188.6 mW
     - 188.6 mW
   * - Static IR drop, VDD / VSS
     - 1.00% / 1.20%
     - 1.00% / 1.20%
   * - Coverage, lines / branches
     - 99.63% / 98.69%
     - 99.64% / 98.70%
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20, the same survivors
   * - rx_port coverage and mutants
     - 99.78% / 98.36%, 28 of 30 / 20 of 20
     - 99.78% / 98.36%, 28 of 30 / 20 of 20, the same survivors

Sign-off's DRC ran on 148 of the die's 738 windows, with no violation.

The own checks on the final databases (``make rel13-own``): hold buffers 6.15% of the top's standard-cell area (3,777 buffers, 373.7 um2) and rx_port's 4.33%, SLVT 0%, channels 11.976 um, scan shift through all 27 chains of the top's final netlist with the partition's (chain 0 now 2,199 stages), flat timing of both final netlists with sign-off's extraction of each corner 8 of 8 (func setup +20.2 ps, hold +32.8 / +20.0 / +12.0 ps; shift setup +934.0 ps, hold +46.0 / +28.0 / +15.2 ps), idle power 10.39% of full-load standard-cell power (rx_port 7.87%, gbx_top 12.13%), and the four-state check on the final netlists of both levels (3,248 samples, no unknown control output). The first scan shift run of the top timed out in its simulation after 1,800 s while the machine ran the release runs, the clock trial and CI at once (load 24 on 15 cores), and passed when it was run again alone.

The clock check reads what release 1.2's did, since the ECO leaves the clock tree as it was:

.. list-table::
   :header-rows: 1

   * - Rule
     - Run 31's final database (SS, extracted)
     - Limit
   * - dev_clk insertion
     - **473.1 ps** (415.9 to 473.1 ps over 2,233 sinks), listed under clock_tree
     - 350 ps
   * - dev_clk skew
     - 57.2 ps
     - 80 ps
   * - cfg_clk skew
     - 24.3 ps
     - 80 ps
   * - scan_clk skew in shift
     - 57.2 ps over 4,312 sinks
     - 80 ps
   * - frm_clk at the top, across the nine placements, through both levels
     - 33.8 ps, 60.6 ps, 498.3 ps
     - 80 ps, 100 ps, 714 ps
   * - frm_clk to dev_clk at the gearbox registers and over every crossing register pair
     - 71.1 ps, 69.7 ps over 4,047 pairs
     - 100 ps

The insertion's cause, read from release 1.2's ECO log (5_4_eco_clock.log) and the routed database: the clock round aimed every branch at 476.2 ps, the aim of clock_port_1_0_0_net (u_port_4's frm_clk pin at 399.2 ps plus the partition's CLOCK_PORT_MEAN of 77 ps), while the latest register branch came at 428.7 ps (clock_leaf_net_dev_clk_dp_tap_7_9), so 694 BUFx2 steps went into the register branches. The tree stage lays the partition tree from the hub's x along the row, with a BUFx24 every CLOCK_PORT_SPACING of 100 um on each leg. Release 1.2's hub stood at x = 176.9 um and the row's centre at 200.1 um (4_1_cts.log, FLW-0943), so the east leg (122.8 um) took two buffers and the west leg (76.3 um) one, and u_port_4 to u_port_7 came at 395 to 399 ps against 359 to 366 ps for u_port_0 to u_port_3. Release 1.0's hub stood near the centre (200.1 um in run 15), and its round aimed at 439.7 ps (run 16). The latest sinks are now the SYSREF sample registers, behind six of those steps.

The summary (``make rel13-summary``) passes with one open item, dev_clk's insertion of 473.1 ps, listed under clock_tree in signoff/pending.

The clock trial
---------------

``make rel13-clock-trial`` ran on a copy of release 1.3's close-routed top in build/rel13/clock_trial, with the scripts ``releases/1.3/clock_feeds.tcl`` and ``clock_retarget.tcl``, to see how far dev_clk's insertion falls once the partition tree no longer sets the clock round's target:

- clock_feeds took out the partition tree's 21 buffers, with the clock round's steps in front of its pin buffers, and laid two BUFx24 legs beside the divider on the partition row and four quarter BUFx24, each of which drives two partitions' frm_clk pins. It also moved the four clock pins of banks 6 and 7 off dev_clk_dp_tap_7, where they came level with the register leaves at 438.6 to 440.2 ps, to clock_dp_quarter_1_net. Its ECO route ended with 0 violations.
- On that routed database clock_retarget read the latest floor of the register and partition branches at 433.5 ps (clock_leaf_net_dev_clk_dp_tap_6_1), took 199 BUFx2 steps out and put 16 in. That plans the dev_clk sinks at 376.6 to 446.3 ps, against 402.3 to 473.0 ps read before. scan_retarget took one of the five steps in front of cfg_clk's scan mux out (-19.3 ps against a planned shift of -26.2 ps).
- The ECO's setup round added nothing and the shift hold rounds at SS and TT one HB1xp67. The trial was then stopped in the shift hold round at FF, ahead of its route, to leave the machine to release 1.3's sign-off runs.

The planned figures come from the retarget step's own reading, not from a routed database, and they leave 0.4 ps under release 1.0's 446.7 ps. Whether the routed trial meets that with every other rule of the clock check, and what it does to setup and hold, was not measured. An earlier reading of the same change on a copy of release 1.2's database, with the new nets globally routed, gave dev_clk skew 60.6 ps, cfg_clk 24.3 ps, scan_clk 71.0 ps in shift and frm_clk 20.8 ps at the top, and setup at SS of -14.0 ps on one endpoint from u_port_7 in that session's own timing, where the partitions were padded late by a setting of that reading alone (CLOCK_PORT_MEAN at 20 ps). It is an estimate of the same kind, and its three partition rules were not judged.
