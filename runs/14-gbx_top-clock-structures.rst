dev_clk structures D and E
==========================

Run 10 tried three dev_clk structures (the stock tree of run 09, and trunks A and B/C that differed in spacing) and left insertion at 570.9 ps and skew at 312.5 ps on the routed top of run 11, against 350 ps and 80 ps. This run designs two more, D and E, and judges them at the tree stage on one placement (run 11's, the flow of commit 5b46b4c), with the figures read after the post-tree script, so after the bank taps, branch balancing and setup repair, at SS from the dev_clk pin. The hold sessions were not run for D and E, and nothing here is detail-routed.

The platform estimates clock wires at 51.4 ohm/um, four times M7's 12.5 ohm/um. D and E route every clock net above the leaves on M6 and M7 (``set_routing_layers -clock``, which the global router applies to clock nets that drive no register) at double width and spacing, so the tree stage estimates their wires as M7. The current structure is given with both estimates. A global route of E's tree stage put the 152 upper clock nets on M6 (3,859 um) and M7 (1,436 um), with 30 um on M5 and 18 um on M4, and read the gate at 132 ps and the sinks at a mean of 363 ps and a maximum of 381 ps, 6 ps inside the M7 estimate.

Structures
----------

D keeps the tree builder for the data path and moves the rest: the hub and data-path gate at the centroid of the data-path sinks (188.6, 131.7 um, nearly level with the dev_clk pin at 128.1 um), a BUFx24 beside the scan mux, whose AO21 output is weak, a straight trunk of BUFx24 east to the hub, the divider at the die centre on a chain of its own, and the double rule on M6 and M7 for every upper net. The trunk came out 66 ps faster, but the tree builder's data-path tree still took about 250 ps from the gate in four or five levels, with one leaf net spanning 127 um (126 ps slew), so D was stopped after one run.

E lays the data-path distribution by script: the gate at the centre of the data-path registers' box (295.9 x 84.2 um), two BUFx24 halves at a quarter of the width, four BUFx24 quarters, and sixteen BUFx16f taps at equal distance, so that every tap has the same wire and buffers from the gate. Each register goes to its nearest tap (a tap with fewer than 20 registers gives its registers to the next), and each tap drives one level of BUFx12f leaves over groups of at most 20. The tree builder then builds only frm_clk's framer tree and cfg_clk. The trunk's last buffer stands one step short of the gate (E2), which saved 37 ps at the gate against E1. Inverters for the halves and quarters (E3) were slower, and holding the tx_frm_clk register back by eight buffers (E4) took the skew over all sinks to 61 ps but tx_data's hold at the pins at SS from +24.8 ps to -103.7 ps, so both were dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - SS, ps from the dev_clk pin
     - Current, M5 estimate
     - Current, M7 estimate
     - D
     - E1
     - E2
   * - Data-path gate CLK
     - 230.9
     - 200.8
     - 164.4
     - 183.2
     - 146.3
   * - Data-path registers (2,101), min / mean / max
     - 476 / 502 / 550
     - 435 / 455 / 496
     - 407 / 432 / 488
     - 370 / 401 / 411
     - 341 / 372 / 382
   * - Bank clock pins (32), min / mean / max
     - 467 / 494 / 593
     - 425 / 451 / 541
     - 387 / 437 / 521
     - 373 / 389 / 416
     - 344 / 360 / 387
   * - Ungated registers (71)
     - 496 to 500
     - 460 to 465
     - 424 to 430
     - 399 to 404
     - 361 to 366
   * - tx_frm_clk register
     - 268
     - 233
     - 198
     - 217
     - 195
   * - Insertion (max)
     - 593
     - 541
     - 521
     - 416
     - 387
   * - Skew, all 2,207 sinks
     - 325
     - 308
     - 323
     - 199
     - 192
   * - Skew without the tx_frm_clk register
     - 126
     - 116
     - 135
     - 46
     - 46
   * - dev_clk clock buffers
     - 347
     - 347
     - 369
     - 260
     - 258

E2's insertion splits into 30 ps for the pin and scan mux, 116 ps of trunk to the gate, 43 ps in the gate and four buffer stages of about 40 ps each. It is the only structure of the five whose skew over the data path and banks meets 80 ps, with insertion 37 ps over the target at the tree stage.

E2 went into the flow (commit f72fa86) and came out again (commit e9bee10) after an independent review of its tree stage, on a later placement with the shift clocking of run 12, found that its frm_clk branches do not follow the faster data path. The divider stands at the die centre behind a chain of its own, and frm_clk then passes the framer chain, the framer gate and a five-level tree, so the gearbox_out registers that capture from the data path land 130 ps after it on average and 212 ps at worst. All 512 block_data endpoints then miss hold (-144.8 ps at SS, -115.3 ps at TT, -102.5 ps at FF), which would take some 3,300 hold buffers, and the crossing misses its 100 ps rule. The same review found the bank taps landing as the latest dev_clk sinks (3 ps instead of 40 ps ahead of the registers on banks 12 and 14, hung on the H-tree's half and gate nets), framer leaf slews up to 81.7 ps at TT against 60 ps, frm_clk spread over the nine placements at about 122 ps with the partitions' view, the shift hold repair still estimating clock wires on M5, and 82 upper clock nets without the double rule. The routed build of E was stopped at its tree stage for the same reason, so E has no routed figures yet.

frm_clk branches under E
------------------------

Three further tree stages on E2's placement took frm_clk to the data path, all read at SS with the M7 estimate before hold repair:

- F1 stands the divider gate 3 um beside the data-path gate at the hub, fed from the hub net with no chain of its own, and the framer gate beside it, fed from frm_clk with no chain. The partitions' balanced tree starts at the hub, and the post-tree step balances frm_clk's own registers and the partitions' pins to the data-path mean rather than halfway to the framers.
- F2 lays the framer tree frm_clk_tx as an H-tree by script like the data path, so the tree builder builds only cfg_clk.
- F3 lets the framer gate drive the framer H-tree's four quarter buffers directly, one stage fewer.

.. list-table::
   :header-rows: 1

   * - SS, ps from the dev_clk pin
     - E2
     - F1
     - F2
     - F3
   * - Data-path registers, min / mean / max
     - 341 / 372 / 382
     - 338 / 369 / 379
     - 338 / 369 / 379
     - 338 / 369 / 379
   * - gearbox_out block_data, min / mean / max
     - 489 / 502 / 519
     - 404 / 418 / 434
     - 402 / 411 / 418
     - 383 / 399 / 413
   * - frm_clk's own registers, mean
     - 448
     - 405
     - 399
     - 399
   * - Partitions' frm_clk pins, mean
     - 379
     - 348
     - 343
     - 343
   * - Crossing frm_clk minus dev_clk at block_data, mean / worst
     - 132 / 166
     - 51 / 84
     - 44 / 65
     - 32 / 52
   * - Worst hold at block_data before repair, endpoints short
     - -145.1 ps, 512
     - -65.3 ps, 468
     - -41.4 ps, 444
     - -29.3 ps, 312

F3 brings the crossing inside its 100 ps rule. What is left at block_data is mostly on-chip variation between the early launch and the late capture arrival over a 76 ps data path, which hold repair pads. frm_clk's own registers stay about 30 ps and the partitions' registers about 64 ps after the data path, since balancing only adds delay, and hanging the partitions' tree on frm_clk slows the divider's output by about 16 ps.

E with F3 went into the flow at commit 26a2bc9. On run 13's placement, through the whole tree stage of the flow, the data path lands at 341 to 390 ps with its banks (31 to 49 ps ahead of their registers) against 440 to 511 ps with C, the framers at 379 to 409 ps, frm_clk's own registers at 401 ps and cfg_clk at 422 ps. The fast-corner hold session added 2,806 buffers (C: 2,481), the shift session 714, leaving +20.0 ps, and setup was +312 ps. It is not yet routed.

What stays open
---------------

The tx_frm_clk register stands about 190 ps ahead of the other dev_clk sinks, since tx_data's zero minimum output delay at the pin relies on the forwarded clock leaving early (E4). Skew over every dev_clk sink cannot meet 80 ps while that holds, so the rule and tx_data's hold budget conflict. The register's offset is not yet stated in the plan with a path report, and the skew over all sinks stays open. With the faster data path, the branches that can only be held back land late against their targets: the partitions' frm_clk pins at 378.5 ps against 347.2 ps, frm_clk's own registers at 448 ps against 437 ps, and cfg_clk at 421 ps against 389 ps. The bank taps, chosen from the H-tree's nets, land 12 ps ahead of their registers on average instead of 40 ps. The data-path gate's clock pin slew was 116 ps at the tree stage, not compared with a limit. Hold after repair, the fast corner beyond the review's figures, and routing of E were not judged.
