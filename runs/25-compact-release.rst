gbx_top_compact built with its own partition tree
=================================================

This run built the derivative from run 24's placement with ``make compact-route NUM_CORES=12`` and then ``make compact-final NUM_CORES=12``, on the flow files of commit 4f2d558. Against run 22 it changes only the partition tree and the clock rule on it (the derivative's clock trunk and after-tree scripts).

Partition tree
--------------

The tree stage roots the partition tree at the centre of the eight frm_clk pins, stands the root and both half buffers on the third north row (138.39 um), where M6 is free, and puts each quarter buffer on the gearbox_in strip's middle row between its two partitions, driving both pins. Every partition sees three BUFx24 and mirror-image wires. frm_clk and the tree's four upper nets carry the clock rule.

::

    [INFO FLW-1101] Partition tree rooted at 194.34 138.39 um, between frm_clk pins at 20.12 and 368.56 um, quarters at 86.95 um.
    [INFO FLW-1104] Quarter 0.0 at 45.01 um: u_port_0 u_port_1.
    [INFO FLW-1103] Gave 4 nets of frm_clk and the partition tree the rule clock_spaced: clock_port_0_0_net clock_port_1_0_net clock_port_root_net frm_clk

.. list-table:: frm_clk pins of the partitions at SS
   :header-rows: 1

   * - Stage
     - Run 22
     - This run
   * - Tree stage, estimated wires
     - 345.5 to 377.3 ps, spread 31.8 ps
     - 360.6 to 361.8 ps, spread 1.2 ps
   * - Routed, extracted, before the ECO
     - 408.4 to 472.6 ps, spread 64.2 ps
     - 367.1 to 374.2 ps, spread 7.1 ps
   * - Routed against the tree stage
     - 62 to 96 ps later
     - 6 to 13 ps later

At global route the tree's nets came within 4% of their designed length, where run 24's tree along the strip reached 2.07 times.

.. list-table:: Upper clock nets of the partition tree at global route
   :header-rows: 1

   * - Net
     - Designed
     - Globally routed
     - Ratio
   * - frm_clk
     - 62.8 um
     - 62.7 um
     - 1.00
   * - clock_port_root_net
     - 199.1 um
     - 204.1 um
     - 1.02
   * - clock_port_1_0_net
     - 199.5 um
     - 205.2 um
     - 1.03
   * - clock_port_0_0_net
     - 199.5 um
     - 208.1 um
     - 1.04

38 of the 79 upper clock nets still route more than 10% over their designed length (report 5_1_clock_lengths.txt). The worst are the scan_clk nets to the partitions and along the strip (up to 2.99 times), which run in the strip as in gbx_top and are timed in shift only, and the data-path tree's upper nets dev_clk_hub (1.49), dev_clk_dp (1.42) and dev_clk_free (1.31), which run through the bank row's centre gap and the fences. These nets were not moved in this run.

Wire length
-----------

Global routing ended without overflow after 11 extra iterations at 589,651 um. gbx_top was rebuilt to global route in a separate folder at 3 threads for the comparison, and its figures equal release 1.0's (run 17: 486,107 um, 2,607 repair buffers on 732 nets, 3,383 hold buffers). ``make compact-wire-groups`` and scripts/wire_groups.tcl give the length by net group. The table counts each buffered net with the net that it was cut from.

.. list-table:: Global-route wire length by function
   :header-rows: 1

   * - Group
     - gbx_top (release 1.0)
     - gbx_top_compact (this run)
     - Difference
   * - Bank inputs from gearbox_in
     - 38,696 um
     - 71,168 um
     - +32,472 um
   * - Crossbar stage 1 to stage 2
     - 23,620 um
     - 41,802 um
     - +18,182 um
   * - Crossbar select decode
     - 26,811 um
     - 44,702 um
     - +17,891 um
   * - Bank outputs
     - 66,456 um
     - 82,431 um
     - +15,975 um
   * - Partition pins
     - 76,201 um
     - 86,182 um
     - +9,981 um
   * - Crossbar stage 1
     - 50,547 um
     - 56,766 um
     - +6,219 um
   * - frame_timing fan-out
     - 6,913 um
     - 10,682 um
     - +3,769 um
   * - Clock
     - 15,285 um
     - 17,021 um
     - +1,736 um
   * - Whole top
     - 486,107 um
     - 589,651 um
     - +103,544 um

The floorplan causes about two fifths of the growth and detours the rest. Each data bit from gearbox_in drives banks n, n+4, n+8 and n+12, which span about 250 um in the single row against about 158 um in gbx_top's two rows, and the crossbar's stage-1 and stage-2 registers stand 97.6 um apart on average against 68.3 um. The gearbox_in strip holds the crossbar, and at the fifth extra iteration of run 22's global route 76 of the 107 overflowing GCells were in the strip and 30 at the bank row's south edge, so global routing sends many of these nets up over the banks to the framer row and back. On run 22's database, the routed length of the whole top stood 1.42 times over the pins' spanning trees, against 1.26 in gbx_top. The repair buffers follow the longer nets (3,089 on 829 nets against 2,607 on 732) and add 0 to 5% to their spans. The plan's statement that the crossbar's wires are no longer than in gbx_top was wrong, and the specification's floorplan section now gives these figures. The floorplan itself was not changed: a taller strip does not fit under the 56,000 um2 limit, 71 um2 away.

Setup before the ECO
--------------------

On the routed, extracted database at SS, func, before the ECO, 11 endpoints failed with a TNS of -1.28 ns (run 22: 52 endpoints, -2.82 ns).

.. list-table:: Failing endpoints at SS before the ECO
   :header-rows: 1

   * - Start and end
     - Endpoints
     - Worst
     - Cause
   * - sysref_tx and sysref_rx pins to u_sysref_tx and u_sysref_rx
     - 2
     - -485.7 ps
     - hold buffers: five HB4xp67 (711 ps) on a path of one AND2, put there by the tree stage's hold rounds
   * - u_frame_timing position to u_gearbox_in bank_wdata
     - 7
     - -57.6 ps
     - wire: the beat select leaves frame_timing in the centre gap and fans out across the strip through six buffer and inverter stages (414 to 433 ps) and 157 to 165 ps of wire
   * - u_port_0 lane_data to u_gearbox_in bank_wdata
     - 1
     - -63.6 ps
     - wire: 175 um from the partition's pin to the word register, with a 74 um net on an AO21x1
   * - u_frame_timing internal
     - 1
     - -39.0 ps
     - wire and logic: a round trip to the SYSREF fence at the west edge, 17 cells deep

In run 22 the u_port_0 group had 34 failing endpoints at down to -130.9 ps, with 75 ps of it from the west partition pins' late clock. The balanced tree took that part away. The SYSREF paths are padded in shift: the SYSREF leaf lands about 94 ps after the shift timing's reference at FF, most of it the derate on the long scan_clk path that both share. Their setup slack without the padding would be about +230 ps. The ECO's setup round repairs all of these (+13.4 ps after it). A SYSREF leaf fed from an earlier point of the ungated branch, a later leaf for the word registers, and one beat decode below frame_timing would remove them at the tree stage; none of these was built here.

ECO
---

The clock round read 230 branches at SS on the extracted wires, aimed every branch at the latest register branch (455.2 ps) and added 287 BUFx2 (run 22: 1,046 for 549.6 ps). The setup round added 364 BUFx2 and the hold rounds 272 HB1xp67, 923 cells in all against run 22's 1,817.

The ECO's route first ran at gbx_top's ROUTING_LAYER_ADJUSTMENT, 0.5 by default, where the flow's own global route had used the platform's 0.25. At half the capacity the routed strip overflows: run 22's incremental global route took about 1 h 36 min and dropped the clock rule of 11 tap nets, and this run's dropped the rule of dev_clk_dp_tap_10 and had not ended after about 9 minutes. It was stopped, and the derivative's ECO route now takes 0.25 (commit 115557a). Its global route then took about 5 minutes for 958 new or resized cells and 627 nets, and still dropped the rule of dev_clk_dp_tap_10 (GRT-0273), whose tap stands at (264.1, 95.2) um on the bank row's south edge, the other crowded place of the strip. The repair rounds were not run again, since their scripts and inputs were unchanged, and the stage's stamp was written by hand after the route.

Its detailed route then stopped in its third iteration with DRT-1231 on u_framer_3/_1442_/A, a cell that the ECO had not touched, at 810 violations. The derivative's ECO route now destroys the wires of that cell's nets before the route, and of any other cell that stops it so, restarting up to three times (commit 39f2af9).

::

    [INFO DRT-0199]   Number of violations = 8243.
    [INFO DRT-0199]   Number of violations = 887.
    [ERROR DRT-1231] Pin u_framer_3/_1442_/A does not have access point

The ECO's route took 68 minutes: 5 for global routing and 59 for detailed routing, from 8,243 violations to 0 in nine iterations.

Mend
----

The mend stage's first readings found 7 pins over the 320 ps slew limit at FF and 8 at TT, the worst wire4448/A at 626.8 ps at FF, with setup WNS +270.0 ps at FF and hold WNS +2.7 ps. Its first round mended 26 nets and left 6 as they were. The round's incremental route (51 cells and nets) read 1,123 and 37 violations in its first two iterations and then stopped with DRT-1231 on u_gearbox_in/bank_wdata[13]'s SI pin, another cell that the ECO had not touched. The ECO route rerouted that cell's 5 nets and started its detailed route again. The restarted route went from 1,189 to 32 violations in four iterations and then held at 32 for 42 more (14 shorts, 7 metal spacings and 11 cut spacings, mostly on V3 and V5 in the gearbox_in strip between 80 and 86 um and at 111 um, between u_remap's and gearbox_in's nets), so the restart from a stopped route does not converge. The stage went on to its second round's readings, which were running when this record was last written. The next build has to route that cell's nets from the start, as for u_framer_3/_1442_, which changes the ECO stage's hash and reruns it.

What failed or went unchecked
-----------------------------

- The mend stage's route ended at 32 violations, and the final stage had not run when this record was last written, so there is no final database, sign-off, release run, own-check figure, hand-off view or routed picture of this run, and every figure above is from the stages named with it.
- One clock net, dev_clk_dp_tap_10, lost its clock rule in the ECO's global route (GRT-0273). Whether the final database carries its rule again was not read. Its tap stands on the bank row's south edge, where the crossbar crowds the routing, and the clock round's buffers on its leaves add to that.
- 38 of 79 upper clock nets route more than 10% over their designed length at global route. The partition tree's do not; the scan_clk nets along the strip and the data-path tree's upper nets do, and were not moved.
- The SYSREF paths' hold padding, the beat select's fan-out from frame_timing, and the word registers' wires from u_port_0 are left to the ECO's setup round, which repaired them (+13.4 ps). The changes that would remove them at the tree stage were not built.
- The floorplan was not changed for the wire length, and full-load power and the idle ratio were not measured.
- gbx_top's figures by net group come from a rebuild to global route at 3 threads in a separate folder, whose totals equal release 1.0's run 17. Its stages were not kept as release stages.
