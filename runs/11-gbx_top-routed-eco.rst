gbx_top first ECO
=================

This run routes the top of run 10 (CTS iteration C, flow at commit a9c3ed4, RTL at commit 62f94b7) and closes it with the scripted ECO stage. rx_port is the partition of the same rebuild, signed off in its own whole run (``SIGNOFF PASS rx_port: 28 passed``).

Routing
-------

The fast-corner hold session after the tree inserted 2,578 hold buffers (-67.3 ps to +11.3 ps). Global routing had no overflow on any layer (10.66% usage, 469,797 um), and detailed routing went from 11,946 violations to 2,472, 2,335, 59 and 0 in 73 minutes on 8 threads.

ECO
---

The ECO stage reads the routed database with the project's constraints, extracts it with the kit's rules, and repairs in one session a corner. Setup and slew are repaired at SS, then func hold at FF on the setup round's changes. One routing session replays both rounds, legalizes only the new and resized cells, and reroutes the nets on them.

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - After
     - Changes
   * - Setup and slew, SS
     - setup -45.4 ps on 21 endpoints (gearbox_in bank write data)
     - +10.0 ps
     - 8 cells resized, 94 buffers from repair_design
   * - Func hold, FF
     - -44.3 ps on 1,695 endpoints
     - +15.0 ps
     - 1,728 hold buffers

A shift-mode hold round was tried and left out of the stage. Read with the project's shift constraints at FF, the routed top misses hold by up to -631.8 ps on 761 endpoints of which the worst groups are:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst
   * - Partition status outputs into u_reg_port's status synchronizers
     - 48
     - -631.8 ps
   * - Partition scan_out pins to the top's scan_out ports
     - 16
     - -611.5 ps
   * - Slot table, u_reg_port to u_remap's copy
     - 192
     - -250.1 ps
   * - tx_scrambling into the framers
     - 437
     - -139.0 ps

In shift, the partitions' lane registers take scan_clk straight from the rx_lclk ports, while the top's registers take it from the east pin through 9 trunk buffers and 4 wire buffers that repair_design added (686 ps at FF to the scan muxes), and then through the dev_clk and cfg_clk trees. All but the scan_out paths are crossings that func constrains as asynchronous or qualified, and which the shift constraints time as one clock through the flip-flops' D pins. Repairing them took 7,590 hold buffers, which would have put the top's hold buffers far over its 10% share, so the round was dropped, and shift hold stays open.

Clocks on the routed top
------------------------

The project's clock check on the final database (SS, extracted):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 09
     - Run 11
   * - dev_clk insertion
     - 350 ps
     - 686.5 ps
     - 570.9 ps
   * - dev_clk skew, all 2,207 sinks
     - 80 ps
     - 245.1 ps
     - 312.5 ps (258.4 to 570.9 ps)
   * - frm_clk insertion through both levels
     - 714 ps
     - 728.5 ps
     - 546.4 ps
   * - frm_clk skew at the top's own sinks
     - 80 ps
     - 64.5 ps
     - 44.8 ps
   * - frm_clk skew across all nine placements
     - 100 ps
     - 196.7 ps
     - 80.9 ps
   * - frm_clk to dev_clk at the gearbox registers
     - 100 ps
     - 154.3 ps
     - 105.4 ps

The frm_clk figures now meet their targets but for 5.4 ps at the gearboxes. The dev_clk skew counts every sink of dev_clk, including the bank taps, which stand about 40 ps ahead of the data-path registers by design and up to 100 ps where a tap's source net was chosen badly, and the tx_frm_clk register, which sits on a buffer of its own at the hub (about 260 ps) so that its forwarded edge leads tx_data. The registers of the data-path tree alone spread over about 100 ps after the ECO's hold buffers and resizing. What limits the insertion is written in run 10.

RTL comparison
--------------

The rtl check, run on the placed netlist of this build (``signoff run ... --only rtl``), failed as in run 09. 767 registers differ or go unmatched and 89 bank address pins differ. points.txt names only registers of quiet_count_q, sync_n, select_lane_q, select_sample_q, stage1_group_q, stage1_q, beat_data and stage1_select_q, all of which are unpacked register arrays or lie behind them. Synthesis made each such array a memory and widened it into one word, so the netlist names quiet_count_q's 16 bits [0][0] to [0][15], while the check's reading of the RTL names them [0][0] to [7][1]. Names that exist in both, such as [0][1], then pair different bits. Commit c62420d declares the arrays packed, and the check then passes on a fresh synthesis (7 of 7 items, 96 framer CRC points on random cycles). The routed database of this run predates that commit, so the rtl check still fails on it.

IR drop and wells
-----------------

This run keeps run 09's grid. OpenROAD's static analysis on this run's routed database, with 2.0 mW a bank, 5.72 mW a partition on its M6 pins and 150 mW of cells spread by area, reads 2.56% on VDD and 1.74% on VSS, and 0.82% and 0.99% with the grid of commit 3a4aeac (M5 and M6 every 2.7 um, four M5 pairs over each bank). The worst drop sat in the dense remap rows beside banks 8 to 11, whose M1 and M2 rails ran up to 5.3 um to the next M5 strap. This analysis is not sign-off's, and the new grid has not been routed.

Every row of the top is filled and tapped (0 of 4,658 rows with an empty site before the ECO). The 1,056 n-wells that run 09's lvs check found without a tap are exactly the partitions' own (8 x 132), which have their taps inside rx_port.

Sign-off
--------

The whole ``signoff run signoff/gbx_top.toml`` on this database gave ``SIGNOFF FAIL gbx_top (not signed off): 22 passed; failed: rtl, levels, record; open: ir, lvs, slack, clocks, electrical``. rtl failed only because its pending row no longer covered a failure. The check passes on this netlist against the RTL of commit c62420d, and the row is removed. levels failed because rx_port's passing run predates that commit, whose files rx_port's design also lists, and record because this run's figures differ from run 09's row.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 09
     - Run 11
   * - Setup, func SS
     - -422.5 ps, 322 endpoints
     - -80.5 ps, 11 endpoints
   * - Hold, func
     - -12 / -29 / -51 ps at SS / TT / FF
     - -18.7 ps at SS (44 bank read data endpoints), met at TT and FF
   * - Output hold, tx_data
     - -133 ps
     - met
   * - Hold, shift
     - -424 ps, scan_out -542 ps
     - -1.31 ns, scan_out -1.40 ns
   * - SYSREF port skew
     - 169 ps against 47 ps
     - met
   * - Clock slew at TT
     - 63.1 ps on 4 pins
     - 60.01 ps on 1 pin
   * - Slew, SS
     - 4,298 pins, worst 0.893 ns
     - 128 pins, worst 0.792 ns
   * - IR drop, VDD / VSS
     - 2.49% / 2.56%
     - 2.49% / 2.56% (same grid)

The 11 setup misses run from position[0] to gearbox_in's bank write data through two HB1xp67 cells that the ECO's repair_design chose as wire buffers (120 and 175 ps). The ECO's setup round now sets HB cells dont_use, but that change has not been run.

.. list-table:: Own checks on this database
   :header-rows: 1

   * - Check
     - Figure
   * - Hold buffers
     - 7.92% (10%)
   * - SLVT
     - 0%
   * - Channels
     - 11.976 um
   * - Scan shift
     - all 27 chains, no wrong bit
   * - Idle power, from gate-level activity (every pin annotated)
     - 10.63% in all
   * - Flat timing
     - as in signoff/pending
   * - Clock check
     - as above
