gbx_top_compact built to the ECO stage
======================================

This run built the derivative from its synthesis with ``make compact-final NUM_CORES=12`` at commit c117174 (the flow files of that commit, and spares.tcl as it was committed there), beside release 1.1's partition, which ``make rx_port-final``, ``make eco1-rx_port`` and ``make eco1-rx_port-synth`` rebuilt on this machine first. It placed, built the tree, routed clean and ran the ECO's repair rounds. The ECO's route then took about 1 h 36 min to place and globally route its changes, and its detailed route was in its second iteration when the run was stopped at 23:45 so that the work could land. The derivative therefore has no final database, no sign-off and no own-check figures. rx_port_eco1 was signed off again on its rebuild with ``make compact-signoff-rx_port`` and gave SIGNOFF PASS with 29 checks passed, every figure equal to run 20's.

Release hashes
--------------

The derivative's stages live in build/compact and are hashed on their own (compact.mk), and the level flows of rx_port and gbx_top and ECO 1's stages were not touched. ``make release-hashes`` prints every stage hash of the released designs. On the commit before the derivative's files (8448352, read with ``make -pn``) and on the derivative's commit they are the same, so ``make signoff`` and ``make eco`` rebuild releases 1.0 and 1.1 as they were.

::

    rx_port_SYNTH_HASH 323c1e30e95bc0052b9dd619      gbx_top_SYNTH_HASH 5b70531c873677c72b9dd619
    rx_port_PLACE_HASH 60b82217bdbe3f632b9dd619      gbx_top_PLACE_HASH cd261368a9b2a0202b9dd619
    rx_port_CTS_HASH   a28e9c63a7a1a80c2b9dd619      gbx_top_CTS_HASH   8a001b842d835cae2b9dd619
    rx_port_FINAL_HASH a28e9c63a7a1a80c2b9dd619      gbx_top_ECO_HASH   d159801ecdcf07cf2b9dd619
    rx_port_ABSTRACT_HASH d44adc9bba6de2742b9dd619   gbx_top_MEND_HASH  00455c8833108c4c2b9dd619
    ECO1_RX_HASH       b96ef80658ff906430e1f9b5      gbx_top_FINAL_HASH 541a662a282038442b9dd619
    ECO1_TOP_HASH      aa5af1b0972bc8fd6b242363      gbx_top_ABSTRACT_HASH ba1c4a06126927c62b9dd619

Each line shows the first 24 characters of the hash. The full values of all 20 hashes were compared, and none differs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 1 min 30 s
     - 24,770 cells, as gbx_top's
   * - Floorplan and placement
     - 8 min
     - as in run 21; 267 spare gates of 13 kinds and 53 tie cells in 45 tiles, for 26,730 standard cells; repair_design put 3,089 buffers on 829 nets
   * - Tree and hold sessions
     - 8 min and 3 min
     - hub at (205.9, 108.1) um, data-path registers at 379.2 ps at SS; 2,236 hold buffers at FF and 1,072 in shift
   * - Global route
     - 11 min
     - no overflow after 13 extra iterations; 592,446 um, 20.3% of the resources (gbx_top in release 1.0, run 17: 486,107 um; run 15's 499,062 um, given here first, came before release 1.0)
   * - Detailed route
     - 1 h 20 min
     - 16,040, 4,373, 3,903, 181, 15, 2, 1, 1 and 0 violations in nine iterations, 21.4 GB at peak
   * - ECO repair rounds
     - 19 min
     - clock round 1,046 BUFx2, setup round 360 BUFx2, hold rounds 366 HB1xp67 (shift 106, 17, 216; func 1, 4, 19)
   * - ECO incremental route
     - stopped after 2 h 4 min
     - 1,817 new or resized cells and 771 nets to reroute; global routing dropped the double-spacing rule of 11 data-path and framer tap nets to reduce congestion and ended after about 1 h 36 min; detailed routing read 9,901 violations after its first iteration (19 min) and 7,425 at 30% of its second when it was stopped

Why the ECO grew
----------------

The clock round reads every dev_clk and frm_clk branch at SS on the extracted routed wires and holds each back to the latest one. The latest were the partition tree's west pins (u_port_0 to u_port_3 at 457.9 to 472.6 ps, against 408.4 to 409.5 ps for u_port_4 to u_port_7), whose aim with the partitions' mean inside latency is 549.6 ps. Every other branch was held back to it, 1,046 BUFx2 in all (gbx_top in run 16: 401), for planned aims from 533.6 to 564.1 ps. That puts dev_clk's insertion near 560 ps, more than 100 ps over gbx_top's 446.7 ps. Setup read -480.9 ps at SS (TNS -2.82 ns) on the routed database ahead of the rounds, and +12.7 ps after the setup round. The clock round's buffers stand by the taps and branch drivers in the band, and the incremental route of their nets is what took the time: release 1.0's whole ECO route took 39 minutes for 727 cells (run 17).

The cause of the west pins' lateness is in run 23: the hub is off the partition row's centre, and the tree's west leg took a second buffer.

Figures against release 1.1
---------------------------

Release 1.1's figures are run 20's sign-off of gbx_top_eco1. The derivative's are from its routed database before the ECO (the flow's global route, detailed route and the ECO's first readings); every figure that needs the final database is missing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (gbx_top_eco1, run 20)
     - gbx_top_compact (run 22)
   * - Die area
     - 69,540.5 um2
     - 55,928.9 um2 (388.638 x 143.91 um)
   * - Band density (banks and standard cells in the band)
     - 23.5% (3,745 + 4,861 um2 in 36,558 um2)
     - 35.6% (3,745 + 4,915 um2 in 24,313 um2, routed, before the ECO)
   * - Setup WNS and TNS at SS, func
     - +29.2 ps, 0
     - -480.9 ps and -2.82 ns routed before the ECO, +12.7 ps after its setup round (not routed); no final figure
   * - Hold at SS, TT, FF
     - +24.2, +13.5, +6.6 ps
     - not measured on a final database
   * - Hold-buffer area
     - 7.33% (356.35 um2)
     - not measured (3,308 hold buffers after the tree stage, 366 more in the ECO)
   * - Idle ratio
     - 10.48%
     - not measured
   * - Power at the workload, TT
     - 186.7 mW
     - not measured
   * - Wire length
     - 424,320 um
     - 592,446 um at global route
   * - dev_clk insertion and skew at SS
     - 446.7 ps, 61.1 ps
     - branches from 371.5 to 549.6 ps before the clock round, planned 533.6 to 564.1 ps after it; not measured on a final database
   * - IR drop, VDD and VSS
     - 0.999%, 1.203%
     - not measured
   * - DRC
     - 0
     - 0 router violations before the ECO; no sign-off DRC

What failed or went unchecked
-----------------------------

- No final database, so no ``signoff run``, no release run, no own check and no hand-off views of the derivative. Its targets stay open (signoff/pending).
- The derivative's floorplan and scan check (scripts/check_compact.py) passed every rule on the routed database before the ECO, once its chain walk passed through the hold repair's delay cells (commit acccfe9): outline, partitions, banks, pins, layers, the three chains of the top with 2,172, 1,320 and 630 flops, and the 267 spare gates, 0.79% of 33,951 standard cells there. It passed on a placed database in CI's step too.
