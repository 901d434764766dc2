Quandong-GBX specification
==========================

Quandong-GBX is the lane-rate gearbox of a converter-to-FPGA retimer. It receives 16 JESD204B lanes at 10.625 Gb/s from eight dual-lane ADCs and sends the same samples, reordered by a programmable table, on 8 JESD204C lanes at 17.53125 Gb/s. The latency from a sample at the RX pins to the same sample at the TX pins depends only on the two SYSREFs and the programmed offsets, so it is the same after every power cycle and link restart. The block is built in ASAP7 with dev_clk at 1.0625 GHz (941 ps).

Ports, registers and the outcome of colliding requests are in *Quandong-GBX interface*.

Levels and units
----------------

The partition rx_port serves one ADC, lanes 2p and 2p+1, and is placed eight times as u_port_0 to u_port_7. The top gbx_top holds everything else.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
     - Clock
   * - rx_port
     - comma_align
     - K28.5 search over the 40 bit offsets, offset held from the end of CGS
     - rx_lclk
   * - rx_port
     - dec_8b10b (4 a lane)
     - 8b/10b decoding, running disparity, not-in-table and disparity errors
     - rx_lclk
   * - rx_port
     - cgs_sync
     - Code-group synchronization and the lane's SYNC~ request
     - rx_lclk
   * - rx_port
     - octet_align
     - Rotation that puts the ILAS start (/R/) in octet 0
     - rx_lclk
   * - rx_port
     - char_restore
     - Restores the octets that /F/ and /A/ replaced when scrambling is off
     - rx_lclk
   * - rx_port
     - ilas_check
     - ILAS sequence and link parameter check, ILAS flag
     - rx_lclk
   * - rx_port
     - descrambler
     - 1 + x^14 + x^15, 32 bits a cycle, bypassable
     - rx_lclk
   * - rx_port
     - elastic_buffer
     - One 32x46 macro a lane, Gray pointers, release on frm_clk
     - rx_lclk, frm_clk
   * - rx_port
     - port_clocking
     - rx_lclk scan muxes, root clock gates, reset synchronizers
     - all
   * - gbx_top
     - top_clocking
     - dev_clk and cfg_clk scan muxes, divider gate, root clock gates, reset synchronizers, tx_frm_clk
     - dev_clk
   * - gbx_top
     - sysref_capture (2)
     - Capture of sysref_rx and sysref_tx, edge detection, phase check
     - dev_clk
   * - gbx_top
     - frame_timing
     - LMFC, position and LEMC counters, divider count, release strobe, SYNC~
     - dev_clk, frm_clk
   * - gbx_top
     - gearbox_in
     - 512 bits on frm_clk to 128 bits on dev_clk, bank write addresses
     - both
   * - gbx_top
     - remap
     - 16 banks of 64x64, the slot table, the two-stage crossbar
     - dev_clk
   * - gbx_top
     - gearbox_out
     - 128 bits on dev_clk to 512 bits on frm_clk
     - both
   * - gbx_top
     - framer_66b (8)
     - Sync header stream, x^58 + x^39 + 1 scrambler, CRC-12, multiblocks
     - frm_clk
   * - gbx_top
     - reg_port
     - Register port, every configuration and status register
     - cfg_clk

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers are used only through the wrappers ebuf_ram, remap_ram, clock_gate, clock_mux, sync_cell and reset_sync. clock_gate instantiates ICGx1 with SE on scan_en. sync_cell is two scan flip-flops in series. reset_sync is the only place with asynchronous flip-flops.

Link parameters
---------------

The RX links follow JESD204B subclass 1, with L = 2, N = N' = 16 and CS = 0 on every ADC. F is a power of two from 2 up to REMAP_SLOTS / 8, which makes it 2 or 4, and K is at most 32, with F x K a multiple of 4 from 32 to 128. A lane carries one octet on every dev_clk cycle, so a multiframe lasts F x K dev_clk cycles and F x K / 4 frm_clk cycles. F = 1 would split a sample across lanes and is not supported. A 16-bit sample is two consecutive octets of one lane, the first one being the most significant, so a lane's frame holds F / 2 samples.

The TX links follow JESD204C 64b/66b framing with 32 blocks to a multiblock. A multiblock lasts 32 frm_clk cycles (128 dev_clk cycles).

REMAP_SLOTS is 32. It was chosen after the first synthesis of gbx_top, which gave 26,114 standard cells at 64 slots and 23,949 at 32 against the planned 20,000 (128 slots would add more), so 32 brings the top nearest its planned size. One slot exists for each 16-bit sample of the largest frame of all 16 lanes (8 x F samples at F = 4), so every slot that is built can be reached. The RTL keeps REMAP_SLOTS as a parameter, and at 64 slots F = 8 is supported too.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Insertion target
   * - dev_clk
     - West pin, through the scan mux
     - 941 ps
     - 30 / 10 ps
     - 350 ps, gbx_top only
   * - frm_clk
     - dev_clk through the divider gate
     - 3764 ps, high for 470.5 ps
     - 100 / 10 ps
     - 714 ps through both levels
   * - tx_frm_clk
     - dev_clk register, forwarded to the north pin
     - 3764 ps, 50% duty
     - 100 / 10 ps
     - 
   * - rx_lclk_0 to rx_lclk_15
     - South pins, asynchronous
     - 3763 ps
     - 100 / 10 ps
     - 350 ps, rx_port only
   * - cfg_clk
     - West pin, asynchronous
     - 20 ns
     - 600 / 10 ps
     - 
   * - scan_clk
     - East pin, shift only
     - 8 ns
     - 240 / 10 ps
     - 

The divider is an ICG on dev_clk, enabled in one dev_clk cycle of four by a two-bit count. Because an ICG passes the high phase of its clock, frm_clk is high for half a dev_clk period (edges 1, 2 and 9 of dev_clk in SDC terms), not for a whole one. frm_clk is a generated clock on the gate output, so it shares the dev_clk trunk, and no register's clock-to-output is in its path.

The dev_clk cycle in which the count is 0 is called beat 0, and a frm_clk rising edge starts every beat 0. tx_frm_clk is a dev_clk register that is high in beats 3 and 0 and low in beats 1 and 2 (edges 7, 11 and 15 of dev_clk in SDC terms). Its rising edge therefore comes one dev_clk cycle before the frm_clk edge that launches a tx_data word, and the TX PHYs take that word on the next rising edge, three dev_clk cycles after its launch. The register is clocked like every other ungated dev_clk register and stands with them in the west of the field.

tx_data is timed against tx_frm_clk at the pins, with 1.7 ns of output delay for setup and 0 for hold. Let D be the arrival of a tx_data bit at its pin minus the arrival of tx_frm_clk's rising edge at its pin, both counted from the same dev_clk edge. Each includes the launching register's clock arrival, its clock-to-output and the path to the pin. The setup check is then against the edge three cycles after launch and the hold check against the edge one cycle before it:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack at the pins
     - D for zero slack
   * - Setup
     - 3 x 941 - 1700 - 100 - D = 1023 - D ps
     - 1023 ps
   * - Hold
     - 941 - 10 + D = 931 + D ps
     - -931 ps

Both registers sit on balanced dev_clk branches, so D is the difference of two clock-to-output and pin paths, one across the band from the framers and one from the west of the field to the middle of the north edge. Those paths lie within a few hundred ps of each other at SS and closer at FF, where every delay is shorter, so both checks keep most of a dev_clk cycle at every corner and hold needs no clock skew and no hold buffers at the pins. At the tree stage of run 15 (placement parasitics) the worst tx_data pin had 945 ps of setup slack and 713 ps of hold slack at SS, and 807 ps of hold slack at FF. The routed figures are in the run records.

Clock budget
~~~~~~~~~~~~

The skew rules (80 ps within a level, frm_clk within 100 ps across all nine placements and of dev_clk at the gearbox registers) mean the trunk, the data-path distribution and the divider gate are planned rather than left to the tree builder. The first budget gave the trunk 170 ps and the tree 160 ps. The structures that keep the tree builder for the data path (B and C, runs 09 to 11) put the data-path tree alone at about 250 ps from its gate. Structure E, which the flow now builds, lays the data path and the framer tree as H-trees by script, with the divider and framer gates beside the data-path gate at the hub (run 14). The table gives E's measured budget at the tree stage, before the frm_clk branches were moved to the hub.

.. list-table::
   :header-rows: 1

   * - Segment at SS, structure E at the tree stage (run 14)
     - Measured
     - Arrival
   * - dev_clk pin and scan mux
     - 30 ps
     - 30 ps
   * - Trunk of BUFx24 on M6 and M7 to the data-path gate
     - 116 ps
     - 146 ps
   * - Data-path gate (ICGx8DC)
     - 43 ps
     - 189 ps
   * - Halves, quarters, taps and leaves of the H-tree, about 40 ps a stage
     - 152 to 193 ps
     - 341 to 382 ps
   * - Bank clock pins, on taps and pads from the H-tree's nets
     - 
     - 344 to 387 ps
   * - Ungated registers, the tx_frm_clk register among them, on the balanced branch (run 15)
     - 
     - 354 ps mean
   * - Divider gate and the balanced tree to the partitions' frm_clk pins
     - 
     - 378 ps
   * - rx_port's frm_clk root gate and tree
     - 90 ps
     - about 470 ps
   * - gbx_top's own frm_clk registers and framers
     - 
     - 408 to 494 ps

As built from run 16, E routes its upper clock nets on M6 and M7 at the minimum width with double spacing, and gives each branch a row of its own. The partition tree, the scan_clk tree to the partitions and scan_clk's run from the east pin lie in the band between the partitions and the banks. The ungated branch, the frame chain, the scan feed to the hub and both cfg_clk runs rise from the hub on M7 to rows above the banks and the fences, run west there and drop to their loads, with a buffer every 60 um. In run 15 every branch ran through the bank field on the hub's row, and routed clock nets detoured by up to 4.3 times their designed length. After detailed routing the ECO's first round reads each branch's arrival at SS from the extracted wires and holds the early branches back with BUFx2 steps in front of their last driver, so that every register branch, every partition pin with rx_port's 77 ps behind it, and every bank with its 40 ps lead meet the latest branch.

At 387 ps E's insertion is 37 ps over the specification's 350 ps. In run 14 the tx_frm_clk register stood about 190 ps ahead of the data-path registers for tx_data's hold at the pins, which put the skew over every dev_clk sink at 192 ps against 80 ps. With the forwarded clock's new phase the register hangs on the balanced ungated branch, whose registers land at 354 ps on average against the data path's 356 ps at the tree stage of run 15. With the gates at the hub the framers land 379 to 409 ps and the gearbox_out crossing within 52 ps of the data path at worst, while frm_clk's own registers and the partitions' registers stay about 30 and 64 ps after it (run 14). Routed and extracted in run 15, the same structure gave 533.6 ps of insertion and 164.8 ps of skew over every dev_clk sink, and frm_clk spread over 168.5 ps across the placements, because the clock nets detoured along the clock strip. With the branches on rows of their own and balanced on the routed wires, run 17's final database gives the figures of the table below at SS, as run 16's did within 7 ps, and every skew rule is met. Insertion stays 97 ps over the specification's 350 ps. Before the balancing the earliest data-path leaves were at 348 ps, and the ECO brings every branch up to the latest ones, the partition tree's pins with rx_port's latency behind them and the banks with their 40 ps lead, near 450 ps. It stands in signoff/pending with its routed figure.

.. list-table::
   :header-rows: 1

   * - Clock figure at SS, run 17 final
     - Specification
     - Routed
   * - dev_clk insertion, all 2,206 sinks
     - 350 ps
     - 446.7 ps (arrivals from 385.7 ps)
   * - dev_clk skew, all sinks
     - 80 ps
     - 61.1 ps
   * - frm_clk skew at the top, 1,320 sinks
     - 80 ps
     - 25.2 ps
   * - frm_clk skew across the nine placements
     - 100 ps
     - 59.3 ps
   * - frm_clk to dev_clk at the gearbox registers
     - 100 ps
     - 68.7 ps
   * - frm_clk insertion through both levels
     - 714 ps
     - 474.5 ps
   * - rx_lclk insertion and skew in rx_port
     - 350 ps and 80 ps
     - 211.3 and 219.9 ps, 38.6 and 42.1 ps

Release 1.4 lays the partition tree again on the routed top, fed from the divider by two legs and four quarter buffers that each drive two partitions' frm_clk pins, and then aims the clock steps of every branch at the latest register branch that has no step, never later. On its final database dev_clk's insertion is 441.9 ps at SS with 63.2 ps of skew (run 32); the README gives its other clock figures.

Banks and buffers take their clock from a tap about 40 ps ahead of the registers that drive their inputs, so that their 50 ps input hold needs fewer buffers and their read data gains the same time. rx_lclk stays inside its lane's column of the partition and has the only scan mux in rx_port.

Alignment: SYSREF, LMFC, position and LEMC
------------------------------------------

This follows the SYSREF rules of *Multi-Device Synchronization of JESD204B Data Converters* (sections "What is SYSREF?", "Basic SYSREF Frequency Requirements" and "1 Step Synchronization of Devices"). SYSREF aligns both the local multiframe clocks and the clock divider, and its period must be a multiple of the LMFC period. Here the sysref_rx period must also be a multiple of four dev_clk cycles, which F x K being a multiple of 4 gives, and the sysref_tx period must be a multiple of 128 dev_clk cycles.

Each SYSREF is sampled by dev_clk. A capture cycle is a cycle in which the sampled value is 1 and was 0 in the cycle before. Three counters run on the ungated dev_clk from dev_rst_n onward, so they keep their phase while the block is idle:

- LMFC counts 0 to F x K - 1. An LMFC edge is a cycle in which it is 0.
- The position counter P counts 0 to 511. It addresses the remap banks for both writes and reads, so the distance between a write and its read never depends on which SYSREF edge was captured.
- LEMC counts 0 to 127. A LEMC edge is a cycle in which it is 0.

Arming. dev_rst_n, a change of LINK, a cfg_rst_n and the arm command each set armed, and clear aligned_rx and aligned_tx. The arm command is refused while either link is enabled. While armed, the next sysref_rx capture loads LMFC and P so that both are 0 in the following cycle, and sets aligned_rx. The next sysref_tx capture loads LEMC in the same way and sets aligned_tx. armed falls when both are set.

Divider alignment. The divider count follows LMFC modulo 4. In each cycle, if the count equals LMFC modulo 4 it advances with it, and otherwise it holds. After an alignment it therefore holds for one to three cycles, so one frm_clk period is stretched by that many dev_clk cycles and its high phase is never shortened. Once aligned, beat 0 is a cycle with P and LMFC both multiples of 4.

Later edges. A capture while aligned is compared, not used. A sysref_rx capture in a cycle whose LMFC is not F x K - 1 sets sysref_rx_moved, and a sysref_tx capture whose LEMC is not 127 sets sysref_tx_moved.

Link run conditions. In the dev_clk domain, rx_on is rx_enable (synchronized) with aligned_rx and aligned_tx, and tx_on is tx_enable (synchronized) with both aligned bits. They are carried into frm_clk by a frm_clk register. A link whose enable bit is set does not run until both SYSREFs have realigned the counters after dev_rst_n.

Configuration copies. Each clock domain keeps its own copy of the fields that it uses. A copy follows reg_port while the synchronized enables of the links that use it are low, and holds its value from the cycle after one of them rises. The dev_clk copies of LINK, RELEASE, REMAP_DELAY and the slot table follow while both synchronized enables are low, and the framers take tx_scrambling from the dev_clk copy of LINK through a frm_clk register. The remap's clock is stopped while both links are, so it takes its copy of the slot table in the cycle after an enable rises. Each lane's rx_lclk copy follows while the lane's synchronized rx_enable is low. No reset changes a copy directly, so links that stay enabled through a dev_rst_n run again on the values they started with. A register write and the rise of an enable are whole cfg_clk cycles apart, so a running link never sees a default or half-written value.

RX lane path (rx_port, rx_lclk)
-------------------------------

A lane goes through CGS, the ILAS and then data, as in JESD204B subclass 1.

Comma alignment. The PHY word and the word before it form an 80-bit window. While the lane is not synchronized, comma_align looks for K28.5 (0011111010 or 1100000101 in the order a to j) at every bit offset, and takes the lowest offset that matches, modulo 10. From then on every output word is the 40 bits of the window that start at that offset. The offset is held while cgs_sync is in CS_DATA, because /F/ followed by some data octets contains a K28.5 at another offset.

Decoding. Four decoders a lane decode the four code groups in order, carrying the running disparity from one to the next and from word to word. Each gives the octet, a control flag, a not-in-table error and a disparity error.

Code-group synchronization. cgs_sync starts in CS_INIT with the lane's request high. A word of four error-free K28.5 moves it to CS_DATA and drops the request. In CS_DATA, four words in a row that each hold a not-in-table or disparity error return it to CS_INIT. A lane reset, and every falling edge of the ADC's sync_n (synchronized into rx_lclk), also return it to CS_INIT, so every restart performs a full CGS.

Octet alignment. In CS_DATA, the first /R/ (K28.0 without a code error) that immediately follows a K28.5 marks the ILAS start. octet_align takes its octet position r and from then on outputs octets r to r + 3 of the stream, so the ILAS start is octet 0 of its word. The rotation adds one word of latency and is held until the next CS_INIT, or until a word of four K28.5 shows that the transmitter is back in CGS.

ILAS. The ILAS is four multiframes. Every multiframe starts with /R/ and ends with /A/ (K28.3), and the second one has /Q/ (K28.4) in octet 1 and the link configuration in octets 2 to 15. ilas_check sets ilas_error when the sequence is wrong or a checked field differs from its expected value:

.. list-table::
   :header-rows: 1

   * - Octet of the configuration
     - Checked field
     - Expected value
   * - 0
     - DID
     - did
   * - 1, bits 3:0
     - BID
     - bid
   * - 2, bits 4:0
     - LID
     - 0 for the even lane, 1 for the odd lane
   * - 3, bit 7 and bits 4:0
     - SCR and L - 1
     - rx_scrambling and 1
   * - 4
     - F - 1
     - F - 1
   * - 5, bits 4:0
     - K - 1
     - k_minus_1
   * - 6
     - M - 1
     - m_minus_1
   * - 7, bits 4:0
     - N - 1
     - 15
   * - 8, bits 7:5 and 4:0
     - SUBCLASSV and N' - 1
     - 1 and 15
   * - 9, bits 7:5 and 4:0
     - JESDV and S - 1
     - 1 and s_minus_1
   * - 13
     - FCHK
     - Sum modulo 256 of the fields DID, ADJCNT, BID, ADJDIR, PHADJ, LID, SCR, L - 1, F - 1, K - 1, M - 1, CS, N - 1, SUBCLASSV, N' - 1, JESDV, S - 1, HD and CF, each taken as a number at its place in octets 0 to 10 (*JESD204B*, link configuration data)

The other fields are not checked. An ILAS that a fall of sync_n cuts short may set ilas_error. Every word of the four ILAS multiframes carries the ILAS flag into the buffer, and flagged words leave the partition as zeros, so no ILAS octet reaches the TX lanes.

Character replacement. In the data phase, a frame ends at octet positions F - 1 modulo F, counted from the ILAS start, and a multiframe at F x K - 1 modulo F x K. With scrambling off, char_restore replaces /F/ (K28.7) at a frame end and /A/ at a multiframe end by the restored last octet of the previous frame, which is the transmitter's rule (*JESD204B*, character replacement without scrambling). The last octet of every frame is remembered after restoration, ILAS frames included, where it is the decoded octet. With scrambling on, /F/ and /A/ at those positions are data (0xFC and 0x7C), and only their control flags are cleared. Any other control character in the data phase keeps its flag.

Descrambling. With rx_scrambling set, the data phase is descrambled by 1 + x^14 + x^15 over the octet stream in received order, bit 7 of each octet first. The descrambler's history always holds the last 15 received bits, the ILAS included, so the first data octet is recovered exactly. The ILAS itself is never descrambled.

Buffer write. The write side waits with its pointer at 0 until an ILAS start that comes while the synchronized sync_n is high, and then writes one entry a cycle from entry 0, with the ILAS flag on the first F x K entries (the four ILAS multiframes). A lane reset or the falling edge of the synchronized sync_n stops writing and returns the pointer to 0, while the read side is already holding the lane (see below). An ILAS that was under way when sync_n fell still arrives for up to the link delay, and is ignored because sync_n is then low. The 46-bit entry is laid out as follows:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 31:0
     - Four octets, octet k in bits 8k+7:8k
   * - 35:32
     - Control flag of each octet
   * - 36
     - ILAS flag
   * - 40:37
     - Not-in-table error of each octet
   * - 44:41
     - Disparity error of each octet
   * - 45
     - 0

Status. cgs_done is high in CS_DATA. code_error is set by a not-in-table or disparity error in CS_DATA and ilas_error by the ILAS check, and both are cleared at the next ILAS start.

Release (rx_port, frm_clk)
--------------------------

The release point follows *Multi-Device Synchronization of JESD204B Data Converters*, sections "How Do We Guarantee Deterministic Latency?" and "Buffer Release Point": every lane is released at the same point after its LMFC edge, and that point must lie after the latest lane has arrived. Here the offset (release_offset) is counted in frm_clk cycles, not in frames, because the buffer is read a whole word at a time.

frame_timing raises release_strobe for one frm_clk cycle in every multiframe. The strobe register is high in the frm_clk cycle that starts release_offset frm_clk cycles after an LMFC edge. rx_port registers the strobe and sync_n at its north edge.

SYNC~. sync_n[k] is low while rx_on is low, during the frm_clk reset, and from the cycle after rx_port k raises sync_req. It rises only in the frm_clk cycle that starts at an LMFC edge, and only when sync_req has been low in every cycle of the two multiframes before it. So sync_n stays low for at least two multiframes, which covers the time for both lanes to restart CGS.

Each lane's read side has four states. Both lanes of an ADC share sync_n, so both always restart together.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Behaviour
   * - HOLD
     - sync_n (registered) is low, the frm_clk reset, or the lane's reset (synchronized to frm_clk, asserted at once)
     - Output zero, read pointer 0, pointer comparison masked
   * - ARMED
     - sync_n is high in HOLD
     - Counts release strobes from the first cycle in which the registered sync_n is high. The first is skipped, and the second is the judging strobe: the ADC starts its ILAS at the LMFC edge after it sees sync_n rise, so the ILAS is due by then
   * - RUN
     - At the judging strobe, the synchronized write pointer shows the ILAS start written
     - Reads one entry a cycle. Output zero for an entry with the ILAS flag or any error bit, and zero for an octet with its control flag
   * - FAULT
     - At the judging strobe with no ILAS start (late), or in RUN with the buffer empty or full
     - Output zero, sets late or buffer_error, raises the lane's sync request
   
The buffer is empty when the synchronized write pointer equals the read pointer, and full when it is 29 or more entries ahead. The margin of three entries covers the synchronizer. A late lane never joins at a later strobe, since it would then sit a whole multiframe behind its partner. late and buffer_error stay set until the lane is released again.

sync_req is high when either lane is in FAULT, is not in CS_DATA (synchronized from rx_lclk), or is in reset.

Release timing. Entry 0 of a released lane is on lane_data in the frm_clk cycle that starts 4 x (release_offset + 3) dev_clk cycles after the LMFC edge: one cycle for the top's strobe register, one for rx_port's input register and read decision, one for the macro read, and the output register. The judging strobe is the frm_clk edge 4 x release_offset + 8 dev_clk cycles after the receiver's LMFC edge at which the ILAS is due. From the rx_lclk edge that captures the PHY word holding the first bit of the ILAS start, the lane takes 36 dev_clk cycles to the buffer write and 8 to 12 more through the write pointer's synchronizer and the judge register, depending on the phase of rx_lclk to frm_clk. So a lane is released when that capture edge comes at least 44 dev_clk cycles before the judging strobe, which is no later than 4 x release_offset - 36 dev_clk cycles after the LMFC edge, wherever the ILAS start sits in the word. A word launched with the 1.5 ns input delay is on the rx_data pins about 2.4 dev_clk cycles before its capture edge, so from the pins the latency to the judging strobe is about 46 to 50 dev_clk cycles. Where 4 x release_offset is less than 36 plus the link delay (from the ADC's LMFC edge to the capture edge), the ADC's LMFC must lead the receiver's by the difference, which the rule on the ADC's LMFC allows (see Latency). With F x K = 32, release_offset is at most 7, so the ADC's LMFC must lead by at least 8 dev_clk cycles plus the link delay. The buffer must also hold at least three entries at the release so that the empty check keeps its margin.

Remap (gbx_top, dev_clk)
------------------------

Writes. gearbox_in registers lanes 4b to 4b + 3 of the 512-bit lane data at the end of beat b, and the banks of those lanes are written in the next cycle. Bank n holds lane n. A 64-bit entry holds two lane words, the even word in bits 31:0 and the odd one in bits 63:32, written as masked halves from one set of data nets. The word that is on lane_data in the frm_clk cycle starting with position P is written at position W = P - 4 x (release_offset + 3) modulo 512, which is the position of its octet 0. Entry W[8:3] and half W[2] are used. So the ILAS start lands at the position of the LMFC edge at which its multiframe was released, and every frame starts at a multiple of F.

Reads. The slot table has REMAP_SLOTS entries, one for each output slot s = 8c + j, which is sample j of cycle c of an output frame. An entry names an RX lane and a sample of that lane's frame. In the cycle in which the read address register is loaded, the read position is R = P + 1 - remap_delay modulo 512, with remap_delay a multiple of 4 (bits 1:0 of the register are ignored). The slot counter is c = R mod F and the frame starts at B = R - c. Every bank reads entry B[8:3], since a frame of at most 8 octets never crosses an entry, and output j takes 16-bit sample (B[2:1] + sample) of the entry of its slot's lane, with sample reduced modulo F / 2. Sample q of an entry is octets 2q and 2q + 1, the first being the most significant.

The pipeline is fixed:

.. list-table::
   :header-rows: 1

   * - dev_clk edge
     - Register
   * - 0
     - Read address register (a copy for each bank) and crossbar select register
   * - 1
     - Bank read (macro clock)
   * - 2
     - Crossbar stage 1: for each output, one sample of each group of four banks
   * - 3
     - Crossbar stage 2: the group, next to gearbox_out
   * - 4
     - gearbox_out beat register

At edge 1 the crossbar select is also decoded into a one-hot stage-1 select, held in four copies, one for each group of four banks. A select bit then drives only the 16 AND gates of its group, rather than 64 across the bank field, and can be placed beside them. The copies carry a keep attribute, because synthesis would otherwise merge them.

Delay window. A frame may only be read once its last octet is written, and must be read before its entry is written again 512 positions later. A bank is also never read in a cycle in which either half of the same entry is written. With the pipeline above this gives

   4 x release_offset + 24 <= remap_delay <= 4 x release_offset + 504.

The bounds can pass 511. Because the window is narrower than 512 positions, you can program a delay d inside it as d modulo 512 without ambiguity. Because both sides use P, the latency from a bank write to its read is remap_delay plus constants, whatever the SYSREF edges.

TX path (gbx_top, frm_clk)
--------------------------

Beats. The read at position R is beat R[1:0] of a block. Because R[1:0] = P[1:0] + 1 in the loading cycle, beat 3 reaches the beat register at the end of beat 2, and beats 0 to 2 move into three holding registers in the cycles after they arrive. The 512-bit frm_clk register of gearbox_out takes all four at the next frm_clk edge. TX lane j's 64-bit block is sample j of beats 0 to 3, beat b in octets 2b (most significant) and 2b + 1. So every TX lane carries its share of every frame, at every F.

Framers. The block for lane j is taken from gearbox_out's frm_clk register and sent one frm_clk cycle later from the framer's output register. Block B of the reads (R[8:2] = B) leaves tx_data in the frm_clk cycle that starts with P = 4B + remap_delay + 12. While tx_on is low, or during the frm_clk reset, tx_data is zero.

Multiblocks. The block sent in the frm_clk cycle that starts at the first frm_clk edge at or after a LEMC edge is block 0 of a multiblock. After tx_on rises, the framer starts at the next block 0 whose reads the data path has all made since it last started, since P was last realigned and, after a realignment or a change of RELEASE, since every lane that was running at it has stopped, with its scrambler and CRC cleared. The first read of a block is made 13 dev_clk cycles before the block leaves. While the RX link runs, the data path runs as well, so this is the next block 0 after tx_on reaches frm_clk. When both links were stopped, the data path starts one cycle before tx_on rises, and the framer starts at the first block 0 that leaves 12 or more dev_clk cycles after the rise.

Scrambling. With tx_scrambling set, the payload is scrambled by s(i) = d(i) xor s(i - 39) xor s(i - 58) over payload bits in transmission order, across blocks. The sync headers are not scrambled.

Sync header stream. The header of block b of a multiblock carries bit b of the sync word below, and a bit h is sent as ``tx_data[1:0] = {h, not h}``.

.. list-table::
   :header-rows: 1

   * - Blocks
     - Content
   * - 0 to 2, 4 to 6, 8 to 10, 12 to 14
     - CRC bits 11 to 0, most significant first
   * - 3, 7, 11, 15, 19, 21, 23
     - 1
   * - 16 to 18, 20, 24 to 26
     - Command bits 6 to 0, all 0
   * - 22
     - EoEMB, 1 in every multiblock, because an extended multiblock is one multiblock here
   * - 27 to 31
     - 0, 0, 0, 0, 1 (end of multiblock)

The CRC of a multiblock is sent in the next one. It is CRC-12 with generator x^12 + x^9 + x^8 + x^3 + x^2 + x + 1 over the 2048 scrambled payload bits in transmission order, starting from zero, without a final inversion. The first multiblock after a start sends a CRC of zero.

Latency. An ADC's LMFC is aligned to the receiver's by the same SYSREF, and it must not lag the receiver's LMFC by more than the flight time of sync_n, so that the ADC sends its ILAS start at the LMFC edge that follows the rise of sync_n by one multiframe. The octet that an ADC sends at its LMFC-aligned dev_clk cycle t is then written at bank position P(t), the value of P in cycle t. The TX block that leaves in the frm_clk cycle starting at cycle T holds, in beat b of lane j, the read R = P(T) - remap_delay - 12 + b. With c = R mod F and slot entry (n, i), that is the sample that lane n sent from cycle

   t = T - (remap_delay + 12 - b + c - 2i)

onward, so the latency is fixed by remap_delay alone. release_offset only has to cover the link delay. Both SYSREFs enter only through P and LEMC, and P is loaded by sysref_rx only while the links are stopped.

Samples from before a start. The sample is the one above only if lane n was running in cycle t and P has counted on since t without a reset, a realignment or a change of RELEASE, and it is zero otherwise, power-up content included. A lane that runs at a realignment or a change of RELEASE was released by the P and the offset from before it, and it goes on sending until the fall of sync_n reaches its partition. Every sample that the lanes send from such a change until each lane that was running at it has stopped is therefore zero as well. The banks are not written while the data path is stopped, so the remap marks each block of four positions that gearbox_in writes with the data path running, reads zero from an unmarked block, and keeps the data path running for two frm_clk cycles after the last lane stops. After a realignment or a change of RELEASE, it leaves every block unmarked until no lane runs.

Resets, idle and clock gates
----------------------------

Each clock domain has its own reset, asserted asynchronously and released through a reset_sync. All other flip-flops, the divider count included, use synchronous resets, because no ASAP7 scan flip-flop has an asynchronous reset.

During dev_rst_n the divider gate is held open, so frm_clk runs at the dev_clk rate and every frm_clk register takes its reset. tx_frm_clk is held low. The count starts at the release, and the frm_clk reset (frm_rst_n, a frm_clk register chain) ends four frm_clk edges later. sync_n stays low because rx_on is low until the counters are realigned.

A lane reset (rx_rst_n_N) resets the lane's rx_lclk logic, and through a second reset_sync on frm_clk it puts the lane's read side into HOLD at once, before the write pointer's return to 0 can reach the read side. The lane's sync request then restarts both lanes of the ADC.

A cfg_rst_n resets reg_port. The enables fall, each domain sees its synchronized enable fall a few cycles later and only then loads its copy of the defaults.

Root clock gates save power while the block is idle. The block is idle when dev_rst_n is high, every lane is in reset and both enables are off. Only the clock roots and trunks, the divider, the SYSREF capture, the counters, the configuration copies, the remap's block marks and reg_port then toggle.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enabled while
   * - Data path
     - dev_clk to gearbox_in, remap and gearbox_out
     - rx_on or tx_on from one cycle before it rises, a lane running and two frm_clk cycles after the last one stops, and the cycle in which the slot table is copied
   * - Framers
     - frm_clk to gearbox_out's frm_clk register and the framers
     - tx_on, taken from its dev_clk register so that gearbox_out's register loads before the framers start, and for one frm_clk cycle after the framers see it fall
   * - Port
     - frm_clk inside rx_port
     - either lane out of reset, or frm_rst_n asserted
   * - Lane
     - rx_lclk of one lane, after its scan mux
     - the lane out of reset, or frm_rst_n asserted

Every root gate stays open for at least four cycles after its domain's reset asserts and opens at least four cycles before it is released, so that the synchronous resets take effect. Every gate is open in shift mode through its SE pin.

The port gate serves two resets. A lane reset reaches the read side through the lane's reset_sync on frm_clk, and frm_rst_n reaches the port's status registers through port_rst_n. The gate therefore opens on either: it passes frm_clk from the second edge after frm_rst_n falls (the first registers it at the partition's edge) until the fifth edge after it rises (the registering edge and four from the settle register), even with both lanes in reset. Release 1.0 opened it on the lanes alone, so a dev_rst_n with both lanes of a partition in reset left that partition's late and buffer-error flags set. ECO 1 adds the frm_rst_n term. The idle ratio does not change, because in the idle window dev_rst_n is released and the gate stays shut.

The lane gate opens on frm_rst_n too, which reaches each lane's clock through a reset_sync of its own. A lane reset that is held from power-up has no edge for the settle register, so without that term the gate could stay shut and the lane's synchronous reset would never act. With it, the start-up's dev_rst_n resets every lane. The gate closes six rx_lclk edges after frm_rst_n is released (two through the reset_sync and four from the settle register), so the idle ratio does not change.

Modes and scan
--------------

In func, scan_mode and scan_en are 0. In shift, both are 1. The scan muxes on dev_clk, cfg_clk and each rx_lclk then select scan_clk, every clock gate is open, the reset synchronizers are held inactive, and every scan flip-flop shifts on scan_clk. frm_clk carries scan_clk into the partitions through the open divider gate.

Every flip-flop is a scan flip-flop except the reset synchronizers' flip-flops (two in each reset_sync). Scan flip-flops are swapped in after synthesis by the project's own odb script, since scan_replace does not work on ASAP7. Each chain stays in one clock domain, and no chain ends on a synchronizer's first stage. rx_port has one chain for each lane and one for frm_clk. The top has chains for dev_clk, frm_clk and cfg_clk and brings the partitions' chains to its own ports.

In shift the clock branches do not arrive together, although every chain is on scan_clk. The partitions' lane registers take scan_clk from the top's scan_clk net through each partition's scan_clk pin and lane mux, some 700 ps ahead of the top's data-path registers, whose mean arrival sets the chain ports' budgets. Their frm_clk registers take it through the top's dev_clk trunk, divider gate and frm_clk tree, about 200 ps after those registers. cfg_clk's root runs out to the clock hub and back to the register port, like the ungated dev_clk branch, so that in shift the register port's flip-flops land with the data-path registers. The chain ports that remain short of hold in shift, mainly the partitions' lane chain outputs and frm_clk chain inputs, get hold buffers from a repair on the shift constraints after the tree.

scan_en and scan_mode are held constant in each mode, so the repairs pass them over, and they get a designed tree at placement instead. Each region (remap, gearbox_in, gearbox_out, framers, the west edge, the rest of the field, the root clock gates and the partitions' pins) gets leaves of at most 16 pins within 20 um on BUFx4f, BUFx8 above them and BUFx12f higher up, with BUFx12f repeaters on every branch over 60 um and a BUFx16f at the port. The trees are dont_touch from then on. Each scan port's buffer stands at its pin, with BUFx4f repeaters at most 60 um apart to the chain's end.

Lock-up latches do not serve at the partition boundary. A latch on a partition's scan_in pin has no counterpart in the RTL, so equivalence fails on that pin, and a latch clocked from the partitions' early scan_clk branch is a port register more than 400 ps from the mean arrival, which the port skew rule does not allow.

rx_port's timing views carry both clock paths of the lane registers, from rx_lclk and from scan_clk, and the top times shift through the partitions' scan_clk pins with the lane clocks held low. In func, scan_clk is held low. With scan_en held at 1 a scan flip-flop captures SI, but the timer keeps the unconditional D checks of SDFH, so in shift hold is dropped on paths from registers and partitions into the D pins. Paths from the ports keep their hold check. The scan shift check holds scan_en at 1 through every shift.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
     - Clocks
   * - fakeregfile_32x46
     - Elastic buffer, one a lane
     - 16 (2 in each rx_port)
     - 6.08 x 16.80
     - Write on rx_lclk, read on frm_clk
   * - fakeregfile_64x64
     - Remap bank, one a lane
     - 16 in gbx_top
     - 8.36 x 28.00
     - Write and read on dev_clk, write mask

Both macros read synchronously. The address is taken at the rising edge of rclk when ren_in is high, and rdata_out changes about 220 ps later. A write takes place at the rising edge of wclk when wen_in is high, on the bits whose wmask_in is 1. A read of an entry in the same cycle as a write of it is never made by this design. The kit's Verilog models have the wrong ports, so the project has its own behavioural models. Only typical Liberty exists for them, so sign-off derates them by 10%, and every figure that rests on them is an estimate. All signal pins are on the left edge in M4, so a macro is placed with its pins towards its logic: R0 or MY in rx_port and gbx_top, and R180 or MX in gbx_top_compact, where the read data pins, which lie at the macro's south end in R0, must face north.

Floorplan
---------

rx_port. The plan first sized the partition from 18,000 cells at about 0.11 um2 a cell, with 12% for scan, 15% for the tree and repair, 8% for hold buffers and the two buffers. That gave about 2,960 um2, a core of 5,480 um2 at 54% and an outline of 52 x 105 um. The RTL at full size came to 8,284 cells, and the trial placement on that outline reached only 24% utilization. At RTL freeze the core was therefore set from the measured area. At global route the partition held 1,132 um2 of cells and 204 um2 of buffers, and with the taps of the smaller core about 1,355 um2, which at 54% needs 2,510 um2. The core is 35.64 x 71.28 um (2:1, long side north to south, 660 sites by 264 rows) in a die of 37.8 x 73.44 um. Lane 0 takes the west half and lane 1 the east half. Data flows north from the RX pins, which sit on the south edge in lane order, to the buffers and port registers at the north edge, where frm_clk and the other north-edge ports sit. The two buffers stand near the north edge against the west and east sides, lane 0's as MY with its pins to the east, lane 1's as R0 with its pins to the west, so that both face the read logic between them, and no M5 strap runs over their pin columns. Routing uses M1 to M6, and the supply pins are M6 straps.

gbx_top. The eight partitions stand in one row along the south edge, R0, 5.4 um above it so that the RX input buffers have room below them, with channels of 12 um at most between them. With the partition's final outline that makes the die 406.2 um wide and 171.2 um tall, and the band north of the row, about 90 um tall, holds the top's logic. The bank field sits in the middle of the band as two rows of eight banks, each pair facing a common logic channel, with gearbox_in south of the field, gearbox_out north of it, and frame_timing and top_clocking at its west side. The framers form a row along the north edge, each under its tx_data_N pins. reg_port and the SYSREF capture registers sit at the west edge beside their pins. Routing uses M1 to M7, and the top's M7 straps connect to the partitions' M6 pins.

gbx_top_compact. The derivative gbx_top_compact is the same RTL as gbx_top, with release 1.1's rx_port, in a die of at most 56,000 um2. Release 1.0's band is 90 um by 406.2 um (36,558 um2) and holds the sixteen banks (3,746 um2) and 4,861 um2 of standard cells, so about a quarter of it is used. The partition row and its channels set the die's width, and the band alone sets its height, so the derivative keeps the row and redesigns the band. The row is unchanged: eight partitions, R0, in lane order 5.4 um above the core's south edge, on a pitch of 49.776 um with 11.976 um channels. Only the 10 um margins beside it go, so that the partitions stand 1.2 um from the die's west and east edges. The sizes that set the die are these.

.. list-table:: Sizes of gbx_top_compact
   :header-rows: 1

   * - Size
     - Value
     - Set by
   * - Die width
     - 388.638 um
     - 8 x 37.8 um partitions, 7 x 11.976 um channels, 1.2 um at each edge, on the 0.054 um site
   * - South strip and partitions
     - 5.4 + 73.44 um
     - RX input buffers, the partition outline
   * - gearbox_in strip
     - 14.04 um
     - gearbox_in's registers and the three clock rows between the partitions and the banks, which need 8 um
   * - Bank row
     - 28.0 um
     - one row of sixteen banks, R180 and MX, 28 um tall
   * - gearbox_out
     - 1.08 + 3.32 + 7.83 + 0.54 um
     - bank halo, the crossbar's stage-1 band (12 rows), gearbox_out's fence (29 rows), gap to the framers
   * - Framer row
     - 8.1 um
     - the framers and the five west-running clock rows, which need 7.4 um above the highest fence
   * - Band
     - 62.91 um (233 rows)
     - sum of the four rows above
   * - Die height
     - 143.91 um
     - 1.08 um core offset at each edge, 525 rows
   * - Die area
     - 55,928.9 um2
     - 388.638 x 143.91 um, 71 um2 under the limit
   * - Bank pair
     - 32.72 um
     - two banks of 8.36 um facing a 16 um logic channel
   * - Bank row length
     - 317.68 um
     - two halves of four pairs 4.32 um apart (143.84 um each) and a 30 um gap between them
   * - East strip
     - 10.8 um
     - the scan port buffers beside their pins

The band holds 8,607 um2 of banks and cells in 24,313 um2, about 35%. The banks stand in one row, in lane order west to east, bank n in pair n / 2, so that pair k holds the two lanes of partition k and sits near it. With the row's west end at 59.07 um, pair 0's channel is 55.3 um east of its partition's centre, pair 3's 17.1 um and pair 4's 30.0 um east, and pair 7's 8.2 um west. Each pair faces a common logic channel, the even bank R180 on the west side and the odd bank MX on the east. Against gbx_top every bank is flipped north to south, so that its read data pins stand at the row's north edge and its write data, mask, address and clock pins lie 2.25 to 20.61 um above the row's south edge. A group of four banks is two neighbouring pairs, 69.8 um wide and 28 um tall, against 40.7 by 58.2 um in gbx_top, and its stage-1 crossbar registers settle in the north half of its two channels and in the band of 12 rows between the row and gearbox_out's fence, next to the stage-2 registers that they feed. The gearbox_in strip then holds gearbox_in and the write fan-out alone. gearbox_in settles in the strip below the row, between the partitions' lane_data pins and the bank inputs. gearbox_out is fenced above that band, from 2 um west of the row to its east end, 7.83 um tall and about 20% full, and each lane's stage-2 registers sit next to it. The framers keep their row along the north edge under their tx_data pins.

frame_timing and top_clocking are fenced in the 30 um gap between the two halves of the row, at the centre of the data-path registers. The tx_frm_clk register, which stands with top_clocking, moves there from the west of the field, so its clock reaches the mid-north pin sooner and its setup margin of 945 ps at SS (gbx_top, run 15) falls by about 100 ps. frame_timing's north-edge ports are then up to about 165 um from partition 0's pins, against about 60 um in gbx_top, still well within the 1.5 ns that the top's side of each frm_clk crossing is given. The clock hub stands there, as the tree stage puts it at the centre of the box of the data-path registers. frame_timing's position counter then reaches every gearbox_in write register and read address register within about 160 um, where it reached them across up to about 250 um from the field's west side in gbx_top. reg_port and the SYSREF capture registers stay at the west edge beside their pins, in a fence of 42.9 by 40.2 um, and a SYSREF capture register's output reaches frame_timing across about 190 um within one dev_clk cycle.

The crossbar's longest wires run from a group's stage-1 registers to the stage-2 registers of the farthest lane in gearbox_out, about 300 um (group 0 to lane 7), within a full dev_clk cycle of 830 ps at SS. The read address registers, the bank reads and the stage-1 select copies stay inside each group, so the four-cycle path from the read address register to the gearbox_out beat register is unchanged in stages. Its wires are longer than in gbx_top, however. Each data bit from gearbox_in reaches banks n, n+4, n+8 and n+12, which span about 250 um of the single row against about 158 um in gbx_top's two rows, and the stage-1 and stage-2 registers stand further apart (97.6 um on average against 68.3 um). While the banks' read side also faced the strip (runs 22 to 26), the strip was crowded and global routing sent many of these nets up over the banks and back, to 1.41 times their spanning trees. With the banks flipped the strip holds the write fan-out alone, and the routed length is 1.29 times the spanning trees (run 27), against 1.26 in gbx_top. The table gives the global-route wire length of each group, with the buffers on its nets (gbx_top rebuilt to global route for the comparison). Full-load power and the idle ratio rise with these figures.

.. list-table:: Global-route wire length by net group
   :header-rows: 1

   * - Group
     - gbx_top
     - gbx_top_compact, run 25
     - gbx_top_compact, run 27
   * - Bank inputs from gearbox_in
     - 38,696 um
     - 71,168 um
     - 59,896 um
   * - Crossbar stage 1 to stage 2
     - 23,620 um
     - 41,802 um
     - 32,724 um
   * - Crossbar select decode
     - 26,811 um
     - 44,702 um
     - 38,020 um
   * - Bank outputs
     - 66,456 um
     - 82,431 um
     - 78,571 um
   * - Partition pins
     - 76,201 um
     - 86,182 um
     - 73,881 um
   * - Clock
     - 15,285 um
     - 17,021 um
     - 16,035 um
   * - Whole top
     - 486,107 um
     - 589,651 um
     - 548,576 um

The pins keep their sides and order. The RX pins stand under their partition pins, and the tx_data pins over each partition's column in FPGA lane order, at a pitch of 0.576 um, so that lane 0's 66 pins start on the die. The 93 west-edge pins take a pitch of 0.576 um around the band's middle (84.8 to 137.8 um), and the scan pins stay on the east edge at 0.768 um.

The clock structure is gbx_top's, apart from the partition tree. The tree stage derives every position from the placed database: the dev_clk trunk runs east from the west pin to the hub, H-trees serve the data-path and framer registers, the five west-running branches (ungated dev_clk, frm_clk's own registers, scan_clk to the hub and cfg_clk out and back) run on rows 1.08 um apart above the highest fence, the data-path tree's halves and quarters on the sixth of these rows and scan_clk's run from the east pin on the seventh, so that the seven rows take 7.56 um of the framer row (run 26). scan_clk to the partitions takes a row at three tenths of the gearbox_in strip, which must be 8 um or more. These are routing rows on M6 and M7 with a buffer every 60 um, not cell rows, so the framers keep the cell rows under them. The partition tree starts from a root at the centre of the eight frm_clk pins, so that its two halves are mirror images. The root and the two half buffers stand on the third of the north rows, where M6 is free, and each of the four quarter buffers stands on the strip's middle row between its two partitions and drives both pins. The crossbar fills the strip's M6, and a tree laid along the strip from the hub routed up to twice its designed length (run 24). The hub now stands in the gap between the halves, about 205 to 215 um east of the dev_clk pin, where gbx_top's trunk was about 190 um long, so dev_clk's insertion is expected to stay near or above gbx_top's 446.7 ps and to miss the 350 ps target as gbx_top does. The power grid is gbx_top's, with M7 straps every 10.8 um and M5 and M6 pairs every 2.7 um. The band's current density rises by half, with the same total power in two thirds of the area, and the sixteen banks' 32 mW in one row of 317.68 by 28 um. Scaled by 1.5 from gbx_top's 1.00% on VDD and 1.20% on VSS, the drop in the band comes to about 1.8%, under the top's 2.0% share.

About 1% of the top's cells are spare gates for metal-only ECOs: inverters, buffers and the common two- and three-input gates at two drive strengths, with no flip-flops. They are added after global placement, spread over the band in proportion to the logic near them, with their inputs tied to tie cells and dont_touch set.

Static IR drop is 3% a rail, divided as 1.0% inside rx_port and 2.0% in gbx_top. It counts 2.0 mW for each bank and 0.6 mW for each buffer. The top's analysis loads each partition's M6 supply pins with that partition's full-load power, its buffers included, since the partitions draw through the top's straps.

Budgets
-------

A dev_clk stage has 941 ps. Less 30 ps of uncertainty and 5% OCV on clock and data, a register-to-register path may take about 830 ps at SS, and a path from a bank output about 590 ps after the bank's derated 240 ps.

The port budgets of gbx_top are the specification's, and rx_port's follow from the top. rx_data enters the partition straight from the south pins, so it keeps the top's 1.5 ns of input delay and adds 100 ps for the top's wire. The north-edge frm_clk ports meet registers at the top's gearbox_in and frame_timing, which sit within about 60 um of the partitions. The top's side of each of these crossings is given 40% of the 3764 ps frm_clk cycle, and every port is registered inside the partition. The configuration inputs are asynchronous to every partition clock and are bounded by set_max_delay alone.

.. list-table:: Port budgets outside each level
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - Budget
   * - gbx_top
     - rx_data
     - rx_lclk
     - 1.5 ns input delay
   * - gbx_top
     - tx_data
     - tx_frm_clk at the pin
     - 1.7 ns output delay
   * - gbx_top
     - sysref_rx, sysref_tx
     - dev_clk
     - 470 ps
   * - gbx_top
     - sync_n
     - frm_clk
     - 2.0 ns
   * - gbx_top
     - Register port
     - cfg_clk
     - 10 ns each way
   * - rx_port
     - rx_data
     - rx_lclk
     - 1.6 ns
   * - rx_port
     - lane_data, sync_req, release_strobe, sync_n, frm_rst_n
     - frm_clk
     - 1.5 ns
   * - rx_port
     - Configuration inputs
     - none, asynchronous
     - set_max_delay alone

Every pin must stay under 0.32 ns of slew at every corner. The placement estimate gives a routed net too little load. Over the nets behind run 16's slew misses the extraction found 1.46 times the estimate's capacitance and 2.27 times its resistance, so the placement and ECO repairs keep 30% of the slew and capacitance limits in hand (1 - 1/1.46 is 0.32). Every wire is bounded at 160 um, the longest M3 wire at the extracted 41.2 ohm and 0.138 fF per um on which a BUFx2 keeps one far load 25 ps under the limit at SS. A routed net can still run several times its estimated length (wire6671's net in run 16: 73 um estimated, 270 um routed), so after the ECO the flow reads every pin on the extracted wires, one corner a session, and mends each net whose worst pin comes within 25 ps of the limit. Built with these budgets in run 17, the top had no pin over the limit at any corner in sign-off, and its worst pin read 0.300 ns at SS.

Hold needs 10 ps plus the skew, and 50 ps at every macro input. Hold buffers must stay under 8% of the standard-cell area in rx_port and 10% in gbx_top. SLVT cells must stay under 25% of the cells. Idle power must stay under 15% of full-load standard-cell power.

Verification
------------

The reference model (``model/``) is written in Python from this specification. It takes lane streams and configuration and gives the expected TX blocks and status.

The testbench gbx_top_tb is written from this specification alone and checks rx_port where it stands, in all eight copies. Its runs are listed against the findings they cover in *Design review*. The workload run streams all 16 lanes through CGS, ILAS and data, checks every TX block against the model, prints ``FIGURE throughput_bits_per_cycle`` and marks an idle window (links in reset, clocks running) and a full-load window with FIGURE lines for the power analysis.
