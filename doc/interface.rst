Quandong-GBX interface
======================

gbx_top and its partition rx_port, which is placed eight times inside it, are seen by their neighbours only at their pins. The behaviour behind the ports is described in *Quandong-GBX specification*. Bit 0 of every bus is its least significant bit.

Top-level ports (gbx_top)
-------------------------

Every functional port is a scalar or a packed vector. The parameter ``SCAN_CHAINS`` is 27 (three chains of the top's own and three from each of the eight partitions).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``dev_clk``
     - in
     - 1
     - 
     - Device clock, 941 ps, from the board clock chip
   * - ``dev_rst_n``
     - in
     - 1
     - async
     - Reset of all dev_clk and frm_clk logic, both levels
   * - ``sysref_rx``
     - in
     - 1
     - dev_clk
     - SYSREF of the converter side, aligns the divider, LMFC and position counter
   * - ``sysref_tx``
     - in
     - 1
     - dev_clk
     - SYSREF of the FPGA side, aligns the LEMC
   * - ``sync_n[7:0]``
     - out
     - 8
     - frm_clk
     - SYNC~ to ADC k (lanes 2k and 2k+1), active low
   * - ``rx_data_N[39:0]``, N = 0 to 15
     - in
     - 40
     - rx_lclk_N
     - PHY word of lane N, four 10-bit code groups
   * - ``rx_lclk_N``
     - in
     - 1
     - 
     - Recovered clock of lane N, 265.625 MHz
   * - ``rx_rst_n_N``
     - in
     - 1
     - async
     - Reset of lane N's rx_lclk logic
   * - ``tx_data_N[65:0]``, N = 0 to 7
     - out
     - 66
     - tx_frm_clk
     - 64b/66b block of TX lane N, taken on the rising edge of tx_frm_clk
   * - ``tx_frm_clk``
     - out
     - 1
     - 
     - Frame clock forwarded to the TX PHYs, dev_clk / 4 with 50% duty, high in beats 3 and 0, low during dev_rst_n
   * - ``cfg_clk``
     - in
     - 1
     - 
     - Register port clock, 50 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Reset of the register port and every register
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - Request
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr[11:0]``
     - in
     - 12
     - cfg_clk
     - Byte address, bits 1:0 are ignored
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - cfg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - Acknowledge, one cycle
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - cfg_clk
     - Read data, valid with ``reg_ack``
   * - ``scan_clk``
     - in
     - 1
     - 
     - Scan shift clock, 125 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - Selects scan_clk on every clock root
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Shift enable, also opens every clock gate
   * - ``scan_in[26:0]``
     - in
     - 27
     - scan_clk
     - Chain inputs
   * - ``scan_out[26:0]``
     - out
     - 27
     - scan_clk
     - Chain outputs

Scan chain k of the top is on ``scan_in[k]`` and ``scan_out[k]``. Chains 0, 1 and 2 are the top's dev_clk, frm_clk and cfg_clk chains, and chains 3 + 3p to 5 + 3p belong to partition u_port_p (its lane 0, lane 1 and frm_clk chains). In RTL the scan outputs are tied low, and the chains are stitched after placement.

TX clocking
-----------

The divider counts dev_clk cycles from 0 to 3, and the cycle in which the count is b is called beat b. The frm_clk edge that starts each beat 0 launches a new word on every ``tx_data_N``. ``tx_frm_clk`` comes from a dev_clk register and is high in beats 3 and 0. Its rising edge therefore comes one dev_clk cycle before the frm_clk edge that launches a word, and it falls one cycle after that edge. The TX PHY takes each word on the next rising edge of ``tx_frm_clk``, three dev_clk cycles after its launch.

.. list-table:: One frm_clk period at the pins
   :header-rows: 1

   * - Beat
     - ``tx_frm_clk``
     - ``tx_data_N``
   * - 0
     - High
     - Word n, launched at the start of the beat
   * - 1
     - Falls at the start of the beat
     - Word n
   * - 2
     - Low
     - Word n
   * - 3
     - Rises at the start of the beat, where the PHY takes word n
     - Word n

A word thus changes only at the start of the last cycle of a high phase, and it is held from its launch until after the next rising edge. The output delay of ``tx_data_N`` (1.7 ns maximum, 0 minimum) is counted from the rising edge of ``tx_frm_clk`` at its pin. Setup is checked at the edge three cycles after the launch and hold at the edge one cycle before it.

``tx_frm_clk`` is held low during dev_rst_n. After the release it starts with the divider count, so its first high phase is a beat 3 and a beat 0. When a SYSREF realigns the divider, the count holds for one to three dev_clk cycles, and one high or low phase of ``tx_frm_clk`` is stretched by that many cycles. Apart from a phase that dev_rst_n cuts short, no phase is shorter than two dev_clk cycles, and a word still changes only at the start of the last cycle of a high phase. Realignment happens only while the links are stopped, so the TX lanes then send zero blocks.

Partition ports (rx_port)
-------------------------

rx_port serves lanes 2p and 2p+1 of ADC p. Its local lane 0 is the even lane. The configuration inputs come straight from registers in reg_port on cfg_clk, so inside the partition they are asynchronous. The status outputs are levels that the top synchronizes into cfg_clk.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_data_0``, ``rx_data_1``
     - in
     - 40
     - rx_lclk_0, rx_lclk_1
     - PHY words, south edge
   * - ``rx_lclk_0``, ``rx_lclk_1``
     - in
     - 1
     - 
     - Lane clocks, south edge
   * - ``rx_rst_n_0``, ``rx_rst_n_1``
     - in
     - 1
     - async
     - Lane resets, south edge
   * - ``frm_clk``
     - in
     - 1
     - 
     - Frame clock from the top's divider gate
   * - ``frm_rst_n``
     - in
     - 1
     - frm_clk
     - Synchronous frm_clk reset, registered at the top
   * - ``release_strobe``
     - in
     - 1
     - frm_clk
     - One cycle in every multiframe, at the LMFC edge plus the release offset
   * - ``sync_n``
     - in
     - 1
     - frm_clk
     - The SYNC~ that the top drives to this ADC
   * - ``sync_req``
     - out
     - 1
     - frm_clk
     - Request to assert SYNC~ for this ADC
   * - ``lane_data_0``, ``lane_data_1``
     - out
     - 32
     - frm_clk
     - Released lane words, zero while a lane is not running
   * - ``conf_rx_enable``
     - in
     - 1
     - async (cfg_clk)
     - RX link enable
   * - ``conf_log2_f[1:0]``
     - in
     - 2
     - async (cfg_clk)
     - log2 of F
   * - ``conf_k_minus_1[4:0]``
     - in
     - 5
     - async (cfg_clk)
     - K - 1
   * - ``conf_scrambling``
     - in
     - 1
     - async (cfg_clk)
     - 1 when the ADCs scramble
   * - ``conf_did[7:0]``, ``conf_bid[3:0]``
     - in
     - 8, 4
     - async (cfg_clk)
     - Expected device and bank identifiers
   * - ``conf_m_minus_1[7:0]``, ``conf_s_minus_1[4:0]``
     - in
     - 8, 5
     - async (cfg_clk)
     - Expected M - 1 and S - 1
   * - ``stat_cgs_done[1:0]``
     - out
     - 2
     - rx_lclk
     - Lane in code-group synchronization
   * - ``stat_code_error[1:0]``
     - out
     - 2
     - rx_lclk
     - Not-in-table or disparity error after CGS, held until the next ILAS start
   * - ``stat_ilas_error[1:0]``
     - out
     - 2
     - rx_lclk
     - ILAS sequence or parameter mismatch, held until the next ILAS start
   * - ``stat_running[1:0]``
     - out
     - 2
     - frm_clk
     - Lane released and read every cycle
   * - ``stat_late[1:0]``
     - out
     - 2
     - frm_clk
     - No ILAS start at the judging strobe, held until the lane is released again
   * - ``stat_buffer_error[1:0]``
     - out
     - 2
     - frm_clk
     - Buffer empty or full while running, held until the lane is released again
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     - 
     - As at the top
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - 3
     - scan_clk
     - Chains of lane 0, lane 1 and frm_clk

Bit ordering on the lanes
-------------------------

RX. ``rx_data_N[9:0]`` is the first code group of the word and bit 0 is its first bit (a). The comma can sit at any bit offset, across word boundaries. After decoding, octet k of a 32-bit lane word is in bits [8k+7:8k], octet 0 being received first. ``lane_data`` uses the same order, and a 16-bit sample is formed from two consecutive octets, the first one being the most significant.

TX. ``tx_data_N[1:0]`` is the sync header and ``tx_data_N[65:2]`` the scrambled payload. Bit 0 is sent first. Payload bit i (``tx_data_N[2+i]``) is the i-th payload bit in transmission order. The octets of a block are sent from octet 0 onward, each with its most significant bit first, so bit m of octet k is payload bit 8k + 7 - m. Before scrambling, the block of TX lane j holds sample j of four consecutive beats: beat b fills octets 2b (sample bits 15:8) and 2b+1 (sample bits 7:0), so sample bit 15 - i is payload bit 16b + i.

Register port protocol
----------------------

The register port runs on cfg_clk. A transfer works as follows:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and holds them all until it sees ``reg_ack``.
2. The block asserts ``reg_ack`` for exactly one cycle, two cycles after the first cycle in which it saw ``reg_req`` high. For a read, ``reg_rdata`` is valid in that cycle, and it is zero in every other cycle.
3. The host drops ``reg_req`` in the cycle after ``reg_ack``. It can raise it again one cycle later.

A write takes effect at the edge that ends the ``reg_ack`` cycle. A read returns the value that the register holds in the cycle before ``reg_ack``. Addresses that no register uses read as zero, and writes to them are ignored. Bits that the map does not name read as zero.

While cfg_rst_n is asserted, ``reg_ack`` stays low and every request is ignored. The port first samples ``reg_req`` at the fourth rising edge of cfg_clk after the cfg_rst_n pin rises, so a request that is held across the end of the reset is served from then on, and the host waits for ``reg_ack`` as usual.

Register map
------------

Access types: RW read and write, RO read only, W1C sticky bit cleared by writing 1, W1S command bit that reads as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x51D6_0020
     - Block identifier, bits 7:0 give REMAP_SLOTS
   * - 0x004
     - CONTROL
     - 0
     - RW
     - 0
     - rx_enable: RX links run
   * - 
     - 
     - 1
     - RW
     - 0
     - tx_enable: TX link runs
   * - 
     - 
     - 8
     - W1S
     - 0
     - arm: realign both counters at the next SYSREF edges
   * - 0x008
     - LINK
     - 1:0
     - RW
     - 1
     - log2_f: F = 2 or 4 (value 1 or 2)
   * - 
     - 
     - 12:8
     - RW
     - 31
     - k_minus_1: K - 1
   * - 
     - 
     - 16
     - RW
     - 1
     - rx_scrambling: the ADCs scramble
   * - 
     - 
     - 17
     - RW
     - 1
     - tx_scrambling: the framers scramble
   * - 0x00C
     - RELEASE
     - 4:0
     - RW
     - 8
     - release_offset: frm_clk cycles from the LMFC edge to the release strobe
   * - 0x010
     - REMAP_DELAY
     - 8:0
     - RW
     - 256
     - remap_delay: dev_clk cycles from a bank write position to its read position
   * - 0x014
     - ILAS
     - 7:0
     - RW
     - 0
     - did: expected DID
   * - 
     - 
     - 11:8
     - RW
     - 0
     - bid: expected BID
   * - 
     - 
     - 23:16
     - RW
     - 1
     - m_minus_1: expected M - 1
   * - 
     - 
     - 28:24
     - RW
     - 0
     - s_minus_1: expected S - 1
   * - 0x020
     - ALIGN
     - 0
     - RO
     - 0
     - aligned_rx: divider, LMFC and position counter follow sysref_rx
   * - 
     - 
     - 1
     - RO
     - 0
     - aligned_tx: LEMC follows sysref_tx
   * - 
     - 
     - 2
     - RO
     - 1
     - armed: a realignment is pending
   * - 
     - 
     - 4
     - W1C
     - 0
     - sysref_rx_moved: a later sysref_rx edge missed the LMFC phase
   * - 
     - 
     - 5
     - W1C
     - 0
     - sysref_tx_moved: a later sysref_tx edge missed the LEMC phase
   * - 
     - 
     - 8
     - W1C
     - 0
     - enable_refused: an enable was written without alignment
   * - 
     - 
     - 9
     - W1C
     - 0
     - config_refused: LINK was written, or arm was set, while a link was enabled, or LINK was written with an unsupported F or F x K
   * - 0x024
     - LANES
     - 15:0
     - RO
     - 0
     - running, one bit a lane
   * - 
     - 
     - 31:16
     - RO
     - 0
     - cgs_done, one bit a lane
   * - 0x028
     - LANE_FAULT
     - 15:0
     - W1C
     - 0
     - late, one bit a lane
   * - 
     - 
     - 31:16
     - W1C
     - 0
     - buffer_error, one bit a lane
   * - 0x02C
     - LANE_CODE
     - 15:0
     - W1C
     - 0
     - ilas_error, one bit a lane
   * - 
     - 
     - 31:16
     - W1C
     - 0
     - code_error, one bit a lane
   * - 0x030
     - SYNC
     - 7:0
     - RO
     - 0
     - The present value of sync_n
   * - 0x100 + 4s, s = 0 to REMAP_SLOTS - 1
     - SLOT[s]
     - 3:0
     - RW
     - s mod 16
     - lane: RX lane that output slot s reads
   * - 
     - 
     - 5:4
     - RW
     - 0
     - sample: sample of that lane's frame

The W1C bits of LANE_FAULT and LANE_CODE are set on a rising edge of the synchronized status level of their lane. Status levels reach cfg_clk through two-stage synchronizers, so the RO bits of ALIGN, LANES and SYNC lag the hardware by up to three cfg_clk cycles.

Link parameters
---------------

F is 2 or 4 and K is at most 32. F x K must be a multiple of 4 from 32 to 128. A LINK write with any other value is refused. LINK then keeps its value, and config_refused is set. release_offset must be less than F x K / 4, and remap_delay must lie inside the delay window given in *Quandong-GBX specification*, section "Remap (gbx_top, dev_clk)". Values that you program outside these ranges are not refused, but the links then do not reach a fixed latency.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A W1C write of 1 and a hardware set of the same bit in one cycle
     - The set wins, and the bit stays 1
   * - A write to CONTROL that sets an enable while aligned_rx or aligned_tx reads 0
     - That enable stays 0 and enable_refused is set. The other bits of the write take effect. A write of 1 to an enable that is already 1 changes nothing and is not refused
   * - A write to LINK, or arm, while rx_enable or tx_enable is 1
     - Refused, config_refused is set
   * - arm and an enable in the same write
     - arm is refused when either enable is 1 before the write. Otherwise arm takes effect and clears the alignment, so the enable is refused
   * - A write to RELEASE, REMAP_DELAY, ILAS or a SLOT while a link runs
     - The register takes the value. Every copy of a field follows its register while the synchronized enables of the links that use it are low, and holds from the cycle after one of them rises. The dev_clk copies (LINK, RELEASE, REMAP_DELAY, the slot table, and tx_scrambling for the framers) follow while both synchronized enables are low, and the lanes' rx_lclk copies of the LINK and ILAS fields while the lane's synchronized rx_enable is low. A running link therefore keeps the old value, through a dev_rst_n as well, until every link that uses the copy is disabled
   * - A slot whose sample index is at least F / 2
     - The upper bits of the index are ignored, so the slot reads sample (index mod F / 2)
   * - Two slots of one cycle on the same lane
     - Both read the same bank entry, since a frame of F octets never crosses an entry. No table is refused
   * - A SYSREF edge while the counters are aligned
     - Only compared. A miss sets sysref_rx_moved or sysref_tx_moved and moves nothing
   * - An enable while the counters are not realigned after dev_rst_n
     - The register keeps the enable, but the link stays stopped (sync_n low, TX payload zero) until both SYSREFs have realigned the counters
   * - A change of LINK, or a cfg_rst_n
     - Clears aligned_rx and aligned_tx and sets armed, so a SYSREF must realign the counters before an enable is accepted

Resets
------

Each clock domain has its own reset. Assertion is asynchronous, and release is synchronized in the domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Seen at the ports
   * - dev_rst_n
     - Resets every dev_clk and frm_clk register of both levels, the partitions' frm_clk registers included whatever their lanes' resets, except the configuration copies and the ends of the crossings from and to reg_port, clears aligned_rx and aligned_tx and sets armed. sysref_rx_moved and sysref_tx_moved keep their values
     - sync_n is all zero, tx_data is zero, tx_frm_clk is low. frm_clk runs at the dev_clk rate during the reset and for four frm_clk cycles after it, so that every frm_clk register takes its reset. LANE_FAULT reads zero once the frm_clk reset has ended. The links stay stopped until both SYSREFs have realigned the counters
   * - rx_rst_n_N
     - Resets lane N's rx_lclk logic and write pointer
     - Lane N's output is zero, its buffer errors are masked, and its ADC's sync_n goes low, so both lanes of that ADC start again from CGS
   * - cfg_rst_n
     - Resets reg_port and every register to the value above
     - reg_ack stays low. The enables fall, so every link stops, and the counters must be realigned before the next enable

No port accepts a transfer while the logic behind it is in reset: the register port does not acknowledge, a lane in reset writes nothing into its buffer, and the TX lanes send zero blocks while dev_rst_n or the frm_clk reset holds the framers.

Inside each partition, frm_clk reaches the elastic buffers' read side and the port's status registers through the port gate. The gate is open while either lane of the partition is out of reset, and also while frm_rst_n is asserted, so that the frm_clk reset acts with both lanes held in reset. It opens at the second frm_clk edge after frm_rst_n falls, because frm_rst_n is registered at the partition's edge first, and it passes the first five frm_clk edges after frm_rst_n rises, the one that registers the release and four more from the settle register. With both lanes still in reset it then closes.

Each lane's rx_lclk reaches its logic through a lane gate, which is open while the lane is out of reset or frm_rst_n is asserted, and closes six rx_lclk edges after both end. A lane that is held in reset from power-up is therefore reset while dev_rst_n is asserted at start-up.

Release 1.0 (commit 89e6c13) keeps the port gate shut while both lanes of a partition are in reset, frm_rst_n or not. There, dev_rst_n does not clear that partition's LANE_FAULT flags, and a lane that was late before the reset does not set its late bit again after it. ECO 1 (release 1.1) adds the frm_rst_n term.

Return from scan mode
~~~~~~~~~~~~~~~~~~~~~

A return from scan_mode leaves every register as the last shift or capture left it. After shifting, every register can hold any value, so cfg_rst_n, dev_rst_n and every rx_rst_n must be asserted, and the block configured again as after power-up. After captures with scan_en low, the registers hold states that the functional logic reached on scan_clk. The configuration registers keep their values, because no register write reaches them, but LANE_CODE and LANE_FAULT can hold flags raised by the words that the lanes captured, and the counters have counted scan_clk edges. Before the links are enabled again, assert dev_rst_n and every rx_rst_n, clear LANE_CODE and LANE_FAULT by writing ones, and align the counters again with a SYSREF pair.
