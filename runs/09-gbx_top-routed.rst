gbx_top first routing and sign-off
==================================

This run took the top from placement to GDS on the routed partition's views (flow and SDC at commit 8100cca).

Routing. Global routing first overflowed (run 07) because scan_en and scan_mode were never buffered, being held constant by the SDC, so scan_en drove 3,750 pins straight from its port, and because repair buffers were left at mid-height in the channels, from where routes had to cross the partitions. The scan ports are now buffered and freed before the first repair, and any cell left in a channel is moved up into the band before each detailed placement. A check of the routing guides reports ``None of 359918 routing guides runs through a partition`` and fails (``FLW-0937``) when one guide is added across u_port_3. Global routing had no overflow on any layer (13.0% usage, 561,997 um of wire), and detailed routing went from 14,195 violations to 3,912, 3,345, 150, 21, 1 and 0 in 52 minutes.

Timing. The routed design misses setup at SS and hold at FF:

.. list-table:: The flow's own timing with the extracted parasitics
   :header-rows: 1

   * - Stage and corner
     - dev_clk setup
     - frm_clk setup
     - Worst hold
   * - Placed, SS (ideal clocks)
     - +42.7 ps
     - +359.8 ps
     - none failing
   * - Routed, SS
     - -283.6 ps, TNS -31.5 ns, 297 endpoints
     - -422.5 ps, 25 endpoints
     - tx_frm_clk -132.8 ps
   * - Routed, FF
     - +179.2 ps
     - +271.7 ps
     - dev_clk -50.9 ps (274), tx_frm_clk -47.4 ps (517)

The failing endpoints were read path by path at each corner and fall into these groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Endpoints
     - Worst
     - Cause
   * - remap stage-1 select to stage-1 register
     - setup, SS
     - 277
     - -283.6 ps
     - Weak drivers on long select wires: an INVx1 drives 10 loads on 62 um with a 728 ps slew, and two BUFx2 add 278 and 262 ps
   * - frame_timing, dev_clk to frm_clk
     - setup, SS
     - 25
     - -422.5 ps
     - Seven HB4xp67 hold buffers (900 ps) on log2_f to release_strobe, inserted because frm_clk's own registers were clocked 141 ps late
   * - frame_timing, dev_clk to dev_clk
     - setup, SS
     - 20
     - -119.1 ps
     - The same hold buffers
   * - Ungated dev_clk to the data-path clock
     - hold, FF
     - 223
     - -50.9 ps
     - Data-path registers clocked about 180 ps after the ungated ones
   * - tx_data against tx_frm_clk
     - hold, FF
     - 517
     - -47.4 ps
     - tx_data is left out of the flow's hold repair, and the tx_frm_clk register stands on the west side, 200 um from its pin

The crossings at the gearboxes do not fail. frm_clk to dev_clk into gearbox_in keeps +10.6 ps of setup at SS and +59.7 ps of hold at FF, and dev_clk to frm_clk into gearbox_out +340.3 and +40.5 ps.

The root cause of three of the groups is the stock clock tree. It put 13 delay buffers (about 220 ps) on the ungated dev_clk branch and 21 (about 330 ps) on frm_clk's own branch, so the ungated dev_clk registers arrive at 441 to 446 ps, the data-path registers at 580 to 687 ps and frm_clk's own registers at 668 to 676 ps, against a budget of 330 ps at most for dev_clk and 300 to 390 ps for frm_clk. The partitions' frm_clk pins spread over 153 ps. The banks are clocked about 110 ps ahead of their data registers instead of 40.

Two what-ifs were run in STA on the routed netlist, with wiring kept and no legalization. Upsizing the 107 small drivers of the remap group left 42 failing dev_clk endpoints (worst -94.6 ps), and upsizing all 856 small drivers on remap nets over 30 um while replacing 66 frame_timing hold buffers by BUFx2 left no frm_clk endpoint failing and 19 dev_clk endpoints at -13.1 ps or better. Hold was not rechecked after them.

The plan for the next run, in this order: build the dev_clk trunk and divider gate to the clock budget and remove the delay buffers on all three trees, then repair hold at FF alone with tx_data included; place the tx_frm_clk register beside its pin; re-tap banks 4 and 8; keep each stage-1 select register within about 25 um of its loads; then an ECO round on the routed database, setup at SS and hold at FF.

Sign-off. The whole ``signoff run signoff/gbx_top.toml`` on this database gave SIGNOFF FAIL. Lock, size, design, coverage, bench and mutants passed outright, and placement, grid, equiv, parasitics, corners, macros, gatesim, routing, power, drc (on 148 of the die's 738 windows), sdc, constrained, exceptions, levels and goals failed only because their pending rows from before routing no longer covered a failure, so they pass on this database. The real failures are listed below, and each is now a row in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Check
     - The tool's line
   * - slack
     - ``setup/func/SS: -0.42249 ns ... u_frame_timing/log2_f[1] ... to u_frame_timing/release_strobe ...; 322 of 10731 endpoints miss``; hold in func -0.012 / -0.029 / -0.051 ns at SS / TT / FF; ``output_hold/func/SS: -0.1328 ns`` on 527 tx_data pins; ``hold/shift/SS: -0.42437 ns`` on the slot table copies; ``output_hold/shift/SS: -0.54198 ns ... u_port_7/scan_out[1] to scan_out[25]``
   * - electrical
     - ``slew/func/SS: 4298 pins over; worst u_remap/_09383_/B2 0.8929 ns (at most 0.32)``; capacitance on 10 pins, worst 57.4 fF against 46.1 fF
   * - clocks
     - ``port_skew/func/SS/dev_clk: 0.16889 ns (at most 0.04705)`` at the SYSREF capture registers; clock slew 63.1 ps against 60 ps on 4 pins at TT
   * - ir
     - ``drop/VDD: 2.4933 % (at most 2)`` at bank 10 and ``drop/VSS: 2.5626 %`` at bank 11
   * - lvs
     - ``wells: 1056 n-wells reach no tap (fill every row)`` near x = 377 um
   * - rtl
     - ``registers: 196 of 3213 registers' next states differ from the RTL`` and ``macros: 89 of 3344 macro inputs differ``, while equiv against the synthesized netlist passes. Not diagnosed yet
   * - crossings
     - ``other/u_port_*: u_port_*, scan_out*: matches no crossing that an earlier entry has not taken``
   * - structure
     - ``2 unread inputs``: reg_addr[0] and reg_addr[1], which the interface ignores. They are now listed under [[allow]] with that reason, and the check passes (``signoff run --only structure``)
   * - record
     - no row for gbx_top in runs/signoff.csv

Other figures of the run: 23,971 synthesized cells, 4,361 um2 of cell area, 69,541 um2 of die, 185.9 mW at the workload, each partition counted with the 5.72 mW of its own run.

The project's own checks on the same database are in the table. The hold-buffer, SLVT and channel checks pass, and the clock check and flat timing fail. Flat timing was run in sta with both final netlists and their SPEF.

.. list-table:: Own checks, limits in parentheses
   :header-rows: 1

   * - Check
     - Figure
   * - Hold buffers
     - 6.68% of cell area
   * - SLVT
     - 0%
   * - Channels
     - 11.976 um
   * - dev_clk insertion
     - 686.5 ps (350 ps)
   * - dev_clk skew
     - 245.1 ps (80 ps)
   * - frm_clk insertion through both levels
     - 728.5 ps (714 ps)
   * - frm_clk skew at the top's own sinks
     - 64.5 ps (80 ps, passing)
   * - frm_clk skew across the nine placements
     - 196.7 ps (100 ps)
   * - frm_clk to dev_clk at the gearbox registers
     - 154.3 ps (100 ps)
   * - Flat timing, func setup at SS
     - -760.7 ps
   * - Flat timing, func hold at SS / TT / FF
     - -496.1 / -397.5 / -349.0 ps
   * - Flat timing, shift hold at SS / TT / FF
     - -784.3 / -612.8 / -513.0 ps
   * - Flat timing, shift setup
     - +933.3 ps

The worst flat setup paths are the lanes' configuration copies, which the top's SDC times from cfg_clk as synchronous because it does not yet carry the partitions' own crossing exceptions. All 27 scan chains of the top shift with no wrong bit (1,789, 1,320 and 630 flip-flops in the top's own chains). The idle-power check reads 0.65% for the top and 5.77% for each partition, 1.33% in all, from RTL activity on 3,027 of 108,159 pins, so these are estimates.

A second whole run on the same database, after the crossing entry that matched nothing was dropped and the byte address bits were listed under [[allow]], gave ``SIGNOFF FAIL gbx_top (not signed off): 23 passed; failed: record; open: rtl, ir, lvs, slack, clocks, electrical``. Structure (7 of 7) and crossings (9 of 9) passed, and record failed only because its pending row no longer covered a failure once ``--record`` had written the top's row to runs/signoff.csv. With that row removed, every failure of the top stands in signoff/pending.
