Design review
=============

Before design work the architecture and then the plan were worked through with concrete cases: ordinary traffic, limits, errors and mode changes, and the budgets. Findings R1 to R14 come from the architecture and S1 to S6 from the plan, each with the case that fails, and every fix below is part of *Quandong-GBX specification* as it now stands. C1 to C9 come from a later review of two architecture changes: the shift clocking of the partitions (their views with scan_clk, the shift constraints, lock-up latches at first, and the cfg_clk branch by the hub) and the bank clock taps. E1 to E9 come from a review of dev_clk structure E, the data-path H-tree, at its tree stage. T1 to T8 come from a review of the forwarded clock's new phase (commit b84ffe6), an RTL and interface change made after run 14 had shown tx_data's hold resting on clock skew. L1 to L4 come from the diagnosis of run 16's slew misses at the top, read on its final database, and L5 and L6 from run 17's first top sign-offs. P1 to P5 come from a review of the derivative gbx_top_compact's floorplan, made before its build on the specification, the interface and the derivative's new section of the specification's floorplan alone. P6 to P10 come from a review of a later change to that floorplan, which flips every bank north to south so that the read data pins face gearbox_out, made before its trial build on the specification and the proposed change alone. The last column names the testbench run (``gbx_top_tb +test=NAME``) or the check that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Through a register divider, frm_clk adds clock-to-output, mux, gate, a 260 um trunk and the partition tree, about 480 ps at SS. The skew rules allow a partition's frm_clk sink about 280 ps after the divider's clock pin, so dev_clk would miss its 350 ps insertion target.
     - High
     - frm_clk comes from a clock gate on dev_clk at the centre, enabled one cycle in four, so it shares the dev_clk trunk. The clock budget plans every segment, and tx_frm_clk is a register that follows the same count.
     - The project's insertion and skew script, flat timing
   * - R2
     - dev_rst_n falls 100 ps after a frm_clk rising edge. An asynchronously reset divider cuts the pulse short and then stops frm_clk, so the synchronous-reset frm_clk registers keep their state and sync_n stays high.
     - High
     - The divider count has a synchronous reset and its gate is held open during dev_rst_n, so every frm_clk register is reset. tx_frm_clk is held low, and the frm_clk reset ends four frm_clk edges after the release.
     - reset_dev
   * - R3
     - rx_rst_n_5 is asserted with the write pointer at 21 (Gray 011111). Five bits change at once into the read side's synchronizer, the read side goes on through stale entries, and after the new ILAS lane 5 can sit up to 124 octets from lane 4.
     - High
     - The lane reset, synchronized to frm_clk, puts the read side into HOLD at once with zero output, read pointer 0 and the pointer comparison masked. The lane's sync request then restarts both lanes of the ADC, and dev_rst_n holds every sync_n low.
     - reset_lane, reset_dev
   * - R4
     - At F = 8 and K = 12 with SYSREF off, the links are disabled for 10,000 dev_clk cycles. Stopped counters come back 16 cycles late and the latency changes. A cfg_rst_n changes the terminal count under running counters, and re-arming under a running TX link stretches tx_frm_clk.
     - High
     - LMFC, P and LEMC run on the ungated dev_clk. A change of LINK or a cfg_rst_n clears the aligned state, so a SYSREF must realign the counters before an enable is accepted. Arming is refused while a link is enabled.
     - idle, reset_cfg
   * - R5
     - Every octet of CGS is K28.5, so the comma can lock at any of four octet positions and the ILAS start lands in octet 0 to 3. Samples are split and the latency moves by up to three octets between restarts. A search left running in data also locks onto the K28.5 hidden in /F/ followed by D20.x.
     - High
     - comma_align holds its offset from the end of CGS, and octet_align rotates the words so that /R/ lands in octet 0.
     - octet
   * - R6
     - With scrambling off, F = 2 and the input held near 0x0123, the transmitter replaces the repeated octet 0x23 and the sample leaves as 0x01FC, or 0x017C at a multiframe end.
     - High
     - char_restore replaces /F/ at a frame end and /A/ at a multiframe end by the restored last octet of the previous frame. With scrambling on, both are data and only their control flags are cleared.
     - charrep
   * - R7
     - sysref_tx arrives 10 dev_clk cycles before sysref_rx. With a LEMC counted in frm_clk cycles, a divider phase of 1 or 3 at reset puts the LEMC edge at 102 or 106, one block apart, while both runs report the same phase.
     - High
     - LEMC counts dev_clk cycles from its own captured edge. Block 0 is sent from the first frm_clk edge at or after a LEMC edge, and the divider follows sysref_rx.
     - align
   * - R8
     - A bank's raddr_in[0] is driven by a register on the same tree, about 40 ps clock-to-output at FF against 60 ps of required hold. Each of about 768 bank input nets needs two to five buffers, up to 280 um2, which is the top's whole 10%.
     - High
     - Banks and buffers take their clock from a tap about 40 ps ahead of their driving registers, and the write-mask halves and data halves share nets.
     - Hold-buffer area script
   * - R9
     - With F limited to 2, 4 and 8, slots beyond 64 are never read, and at 128 slots the largest frame no longer follows the slot count.
     - Medium
     - REMAP_SLOTS is 32, the size nearest the planned 20,000 cells at the first synthesis, with F a power of two up to REMAP_SLOTS / 8. Every slot that is built is read by a supported frame, and LINK refuses F = 8.
     - table
   * - R10
     - At F x K = 128, lane 9's ILAS start arrives one frm_clk cycle after the common release. Released at the next strobe, it is 128 octets behind its partner with 31 of 32 entries full, and +200 ppm overflows it within about 19 us without a flag.
     - Medium
     - A lane without its ILAS start at the judging strobe stays at zero, sets late and raises its sync request, and never joins at a later strobe. An empty or full buffer zeroes the lane, sets buffer_error and raises the request.
     - late
   * - R11
     - The buffer is written from the ILAS start, so four multiframes of /R/, /Q/, configuration octets and /A/ leave on the TX lanes after every link start.
     - Medium
     - Every word of the four ILAS multiframes carries an ILAS flag into the buffer, and flagged words leave the partition as zeros.
     - workload
   * - R12
     - A one-cycle cfg_rst_n sets every field and slot to its default at once, and the other domains see the enables fall two or three cycles later. For that time the crossbar reads the default table.
     - Medium
     - Each clock domain keeps its own copy of the fields it uses, the dev_clk copy including the slot table, and loads it only while its synchronized enables are both low.
     - reset_cfg
   * - R13
     - 18,000 cells at 0.11 um2 with scan, tree growth and two buffers came to 2,754 um2 in a 50 x 100 um core, 55%, and 59% with hold buffers.
     - Medium
     - rx_port is sized from about 2,960 um2 at 54% to a core of about 5,480 um2 (52 x 105 um), the top's die to about 520 um, and both are set again at RTL freeze from measured areas.
     - Utilization script
   * - R14
     - The 250 um from the west pin to the bank field take about 190 ps with RVT buffers against a trunk budget of 150 ps, and the mux and root gate were not counted.
     - Medium
     - The trunk uses LVT BUFx12 on double-width M7, and the clock budget counts the pin and scan mux, the trunk, the band's tree and the divider gate.
     - The project's insertion and skew script
   * - S1
     - A read position taken from an extended LEMC, whose upper bits depend on which SYSREF edge was captured, changes the remap latency by whole multiframes between power-ups.
     - High
     - One 512-position counter P, loaded by sysref_rx, addresses the banks for both writes and reads, so the distance from a write to its read is remap_delay plus constants.
     - align
   * - S2
     - A strobe judged at a fixed phase, independent of the sync_n rise, can judge a healthy lane before its ILAS is due and restart its link forever.
     - High
     - The strobe comes every multiframe, sync_n rises only at an LMFC edge, and a lane is judged at the second strobe counted from the rise.
     - late
   * - S3
     - After dev_rst_n alone, the links restart on counters that no SYSREF has aligned.
     - High
     - dev_rst_n clears aligned_rx and aligned_tx, so sync_n and both run conditions stay low until both SYSREFs have realigned the counters.
     - reset_dev
   * - S4
     - The top's IR-drop analysis leaves out the current that the partitions draw through the top's straps.
     - Medium
     - The top's analysis loads each partition's M6 supply pins with that partition's full-load power, its buffers included.
     - Static IR drop at gbx_top (sign-off ir)
   * - S5
     - At F = 2, slicing gearbox_out's 512 bits into contiguous blocks puts whole frames on half of the TX lanes.
     - Medium
     - Sample j of each beat goes to TX lane j, so every TX lane carries its share of every frame at every F.
     - table
   * - S6
     - A restart of one lane disturbs the other lane of the same ADC.
     - High
     - Both lanes of an ADC share sync_n, and while it is low both are held and restart from the new ILAS.
     - reset_lane
   * - C1
     - Dropping hold on every scan flip-flop's D pin in shift leaves reg_req, reg_write, reg_addr, reg_wdata and both SYSREF inputs with no hold path in shift, since they reach only D pins, and sign-off's port hold item fails.
     - High
     - The exception starts only at registers and partitions, so paths from the ports keep their hold check, and the shift hold repair after the tree pads them.
     - Run 12 (tree stage), run 13 (sign-off timing, constrained)
   * - C2
     - With scan_clk on its own port only, the rx_lclk ports carry neither a clock nor a constant in shift but still reach the views' rx_lclk arcs, so their inputs lack an input delay and the partitions' rx_lclk pins are unclocked.
     - High
     - The shift constraints hold rx_lclk low, as the scan shift check already drives it.
     - Run 13 (sign-off timing, constrained)
   * - C3
     - In func the views' new scan_clk arcs hang on a port with no clock, so the partitions' scan_clk pins are unclocked and scan_clk lacks an input delay.
     - High
     - The func constraints hold scan_clk low.
     - Run 13 (sign-off timing, constrained)
   * - C4
     - The 24 lock-up latches are latches that the netlist may not hold unless allowed.
     - High
     - The latches were taken out (C6).
     - Run 12
   * - C5
     - A latch on a partition's scan_in pin has no counterpart in the RTL, so equivalence differs on those eight partition inputs.
     - High
     - The latches were taken out (C6).
     - Run 12
   * - C6
     - A latch clocked from the partitions' scan_clk branch, 1,043 to 1,231 ps at SS against a mean of about 1,767 ps, is a port register more than the 400 ps from the mean that the clock check allows at 8 ns.
     - High
     - No latches at the partition boundary. The chain ports that miss hold in shift get buffers from a hold repair on the shift constraints after the tree.
     - Run 12, run 13 (sign-off timing, clocks)
   * - C7
     - CI wrote the placed partition's views from its functional constraints, so its early top run in shift would have seen no clock on the lane registers while sign-off sees scan_clk.
     - Medium
     - CI writes the views from the view constraints, as the abstract target does.
     - CI (signoff run --early at gbx_top)
   * - C8
     - The scan shift check, once changed for the latches, shifted at a 10 ns period while reporting 8 ns, and did not hold the latch count to the plan.
     - Low
     - The change was reverted with the latches.
     - Scan shift check
   * - C9
     - The plan still said that no lock-up latches were needed because each chain stays in one clock domain, although in shift the branches arrive up to 700 ps apart.
     - Low
     - The plan gives the shift clocking, the branches' arrivals and why latches do not serve at the partition boundary.
     - *Quandong-GBX specification*, section "Modes and scan"
   * - E1
     - With the data path on the H-tree, frm_clk still runs from a divider behind its own chain through the framer chain, gate and a five-level tree, so the gearbox_out block_data registers capture 130 ps on average and 212 ps at worst after the data-path registers that launch into them. All 512 endpoints miss hold (-144.8 ps at SS, -102.5 ps at FF), about 3,300 hold buffers, and the crossing misses its 100 ps rule.
     - High
     - E was taken out of the flow (commit e9bee10) and came back with the divider and framer gates beside the data-path gate and the framer tree laid as an H-tree (commit 26a2bc9). The crossing is then within 52 ps at worst at the tree stage.
     - Run 14 (tree stage). Routed in run 16, the crossing is within 71.8 ps against the 100 ps rule (the project's clock check).
   * - E2
     - E's insertion is 387.1 ps against 350 ps, its latest sink a bank pin, and the tx_frm_clk register at 195.4 ps puts the skew over all dev_clk sinks at 191.7 ps against 80 ps.
     - High
     - Open in signoff/pending with its best figure. The tx_frm_clk register's offset needs a stated reason and path report.
     - Run 14
   * - E3
     - The bank taps hang on the H-tree's half and gate nets (fanout 10 and 8 instead of 2) and land as the latest dev_clk sinks, 3 ps instead of 40 ps ahead of their registers on banks 12 and 14.
     - Medium
     - A level of the H-tree of its own for the banks, with targets from each bank's own registers.
     - Run 14 (not yet in the flow)
   * - E4
     - The shift hold repair estimated clock wires on M5 while E's tree stage used M7, which moved the partitions' scan_clk pins by about 115 ps in its picture.
     - Medium
     - The shift hold session estimates clock wires on the tree stage's layer (commit 26a2bc9).
     - Run 14
   * - E5
     - E's framer tree, still built by the tree builder, reaches 81.7 ps of clock-pin slew at TT against 60 ps, and the data-path gate's clock pin 114 ps.
     - Medium
     - The framer tree is laid as an H-tree by script (commit 26a2bc9). Its routed slew is not yet measured.
     - Run 14
   * - E6
     - With the partitions' own frm_clk tree of 22 to 67 ps from their view, frm_clk spreads over about 122 ps across the nine placements under E, against 100 ps.
     - Medium
     - Goes with E1's fix. Take the partitions' inside delay from the view loaded, not a fixed 90 ps.
     - Run 14
   * - E7
     - The scan_clk tree to the partitions is planned from the die centre while its driver stands at E's hub, 38 um away.
     - Low
     - The tree now starts at the hub, where its feed ends (commit 26a2bc9).
     - Run 14
   * - E8
     - E's halves, quarters and taps move up to 14 um in legalization, so quarter-to-tap wires run 20 to 63 um against 39.5 um designed, and one outlier register moves the whole box.
     - Low
     - Goes with E. Place by legalized locations and load centroids.
     - Run 14
   * - E9
     - 82 upper clock nets made after E's rule pass, the frm_clk star and the partition tree among them, have no double-width rule.
     - Low
     - Goes with E. Run the rule pass over every clock net at the end of the tree step.
     - Run 14
   * - T1
     - tx_data's hold at the pins (0 ns minimum output delay against tx_frm_clk) rested on the tx_frm_clk register's clock arriving about 190 ps before every other dev_clk sink, which broke the 80 ps skew rule over dev_clk's sinks, and it still missed at SS (-26.1 ps before hold repair, run 13).
     - High
     - tx_frm_clk is high in beats 3 and 0, so it rises one dev_clk cycle before the frm_clk edge that launches a word and the PHYs take the word three cycles after launch. Hold at the pins is 931 ps plus the difference of the two pin paths, and setup 1023 ps minus it. The register is clocked with the other ungated dev_clk registers (commit b84ffe6).
     - Sign-off slack and clocks checks, run 15, and the testbench phase assertion
   * - T2
     - The testbench took tx_data at the falling edge of tx_frm_clk and counted its block from two cycles before it, which at the new phase names the cycle before the launch, so every block fails.
     - High
     - The testbench takes each word on the rising edge, three cycles after its launch, as the PHYs do.
     - Every testbench run
   * - T3
     - With the new phase the count reaches 0 only from 3, so the beat register that kept tx_frm_clk from rising in a beat alone was always 1 where it was read, and a mutant that ties it to 1 could not be killed.
     - Medium
     - The register was removed (commit a9c563d).
     - Mutation run
   * - T4
     - The forwarded clock now leads frm_clk by one dev_clk cycle. A PHY that takes the rising edge as the frame or LEMC boundary sees it one cycle early, and the latency to the PHY's capture is one cycle shorter.
     - Medium
     - *Quandong-GBX interface* gives the edges against dev_clk, frm_clk and the word, and the capture edge.
     - *Quandong-GBX interface*, section "TX clocking", and the testbench phase assertion
   * - T5
     - While the divider realigns, a count held at 1 or 2 puts the rising edge four or five cycles after the launch, and a count held at 3 keeps tx_frm_clk high for five cycles. The one-cycle lead holds only while the links run steadily.
     - Low
     - No phase is shortened and exactly one rising edge falls between consecutive frm_clk edges, at least three cycles after the first and one before the second. The testbench asserts that in every window and the exact phase in steady running.
     - Testbench phase assertion
   * - T6
     - In func the net from the tx_frm_clk register to its pin is neither a tree net nor a timed path, so only Liberty's limit held its slew over the 120 to 170 um from the west of the field to the middle of the north edge.
     - Low
     - The func constraints give the port the 60 ps clock slew limit (commit a9c563d).
     - Sign-off electrical check, run 15
   * - T7
     - The shift hold session, signoff/pending, the README and the plan still gave the early tx_frm_clk register as the reason for their settings and figures.
     - Low
     - The reasons are restated, and the figures are replaced by run 15's.
     - Documents
   * - T8
     - The ECO ended with the shift hold rounds, so a shift buffer on a port path could cost func setup that no later round sees.
     - Low
     - The func hold rounds run after the shift rounds, and each checks func setup at its corner (commit a9c563d). Sign-off times every mode and corner after the ECO.
     - Sign-off slack check, run 15
   * - L1
     - The ECO's setup round put BUFx2 wire buffers on nets that its estimate read as 73 um. Routed, they ran 270 to 287 um with a via every 3 um, and u_remap/stage1_select_q[291]/D saw 0.546 ns at SS against 0.32 ns.
     - High
     - A mend stage after the ECO reads every pin on the extracted wires at each corner and puts repeaters among the far loads of each net over the limit, with a stronger driver where hold allows. The repairs keep 30% margins and a 160 um wire bound.
     - Sign-off electrical check, run 17
   * - L2
     - scan_en reached its pins through BUFx24 drivers on nets of about 85 um that step between M2 and M3 at every SE pin. The far SE pins saw 0.377 ns at SS and 0.400 ns at FF, where the SE pin's capacitance is 13% higher, so 60 more pins were over at FF than at SS.
     - High
     - scan_en and scan_mode get a tree by region at placement, with leaves of at most 16 pins within 20 um, and the trees are dont_touch from then on.
     - Sign-off electrical check, run 17
   * - L3
     - scan_out[15]'s port buffer, a BUFx2, stood by the chain's last flip-flop and drove 149 um of wire to the pin, 0.377 ns at SS.
     - Medium
     - Each scan port's buffer stands at its pin, with repeaters at most 60 um apart to the chain's end.
     - Sign-off electrical check, run 17
   * - L4
     - A session with all three corners loaded read 58 pins over at FF where sign-off read 152, and FF hold 75 ps low, so a repair judged in it misses pins.
     - Medium
     - The mend stage reads each corner in a session of its own. On run 16's database its readings gave sign-off's 95, 104 and 152 pins and its setup and hold figures.
     - Mend stage readings against sign-off, run 16 and run 17
   * - L5
     - The scan_en and scan_mode tree buffers are made at placement and marked dont_touch before their supplies are tied, and global_connect skips a dont_touch instance, so in run 17 the VDD and VSS pins of 438 of them were on no net in the final database (876 pins).
     - Medium
     - A step ahead of the final stage ties every supply pin on no net, lifting dont_touch for the call, and stops if any pin stays open (flow/gbx_top/final_supplies.tcl).
     - Sign-off grid check, run 17
   * - L6
     - The ECO's clock round holds back each early branch on its own reading, and does not count the steps that a branch inherits from a branch above it. In run 17 the tree stage had hung the SYSREF leaf on the net of a dev_clk leaf that got 3 steps, and the SYSREF leaf got 2 of its own, so the SYSREF registers came 67 ps after the mean dev_clk register arrival at SS, against the 47 ps that sign-off allows the registers on port paths.
     - High
     - A step ahead of the final stage reads the routed branches at SS, finds each branch below another that has steps of its own, takes out those that put it past the round's target, and routes the change (flow/gbx_top/final_clock_nest.tcl). The clock round itself still reads each branch alone.
     - Sign-off clocks check, run 17
   * - E1
     - While both lanes of a partition are in reset, port_clocking's gate is shut, so dev_rst_n never reaches the partition's frm_clk registers and the late and buffer-error flags survive it (late_dev run, on release 1.0).
     - High
     - ECO 1 opens the gate while the registered frm_rst_n is low: one OR2x2 at rx_port in place of a decap cell, three nets routed with every other net held; the top's database unchanged.
     - late_dev run passes on ECO 1's RTL and netlists; SIGNOFF PASS at rx_port_eco1 and gbx_top_eco1 and their release runs, run 20
   * - E2
     - The scan run failed at gate level from one start state (seed3): a testbench word without a value and a return from scan_mode that left LANE_CODE's ILAS half set.
     - Medium
     - The testbench gives the word a value and, after the return, resets every domain, clears both status registers and realigns; the rule is written in *Quandong-GBX interface*, section "Resets".
     - gatesim 24 of 24 at rx_port and at gbx_top on release 1.0's and ECO 1's databases, run 20; cause in run 18
   * - E3
     - The idle run failed at seeds 2 to 5: lane delays drawn for an older release offset, and a don't-care bound set after the enable write.
     - Medium
     - The run draws lane delays for its own offset and sets the bound before the write; seeds 2 to 5 are replayed in both levels' run lists and run alone in CI.
     - idle run at seeds 1 to 40 on the RTL (run 18); bench step of each sign-off in run 20
   * - P1
     - The section put every bank pair 36 to 61 um east of its partition. With the row's west end at 59.07 um, pair 7's channel is 8.2 um west of partition 7's centre and pair 0's 55.3 um east, since pairs repeat every 37.04 um and partitions every 49.776 um.
     - Medium
     - The section gives each end's offset from the row's actual west end.
     - Floorplan stage log of the derivative's build (bank positions), run 21
   * - P2
     - The section gave the clock rows two heights, 8 um for three rows in the gearbox_in strip and 7.4 um for five rows above the fences, and counted the framer row as if the rows took its cells' place. At the strip's pitch the five north rows would need 13.3 um, and the die would grow past 56,000 um2.
     - Medium
     - The section says how the tree stage lays the rows: the three south rows at fixed fractions of a strip of at least 8 um, the five north rows 1.6 um apart from 1 um above the highest fence. They are routing rows on M6 and M7, so the framers keep their cell rows.
     - Tree stage of the derivative's build, whose row checks (FLW 944 and 946) passed, run 22
   * - P3
     - The hub stands in the gap between the halves of the bank row, about 205 to 215 um from the dev_clk pin, not 190 um as the section said, so dev_clk's insertion would not fall and the 350 ps target stays missed.
     - Medium
     - The section gives the length and expects insertion near or above gbx_top's 446.7 ps. The derivative's insertion is measured and stands in signoff/pending under a row of its own.
     - The project's clock check on run 27's final database: dev_clk insertion 518.0 ps at SS, above gbx_top's 446.7 ps, under its own row in signoff/pending
   * - P4
     - Moving top_clocking to the centre moves the tx_frm_clk register from the west of the field, so its setup margin of 945 ps at SS falls by about 100 ps, and frame_timing's ports are up to about 165 um from partition 0, against the 60 um that the budgets assume.
     - Low
     - The section states both. The margin stays positive and the 1.5 ns budget of the top's side of each frm_clk crossing covers the distance.
     - Sign-off on run 27's final database: func setup missed by 19.3 ps on a frm_clk crossing inside frame_timing (aligned_rx to release_strobe through the SYSREF capture at the west edge), so the margin is not yet shown
   * - P5
     - Arithmetic: the release band is 36,558 um2 on the 406.2 um die, the partitions stand 5.4 um above the core's edge and 6.48 um above the die's, and the west pins end at 137.8 um. The section's IR figure also rested on no drop of the release.
     - Low
     - Corrected in the section, which now scales gbx_top's 1.00% and 1.20% by 1.5 to about 1.8%.
     - Sign-off's IR check on run 27's final database: 1.23%, under the 2.0% share
   * - P6
     - The change contradicts the specification where it names the banks' orientations: the Memories section (R0 or MY), the derivative's size table (bank row R0 and MY, gearbox_out 1.08 + 11.15 + 0.54 um) and the floorplan text, which places the even bank MY and settles stage 1 in and around the channels. The derivative's floorplan check would also reject all sixteen banks.
     - Medium
     - Made with the change: the Memories rule and the table name R180 and MX for gbx_top_compact, gearbox_out becomes 1.08 + 3.32 + 7.83 + 0.54 um (the band stays 62.91 um), and the floorplan check and the bank grid's orientations change for the derivative alone.
     - ``make compact-floorplan``, whose bank rules pass on trial D's database and fail on run 26's (R0 and MY, read data south)
   * - P7
     - The bank is 8.36 by 28.00 um and the row runs from 93.96 to 121.96 um, so the flipped write mask spans 3.78 to 9.86 um and the control and clock pins 2.25 to 2.56 um above the row's south edge, and the fence is 319.7 um long. The proposal rounded these.
     - Low
     - The figures above are used. No conclusion changes.
     - Floorplan stage log of trial D and run 27 (banks at 93.99 um)
   * - P8
     - R180 mirrors both axes, not x alone as the proposal said. The bank grid's M5 pairs keep the x positions of MY under R180 and of R0 under MX, and a vertical pair crosses every horizontal M4 rail at any height, so the grid still joins every rail.
     - Low
     - Reworded in the derivative's grid script.
     - Power grid stage of trial D and run 27, and sign-off's power check on run 27's final database
   * - P9
     - Rows are 0.27 um tall from the core's edge, so the bank row's top and a fence edge 4.32 um above it fall 0.08 um below row boundaries, and the band holds 11 whole rows, not 12.
     - Low
     - The fence's south edge stands on the row boundary 4.40 um above the bank row, which gives the band 12 rows (3.24 um) and the fence 29 rows, about 20% full.
     - Floorplan stage log of trial D and run 27 (fence report)
   * - P10
     - The read data and stage 1 take 37.3% of the strip's horizontal guide length and 699 um2 of cells. Moved into the band and halo, 4.32 um tall, that wiring would load them about 1.2 times the strip's present average, and the 699 um2 would fill the band's rows to about 74%. Judged by the strip's hot GCells alone, a build that moves the congestion north would pass.
     - Medium
     - The trial is judged by hot GCells and overflow summed over the strip, the bank row with its channels, and the band north of it, against run 26, with the strip's own count as a second figure.
     - Trial D at global route: 1,267 hot horizontal GCells over the three bands against run 26's 2,593, with the strip at 420 against 2,211 and the north band at 579 against 43 (runs 26 and 27)
