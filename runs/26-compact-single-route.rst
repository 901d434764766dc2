gbx_top_compact with one route after the ECO
=============================================

This run rebuilt the derivative from synthesis with ``make compact-route`` and then ``make compact-final``, at the pinned 12 threads, on the flow files of commits 6dc1248 and 5abd620, and the ECO rounds of commit 05503a4. It works the findings of run 25's review at their causes: pin access lost in the ECO's route, the ECO's slew misses, the data-path tree's detours, the SYSREF padding and the gearbox_in strip. Three global-route trials beside it tested changes for the strip, and none of them is kept.

Pin access in the ECO's route
-----------------------------

In run 25 the ECO's detailed route stopped with DRT-1231 on u_framer_3/_1442_/A and the mend round's route on the SI pin of a gearbox_in register, neither of them a cell that the ECO had touched. Neither cell moved between the routed database and the ECO's, and their neighbours within 1.5 um were the same cells at the same places. The router's pin access step found an access point for every pin in both routes, and again when run alone on the pre-ECO and on the ECO database:

::

    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 113094
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 30% with 32 violations.
    [ERROR DRT-1231] Pin u_gearbox_in/bank_wdata\[13\]$_DFF_P_/SI does not have access point

The router therefore loses an access point that it had found, when its search and repair rips up an untouched net of the routed database. This is a fault of the tool. The smallest general workaround is the one that the flow's own route already uses. The derivative's ECO route keeps every guide of the incremental global route, clears the wires of every signal net and routes from the guides (commit 6dc1248). The list of named cells and the restart, which held at 32 violations in run 25, are gone.

Slew after the ECO
------------------

The 7 pins over the slew limit at FF after run 25's ECO route were on nets that the ECO's setup round had made. net7765 is one of them. It is a BUFx2 output driving conf_bid[2] of u_port_1 to u_port_3 and wire4448 over 149.2 um, and wire4448/A reached 626.8 ps. A repair round extracts the routed wires before it replays the earlier rounds, so the nets that those rounds and its own repairs create carry no parasitics, and repair_design sized their drivers for pin loads alone. The first fix gave every net the placement estimate before the extraction was read (commit 6dc1248). On run 25's pre-ECO database the worst setup slack and net7000's wire load read the same with and without it, but in this run's setup round repair_design then stopped:

::

    [ERROR EST-0104] inconsistent parasitics state

The derivative's repair rounds now mend the drivers of each round's new nets after the round, on the placement estimate, with every other net held by dont_touch (commit 05503a4). In this run's setup round that gave 6 of its 343 new nets a BUFx10. Whether the mend stage still finds pins after the ECO's route is not yet known.

Data-path tree and scan_clk
---------------------------

gbx_top lays the data-path H-tree's halves and quarters on the row through the centre of the data-path registers, which here is the bank row's middle, where the crossbar fills M6. The tree stage now stands them on a row of their own above the gearbox_out fence, and scan_clk's run from the east pin, which ran along the strip, on another (commit 5abd620). The rows are 1.08 um apart, so that seven fit under the core's top. The partition tree keeps the third row.

.. list-table:: Upper clock nets at global route, routed against designed length
   :header-rows: 1

   * - Net
     - Run 25
     - This run
   * - dev_clk_hub
     - 1.49
     - 1.09
   * - dev_clk_dp
     - 1.42
     - 0.96
   * - dev_clk_free
     - 1.31
     - 1.13
   * - Halves and quarters of the data-path tree
     - 1.14 to 1.30
     - 0.92 to 1.05
   * - Nets over 10%
     - 38 of 79
     - 25 of 79

The worst nets left are the scan_clk tree to the partitions (clock_scan_port_1_0_net 3.67), which still runs in the strip beside the partitions' pins, cfg_clk_branch (1.66) and the trunk's first net (1.38). At the tree stage the data-path registers had a mean arrival of 397.7 ps at SS (run 25: 395.4 ps).

SYSREF
------

The tree stage now feeds the SYSREF registers' leaf from the trunk, which passes the west fence, and aims it CLOCK_SYSREF_LEAD (150 ps) ahead of the dev_clk mean at SS. The ECO's clock round reads that lead from the leaf net and keeps it.

::

    [INFO FLW-1111] SYSREF leaf on dev_clk_mux: registers at 96.6 ps.
    [INFO FLW-1111] SYSREF leaf on clock_trunk_net_0: registers at 129.6 ps.
    [INFO FLW-1111] SYSREF leaf on dev_clk_free: registers at 392.9 ps.
    [INFO FLW-0953] clock_sysref_hold: 7 buffers, mean arrival 247.2 ps against 246.8 ps.
    [INFO FLW-1105] SYSREF leaf on clock_trunk_net_0: registers at 247.2 ps, 149.6 ps ahead of the dev_clk mean 396.8 ps.

The shift hold round still found the SYSREF sample registers worst, at -70.4 ps at FF (run 25: -111.0 ps), and put two HB4xp67 on each SYSREF input against five in run 25. 150 ps of lead at SS bought about 41 ps of shift hold at FF at the tree stage's estimate. On the routed and extracted database before the ECO, both SYSREF paths meet setup and hold with that padding in place:

.. list-table:: SYSREF inputs on the routed database before the ECO
   :header-rows: 1

   * - Check
     - Run 25
     - This run
   * - Setup at SS, func
     - -485.7 ps, five HB4xp67 on the path
     - +85.3 ps, two HB4xp67 on the path
   * - Hold at FF, shift
     - not read
     - +74.2 ps, of which the two HB4xp67 give 65.8 ps

At FF in shift the leaf lands at 259.0 ps against the reference pin's 245.0 ps, so without the padding the hold slack would be about +8 ps. The tree stage's estimate put the leaf later than routing did, and its margin of 20 ps asked for the two buffers. In the ECO's setup round, after the clock round's buffers were replayed on nets whose extraction no longer matched them, the SYSREF sample registers read -150.6 ps, and repair_timing resized 7 cells to +11.1 ps. That reading rests on unannotated clock nets, as the clock round's own notes say of a second reading in its session, and the final database will give the figure that counts.

The gearbox_in strip
--------------------

``make compact-gcell-usage`` (scripts/gcell_usage.py) counts each net's guides in every GCell and sets them against the GCell's tracks less the global-route adjustment of 0.25, band by band. ``make compact-wire-groups`` now also gives each group's rectilinear spanning tree over its pins.

.. list-table:: Global route of the derivative
   :header-rows: 1

   * - Figure
     - Run 25
     - This run
   * - Extra iterations, overflow
     - 11, 0
     - 11, 0
   * - Wire length
     - 589,651 um
     - 585,608 um
   * - Routed length against the spanning trees (gbx_top, run 17's rebuild: 1.26)
     - 1.42
     - 1.41
   * - Strip GCells at 90% or more of their horizontal tracks, of 16,344
     - 2,025
     - 2,211
   * - Strip usage of M2, M4 and M6
     - 57.6%, 58.0%, 40.1%
     - 58.0%, 59.0%, 42.7%
   * - Bank-row GCells at 90% or more of their horizontal tracks, of 34,050
     - 296
     - 339
   * - Clock nets that lost their rule in global routing
     - 0 (1 in the ECO's)
     - 0

The strip is not relieved. By guide length on its horizontal layers, gearbox_in's own nets take 25.0%, nets cut by repair buffers 21.1%, the bank outputs 20.9% and the crossbar's stage-1 logic 16.4%, and scan_clk's move changed little, since clock nets take 1.2%. The bank outputs' pins lie in the bottom 6 um of each bank's edge, so a group's stage-1 logic, which reads four banks in two pairs 37 um apart, stands in the strip's upper half and the lower half of the channels, and the hot GCells sit at the inner edge of each group's pairs. Each data bit from gearbox_in drives banks n, n+4, n+8 and n+12 across the row, which the read groups cross. Against gbx_top, the spanning trees are 7.3% longer (414,525 against 386,192 um) and the routed length 20.5% longer, so most of the growth is detour.

Three trials to global route were run on the same files, each changed in one way, and none is kept.

.. list-table:: Global-route trials for the strip
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - A
     - PLACE_DENSITY 0.35 instead of 0.55, without this run's clock changes
     - 15 extra iterations, 637,974 um. Strip 2,043 hot GCells, bank row 126. The cells spread into the strip's lower half and the bank row's upper half
   * - B
     - M2 and M4 capacity in the strip cut by a further 30% in global routing, on this run's tree
     - 25 extra iterations, 707,896 um. Strip 627 hot GCells, but the bank row's vertical hot GCells rose from 331 to 784
   * - C
     - the remap's logic fenced into the bank row, out of the strip
     - detailed placement stopped (DPL-0017, cannot place instance u_remap/_11876_)

A change that moves the crossbar or the bank-input fan-out out of the strip changes the floorplan, which needs its own review before a build.

Trial D flipped every bank north to south
-----------------------------------------

The bank's read data pins lie at the south end of its edge in R0 and MY, so the read side of the crossbar was drawn into the strip. Trial D places the even banks R180 and the odd banks MX, so that the read data face gearbox_out, and starts gearbox_out's fence on the row boundary 4.40 um above the row, which gives the crossbar's stage 1 a band of 12 rows north of the bank halo (commit 236445f). Review rows P6 to P10 in *Design review* were worked on the specification and the proposal before the trial. The first attempt stopped in global placement on FLW-1210, since a spare cluster in the 4.32 um gap between two banks stepped out of one bank's halo into the other's and back. Spare clusters now skip a spot inside a second macro's halo. The trial ran at 3 threads beside the ECO stage, to global route only, and P10 asked for all three bands to be counted.

.. list-table:: Trial D at global route against this run (scripts/gcell_usage.py, GCells at 90% or more of their tracks)
   :header-rows: 1

   * - Figure
     - This run
     - Trial D
   * - Extra iterations, overflow
     - 11, 0
     - 5, 0
   * - Wire length
     - 585,608 um
     - 548,576 um
   * - Routed length against the spanning trees
     - 1.41
     - 1.29
   * - Strip, horizontal and vertical
     - 2,211 and 137
     - 420 and 1
   * - Bank row, horizontal and vertical
     - 339 and 331
     - 268 and 289
   * - North band, horizontal and vertical
     - 43 and 2
     - 579 and 41
   * - All three bands, horizontal and vertical
     - 2,593 and 470
     - 1,267 and 331
   * - Clock nets that lost their rule
     - 0
     - 0
   * - Setup WNS and hold WNS after the tree stage, before hold repair
     - +53.2 ps, -85.1 ps
     - +47.4 ps, -89.2 ps

The bank inputs from gearbox_in fell from 1.81 to 1.50 times their spanning trees and the select decode from 1.73 to 1.45. Some of the load moved north as P10 expected, where M2 use rose from 38.6% to 43.2%, but the sum over the three bands halved. Trial D is kept, and run 27 builds it at the pinned 12 threads.

Route and ECO
-------------

The flow's detailed route ended at 0 violations in 1 h 01 min (run 25: 1 h 14 min). The ECO's clock round read the branches at SS on the extracted wires, aimed them at 442.4 ps (run 25: 455.2 ps) with planned aims up to 509.4 ps at the banks, and added 343 BUFx2. It held the SYSREF branch back by two steps, to 152.8 ps ahead of the target, as its lead asks. The setup round added 343 BUFx2 and the mend of its new nets 6 BUFx10. Before the ECO the routed design read -197.7 ps of setup at SS in the clock round's session. The hold rounds added 107, 10 and 271 HB1xp67 in shift at FF and in func at TT and FF, and the mend of their new nets nothing more. The ECO's incremental global route dropped no clock rule (no GRT-0273), and the route cleared the wires of 34,857 nets for 1,121 new or resized cells.

The ECO stage first ran as ``make compact-final`` without NUM_CORES, so its sessions took the Makefile's default of 4 threads instead of the release's pinned 12, which ``make compact`` passes. That route was stopped in its second iteration after 79 minutes. ``make compact-final NUM_CORES=12`` then ran the ECO stage again from the saved route stage. Its repair rounds repeated the figures above, and its route ended clean without a restart, so the rule of commit 6dc1248 holds on this build:

::

    [INFO DRT-0199]   Number of violations = 17136.
    [INFO DRT-0199]   Number of violations = 4856.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:14:28, elapsed time = 01:07:54, memory = 20664.09 (MB), peak = 24672.05 (MB)

make wrote the ECO stage's stamp. The mend stage's first reading on the ECO's routed database then found slew misses again:

::

    [INFO FLW-0982] mend_1 at fast: 6 pins over the slew limit, 2 within 25 ps of it, worst wire4456/A at 599.11 ps, setup WNS 196.9 ps, hold WNS -4.2 ps
    [INFO FLW-0984] 25 nets mended, 2 left as they were.

None of the 27 nets is new in the ECO. The worst are bank inputs from gearbox_in that the flow's repair had split, such as net4456, a BUFx16f driving four BUFx4f along the strip's south edge over 151.9 um, whose paths read -288.8 ps of setup at SS. The setup round had left no path under +11.1 ps on the extracted flow route, so these paths lost about 300 ps in the ECO's route, which clears every signal wire and routes again from the guides (item 1). Their routed lengths were not compared net by net, but all of them cross the strip, so the class is read as the strip's detours rather than the ECO rounds' cells, and the fix is item 2's. The mend's own route was stopped at its start so that run 27, with the banks flipped, could take the machine.

What failed or went unchecked
-----------------------------

- This build's strip is not relieved, and none of trials A to C is kept. Trial D is kept and goes into run 27.
- The mend stage found 6 pins over the slew limit at FF and setup misses to -288.8 ps at SS on strip nets after the ECO's route. Its route, the final stage, sign-off, the release run, the own checks, the hand-off views and the routed picture of this build did not run, since run 27 supersedes it.
- The endpoints behind the -197.7 ps read before the ECO were not listed.
- dev_clk insertion is not measured. The clock round's target of 442.4 ps puts it near gbx_top's 446.7 ps, against 350 ps.
- The scan_clk tree to the partitions still routes up to 3.67 times its design in the strip. It is timed in shift only.
