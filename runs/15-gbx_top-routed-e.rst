gbx_top routed with structure E
===============================

This run builds both levels on a fresh clone of main with an empty build folder, with 8 threads throughout, to route the top with dev_clk structure E for the first time and sign both levels off. rx_port was built by ``make rx_port-abstract NUM_CORES=8`` at commit b84ffe6, whose rx_port inputs are those of every later commit here, and signed off by ``make signoff-partition`` at commit 566fa3c. The top was built by ``make gbx_top-final NUM_CORES=8`` from commit a9c563d. That make was stopped once the route stage had ended and started again at commit 050dfff, which changes only the ECO script (the forwarded clock's port buffer, below), and once more at commit ad4abd4 after the ECO's first round had stopped with RSZ-0089. Both restarts kept the routed database, so the top's placement, tree and routing are those of a9c563d.

Changes built
-------------

- The partitions' power grid has a 1.08 um north halo, so the core's M5 and M6 straps stop 1.08 um above each partition, where the rows stop too (commit b84ffe6). In run 13 the strap ends met the pin wires along the partitions' north edge and detailed routing stalled there.
- tx_frm_clk is high in beats 3 and 0, and its register hangs on the balanced ungated dev_clk branch in the west of the field instead of an early chain beside its pin (commits b84ffe6 and a9c563d, review findings T1 to T8).
- The ECO repairs hold in both modes at SS, TT and FF, the shift rounds first (commits b84ffe6 and a9c563d).
- The forwarded clock's pin carries the 60 ps clock slew limit, and the ECO gives it a BUFx16f port buffer (commit 050dfff).

Tree stage
----------

Structure E placed the hub at (200.1, 123.1) um for 2,101 data-path registers. The clock arrivals are read with placement parasitics at SS (the flow's estimate, not sign-off).

.. list-table:: Clock arrivals at the tree stage, SS, estimated
   :header-rows: 1

   * - Sinks
     - Arrival
   * - Data-path registers, mean
     - 355.5 ps
   * - Framers
     - 386.6 ps
   * - Ungated registers with the tx_frm_clk register, after two balancing buffers
     - 354.1 ps
   * - frm_clk's own registers
     - 386.7 ps
   * - Partitions' frm_clk pins, against a target of 265.5 ps
     - 327.3 to 329.6 ps
   * - Banks' clock pins
     - 7 to 50 ps ahead of their registers

The fast-corner hold session added 2,344 buffers (worst hold -67.3 ps before, +11.1 ps after). The shift session added 630, 524 of them in their loads' fences (+17.0 ps after).

In a separate session on the tree stage's database (placement parasitics, func constraints), the worst tx_data pin had +945.1 ps of setup slack and +712.7 ps of hold slack at SS and +806.9 ps of hold slack at FF, so hold at the pins no longer rests on clock skew. The same session showed the forwarded clock's pin at 109.5 ps of slew at SS against its 60 ps limit, since the placement's BUFx2 port buffer stands 56 um south of the pin and repair_design leaves the net alone as part of tx_frm_clk's source path. A BUFx16f in its place met the limit in the same estimate, and the ECO makes that swap.

Routing
-------

Global routing had no overflow (499,062 um, 11.7% of the resources used, M5 at 4.8%). Detailed routing converged in nine iterations and 1 h 40 min, at a peak of 25.2 GB:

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
     - 7
     - 8
   * - Violations
     - 14,259
     - 3,398
     - 3,128
     - 189
     - 71
     - 15
     - 15
     - 9
     - 0

The report after iteration 5 lists no violation along the partitions' north edge. Its 15 violations are all Rect Only on M6, at via landings of five upper clock nets with the double-width rule (``clock_frame_net_0`` and ``_1``, ``clock_scan_net_3``, ``dev_clk_dp_tap_4`` and ``clock_dp_quarter_3_net``), and the router's stubborn-tile iterations cleared them.

ECO
---

The ECO's first attempt stopped in the setup round with RSZ-0089: once the round frees the scan ports, repair_design buffers the scan_en nets, and the session had read no wire resistance for new wires. It now sources the platform's wire settings (commit ad4abd4). On the routed database, extracted, setup at SS was -81.5 ps (TNS -167.1 ps) and hold at SS -27.0 ps before the ECO. The setup round repaired 128 slew violations (25 resized cells, 111 buffers) and one setup endpoint, after which setup read +11.5 ps.

Each hold round ran in a session of its own, with one corner loaded, on the changes of the rounds before, with a 15 ps margin. The slack columns are the round's own reading before and after its repair:

.. list-table::
   :header-rows: 1

   * - Round
     - Worst hold before
     - Endpoints under the margin
     - Buffers
     - Worst hold after
     - Worst setup in the round
   * - shift SS
     - -21.0 ps
     - 3
     - 8
     - +18.4 ps
     - +1,170.9 ps
   * - shift TT
     - -30.9 ps
     - 76
     - 78
     - +15.2 ps
     - +1,125.6 ps
   * - shift FF
     - -27.9 ps
     - 631
     - 1,363
     - +15.0 ps
     - +1,100.6 ps
   * - func SS
     - -27.0 ps
     - 25
     - 23
     - +17.1 ps
     - +7.3 ps
   * - func TT
     - -15.7 ps
     - 38
     - 39
     - +15.2 ps
     - +137.9 ps
   * - func FF
     - -18.7 ps
     - 1,662
     - 1,726
     - +15.0 ps
     - +217.0 ps

The rounds added 3,237 hold buffers to the 2,974 of the tree stage. Most of the fast-corner endpoints were met but under the 15 ps margin, which the routed parasitics had eaten into since the tree stage's estimate.

The incremental route placed and routed 3,375 new or resized cells and rerouted 3,140 nets. Its detailed routing went from 4,807 violations to 230, 158, 8 and 0 in 1 h 10 min (peak 26.3 GB).

Clocks on the routed database
-----------------------------

The project's clock check, run on the routed database before the ECO with the ECO's extraction at SS (``scripts/clock_tree.tcl``), gives:

::

    clock_tree: dev_clk 2206 sinks, arrivals 368.9 to 533.6 ps
    FAIL dev_clk_insertion 533.6 ps (limit 350 ps)
    FAIL dev_clk_skew 164.8 ps (limit 80 ps)
    clock_tree: frm_clk 1320 own sinks, arrivals 401.4 to 512.4 ps
    FAIL frm_clk_skew_top 111.0 ps (limit 80 ps)
    clock_tree: u_port_2 frm_clk pin 471.8 ps, sinks 526.6 to 569.9 ps
    clock_tree: u_port_7 frm_clk pin 390.8 ps, sinks 445.7 to 488.9 ps
    PASS frm_clk_insertion 569.9 ps (limit 714 ps) through both levels
    FAIL frm_clk_skew_placements 168.5 ps (limit 100 ps) over all nine placements
    FAIL frm_to_dev_skew 154.1 ps (limit 100 ps) at the gearbox registers

At the tree stage the flow's estimate (clock wires at M7's resistance) had put the data-path registers at 341 to 390 ps and the partitions' frm_clk pins within 2.5 ps of each other. Routed and extracted, the same trees spread by 165 ps and 81 ps. The balanced partition tree, whose eight branches have equal buffers and lengths by construction, now reaches u_port_6 and u_port_7 at 391 ps and u_port_2 and u_port_3 at 466 to 472 ps, so the branches' wires differ in layer or length from the design, which the estimate does not see. That is the cause to find next, for example from each clock net's routed layers and length against its designed path. It was not found in this run, and no tree was rebalanced on routed parasitics.

A first look at the routed wires (``report_wire_length -detailed_route`` on the routed database) points at detours along the clock strip at y = 123 um, not at the buffers' places. The partition tree's quarter net ``clock_port_0_1_net``, which feeds u_port_2 and u_port_3 from (152.6, 123.1) um to loads 25 um either side of it, is routed 195.2 um long (94.9 um on M5, 57.8 on M6, 41.7 on M7), while its twins ``clock_port_0_0_net`` and ``clock_port_1_1_net`` are 50.6 and 51.6 um, nearly all on M6. The last stage of the same tree runs its 43 um on M3 for some branches and on M5 for others, since those nets carry no rule. The hub's own nets are long by design (``dev_clk_hub`` 242.7 um, ``dev_clk_dp`` 418.4 um and ``frm_clk`` 382.6 um, nearly all on M6 and M7), and every horizontal branch of the trunk, the partition tree, the scan and cfg_clk feeds and the ungated and frame chains shares the same few rows of the strip with a double-width, double-spacing rule on M6. The working hypothesis for the next run is that the strip's M6 tracks run out near the hub and the router detours the later nets. Spreading the branches over several rows or layers, and giving the last stage a layer of its own, would have to be shown at global route before another full build.

Sign-off
--------

rx_port gave ``SIGNOFF PASS rx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with the same figures as run 13.

.. list-table:: rx_port at sign-off
   :header-rows: 1

   * - Slack
     - SS / TT / FF
   * - Setup, func
     - +1.453 / +1.467 / +1.475 ns
   * - Setup, shift
     - +2.527 / +2.679 / +2.764 ns
   * - Hold, func
     - +42.5 / +23.8 / +11.5 ps
   * - Hold, shift
     - +48.9 / +22.3 / +7.5 ps

Its IR drop is 0.84% and its die 2,776 um2. Its own checks passed: hold buffers 4.39% of cell area, 0% SLVT, rx_lclk insertion 211.3 and 219.9 ps with 38.6 and 42.1 ps of skew, frm_clk skew 43.3 ps, and all three chains shifting. This is the first run of rx_port's clock check on a routed build since run 11.

gbx_top, ``signoff run signoff/gbx_top.toml -j 8 --record`` on the final database:

::

    PASS  lvs          7 of 7 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 138 pins over; worst u_remap/bank[14].u_ram/wire1945/A 0.5064 ns (at most 0.32)
            fail slew/func/FF: 178 pins over; worst u_framer_5/tx_data[63]$_SDFF_PP0_/SE 0.3913 ns (at most 0.32)
    OPEN  slack        36 of 39 items passed
            fail setup/func/SS: -0.15022 ns, u_frame_timing/rx_on_q$_SDFF_PN0_/QN to u_top_clocking/u_datapath_gate/u_icg/ENA; 7 of 11497 endpoints miss
            fail hold/shift/TT: -0.012209 ns, scan_in[23] to u_port_6/scan_in[2]; 2 of 7433 endpoints miss
            fail hold/shift/FF: -0.025215 ns, scan_in[23] to u_port_6/scan_in[2]; 5 of 7433 endpoints miss
    PASS  rtl          7 of 7 items passed
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row gbx_top:clocks: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row gbx_top:ir: remove the row

The ir and clocks rows failed only because their items now pass. The static drop is 1.00% on VDD and 1.20% on VSS (7.0 and 8.4 mV), under the top's 2.0% share, and 1.84% and 2.04% summed with rx_port's 0.84%, under 3%. The tap cell of commit f853cda closes the 1,056 wells of run 11, since lvs passes. Both rows are removed from signoff/pending after this run.

The classes that stay open, each with its cause:

- Setup at SS, -150.2 ps on 7 endpoints: the data-path gate's enable comes from ``rx_on_q`` and its neighbours in the west fence, while E puts the gate at the hub, where its clock pin arrives at about 134 ps against the registers' 355 ps. The enable path therefore loses about 220 ps of clock skew and crosses 130 um. The register that drives the enable has to stand beside the gate, or the gate's enable be retimed there.
- Shift hold at TT and FF, -12.2 and -25.2 ps on the scan_in[23] path into u_port_6: a port path that the ECO's shift rounds left met in their own reading (+15.0 ps at FF), so the sign-off's reading of the partition's view differs from the flow's there by about 40 ps.
- Slew: 138 to 178 pins over 0.32 ns. At SS the worst are the inputs of wire buffers that the ECO's repair_design put on bank 14's input nets (0.506 ns). At TT and FF the worst are the framers' scan_en pins (0.391 ns at FF). The ECO repairs slew at SS only, and the scan_en tree's slew grows at FF, where the limit is the same.
- Routing and drc: sign-off's routing check finds 7 M6 spacing violations along the clock strip (between ``clock_dp_quarter_1_net``, ``clock_free_net_0``, ``clock_scan_port_0_net`` and others and signal nets), which the router did not report, and the rule deck marks 270 M6.W.3 and 63 M7.W.3 ("width may not be an even integer multiple of its minimum width") on 148 of the die's 738 windows. Both come from structure E's rule clock_double, which doubles the width of the upper clock nets on M6 and M7. The deck forbids even multiples, and the router held those nets to its own rule, not to the spacing that the wider wire needs. The rule has to take an odd multiple or another width.
- Hold buffers: 10.22% of the top's cell area against 10%. The ECO's fast-corner rounds added 1,363 shift and 1,726 func hold buffers at a 15 ps margin, most of them on endpoints that already met hold.

``SIGNOFF FAIL gbx_top (not signed off): 22 passed; failed: routing, ir, drc, clocks, levels, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults``. ir, clocks, levels and record failed only on their pending rows (``nothing fails under the pending row ...: remove the row``), so all four rows are removed.

.. list-table:: Own checks of the top
   :header-rows: 1

   * - Check
     - Figure
   * - Hold buffers
     - 10.22% (fail)
   * - SLVT
     - 0%
   * - Channels
     - 11.976 um
   * - Clock check, as above, on the final database
     - dev_clk insertion 535.9 ps and skew 166.7 ps, frm_clk 109.7 ps at the top, 166.7 ps across the placements and 153.1 ps to dev_clk, insertion 569.8 ps through both levels
   * - Scan shift
     - 27 chains shifting
   * - Four-state start-up
     - pass
   * - Idle ratio, from gate-level activity of the final netlists
     - 10.64% in all (rx_port 7.70%, gbx_top 12.91%)
   * - Flat timing, func
     - setup -150.2 ps at SS, hold +38.0 / +22.1 / +3.8 ps at SS / TT / FF
   * - Flat timing, shift
     - setup +933.3 ps, hold +42.9 / +22.6 / +5.8 ps at SS / TT / FF

Flat timing at first failed to run, because the flat constraints generator could not read the shift constraints' filtered get_cells query (fixed in commit fc786a2). Its figures above come from the run after that fix.

.. list-table::
   :header-rows: 1

   * - gbx_top
     - Run 11 (structure C)
     - Run 15 (structure E)
   * - Router violations
     - 0
     - 0 (run 13 stalled at about 150)
   * - Setup at SS, func
     - -80.5 ps
     - -150.2 ps
   * - Hold, func, SS / TT / FF
     - -18.7 / +22.0 / +9.2 ps
     - +38.0 / +22.1 / +3.8 ps
   * - Hold, shift, SS / TT / FF
     - -1,310.5 / -954.9 / -761.2 ps
     - +4.9 / -12.2 / -25.2 ps
   * - IR, VDD / VSS
     - 2.49% / 2.56%
     - 1.00% / 1.20%
   * - LVS
     - 1,056 untied n-wells
     - clean
   * - dev_clk insertion, skew
     - 570.9 ps, 312.5 ps
     - 535.9 ps, 166.7 ps
   * - frm_clk across placements, to dev_clk
     - 80.9 ps, 105.4 ps
     - 166.7 ps, 153.1 ps
   * - Hold buffers
     - 7.92%
     - 10.22%
   * - Idle ratio in all
     - 10.63%
     - 10.64%

What went unchecked: the drc check ran on 148 of 738 windows (its default draw), and no further seeds were run. No hand-off views were written, and no release run was made. The clock nets' detours were read on a handful of nets only. This run is not one ``make signoff`` invocation, as described at the top, and the next one should be.
