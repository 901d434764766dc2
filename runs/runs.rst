Runs
====

One row for each run that reached a stage worth keeping. Slack is at SS with 5% OCV unless the row says otherwise, and figures before routing use estimated parasitics. Figures that rest on the register files' typical-only model or on the partition's abstract are estimates. The record of each run is in the file of the same number.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Flow commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 01
     - rx_port
     - 38328c4
     - synthesis, LVT RVT SLVT
     - 
     - 
     - 
     - 
     - 
     - 8,275 cells, 33.5% SLVT
   * - 02
     - rx_port
     - 38328c4
     - placement, 52 x 105 um
     - +1456.8 ps
     - 0
     - +18.5 ps
     - 
     - 
     - 8,284 cells, 24.0% utilization
   * - 03
     - gbx_top
     - 978db7d
     - synthesis at 64 and 32 slots
     - 
     - 
     - 
     - 
     - 
     - 26,114 and 23,949 cells
   * - 04
     - gbx_top
     - 978db7d
     - placement, stand-in partition
     - -582.4 ps (dev_clk)
     - -111,460 ps
     - 
     - 
     - 
     - 26,616 cells
   * - 05
     - rx_port
     - b13f980
     - global route, 52 x 105 um
     - +1449.9 ps
     - 0
     - +17.9 ps
     - 0
     - detailed route stopped (DRT-0255)
     - 8,795 cells, 1,369 um2
   * - 06
     - rx_port
     - 690aaf8
     - GDS and whole sign-off, 35.64 x 71.28 um
     - +1456 ps
     - 0
     - +10 ps func FF, -109 ps shift SS
     - 0
     - 0
     - 1,127.5 um2 cells, 204.3 um2 macros, 53.1%
   * - 07
     - gbx_top
     - 139151c
     - clock tree, global route overflowed
     - +72.9 ps placed, +26.5 ps after the tree (dev_clk)
     - 0
     - +11.7 ps FF
     - 1,439
     - 
     - 26,616 cells placed
   * - 08
     - rx_port
     - d1bacd4
     - GDS and whole sign-off, SIGNOFF PASS
     - +1453 ps
     - 0
     - +8 ps shift FF
     - 0
     - 0
     - 1,144.9 um2 cells, 204.3 um2 macros, 53.1%
   * - 09
     - gbx_top
     - 8100cca
     - GDS and two whole sign-off runs, 23 passed and 6 open
     - -422.5 ps (frm_clk), -283.6 ps (dev_clk)
     - -35.3 ns
     - -51 ps func FF, -424 ps shift SS
     - 0
     - 0 router violations, DRC clean on the sampled windows
     - 4,361 um2 cells, 23,971 synthesized cells
   * - 10
     - gbx_top
     - a9c3ed4
     - clock tree, three structures
     - +1.9 ps (placement parasitics)
     - 0
     - -67.3 ps FF before the hold session, +11.3 ps after
     - 
     - 
     - 2,578 hold buffers
   * - 11
     - gbx_top
     - 2cfcf3d
     - route, ECO, GDS and whole sign-off
     - -80.5 ps (dev_clk)
     - -0.28 ns
     - -18.7 ps func SS, -1.40 ns shift SS
     - 0
     - 0 router violations after the ECO route
     - 4,663.1 um2 cells, 24,561 synthesized cells
   * - 12
     - gbx_top
     - 5b46b4c, 2c917ce
     - timing on run 11's database, tree stage on run 11's placement
     - 
     - 
     - shift -307.8 ps on 53 port paths with the new shift constraints (was -1,310.5 ps); +20.0 ps after the shift hold repair, estimated
     - 
     - 
     - 648 shift hold buffers at the tree stage
   * - 13
     - rx_port, gbx_top
     - 7b1c4b4
     - rx_port whole sign-off; gbx_top detailed route, stopped
     - rx_port +1.453 ns; gbx_top -30.4 ps at the tree stage, estimated
     - 
     - rx_port +7.5 ps; gbx_top func -102.8 ps (tx_data), shift +45.1 ps at the tree stage, estimated
     - 0
     - rx_port 0; gbx_top about 150 router violations on M5, not converging
     - rx_port 1,144.9 um2 cells, SIGNOFF PASS
   * - 14
     - gbx_top
     - f72fa86
     - tree stage, structures D and E
     - 
     - 
     - E: gearbox_out hold -144.8 ps at SS before repair
     - 
     - 
     - E: dev_clk insertion 387 ps, skew 46 ps over the data path and banks
   * - 15
     - rx_port, gbx_top
     - a9c563d, ECO at ad4abd4
     - rx_port whole sign-off; gbx_top routed with structure E, ECO, GDS
     - rx_port +1.453 ns; gbx_top -81.5 ps routed before the ECO, +11.5 ps after its setup round
     - gbx_top -167.1 ps before the ECO
     - rx_port +7.5 ps; gbx_top -27.0 ps func SS before the ECO, +15.0 ps or more after each hold round
     - 0
     - 0 router violations after routing and after the ECO
     - dev_clk insertion 533.6 ps, skew 164.8 ps routed before the ECO
   * - 16
     - rx_port, gbx_top
     - b176131
     - both levels from an empty build folder; gbx_top routed with E on rows of its own, ECO with the clock branches balanced on the routed wires, GDS, whole sign-off
     - rx_port +1.453 ns; gbx_top met in both modes at every corner in sign-off, flat +14.1 ps at SS
     - 0
     - rx_port +7.5 ps; gbx_top met at SS, TT and FF in both modes, flat +29.9 / +17.6 ps at SS / TT
     - 0
     - 0 router violations after routing and after the ECO; sign-off electrical fails on 95 / 104 / 152 slew pins at SS / TT / FF
     - dev_clk insertion 446.7 ps, skew 61.2 ps; hold buffers 7.58%
   * - 17
     - rx_port, gbx_top
     - 1f9c8ff; top's final stage at 129abdc
     - both levels from an empty build folder with the slew fixes (scan trees, port buffers, repair margins, mend stage); the top's final stage redone with the supply and nested-branch steps; whole sign-off and release runs
     - rx_port +1.453 ns; gbx_top +29.2 ps func at SS, flat +31.9 ps
     - 0
     - rx_port +7.5 ps; gbx_top +24.2 / +13.5 / +5.7 ps at SS / TT / FF
     - 0
     - 0 router violations; sign-off SIGNOFF PASS at both levels (29 checks at the top), slew met at every corner
     - dev_clk insertion 446.7 ps, skew 61.1 ps; hold buffers 7.33%
   * - 18
     - rx_port, gbx_top
     - 94de94c (run 17's databases)
     - ``--only gatesim`` at both levels on release 1.0's databases, and every bench run on the RTL at seeds 1 to 5; no layout stage
     - not rerun
     - 0
     - not rerun
     - 0
     - gatesim failure from seed3 traced to the testbench; idle seeds 2 to 5 and late_dev runs fixed
     - none
   * - 19
     - rx_port, gbx_top
     - d487ae0
     - ``--only lock,design,bench,coverage,mutants`` at both levels with the new tests; no layout stage
     - not rerun
     - 0
     - not rerun
     - 0
     - mutants rx_port 29 of 30 and 20 of 20, gbx_top 27 of 30 and 20 of 20
     - none
   * - 20
     - rx_port, gbx_top, rx_port_eco1, gbx_top_eco1
     - ace9384 (release 1.0 rebuilt); ECO 1 at 86554a4
     - both levels from an empty build folder, release 1.0 sign-off, ECO 1 on the final databases (1 cell, 3 nets at rx_port; the top unchanged), ECO sign-off and release runs
     - rx_port +1.453 ns; gbx_top +29.2 ps func at SS, flat +31.9 ps; the same after the ECO
     - 0
     - rx_port +7.5 ps; gbx_top +24.2 / +13.5 / +5.7 ps at SS / TT / FF; the same after the ECO
     - 0
     - 0 router violations; SIGNOFF PASS at all four configurations
     - dev_clk insertion 446.7 ps, skew 61.1 ps; hold buffers 4.39% and 7.33%
   * - 21
     - gbx_top_compact
     - c117174
     - placement only, without spare gates, to judge the floorplan
     - dev_clk +117.7 ps, ideal clocks
     - 0
     - not timed
     - not routed
     - not routed
     - fences 14.1%, 11.4% and 24.2% full
   * - 22
     - gbx_top_compact, rx_port_eco1
     - c117174
     - synthesis to the ECO's repair rounds; stopped in the ECO's route, 2 h 4 min in; rx_port_eco1 signed off again
     - -480.9 ps routed before the ECO, +12.7 ps after its setup round
     - -2.82 ns before the ECO
     - not measured on a final database
     - 0 after 13 extra iterations
     - 0 router violations before the ECO
     - 55,928.9 um2, band 35.6%; rx_port_eco1 SIGNOFF PASS (29)
   * - 23
     - gbx_top_compact
     - 918ab2d
     - tree stage only, on run 22's placement, partition tree with a 120 um step
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - partition pins 31.8 ps apart in run 22, 10.6 ps here
   * - 24
     - gbx_top_compact
     - 6637108 with the first partition tree from the row's centre
     - placement, tree and global route; stopped in detailed route
     - not read
     - not read
     - not read
     - 0 after 18 extra iterations, 612,215 um
     - not routed
     - partition pins 1.1 ps apart at the tree stage; tree nets up to 2.07 times their designed length
   * - 25
     - gbx_top_compact
     - 4f2d558, ECO route of 39f2af9
     - tree, route, ECO and its route; the mend round's route held at 32 violations and the stage was stopped
     - -485.7 ps routed before the ECO, +13.4 ps after its setup round
     - -1.28 ns before the ECO
     - not measured on a final database
     - 0 after 11 extra iterations, 589,651 um
     - 0 after the flow's and the ECO's detailed routes
     - partition pins 1.2 ps apart at the tree stage, 7.1 ps routed; clock round 287 BUFx2
   * - 26
     - gbx_top_compact
     - 6dc1248 and 5abd620, ECO rounds of 05503a4
     - tree, route, ECO (rerun at the pinned 12 threads), first mend reading; stopped in the mend's route for run 27
     - -197.7 ps routed before the ECO, +11.1 ps after its setup round, -288.8 ps at the mend's reading after the ECO's route
     - not read
     - -4.2 ps at FF at the mend's reading, not measured on a final database
     - 0 after 11 extra iterations, 585,608 um
     - 0 after the flow's detailed route (1 h 01 min) and the ECO's route (1 h 08 min, no restart)
     - data-path tree 0.92 to 1.13 of its design at global route; two HB4xp67 on each SYSREF input at the tree stage
   * - 26, trial A
     - gbx_top_compact
     - run 25's flow files with PLACE_DENSITY 0.35
     - global route
     - not read
     - not read
     - not read
     - 0 after 15 extra iterations, 637,974 um
     - not routed
     - strip 2,043 hot GCells (run 25: 2,025)
   * - 26, trial B
     - gbx_top_compact
     - run 26's tree with the strip's M2 and M4 capacity cut by 30%
     - global route
     - not read
     - not read
     - not read
     - 0 after 25 extra iterations, 707,896 um
     - not routed
     - strip 627 hot GCells, bank row 784 vertical
   * - 26, trial C
     - gbx_top_compact
     - run 26's files with the remap fenced into the bank row
     - stopped in detailed placement (DPL-0017)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 
   * - 26, trial D
     - gbx_top_compact
     - run 26's files with the banks flipped north to south (R180 and MX), gearbox_out's fence 4.40 um above the row and the spares' halo rule, at 3 threads
     - global route
     - +47.4 ps after the tree stage (run 26: +53.2 ps)
     - not read
     - not read
     - 0 after 5 extra iterations, 548,576 um
     - not routed
     - strip 420 hot horizontal GCells (run 26: 2,211), all three bands 1,267 (2,593); routed against spanning trees 1.29 (1.41)
   * - 27
     - gbx_top_compact
     - 236445f (banks R180 and MX, gearbox_out's fence 4.40 um above the row, spares' halo rule) on run 26's files
     - final database, sign-off and release run (SIGNOFF FAIL on slack and clocks)
     - -19.3 ps at SS on 13 endpoints (-190.1 ps routed before the ECO)
     - -61.1 ps
     - -33.8 ps in func, -75.5 ps at reg_rdata in shift
     - 0 after 5 extra iterations, 548,576 um
     - 0 after the flow's route (52 min) and the ECO's (51 min); no mend route
     - strip 420 hot horizontal GCells, routed against spanning trees 1.29; dev_clk insertion 518.0 ps; SYSREF port skew 127.3 ps
   * - 28
     - gbx_top_compact
     - run 27's files with CLOCK_SYSREF_LEAD 20, up to four runs of SYSREF steps, the clock nets held in the ECO's repair_design and the close stage (8bfb05d, efed00f, 1726aca)
     - tree stage and global route; stopped in detailed route
     - -332.8 ps at the SYSREF inputs at global route (four HB4xp67 each)
     - not read
     - +20.0 ps after the tree stage's shift round
     - 0 after 16 extra iterations, 551,901 um
     - not routed
     - SYSREF registers 25.1 ps ahead of the mean at the tree stage
   * - 29
     - rx_port, gbx_top (release 1.2)
     - 7bbbe95
     - rx_port signed off; gbx_top through detailed route, ECO and mend to the final report, not signed off
     - rx_port +1.368 ns; gbx_top +27.2 ps after the tree
     - 0
     - rx_port +10.3 ps
     - 0 after extra iterations, 573,752 um
     - 0 router violations at both levels
     - rx_port SIGNOFF PASS, 28 checks; hold buffers 4.33%
   * - 30
     - gbx_top (release 1.2)
     - 588c48f (close stage on run 29's routed and mended database)
     - close stage, final database, sign-off and release runs
     - +20.7 ps
     - 0
     - +11.2 ps (shift at FF)
     - not rerun
     - 0 violations after the close route
     - SIGNOFF PASS, 29 checks; dev_clk skew 57.2 ps (80.8 before), scan_clk 57.2 ps in shift (173.2 before), insertion 473.1 ps; hold buffers 6.14%
   * - 31
     - gbx_top (release 1.3)
     - ad2a0be (ECO on run 30's close-routed database)
     - ECO, final database, sign-off and release runs; clock trial on a copy
     - +20.2 ps
     - 0
     - +12.0 ps (func and shift at FF)
     - not rerun
     - 0 violations after the ECO route
     - SIGNOFF PASS, 29 checks (rx_port_rel13 28); 17 cells added; insertion 473.1 ps; hold buffers 6.15%
   * - 32
     - gbx_top (release 1.4)
     - ed5509e (feeds and clock stages on run 31's ECO-routed database)
     - feeds, clock and final stages, sign-off and release runs
     - +19.2 ps
     - 0
     - +6.1 ps (func at FF)
     - not rerun
     - 0 violations after each ECO route
     - SIGNOFF PASS, 29 checks (rx_port_rel14 28); 235 clock steps out, 16 in, 20 hold buffers; insertion 441.9 ps; hold buffers 6.19%
   * - 33
     - rx_port, gbx_top (releases 1.0 and 1.1)
     - 2f6e36b (release 1.0 from an empty build folder, then ECO 1)
     - both levels to GDS, sign-off and own checks of releases 1.0 and 1.1 with the present testbench
     - gbx_top +29.2 ps, rx_port +1.453 ns
     - 0
     - gbx_top +5.7 ps, rx_port +7.5 ps
     - not read
     - sign-off's routing and DRC checks pass at both levels
     - SIGNOFF OPEN at every level on the listed checks that run the testbench; scan_clk skew 104.7 ps in shift, four-state and idle power misses listed; every layout figure run 17's

RTL freeze
----------

The RTL is frozen as it stands at commit 978db7d, its last change. By then both levels placed within the period, and the testbench reached 99% of lines and 98% of branches at both levels with both mutant bars met. Any later RTL change needs a reason from a report, a review finding or a failing test, and its run record names it.

Three changes were made after the freeze, each for a reason from a report. Commit 62f94b7 keeps one copy of the remap's stage-1 select per bank group, from run 09's slew and setup report on the select nets. Commit c62420d declares the top's register arrays packed, from the rtl check of run 11, which paired the wrong bits of the arrays that synthesis had widened. Commits b84ffe6 and a9c563d move tx_frm_clk's high phase to beats 3 and 0, from run 14's clock report, in which tx_data's hold at the pins rested on the tx_frm_clk register's clock arriving about 190 ps before every other dev_clk sink. That change also changes the interface, so it was reviewed before the rebuild (findings T1 to T8 in the review table), and the testbench asserts the new phase. All three pass the bench, coverage and mutants as before.

ECO 1 (run 20) changes port_clocking after release 1.0 by a patch in ``eco/eco1/rtl.patch``, for the late_dev run's failure, which goes against the reset table of *Quandong-GBX interface*. The patch is applied to a copy of the RTL under build/, so that release 1.0's sources stay as they were built.

Release 1.2 (run 29) mends eight defects at the ports of release 1.1, each shown by a failing testbench check, by the patches in ``releases/1.2``, applied to a copy of release 1.1's RTL in the same way. Run 30 closes its top's clock skew by a scripted stage on the routed database, with no RTL change. Release 1.3 (run 31) mends a defect of release 1.2's top, shown by a failing testbench check, by ``releases/1.3/gbx_top.patch`` on a copy of release 1.2's RTL, and puts the change into release 1.2's routed top by a scripted ECO. Release 1.4 (run 32) changes only a comment of frame_timing, by ``releases/1.4/gbx_top.patch``, and its layout change is in the clock tree alone.
