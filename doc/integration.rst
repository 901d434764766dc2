Integrating gbx_top
===================

gbx_top is one hard block of 406.242 x 171.18 um that holds the whole gearbox. Eight rx_port partitions stand in a row along its south edge, and the band above them holds the sixteen remap banks, both gearboxes, the framers along the north edge, and frame_timing, top_clocking and the register port at the west side. You connect it to the RX PHYs below, the TX PHYs above, the clock chip, the SYSREF sources and the register host on the west, and the tester on the east. Ports, registers and the behaviour behind them are given in *Quandong-GBX interface* and *Quandong-GBX specification*. Both levels are signed off in run 17 (release 1.0), with ECO 1 in run 20 (release 1.1), laid out again from the mended RTL in runs 29 and 30 (release 1.2), with release 1.2's top mended by ECO in run 31 (release 1.3), and with release 1.3's top given a new partition tree and clock steps in run 32 (release 1.4), which is the release to integrate. Releases 1.2 to 1.4 keep release 1.0's outline, pins, floorplan, grid and constraints, since they are built by the same scripts; where a figure below names run 17, it was measured on release 1.0's database, and the figures of releases 1.2 to 1.4 are in the README and in the records of runs 30 to 32. The one target still open, dev_clk's insertion delay, is listed at the end with what the checks leave out.

.. figure:: images/gbx_top_rel14.png

   gbx_top routed in run 32 (release 1.4), with the partitions along the south edge and the banks in the band

Outline and placement
---------------------

The die is 406.242 x 171.18 um (runs 07 and 09). The core lies 1.08 um inside it on every side, and that ring holds only the pins, since cells and supply metal stop at the core edge. The partitions are placed R0 at y = 6.48 um, which leaves a 5.4 um strip of rows under them for the RX input buffers. Partition p stands at x = 9.984 + 49.776 p um, so the channels between partitions are 11.976 um wide (run 07).

Place the block with its south edge towards the RX PHYs and its north edge towards the TX PHYs. The RX pins are in PHY lane order and the TX pins in FPGA lane order, so no lane has to cross another.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Place
   * - South
     - rx_data_N, rx_lclk_N and rx_rst_n_N, N = 0 to 15
     - M5
     - Each pin right below the partition pin that it feeds, from x = 23.6 to 381.8 um
   * - North
     - tx_data_0 to tx_data_7 and tx_frm_clk
     - M5
     - Lane N centred over partition column N (x = 28.884 + 49.776 N um) at a 0.672 um pitch, bit 0 at the west end. tx_frm_clk at the middle of the edge (x = 203.1 um), between lanes 3 and 4
   * - West, north to south
     - sync_n, reg_ack, reg_rdata, sysref_tx, dev_clk, sysref_rx, dev_rst_n, cfg_clk, cfg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, each bus with bit 0 first
     - M4
     - 0.768 um pitch from y = 160.33 down to 89.68 um, centred on the band. dev_clk is at y = 128.08 um
   * - East, north to south
     - scan_clk, scan_mode, scan_en, scan_in[0] to [26], scan_out[0] to [26]
     - M4
     - 0.768 um pitch from y = 146.51 down to 103.50 um

Every pin is 0.024 x 0.192 um and touches the die edge. The block routes signals on M2 to M7 and uses M1 for its rails, so the chip must route over the block on M8 and M9 only. The block was checked on its own, so the halo that you leave around it must keep your cells and wires legal against its edge pins and its outermost M7 straps, which stand 3.5 um from the west edge and 2.6 um from the east edge.

Supply pins and the grid above
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block pins of VDD and VSS are its M7 straps. They run north to south over the whole core height, from y = 1.07 to 170.11 um, and alternate every 5.4 um.

.. list-table:: M7 supply straps
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - First strap centre
   * - VSS
     - 38
     - 0.544 um
     - 10.8 um
     - x = 3.78 um
   * - VDD
     - 37
     - 0.544 um
     - 10.8 um
     - x = 9.18 um

The grid script sets the first strap 2.7 um from the west core edge and leaves 4.856 um between a VDD and a VSS strap. Below M7 the block has M6 and M5 straps at a 5.4 um pitch and M1 and M2 rails, and the partitions' own M6 straps are joined to the top's M7 straps where they cross.

The block has no metal on M8 or M9. Your grid must reach every M7 strap of both nets from M8, with M9 above it. The sign-off's IR-drop analysis fed each net as an ideal supply over all of its M7 straps at once, so the block's figures hold only when every strap is connected, and any drop in your own grid adds to them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Relation
     - Uncertainty, setup / hold
   * - dev_clk
     - West, input
     - 941 ps
     - Main clock, samples both SYSREFs
     - 30 / 10 ps
   * - tx_frm_clk
     - North, output
     - 3764 ps, 50% duty
     - dev_clk divided by 4 inside the block, forwarded to the TX PHYs
     - 100 / 10 ps
   * - rx_lclk_0 to rx_lclk_15
     - South, input
     - 3763 ps
     - One a lane, asynchronous to every other clock
     - 100 / 10 ps
   * - cfg_clk
     - West, input
     - 20 ns
     - Asynchronous to every other clock
     - 600 / 10 ps
   * - scan_clk
     - East, input
     - 8 ns
     - Scan shift only
     - 240 / 10 ps

You supply dev_clk from the board clock chip at its west pin. Inside the block it passes a scan mux and a trunk to the divider gate in the middle of the die, which makes frm_clk, the frame clock of the band and the partitions. frm_clk has no pin of its own. On release 1.4's final database (run 32, SS, extracted) dev_clk reaches its 2,233 sinks, the banks' clock pins included, 378.7 to 441.9 ps after its pin, against the specification's 350 ps of insertion, with 63.2 ps of skew. frm_clk reaches the top's own registers within 28.4 ps of each other, the registers of all nine placements within 59.8 ps, and at most 443.6 ps after the dev_clk pin through both levels. At the gearbox registers frm_clk and dev_clk land within 57.5 ps of each other, and over all 4,047 register pairs that a timed path joins between the two clocks, frame_timing's included, within 56.5 ps. cfg_clk reaches its 634 sinks at the top within 24.3 ps. In shift, scan_clk reaches the top's own 4,312 sinks within 63.7 ps; the partitions' registers behind their scan_clk and frm_clk pins are not counted in that figure. Release 1.0's figures were 446.7 ps of insertion and 61.1 ps of dev_clk skew (run 17), with 104.7 ps of scan_clk skew in shift over the top's own 4,158 sinks (run 33, against 80 ps), and those of releases 1.2 and 1.3 473.1 ps and 57.2 ps (runs 30 and 31).

tx_frm_clk is driven by a dev_clk register. The register stands with the other ungated dev_clk registers in the west fence of the field and is clocked from the same balanced ungated branch, not from a branch of its own beside the pin. It is high in beats 3 and 0 of the divider count and low in beats 1 and 2, so its rising edge comes one dev_clk cycle before the frm_clk edge that launches each tx_data word, and its falling edge one cycle after it. tx_data is timed at the pins against the rising edge of tx_frm_clk, with 1.7 ns of output delay for setup and 0 for hold. The TX PHYs must take each word on the rising edge three dev_clk cycles after its launch, which gives that budget a window of three dev_clk cycles (about 2.8 ns) and leaves one dev_clk cycle of hold, so hold at the pins does not rest on clock skew. Route tx_frm_clk and the tx_data bits with matched delays, because the block's margins end at its pins. tx_frm_clk is held low during dev_rst_n and starts with the divider count after the release. *Quandong-GBX interface* (TX clocking) gives the waveform beat by beat.

Each rx_lclk_N comes from its lane's CDR at 265.625 MHz and 200 ppm, and is timed at 3763 ps. It enters at its south pin and stays in its lane's column of the partition. Its insertion there is 215.1 and 225.7 ps for the two lanes of a partition, with 36.8 and 42.8 ps of skew (release 1.2, run 29). cfg_clk comes from the SPI block, and scan_clk is used only in shift (see Scan).

Port budgets
~~~~~~~~~~~~

Every budget except tx_data's is counted from the mean arrival of its clock at the block's registers, not from the clock pin. At the pins each window therefore lies later by the insertion delay of its clock, so take chip-level figures from the block's Liberty views, which ``make handoff`` writes for the slow, typical and fast corners. The block was timed with a BUFx4_ASAP7_75t_R driving every input and 5 fF on every output. The constraints of both modes are constraints/gbx_top.func.sdc and constraints/gbx_top.shift.sdc.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block, max / min
     - Counted from
   * - sysref_rx, sysref_tx (in)
     - dev_clk
     - 470 / 0 ps
     - Mean dev_clk arrival
   * - sync_n[7:0] (out)
     - frm_clk
     - 2.0 / 0 ns
     - Mean frm_clk arrival
   * - rx_data_N (in)
     - rx_lclk_N
     - 1.5 / 0 ns
     - Mean rx_lclk_N arrival
   * - tx_data_N (out)
     - tx_frm_clk
     - 1.7 / 0 ns
     - tx_frm_clk at its pin
   * - reg_req, reg_write, reg_addr, reg_wdata (in)
     - cfg_clk
     - 10 / 0 ns
     - Mean cfg_clk arrival
   * - reg_ack, reg_rdata (out)
     - cfg_clk
     - 10 / 0 ns
     - Mean cfg_clk arrival
   * - scan_in, scan_out, in shift
     - scan_clk
     - 2.0 / 0 ns
     - Mean scan_clk arrival

dev_rst_n, cfg_rst_n and rx_rst_n_N are asynchronous and can change at any time, since each is released through a synchronizer in its own domain.

SYSREF and resets
-----------------

Both SYSREFs are sampled by dev_clk in registers at the west edge beside their pins. A capture is a cycle in which the sampled value is 1 and was 0 in the cycle before, so a pulse must stay high for at least one dev_clk cycle. The SYSREF periods must follow these rules:

- The sysref_rx period is a multiple of the LMFC period, which is F x K dev_clk cycles (32 to 128, always a multiple of 4).
- The sysref_tx period is a multiple of 128 dev_clk cycles, one multiblock.

Only the first capture after the block is armed is used. dev_rst_n, cfg_rst_n, a change of LINK and the arm command (CONTROL bit 8) each arm it. The next sysref_rx capture then aligns the divider, the LMFC and the position counter, and the next sysref_tx capture aligns the LEMC. Later captures are only compared, and one that misses its phase sets sysref_rx_moved or sysref_tx_moved in ALIGN without moving anything. A single pulse on each SYSREF after every arming therefore serves as well as a periodic one.

While the divider realigns, its count holds for one to three dev_clk cycles, so one period of tx_frm_clk is stretched by that many cycles and neither of its phases is shortened. A count held in beat 3 lengthens the high phase, so the rising edge then comes more than one dev_clk cycle before the frm_clk edge, and a count held in beat 1 or 2 lengthens the low phase. This happens only while the links are stopped, because LINK and arm are refused while a link is enabled.

Start-up
~~~~~~~~

Every flip-flop outside the reset synchronizers has a synchronous reset, so keep dev_clk, cfg_clk and the lane clocks running while their resets are asserted. Bring the block up in this order:

1. Assert dev_rst_n, cfg_rst_n and every rx_rst_n_N.
2. Release cfg_rst_n and dev_rst_n. The register port serves a request from the fourth rising edge of cfg_clk after the cfg_rst_n pin rises.
3. Write LINK, RELEASE, REMAP_DELAY, ILAS and the slot table. LINK must come before the SYSREFs because a change of it clears the alignment.
4. Release the lane resets, in any order.
5. Send an edge on each SYSREF and read ALIGN until aligned_rx and aligned_tx are 1.
6. Set rx_enable and tx_enable in CONTROL. An enable written before both counters are aligned is refused and sets enable_refused.

sync_n then rises at an LMFC edge, the ADCs go through CGS and the ILAS, the lanes are released, and the framers start at the next multiblock.

.. list-table:: Each reset alone
   :header-rows: 1

   * - Reset
     - What it does
     - Seen at the pins
   * - dev_rst_n
     - Resets every dev_clk and frm_clk register of both levels except the configuration copies and the ends of the crossings from and to reg_port, clears aligned_rx and aligned_tx and sets armed. The register port keeps its values, the SYSREF moved flags included, so links that stay enabled restart by themselves once both SYSREFs have realigned the counters
     - sync_n all low, tx_data zero and tx_frm_clk low. frm_clk runs at the dev_clk rate during the reset and for four frm_clk cycles after it
   * - rx_rst_n_N
     - Resets lane N's rx_lclk logic and write pointer and puts its read side into HOLD at once. The other lanes go on
     - Lane N's data is zero and its buffer errors are masked. sync_n of its ADC goes low, so both lanes of that ADC restart from CGS after the release
   * - cfg_rst_n
     - Resets the register port and every register to its reset value. The enables fall, so every link stops, and the alignment is cleared
     - reg_ack stays low during the reset and in the cycle of its release. The counters must be realigned before the next enable

The block is idle, with its root clock gates closed, while dev_rst_n is released, every rx_rst_n_N is held low and both enables are off. Keep the clocks running in that state.

Scan
----

The block has 27 scan chains, chain k on scan_in[k] and scan_out[k]. Every flip-flop is a scan flip-flop except the two in each reset synchronizer. Each chain stays in one clock domain and has no lock-up latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Functional clock
   * - 0
     - gbx_top
     - dev_clk
   * - 1
     - gbx_top
     - frm_clk
   * - 2
     - gbx_top
     - cfg_clk
   * - 3 + 3p
     - u_port_p, lane 0
     - rx_lclk_(2p)
   * - 4 + 3p
     - u_port_p, lane 1
     - rx_lclk_(2p + 1)
   * - 5 + 3p
     - u_port_p
     - frm_clk

In releases 1.3 and 1.4 (runs 31 and 32) the top's own chains 0, 1 and 2 hold 2,199, 1,445 and 632 flip-flops, and chains 3 to 26 each pass through one partition chain of 512, 512 or 142 flip-flops, 4,276 scan flip-flops at the top in all (the scan shift check's reading of the final netlists). Release 1.3's ECO put its one new flip-flop into chain 0, which has one more stage than release 1.2's. Release 1.0's were 2,172, 1,320 and 630 (run 17).

Shift works as follows:

1. Hold scan_mode high for the whole test. The scan muxes then pass scan_clk to the dev_clk, cfg_clk and rx_lclk roots and, through the open divider gate, to frm_clk. Every clock gate is open and the reset synchronizers are held released. Hold rx_lclk_0 to rx_lclk_15 low, as the shift constraints assume. The other clock and reset pins do not matter (the shift simulation holds them low).
2. Hold scan_en high while you shift.
3. Clock scan_clk at 125 MHz on its east pin, with scan_in and scan_out inside their 2.0 ns budgets.

In shift, scan_clk reaches the partitions' lane registers through each partition's scan_clk pin and lane mux, and the top's registers and the partitions' frm_clk registers through the scan muxes at the west edge, the dev_clk trunk and the trees. Both routes run out to the clock hub at the die centre, so that the branches land close together, and the chain ports that are still short of hold in shift get hold buffers after the tree. rx_port's Liberty views carry the lane registers' clock from both rx_lclk and scan_clk pins, so your own shift timing of the block sees the same paths. In func, hold scan_clk low.

With scan_en held at 1 a scan flip-flop captures SI, not D. The shift constraints therefore drop hold on paths from registers and partitions into the scan flip-flops' D pins, and keep it on paths from the block's pins.

The SDFH scan flip-flops of the kit have only a QN output, and the chains are stitched from QN to the next SI, so every flip-flop inverts the data. ``scripts/scan_shift.py`` traces each chain through the netlist, counts its inversions (flip-flops, inverters and the partitions' segments) and expects scan_out to be the complement of the bit shifted in when the count is odd. It prints the length and polarity of every chain. ``make handoff`` also writes each level's chain list (LEVEL.chains.csv: chain, scan-in and scan-out port, flip-flops at the level, partitions passed through, length and scan_out polarity), traced from the final database.

Only shift is timed. A capture cycle, with scan_mode high and scan_en low, is covered by neither mode's constraints. In functional operation hold scan_mode and scan_en low, as the functional constraints assume.

Power and IR drop
-----------------

.. list-table:: Power at the workload
   :header-rows: 1

   * - Level
     - Full-load power
     - Idle ratio
     - Run
   * - rx_port, each of the eight
     - 5.72 mW
     - 7.70%
     - 17
   * - gbx_top, own cells
     - 
     - 12.59%
     - 17
   * - gbx_top with its partitions
     - 186.7 mW
     - 10.48%
     - 17

The full-load figure of gbx_top is sign-off's at TT. It counts each partition with the 5.72 mW of its own run and adds the specification's 2.0 mW for each bank to the banks' Liberty power. The idle ratio is idle power over full-load standard-cell power, with a limit of 15%. It is measured by ``scripts/idle_power.py`` from gate-level activity of the final netlists in the bench's idle and load windows, with every pin annotated. Glitch power is left out, since the simulation has no delays.

The specification allows 3% of static drop on each rail, divided as 1.0% inside rx_port and 2.0% in gbx_top, because the drops of the two levels add.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - Drop
     - Run
   * - rx_port
     - 1.0%
     - 0.84% on the worse rail
     - 17
   * - gbx_top
     - 2.0%
     - 1.00% on VDD, 1.20% on VSS
     - 17
   * - Both levels
     - 3.0%
     - 1.84% on VDD, 2.04% on VSS
     - 17

The sums add rx_port's figure to each of the top's rails. The drop is static, at the workload's power, with the supplies fed at the top's M7 pin shapes.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Share of standard-cell area
     - Run
   * - rx_port
     - 8%
     - 4.39%
     - 17
   * - gbx_top
     - 10%
     - 7.33% (3,573 buffers, 356.4 um2 of 4,860.3 um2)
     - 17

gbx_top_compact
---------------

gbx_top_compact is the same block in a smaller outline, planned as release 2.0 and built from the same RTL with release 1.1's rx_port. It is not signed off yet: run 22 placed and routed it and was stopped in the ECO's route, so the outline, pins and spare gates below are those of its placed and routed database, and no view of it is handed off. Its ports, registers, clocks, budgets, resets, scan and supplies are gbx_top's as described above, and only its outline, its pin positions and its band differ. It also carries spare gates for metal-only ECOs.

The die is 388.638 x 143.91 um (55,928.9 um2), and the core lies 1.08 um inside it on every side. The partitions are placed R0 at y = 6.48 um as in gbx_top, and partition p stands at x = 1.2 + 49.776 p um, with the same 11.976 um channels. The sixteen banks stand in one row from x = 59.07 to 376.75 um and y = 93.98 to 121.98 um. Place the block as you would place gbx_top, south edge towards the RX PHYs and north edge towards the TX PHYs.

.. list-table:: Pins of gbx_top_compact
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Place
   * - South
     - rx_data_N, rx_lclk_N and rx_rst_n_N, N = 0 to 15
     - M5
     - Each pin right below the partition pin that it feeds, 8.784 um west of its place on gbx_top
   * - North
     - tx_data_0 to tx_data_7 and tx_frm_clk
     - M5
     - Lane N centred over partition column N (x = 20.1 + 49.776 N um) at a 0.576 um pitch, bit 0 at the west end. tx_frm_clk at the middle of the edge (x = 194.3 um)
   * - West, north to south
     - as on gbx_top
     - M4
     - 0.576 um pitch from y = 137.87 down to 84.88 um. dev_clk is at y = 113.68 um
   * - East, north to south
     - as on gbx_top
     - M4
     - 0.768 um pitch from y = 132.88 down to 89.87 um

Spare gates
~~~~~~~~~~~

The top carries 267 spare gates and 53 TIELOx1 tie cells, added after global placement, when they were 1% of the top's 26,730 standard cells. They come in 13 LVT kinds, INV (x1, x2), BUF (x2, x4), NAND2 (x1, x2), NOR2 (x1, x2), AND2 (x2, x4), OR2 (x2, x4), XOR2 (x1, x2), XNOR2 (x1, x2), MAJ (x2, x3), and AOI21, OAI21, AOI22 and OAI22 at x1, the smallest size that the flow allows. There are no spare flip-flops, because a dont_touch flip-flop stops the clock tree builder and a free one would join the scan and clock checks.

The band north of the partitions is cut into tiles of about 25 um, and each tile gets spares in proportion to its logic cells, at least two where it has logic. They stand in clusters of at most eight in one row around one tie cell, at the tile's cell centroid, off the banks and their 1.08 um halo. A cluster inside a fence belongs to that fence (27 spares in the west-edge fence and 4 in the centre fence). Every input is tied low through the cluster's tie cell and every output is open. The spares, tie cells and tie nets are dont_touch, so repair and the hold rounds leave them, and their supply pins are tied by the same step. Their names start with spare_ (spare_tie_ for the tie cells).

To use a spare in a metal-only ECO, disconnect its inputs from the tie net, connect them and its output to the nets of the patch, and route the changed nets with every other net held, as ECO 1 did at rx_port.

Views
-----

``make rel12-handoff`` writes release 1.2's views, with the RTL they were built from, to build/rel12/handoff/LEVEL/, in the same form as ``make handoff`` for release 1.0. ``make handoff`` writes each level's views from its final database to build/handoff/LEVEL/: the GDS with the partitions' layout merged in, the abstract LEF, Liberty at SS, TT and FF, the scan-inserted netlist with and without supplies, the chain list, one SPEF for every corner, and the SDC of both modes as the tool wrote it and as written by hand. The README's hand-off table gives their sizes for release 1.0. rx_port's Liberty views carry the lane registers' clock from scan_clk as well as from rx_lclk. The Liberty views are written without input drivers, one corner a session.

What the sign-off covers
------------------------

rx_port gives SIGNOFF PASS with 28 checks passed and gbx_top with 29 in release 1.3 (run 31) and in release 1.4 (runs 29 and 32). Releases 1.0 and 1.2 gave the same with the testbench of their runs (runs 17, 29 and 30). The present testbench checks the defects that releases 1.2 and 1.3 mend: with it, releases 1.0 and 1.1 give SIGNOFF OPEN at both levels, on the rows that signoff/pending lists for them (run 33), and release 1.2's testbench check fails its table run (run 33, on the RTL). The checks and their settings are configured in signoff/. Note the following limits of what they show:

- Setup is timed at SS with 5% OCV and hold at SS, TT and FF, in both modes, with parasitics extracted from the layout. The kit has one set of extraction rules, so one SPEF serves every corner.
- The kit's two register files have only a typical Liberty view, which is derated by 10% at every corner. Every timing figure that involves a bank or an elastic buffer is therefore an estimate.
- The register files have no layout in the kit. The GDS holds them as empty cells, and DRC and LVS see only their LEF pins.
- At the top the partitions are timed through their abstract Liberty views, so the top's slack leaves out the paths inside them. Flat timing of both levels is the project's own check, and in run 17 it passes in both modes at every corner. Whether the budgets of the two levels match is not judged.
- The kit has no sign-off DRC deck. DRC runs the flow's KLayout deck, and markers in rule classes that stock blocks also break are counted but not judged. In run 17 the top was checked on 148 of its 738 windows of 10 um in sign-off, and on two more draws of 148 windows with the seeds 2 and 3, each with no violation. How many windows the three draws share was not counted, so part of the die is still unchecked.
- LVS traces the metal and vias of the GDS to every pin, supplies included, holds each cell's layout to its library's and checks that every n-well reaches a tap. No device is extracted.
- IR drop is static, at the workload's power, with ideal supplies on the M7 straps. Current density is not judged.
- The kit has no antenna rules, so the antenna check does not apply.

Open items
----------

Each open item stands as a row in signoff/pending, with the run that measured it. dev_clk's insertion sets how late the block's registers are clocked after the dev_clk pin, which the budgets already count from.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - clock_tree
     - On release 1.4's final database at SS (run 32), dev_clk's insertion is 441.9 ps against 350 ps; on those of releases 1.2 and 1.3 (runs 30 and 31) it was 473.1 ps, and on release 1.0's (run 17) 446.7 ps. Release 1.4 feeds the partition tree from the divider and aims every branch at the latest register branch that has no clock step to lose, so what is left is the tree from the dev_clk pin to the register leaves. Every other rule of the clock check is met on release 1.4's database: dev_clk 63.2 ps, cfg_clk 24.3 ps, scan_clk 63.7 ps in shift over the top's own sinks, frm_clk 28.4 ps at the top, 59.8 ps across the nine placements, 57.5 ps to dev_clk at the gearbox registers and 56.5 ps at the worst of 4,047 crossing register pairs. The structures tried are the stock tree, A, B/C (runs 09 to 11), D (run 14), E (runs 14 to 17) and release 1.4's partition feeds (run 32).

The flow has weaknesses that do not change the released layout but that a rebuild should know of:

- The ECO's clock round counts no step that a branch inherits from a branch above it. A step ahead of the final stage takes out the double steps on the routed wires (one branch in run 17, the SYSREF leaf).
- The tree stage can hang a bank's tap on a register leaf, and the clock round then leaves the bank late, since it holds back early branches only. The clock round also takes no account of shift, where cfg_clk's tree is shorter than dev_clk's. Release 1.2's close stage moves such taps and holds back cfg_clk's scan input (run 30); release 1.0's flow has no such stage.
- The tree stage lays the partition tree from the hub's position along the row, and where the hub stands off the row's centre one leg takes more buffers and sets the clock round's target. Release 1.4's feeds stage lays that tree again from the divider on the routed top (run 32); the flow's own tree stage is unchanged. The clock stage plans its steps on the routed wires, and its route left the register branches about 6 ps later than planned.
- The scan_clk figure counts the top's own sinks. The partitions' registers that scan_clk reaches through their scan_clk and frm_clk pins are not judged against the top's in shift.
- The scan_en and scan_mode tree buffers are made dont_touch before their supplies are tied, so they stay on no supply net until a step ahead of the final stage ties them.
- The mend stage's report says "no far loads" for a net that it leaves because the net is under the limit and its driver has no stronger size.

The testbench leaves some mutants of the sign-off draw of releases 1.2 to 1.4 alive, the same in each: rx_port_rel12 2 of 30 (a reset synchronizer's scan bypass inverted, a decoder comparison bit) and gbx_top_rel12 4 of 30 and 2 of 20 in control logic (a bit of char_restore's last octet, the port gate and the data path gate held open, a reset constant of gearbox_in's group count, the copies' load condition with the RX enable ignored, and a lane gate's reset term); run 30's record gives each one and what a test would need. The testbench of release 1.0 leaves some mutants of the sign-off draw alive (rx_port 2 of 30 and 5 of 20 in control logic, gbx_top 4 and 1). Tests added after the release catch four of them, and run 17's record gives each one's outcome.

A test written after release 1.0's sign-off runs found one erratum: while both lanes of a partition are held in reset, the partition's frame-clock gate is shut, so dev_rst_n does not clear that partition's late and buffer-error flags, which the reset table of *Quandong-GBX interface* requires. Release 1.1 fixes it by ECO 1 (run 20, plan in ``eco/eco1/plan.rst``): one OR2x2 cell and three nets inside rx_port open the gate while frm_rst_n is asserted. The top's database, and so its outline, pins, grid, clock tree and every figure in this document, are release 1.0's; the rx_port views and the merged GDS are new, and ``make eco1-handoff`` writes them. With release 1.0's views you must not rely on LANE_FAULT's late bit after a dev_rst_n taken with both lanes of the partition in reset.

After a return from scan_mode, follow *Quandong-GBX interface*, section "Resets", subsection "Return from scan mode": assert dev_rst_n and every rx_rst_n, clear LANE_CODE and LANE_FAULT and align the counters again with SYSREF before the links are enabled, since captures leave every domain's registers in states that the function does not define.