gbx_top slew at its causes
==========================

This run builds both levels by one ``make signoff`` in a fresh clone of main (/work/run17) at commit 1f9c8ff with an empty build folder (/var/cache/quandong-run17), started 2026-12-21 17:02 UTC. It closes run 16's last class that the design causes, slew at the top, at its causes: the ECO's wire buffers on nets that routed far longer than estimated, the scan_en nets, and one scan port buffer. The thread counts are run 16's: rx_port at 8, the top at 12, and rx_port's sign-off beside the top's build at 3.

Changes built
-------------

.. list-table::
   :header-rows: 1

   * - Cause (run 16)
     - Change
   * - ECO wire buffers whose nets routed 3.4 times their estimate
     - A mend stage after the ECO. It reads every corner on the extracted wires in a session of its own, mends each net whose worst pin is within 25 ps of the limit on the slow corner's extraction, and routes the changes incrementally, for two rounds, then reads every corner again. A net over the limit gets BUFx4f repeaters (BUFx8 for more than 12 loads) among its loads beyond 30 um, half way where they lie beyond 60 um, and a driver at least twice as strong unless a load has less than 25 ps of hold. A net within the margin gets the stronger driver alone.
   * - Repairs on the placement estimate
     - repair_design at placement and in the ECO keeps 30% slew and capacitance margins and bounds every wire at 160 um, from the figures of the diagnosis below (*Quandong-GBX specification*, section "Budgets").
   * - scan_en nets of about 85 um on BUFx24 drivers
     - scan_en and scan_mode get a tree by region after global placement, dont_touch from then on.
   * - scan_out[15]'s port buffer 149 um from its pin
     - Each scan port's buffer stands at its pin, with BUFx4f repeaters at most 60 um apart to the chain's end.
   * - The top's sign-off started beside the partition's in run 16
     - Unchanged in ``make signoff``, which already starts the top's sign-off after the partition's. Run 16's order came from running the targets by hand.

Build
-----

.. list-table:: Stages of the build (run 17, commit 1f9c8ff)
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - rx_port to its views
     - 17:35
     - Routed, views written
   * - rx_port sign-off, beside the top's build
     - 18:00
     - SIGNOFF PASS, 28 checks passed
   * - gbx_top placement
     - 17:50
     - Scan trees and port repeaters built, 2,666 repair buffers
   * - Tree and hold sessions
     - 18:01
     - 2,382 and 1,001 hold buffers (run 16: 2,386 and 1,001)
   * - Global route
     - 18:10
     - 0 overflow, 486,107 um (run 16: 472,820 um)
   * - Detailed route
     - 19:23
     - 0 violations
   * - ECO rounds and route
     - 20:31
     - 727 new or resized cells, 417 nets rerouted, 3,110 to 0 violations in 39 minutes
   * - Mend stage
     - 21:23
     - 0 pins over at every corner before and after its rounds

At placement the scan_en tree took 1,447 remap, 1,024 gearbox_out, 776 framer, 634 west-edge, 142 gearbox_in, 99 field and 3 clock-gate sinks and the 8 partition pins, with 53 repeaters, and scan_mode's took 16 sinks with 14 repeaters. The 54 scan ports got their buffers at their pins and 216 repeaters, up to 6 on the longest runs (344 um to scan_out[8]'s chain end). With the 30% margins the placement repair found 748 slew and 16 capacitance violations and put 2,607 buffers on 732 nets (run 16: 637, 1 and 1,772 on 616), and the 160 um bound added 59 buffers on 40 long wires. The ECO's setup round added 121 BUFx2 and 1 BUFx3 (run 16: 100 BUFx2 and 6 BUFx24 on scan_en's nets, which are now dont_touch), and its six hold rounds 190 HB1xp67 with 4 more at the endpoints.

The mend stage read the ECO's routed result with no pin over the limit at any corner. Its first round gave four BUFx2 wire buffers of the ECO's setup round a BUFx4, each on a net of about 150 um to 4 loads whose worst pin was 1.1 to 17.7 ps under the limit, and its incremental route rerouted 8 nets in 32 minutes (234, 1, 0 violations). The second round read one pin within the margin, wire3986/A at 299.7 ps at SS on a BUFx24 net of 159 um, with no stronger driver to give, so it changed nothing and the rounds ended. The make recipe names the logs of a round's readings and mend session without the round's number, so the second round's logs replaced the first's under build/gbx_top/logs. Copies of both were kept outside the build folder.

.. list-table:: Mend stage readings (run 17, commit 1f9c8ff; one session a corner)
   :header-rows: 1

   * - Reading
     - Pins over at SS / TT / FF
     - Within 25 ps at SS / TT / FF
     - Worst pin
     - Setup WNS at SS
     - Hold WNS at SS / TT / FF
   * - Round 1, after the ECO
     - 0 / 0 / 0
     - 5 / 1 / 1
     - wire3979/A, 318.9 ps at SS
     - +29.2 ps
     - +24.2 / +13.5 / +6.6 ps
   * - Round 2
     - 0 / 0 / 0
     - 1 / 1 / 1
     - wire3986/A, 299.7 ps at SS
     - +29.2 ps
     - +24.2 / +13.5 / +6.6 ps
   * - Last reading
     - 0 / 0 / 0
     - 1 / 1 / 1
     - wire3986/A, 299.7 ps at SS
     - +29.2 ps
     - +24.2 / +13.5 / +6.6 ps

The top's final stage then failed at 21:24 in the GDS merge, as run 16's did once: KLayout found no 6_final.def. The build log shows the cause. ``make signoff`` builds the top on a line with ``-j 2``, so that the partition's sign-off runs beside it, and the job slots pass down to the flow's make, which then ran ``do-finish`` and ``do-gds`` side by side. The merge started right after the fill step, before the final report had written 6_final.def. rx_port, built without ``-j``, ran them in turn. ``make signoff`` was run again at 21:51 on the same commit in the same clone and build folder. It found every stage up to the mend stage up to date, and ran rx_port's sign-off again, since the recipe clears the summary folder, beside the top's final stage. On this second pass the merge can read the 6_final.def that the first pass wrote from the same database. The fix, running the two steps in turn, landed before the sign-off was resumed (section *Sign-off, resumed*).

Each class of run 16's misses was read again on the mend stage's last extraction of run 17, at SS and FF with the func constraints, in a session outside the flow. The table gives the worst pin of each class.

.. list-table:: Worst slew per class, run 16 and run 17 (ns at SS / FF)
   :header-rows: 1

   * - Class
     - Run 16 (final database)
     - Run 17 (mend stage's last reading)
   * - Remap stage-1 select D pins behind the ECO's wire buffers
     - 0.546 / 0.482
     - 0.136 / 0.105
   * - scan_en SE pins
     - 0.377 / 0.400
     - 0.084 / 0.048 (remap, the highest of every unit)
   * - scan_en and scan_mode tree buffer inputs
     - 
     - 0.110 / 0.107
   * - Scan port nets
     - 0.377 / 0.121 (output769/Y)
     - 0.219 / 0.099 (scan_out_8_channel_repeater/A)
   * - Any pin
     - 0.546 / 0.482
     - 0.300 / 0.296 (wire3986/A)

Mend stage on run 16's database
-------------------------------

Before the build, the mend stage's first round was tried on run 16's routed database after its ECO (5_route.odb, commit b176131), in a scratch folder with the stage's own scripts at 4 threads a reading and 8 for the route. Its readings reproduce sign-off's counts and timing, which a session with all three corners loaded does not.

.. list-table:: Readings of the trial (run 16's routed database)
   :header-rows: 1

   * - Reading
     - Pins over at SS / TT / FF
     - Worst pin
     - Setup WNS at SS
     - Hold WNS at SS / TT / FF
   * - Sign-off, run 16
     - 95 / 104 / 152
     - 0.546 ns
     - +14.1 ps
     - +29.9 / +17.6 / +5.4 ps
   * - Before the round
     - 95 / 104 / 152
     - 0.546 ns
     - +14.1 ps
     - +29.9 / +17.6 / +5.4 ps
   * - After one round
     - 7 / 4 / 4
     - 0.365 ns (a repeater's input)
     - +6.1 ps
     - +29.8 / +17.5 / +5.1 ps

The round mended 23 nets (76 repeaters, 14 drivers resized) and left one scan_en net with no far loads. Its incremental route ran 51 minutes to 0 violations beside the build's rx_port stages. The pins still over are the inputs of repeaters on nets whose first leg routed long, which is what the second round reads. The trial's first round also put repeaters on eight nets that were within the margin but under the limit (the configuration nets to the partitions). The stage then gives such a net a stronger driver alone, as built. The setup path at +6.1 ps (u_frame_timing/position[0] to u_gearbox_in/bank_wdata[73]) holds no mended net, and why it lost 8 ps was not read.

Diagnosis on run 16's database
------------------------------

This record reads every net behind a slew miss of the top from run 16's final database (commit b176131, ``6_final.odb``) with the flow's OpenRCX extraction and the project's constraints of both modes. The figures come from ``scripts/slew_nets.tcl``. It runs one measure session per corner and mode, each with that corner's Liberty alone, and each extracts the routed wires itself before it reads the slews. A merge session then joins the six, extracts once more to split R and C by layer, and runs the placement estimate. Unless a figure says otherwise, it comes from these sessions.

Counts against sign-off
~~~~~~~~~~~~~~~~~~~~~~~

Each session lists the same pins as sign-off's own reports, pin for pin, in both modes and at every corner.

.. list-table:: Pins over 0.32 ns (run 16, commit b176131, final database)
   :header-rows: 1

   * - Session
     - SS
     - TT
     - FF
   * - Sign-off, func and shift alike
     - 95
     - 104
     - 152
   * - Measure session, func
     - 95
     - 104
     - 152
   * - Measure session, shift
     - 95
     - 104
     - 152

The worst pin, ``u_remap/stage1_select_q[291]/D``, reads 0.5459 ns at SS and 0.4821 ns at FF, as in sign-off (0.545901 and 0.482132 ns). An earlier session that held all three corners at once read TT and FF a few ps low (58 pins at FF), so the script now loads one corner per session.

Nets over the limit
~~~~~~~~~~~~~~~~~~~

All pins over the limit lie on 10 nets. Length, layers, R, C, wire delay and driver slew come from the SS func session. Slews are the worst load of the net in ns, over both modes. Wire delay runs from the driver to that load. R and C are the extracted totals of the net. C includes coupling, which the extraction adds at a Miller factor of 1.

.. list-table:: Nets behind the slew misses (run 16, commit b176131, final database, measure sessions)
   :header-rows: 1

   * - Net
     - Driver
     - Fanout
     - Routed length
     - Layers (um), vias
     - R
     - C
     - Wire delay at SS
     - Driver slew SS / TT / FF
     - Load slew SS / TT / FF
     - Pins over SS / TT / FF
     - Made by
     - Class
   * - net6670
     - wire6671, BUFx2 LVT
     - 2
     - 270.4 um
     - M2 110, M3 141, M4 2, M5 17, 94 vias
     - 9.71 kohm
     - 36.5 fF
     - 167 ps
     - 0.244 / 0.142 / 0.073
     - 0.546 / 0.503 / 0.482
     - 2 / 2 / 2
     - wire buffer, ECO setup round
     - wire-dominated
   * - net6653
     - wire6654, BUFx2 LVT
     - 2
     - 287.4 um
     - M2 102, M3 184, M4 1, 76 vias
     - 10.16 kohm
     - 34.0 fF
     - 163 ps
     - 0.228 / 0.132 / 0.066
     - 0.528 / 0.488 / 0.469
     - 2 / 2 / 2
     - wire buffer, ECO setup round
     - wire-dominated
   * - net6657
     - wire6658, BUFx2 LVT
     - 2
     - 208.3 um
     - M2 78, M3 130, 61 vias
     - 7.47 kohm
     - 29.9 fF
     - 111 ps
     - 0.207 / 0.130 / 0.081
     - 0.378 / 0.339 / 0.321
     - 2 / 1 / 1
     - wire buffer, ECO setup round
     - wire-dominated
   * - net3138
     - load_slew3139, BUFx24 RVT
     - 78
     - 86.6 um
     - M2 25, M3 55, M4 6, 220 vias
     - 6.49 kohm
     - 16.0 fF
     - 118 ps
     - 0.051 / 0.025 / 0.020
     - 0.377 / 0.381 / 0.400
     - 57 / 57 / 59
     - load buffer, placement repair
     - scan_en distribution
   * - net6708
     - wire6709, BUFx24 RVT
     - 99
     - 92.3 um
     - M2 25, M3 51, M4 15, M5 1, 253 vias
     - 7.10 kohm
     - 15.0 fF
     - 111 ps
     - 0.091 / 0.042 / 0.018
     - 0.351 / 0.352 / 0.368
     - 26 / 25 / 36
     - wire buffer, ECO setup round
     - scan_en distribution
   * - net6714
     - wire6715, BUFx24 RVT
     - 69
     - 84.0 um
     - M2 30, M3 38, M4 16, 200 vias
     - 5.87 kohm
     - 12.2 fF
     - 101 ps
     - 0.051 / 0.016 / 0.012
     - 0.320 / 0.323 / 0.339
     - 4 / 13 / 26
     - wire buffer, ECO setup round
     - scan_en distribution
   * - net3155
     - load_slew3156, BUFx24 RVT
     - 66
     - 84.9 um
     - M2 37, M3 38, M4 10, 192 vias
     - 5.87 kohm
     - 13.4 fF
     - 100 ps
     - 0.059 / 0.031 / 0.024
     - 0.320 / 0.323 / 0.337
     - 0 / 4 / 18
     - load buffer, placement repair
     - scan_en distribution
   * - net3156
     - load_slew3157, BUFx24 RVT
     - 64
     - 74.5 um
     - M2 24, M3 37, M4 14, 176 vias
     - 5.23 kohm
     - 12.6 fF
     - 95 ps
     - 0.055 / 0.022 / 0.017
     - 0.303 / 0.306 / 0.322
     - 0 / 0 / 8
     - load buffer, placement repair
     - scan_en distribution
   * - u_top_clocking/u_datapath_gate/net6683
     - load_slew6684, BUFx2 RVT
     - 1
     - 201.8 um
     - M2 101, M3 30, M4 39, M5 31, 39 vias
     - 5.92 kohm
     - 29.0 fF
     - 87 ps
     - 0.247 / 0.152 / 0.097
     - 0.349 / 0.287 / 0.261
     - 1 / 0 / 0
     - load buffer, ECO setup round
     - scan_en distribution
   * - scan_out[15]
     - output769, BUFx2 RVT
     - 1
     - 187.1 um
     - M2 147, M3 39, M4 2, 7 vias
     - 5.72 kohm
     - 40.3 fF
     - 195 ps
     - 0.377 / 0.223 / 0.121
     - 0.668 / 0.587 / 0.545
     - 1 / 0 / 0
     - port buffer, global placement
     - port net

The miss on scan_out[15] is the driver's own output pin (output769/Y), since the port carries no limit. A net is called wire-dominated when its worst load slew exceeds the driver's own output slew by more than a quarter. By that rule every scan_en net is wire-dominated too, but its class names the tree. "Made by" names the step where the driver first appears among the stage databases (global placement, placement repair, clock tree, global route, detailed route) or the ECO round whose change file created it. No driver was resized after it was made. No net is load-dominated.

Three classes explain the 95 pins at SS: 6 pins behind the ECO's wire buffers, 88 pins on the scan_en tree and 1 port buffer.

Resistance and capacitance per layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge session extracts the database again and gives each RC segment the layer of the routed segment that holds both its ends. A segment of zero length is a via. Segments that run across a layer change are counted as mixed. R and C per micron use the length of the segments counted on that layer.

.. list-table:: Extracted R and C per layer over the 10 nets (run 16, commit b176131, final database, merge session), against setRC.tcl
   :header-rows: 1

   * - Layer
     - Routed length
     - Length counted
     - Extracted R per um
     - Extracted C per um
     - setRC R per um
     - setRC C per um
   * - M2
     - 679.6 um
     - 629.2 um
     - 36.1 ohm
     - 0.165 fF
     - 46.2 ohm
     - 0.185 fF
   * - M3
     - 742.7 um
     - 683.2 um
     - 41.2 ohm
     - 0.138 fF
     - 36.3 ohm
     - 0.154 fF
   * - M4
     - 106.3 um
     - 78.1 um
     - 28.6 ohm
     - 0.163 fF
     - 20.3 ohm
     - 0.189 fF
   * - M5
     - 48.8 um
     - 48.3 um
     - 20.0 ohm
     - 0.107 fF
     - 19.3 ohm
     - 0.172 fF
   * - M6, M7
     - not used
     - none
     - not measured
     - not measured
     - 11.9, 12.5 ohm
     - 0.176, 0.147 fF

Of the 69.6 kohm on these nets, 54.0 kohm lies in segments on one layer, 10.3 kohm in mixed segments, 4.9 kohm in separate via segments and 0.3 kohm at the driver pins. The nets hold 1318 vias (V2 1049). At the platform's via values they make 22.6 kohm, a third of the total, so the extraction merges most vias into the wire segments next to them. The M2 and M3 figures above therefore include part of the via resistance. Over the routed length the nets average 44.1 ohm and 0.152 fF per um with vias included.

Over the 10 nets the extracted wire C is 1.46 times the placement estimate and the extracted R is 2.27 times it. The estimate takes 32.3 ohm and 0.173 fF per um on every layer. The groups differ widely, as the table shows.

.. list-table:: Extraction over estimate (run 16, commit b176131, final database, merge session)
   :header-rows: 1

   * - Nets
     - Routed over estimated length
     - C ratio
     - R ratio
   * - 3 wire-buffer nets
     - 3.42
     - 2.59
     - 3.78
   * - 5 scan_en nets on BUFx24
     - 1.00
     - 0.94
     - 2.23

On the scan_en nets the length is right, but the route steps between M2 and M3 at every SE pin (about 200 vias, nearly all V2, on 85 um), so R is more than twice the estimate.

Wire length bound for repair_design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound was found by timing a test netlist in OpenSTA with the SS Liberty. Each driver drives one SDFHx1 D pin through a uniform wire of 20 RC sections, with 100 ps on the driver's input, and the length is stepped by 10 um. The session used the standalone OpenSTA with its default delay calculator and the Liberty files that sign-off reads. The same set-up with net6670's figures (BUFx2 LVT, 270 um, 35.9 ohm and 0.135 fF per um) gives 0.539 ns at the load against the 0.546 ns measured, so it tracks the real nets.

.. list-table:: Longest wire with one far load under 0.295 ns at SS (0.32 ns less 25 ps), run 16's extracted M3 (41.2 ohm and 0.138 fF per um)
   :header-rows: 1

   * - Driver
     - RVT
     - LVT
     - Load slew at 200 um, RVT
   * - BUFx2
     - 160 um
     - 170 um
     - 0.393 ns
   * - BUFx4f
     - 180 um
     - 190 um
     - 0.328 ns
   * - BUFx8
     - 190 um
     - 200 um
     - 0.300 ns

M3 carries the most length and has the highest R per micron of these nets, so it sets the bound. With the via-inclusive average of the three wire-buffer nets (35.7 ohm and 0.131 fF per um) the bounds are 180, 200 and 210 um for RVT. A stronger driver gains little, because the wire's own RC sets the far slew beyond about 150 um. Note that repair_design compares the bound with its estimated length. The wire-buffer nets were routed 3.4 times longer than estimated, so an estimated bound of about 160 um still lets such a net through.

The net of wire6671
~~~~~~~~~~~~~~~~~~~

wire6671 drives stage1_select_q[291] and [307]. The two loads lie about 72 um apart from the driver along one row. The routed wire leaves that row, runs about 60 um north and returns, and climbs between M2 and M3 87 times on the way.

.. list-table:: wire6671's net, estimate against extraction (run 16, commit b176131, final database, SS func and merge sessions)
   :header-rows: 1

   * - Layer
     - Length
     - Extracted R
     - Extracted C
     - Placement estimate
   * - M2
     - 110.2 um
     - 3771 ohm
     - 15.05 fF
     - none by layer
   * - M3
     - 141.3 um
     - 4816 ohm
     - 19.07 fF
     - none by layer
   * - M4
     - 1.5 um
     - 104 ohm
     - 0.30 fF
     - none by layer
   * - M5
     - 17.3 um
     - 330 ohm
     - 1.85 fF
     - none by layer
   * - Vias and mixed segments
     - 94 vias
     - 690 ohm
     - 0.28 fF
     - none
   * - Total
     - 270.4 um
     - 9711 ohm
     - 36.5 fF
     - 73.2 um, 2366 ohm, 12.7 fF

The estimate takes the Steiner length between the three pins and one value per micron, and so reads a 73 um net. The extraction's C per micron (0.135 fF) is in fact lower than the estimate's. The difference comes from length, since the route is 3.7 times the Steiner tree, and from the staircase of vias. With the placement estimate the load reads 0.099 ns at SS (the earlier three-corner session on the same database), so repair_design had no reason to mend the net. Why the router took the long way was not checked.

Why FF has more pins over than SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off and the sessions list 60 pins over at FF that are not over at SS, and 3 pins over at SS that are not over at FF (output769/Y, stage1_select_q[172]/D on net6657 and the data-path gate's SE pin). 95 less 3 plus 60 gives 152. The 60 pins are all SE pins and buffer inputs on five scan_en nets driven by BUFx24: net6714 (22), net3155 (18), net6708 (10), net3156 (8) and net3138 (2). They include the framers' tx_data and crc_q registers, u_gearbox_out's block_data and block_next, u_reg_port's status registers, wire3185/A and load_slew3155/A.

On these nets the pins, not the wire, hold most of the load. The SE pin of SDFHx1 RVT is 1.023 fF at SS and 1.155 fF at FF, and over a net the pin load grows by about 21% (net3138: 63.2 fF at SS, 68.8 fF at TT, 76.7 fF at FF, against 16.0 fF of wire). The wire's R is the same at every corner, so the RC delay to the far pins grows (net3138: 118 ps at SS, 126 ps at FF) and so does the slew there (0.377 ns to 0.400 ns). The driver's faster edge cannot offset this, because it is only 0.05 to 0.09 ns at SS already.

The Liberty tables rule out the drivers themselves. The scan_en tree holds 65 BUFx24 RVT, one BUFx4f LVT and one BUFx2 RVT (load_slew6684). At the same load and 40 ps input slew each of them is about twice as fast at FF, as the table shows (linear interpolation in the kit's NLDM tables). The limit is 320 ps in the SS and FF Liberty alike.

.. list-table:: Output slew from the kit's Liberty tables at 40 ps input slew
   :header-rows: 1

   * - Cell
     - Load
     - SS
     - FF
   * - BUFx24 RVT
     - 80 fF
     - 70.3 ps
     - 40.0 ps
   * - BUFx2 LVT
     - 40 fF
     - 235.0 ps
     - 108.9 ps
   * - BUFx2 RVT
     - 40 fF
     - 288.1 ps
     - 121.8 ps
   * - BUFx4f LVT
     - 40 fF
     - 120.8 ps
     - 57.0 ps

On the wire-buffer nets the loads are two D pins of about 0.9 fF against 30 to 37 fF of wire. There the faster driver wins, and the slews fall from SS to FF.

The kit also holds a newer RVT SIMPLE FF Liberty (nldm_250407). Sign-off, the flow and the script all read nldm_211120. The two files hold the same text once unpacked. That library holds no buffer, inverter or flip-flop of the scan_en tree in any case, so it plays no part here.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The extraction merges vias into wire segments, so the per-layer R of M2 and M3 includes part of the via resistance. The split could not be made cleaner from the database's RC segments.
- M6 and M7 carry none of these nets, so no R or C per micron was measured for them.
- The wire length bounds come from a uniform wire with one load and 100 ps on the driver's input. Branching nets, other input slews and TT or FF were not swept.
- Why the router took wire6671's net 60 um out of its row was not checked.
- The length sweep and the Liberty table readings were made in sessions outside the repository. ``scripts/slew_nets.tcl`` does not repeat them.

Sign-off, resumed
-----------------

The resume started at 22:31 UTC on 2026-12-21 in a fresh clone (/work/run17) with build/ linked to run 17's build folder. Before it, two make fixes landed (commit fdfaec1). The final stage runs ``do-finish`` and ``do-gds`` as two make calls in turn, so that no ``-j`` reaches the merge before the final report has written 6_final.def, and the mend stage's rounds pass their number as ``${round}``, so that each round's logs keep their own names. The top-level Makefile is not among any stage's hashed inputs, and ``make -n signoff`` in the clone printed "Nothing to be done" for rx_port-final, rx_port-abstract and gbx_top-final.

The first top sign-off on this build (log kept as /var/cache/quandong-run17-signoff-top-1.log) failed two checks by 571 s, when it was stopped with lvs passed:

- grid: 876 supply pins on no net, the VDD and VSS pins of 438 buffers of the scan_en and scan_mode trees (81 BUFx12f, 2 BUFx16f, 301 BUFx4f, 54 BUFx8). flow/gbx_top/scan_distribution.tcl makes them with dbInst_create at placement and marks them dont_touch, and OpenROAD's global_connect skips a dont_touch instance (ODB-0383), in the ECO's and the mend stage's routes as well. The pins lie on the rails, so routing, DRC and LVS saw nothing wrong, but the database tied them to no net.
- electrical: every item passed, and the check failed only because signoff/pending still held the row gbx_top:electrical, with nothing failing under it.

The electrical row came off the pending list (commit 3f25cb4). A new step ahead of the final stage, flow/gbx_top/final_supplies.tcl (commit 85e1d7d), ties every supply pin on no net by the level's global connection rules, lifting dont_touch for the call and setting it again, and stops if any pin stays open. It changes no shape. It has a hash of its own that only the final stage takes, so ``make signoff`` redid the top's final stage alone: the step found 438 cells with an open supply pin, all dont_touch, and left none (FLW-0990, FLW-0992). Its check was seen to fail once: a copy of the step that keeps dont_touch, run on the mend stage's round-2 database, stopped with FLW-0991 on 438 cells. scan_distribution.tcl itself is unchanged, since it is an input of the placement stage and the release is made from this build, so the tree buffers stay on no supply net from placement until the final stage.

The second ``make signoff`` started at 22:53. The final stage's steps ran in turn: fill to 22:54:23, the final report to 23:00:21 and the GDS merge from then to 23:00:44 (15 s), with 6_final.def written before the merge began.

The top's second sign-off (log kept as /var/cache/quandong-run17-signoff-top-2.log) gave SIGNOFF FAIL with 28 checks passed, grid and electrical among them, and one failed, clocks:

- port_skew/func/SS/dev_clk: 0.068 ns against at most 0.047 ns (5% of the period), u_sysref_tx/sample_q at 0.4564 ns against a mean of 0.3882 ns, 2 of 4 port registers over; at TT 0.049 ns, and at FF 0.036 ns, which passes. In run 16 the same item read 0.029 ns.

Both SYSREF sample registers hang on sysref_leaf, which the tree stage (post_cts.tcl) places level with the mean dev_clk arrival on the nearest free-branch net. In run 17 that net was the output of clock_leaf_dev_clk_free_1, a leaf that drives registers itself; in run 16 it was a trunk net above the leaves. The ECO's clock round (clock_balance.tcl) then held the leaf's net back by 3 BUFx2 steps (363.7 to 441.2 ps planned) and sysref_leaf_net by 2 more of its own (386.4 to 431.4 ps planned), each on its own reading, so the SYSREF registers inherited both: on the final database at SS, with sign-off's extraction, they read 491.3 ps against a mean of 424.7 ps over the 3,494 register clock pins of the top, in a session outside the flow. No other branch lies below another branch.

A second step ahead of the final stage, flow/gbx_top/final_clock_nest.tcl (commit 129abdc), reads the routed branches at SS on freshly extracted wires, finds each branch below another branch that has steps of its own, and takes out those of its steps that put it past the clock round's target, the latest aim of the other register and partition branches. The change goes through the ECO route as a replay script. On the final database of the second sign-off it found the one nested branch and took out both of its steps (target 453.4 ps, aim 491.3 to 447.2 ps). The clock round is an input of the tree stage and stays as it is, so this step stands in for its missing count of inherited steps.

The own checks that ran after the second sign-off, on the database that it judged, are not counted, since the final stage was then redone. They were stopped with the flat timing partly run.

The third ``make signoff`` started at 00:02 UTC on 2026-12-22, with the partition's sign-off beside the top's final stage as designed.

Sign-off of the release build
-----------------------------

The third ``make signoff`` redid the top's final stage alone. The nested-branch step took out the SYSREF leaf's two steps, the ECO route rerouted one net (clock_leaf_net_dev_clk_free_1) with 0 violations by 00:34, the supply step found every pin on its net, and the final report and the merge ran in turn (00:35 to 00:40). rx_port's sign-off ran beside it at 3 threads, and the top's followed at 8.

.. code-block:: text

   SIGNOFF PASS rx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gbx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  clocks       16 of 16 items passed, 751 s
   PASS  electrical   13 of 13 items passed, 187 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2156 s
           note: the deck ran on 148 of the die's 738 windows; --seed draws others

Every check of both levels passed: lock, size, placement, structure, design, grid, equiv, parasitics, electrical, slack, corners, crossings, power, lvs, macros, clocks, exceptions, constrained, sdc, coverage, ir, routing, bench, rtl, gatesim, mutants, drc, levels and goals at the top, and the same less levels at rx_port. The levels check passed in order, since the partition's run had ended before the top's began.

.. list-table:: gbx_top at sign-off, run 16 and run 17
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Verdict
     - SIGNOFF FAIL (electrical, levels)
     - SIGNOFF PASS, 29 checks
   * - Slew pins over 0.32 ns at SS / TT / FF
     - 95 / 104 / 152
     - 0 / 0 / 0 (worst 0.300 ns)
   * - Setup WNS, func, SS / TT / FF
     - +14.1 / +215.7 / +273.3 ps
     - +29.2 / +164.4 / +238.4 ps
   * - Hold WNS, func, SS / TT / FF
     - +29.9 / +17.6 / +5.4 ps
     - +24.2 / +13.5 / +6.6 ps
   * - Hold WNS, shift, SS / TT / FF
     - +29.9 / +17.6 / +5.8 ps
     - +24.2 / +13.5 / +5.7 ps
   * - dev_clk port registers against the mean arrival, SS
     - 29.3 ps
     - 26.7 ps (47.1 ps allowed)
   * - Static IR drop, VDD / VSS
     - 1.00% / 1.20%
     - 1.00% / 1.20%
   * - Cell area, wire length
     - 4,710.8 um2, 414,194 um
     - 4,860.6 um2, 424,320 um
   * - Power at the workload, TT
     - 140.7 mW
     - 186.7 mW
   * - Coverage, lines / branches
     - 99.35% / 97.97%
     - 99.35% / 97.97%
   * - Mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20

Run 16's 140.7 mW is its instance table (108.7 mW) and the sixteen banks at 2.0 mW each. Run 17's 186.7 mW adds the eight partitions at the 5.72 mW of their own run (108.9 + 32.0 + 45.8 mW), as the check's note says. Run 16's power check printed no such note. Its top sign-off ran before the partition's had ended, which is the likely reason that it counted no partition.

The own checks ran on the same final databases:

.. list-table:: Own checks, run 17
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, rx_port
     - PASS: rx_lclk 211.3 and 219.9 ps of insertion, 38.6 and 42.1 ps of skew; frm_clk 43.3 ps of skew
   * - Clock tree, gbx_top
     - FAIL on dev_clk insertion alone: 446.7 ps against 350 ps (arrivals 385.7 to 446.7 ps over 2,206 sinks); dev_clk skew 61.1 ps, frm_clk 25.2 ps at the top, 59.3 ps across the nine placements, 68.7 ps to dev_clk at the gearbox registers, frm_clk insertion 474.5 ps through both levels
   * - Flat timing, both netlists
     - PASS, 8 of 8: func setup +31.9 ps at SS, hold +24.2 / +13.5 / +6.6 ps; shift setup +932.7 ps, hold +37.0 / +20.8 / +7.7 ps
   * - Hold buffers
     - PASS: rx_port 4.39%, gbx_top 7.33% (3,573 buffers, 356.4 of 4,860.3 um2)
   * - SLVT, channels
     - PASS: 0% SLVT at both levels; channels 11.976 um
   * - Scan shift
     - PASS: rx_port 3 chains; gbx_top 27 chains, 4,122 scan flip-flops at the top, every flip-flop on a chain, 0 wrong bits at any scan_out over 8,690 shift cycles (walking one, walking zero and random bits)
   * - Four-state start-up
     - PASS: 3,248 samples after the resets' release at 200 ns, none with an unknown control output, and tx_data zero in every sample from 260.2 ns
   * - Idle power
     - PASS: 10.48% in all against 15% (rx_port 7.70% over its eight placements, gbx_top's own cells 12.59%), every pin annotated in both windows

Hand-off views and release runs
-------------------------------

``make handoff`` wrote rx_port's views at 23:07 and gbx_top's again from 00:48 to 00:54, after the final stage was redone, from the final databases of this build. Their SHA-1 sums:

.. code-block:: text

   e9068b66b79425dba719923ff68b3cd4218f494a  gbx_top/constraints/gbx_top.func.sdc
   06931df7ada1db0c6a513af93487ae0cb16787c9  gbx_top/constraints/gbx_top.shift.sdc
   a51642ad031d66a21683ffa19a48c829e91cc568  gbx_top/gbx_top.chains.csv
   3e14f304ae85fef0679b3d63f323f3745ede3f2d  gbx_top/gbx_top.func.sdc
   c4d7e073439edcc03c3f8a247a9c0523dd8c7184  gbx_top/gbx_top.gds
   e82bd30ef1ab12e956922a4ea5afae97b3b81343  gbx_top/gbx_top.lef
   bbcaf2b7facbe1ccb91b540282a70a094433ba9a  gbx_top/gbx_top.pg.v
   228b888a57dd98896c915e0444b9d695c50b93b2  gbx_top/gbx_top.shift.sdc
   c3d21e8990e5e0f410e8ec5341d80669b59c766f  gbx_top/gbx_top.spef
   29286c65795588e0937909837cce0e67eeab0d1e  gbx_top/gbx_top.v
   86ef6ba34c3d1a6c1e6ce1d7926cf4f92d3e204f  gbx_top/gbx_top_fast.lib
   df40365b311098807d71bb62df06b969aa1b890c  gbx_top/gbx_top_slow.lib
   ff849b754573afe0480e31230086763182f5839d  gbx_top/gbx_top_typical.lib
   f95fd11748738fbe1bee0cdc2fe9f36629dc91ed  rx_port/constraints/rx_port.func.sdc
   e14781e450a13d5ce8d352fa04b44d484223c64a  rx_port/constraints/rx_port.shift.sdc
   25d85c589c91d30a6c7e7eb2c085e49adfcff078  rx_port/rx_port.chains.csv
   80153a66c7d35735ce5a4069bc0e3514fd0090c9  rx_port/rx_port.func.sdc
   9110506818d0af7ead8bd0f08bd6f002ac4fd796  rx_port/rx_port.gds
   b9ecece132be78079050042c14e37430414c369e  rx_port/rx_port.lef
   642db5bb1547aa68e82d18237f2ec7ce211b5bf9  rx_port/rx_port.pg.v
   66f6915471ed84d1bc0c80a7aa7ceeba02e59844  rx_port/rx_port.shift.sdc
   9bafa10cbf6e8a17509b078fa052f4a048e2440c  rx_port/rx_port.spef
   cfee187d0fb792e9c419eebc8cdb5de156c18103  rx_port/rx_port.v
   aafa2c5b908190a21c5222be6e1f84cd77dbd038  rx_port/rx_port_fast.lib
   a887d8a2c701f014736aa59273496139ce58d7b3  rx_port/rx_port_slow.lib
   3d0a9e326055255f641369ae2692661be78f662d  rx_port/rx_port_typical.lib

A release run of rx_port (``signoff run signoff/rx_port.toml --release``) on this build, which the later steps did not change, gave SIGNOFF PASS with 29 checks passed (22:50). A release run of gbx_top on the build after its final stage was redone gave SIGNOFF PASS with 30 checks passed (02:50, 10 threads). A first release run, at 01:23, compared its figures with run 16's record, since run 17's recorded figures had not yet been committed, and failed only the record check, on cell area (4,860.6 against 4,710.8 um2), power (186.7 against 140.71 mW) and wire length; the figures were committed and the run made again. ``signoff`` refuses ``--record`` with ``--release`` ("CI and releases compare figures with the record; write it in a run of your own"), so runs/signoff.csv holds the figures of the sign-off runs above, and the release runs compared their figures with it (record check passed at rx_port).

The top's DRC ran on two more draws of 148 of its 738 windows of 10 um (``--only drc --seed 2`` and ``--seed 3``, each with 3 threads): both passed with no violation, with 94,689 and 89,849 markers in the rule classes that stock blocks break too, against 91,777 in the sign-off draw. The different marker counts show that the draws differ. How many windows the three draws share was not counted.

Mutants that survived
~~~~~~~~~~~~~~~~~~~~~

Both levels meet the mutant bars, but the draw left these mutants alive in run 17's sign-off, the same as in run 16:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
   * - rx_port
     - 9 (all): clock_mux, scan_clk stuck at 1 in the lane mux (no run toggles scan_clk)
   * - rx_port
     - 24 (all): dec_8b10b, abcdei[4] stuck at 1 in the compare with 6'b110000
   * - rx_port
     - 93 (control): octet_align, '!disparity_error[k]' stuck at 1 in lane_start
   * - rx_port
     - 94 (control): ilas_check, the CGS synchronizer's rst_n stuck at 1
   * - rx_port
     - 96 (control): comma_align, found inverted after a match
   * - rx_port
     - 97 (control): rx_lane, enable_sync stuck at 0 ahead of scrambling_q
   * - rx_port
     - 105 (control): comma_align, the negative-disparity comma compare stuck at 0
   * - gbx_top
     - 8 (all): char_restore, restored[17] stuck at 0 in u_port_4's lane 1
   * - gbx_top
     - 18 (all): port_clocking, port_active stuck at 1 in u_port_7's clock gate enable
   * - gbx_top
     - 23 (all): clock_mux, scan_clk inverted in u_port_0's lane mux
   * - gbx_top
     - 24 (all): gearbox_in, bit 3 of group_q's reset value inverted
   * - gbx_top
     - 109 (control): octet_align, the comma compare stuck at 1 in u_port_1's lane 1

Tests for these were written after the sign-off runs and landed after the tag v1.0, so the testbench of release 1.0 does not hold them. Each was checked by ``signoff run --only bench,coverage,mutants`` in a clone of its own, where sign-off reports the mutant as caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - rx_port 9
     - Caught by the new scan run, which captures on scan_clk with scan_mode set and scan_en low and reads cgs_done through the register port
   * - rx_port 93
     - Caught by the octet run, which now sends a K28.0 with a disparity error before the ILAS
   * - rx_port 94
     - Caught by the reset_lane run, which now resets the odd lanes 16 words into their ILAS
   * - gbx_top 109
     - Caught by the octet run's new phases with a K28.0 right after a K28.1
   * - gbx_top 8
     - Equivalent: octet 2 ends a frame only with F = 1, which the LINK register refuses
   * - gbx_top 18
     - Caught only by the late_dev run, which fails on the design (below)
   * - rx_port 24
     - Alive: changes only the decoded value of the invalid 6b code 100000, which is flagged as not in the table; the value of an invalid code group is not specified
   * - rx_port 96
     - Alive: delays taking the comma offset in CGS by one to four words; the next CGS realigns, so only the time of cgs_done moves, which is not specified
   * - rx_port 97
     - Alive: the LINK register refuses writes while a link is enabled, so the scrambling enable can change only in two rx_lclk cycles after cfg_rst_n; a partition-level bench would be needed
   * - rx_port 105
     - Alive: in a valid CGS K28.5 alternates disparity, so the positive-disparity matches give the same offset
   * - gbx_top 23
     - Alive: moves lane 0's capture edge by half a scan_clk period in scan mode, which no port shows in the RTL; the netlist's scan shift check covers the chains
   * - gbx_top 24
     - Alive: changes banks 12 to 15 at one entry during dev_rst_n, which is read only in the first blocks after a restart, before it is written again; the bench takes those blocks as don't care

With these tests, the last such runs gave at rx_port 18 bench items passed, 99.77% of lines and 98.32% of branches, and 29 of 30 and 17 of 20 mutants caught; at gbx_top 33 items, 99.61% and 98.64%, and 26 of 30 and 20 of 20 (the bench step of ``.ci/run`` in a fresh clone at commit 523af35).
 The test for mutant 18 at the top, the late_dev run, fails on the design: while both lanes of a partition are held in reset, the partition's frame-clock gate (u_port_gate) is shut, so the port's frm_clk registers never see dev_rst_n, and the elastic buffers' late and buffer-error flags keep their values. A lane that was late before such a reset then never sets LANE_FAULT's late bit again (read 0x0, expected 0x4000). The mutant, which holds the gate open, behaves as *Quandong-GBX interface* (reset table) asks. The testbench's idle run also fails with +seed=2 and +seed=3 ("lanes not running", then a sync_n fall); sign-off runs it with the first seed only, and the cause was not looked into.

The late_dev run stays in the testbench as a listed miss. Sign-off allows 12 runs, and a failing run stops its coverage and mutant checks, so its run list leaves late_dev out, and the CI step ``ci-misses`` runs it instead. The step passes only while the run fails with its listed error, and it was seen to fail when given another error text to expect.

