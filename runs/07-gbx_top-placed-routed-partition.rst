gbx_top first clock tree
========================

The top was floorplanned on rx_port's routed outline (37.8 x 73.44 um), which gives a die of 406.2 x 171.2 um with channels of 11.976 um. The partitions were first placed flush with the south edge, and every RX input buffer then had to route through a 1 um strip below them, which overflowed, so the row now stands 5.4 um above the edge. The gearbox_in fence made global placement diverge (GPL-0305) and was removed. The scan swap recreates every flip-flop, which dropped them from their fences, so the fences are now built after the swap.

With the partition's own Liberty views every clock meets after placement at SS:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS
     - TNS
   * - dev_clk
     - +72.9 ps
     - 0
   * - frm_clk
     - +359.1 ps
     - 0
   * - tx_frm_clk
     - +1667.5 ps
     - 0
   * - rx_lclk_0 to rx_lclk_15
     - +1920.8 ps or more
     - 0
   * - cfg_clk
     - +8799.5 ps
     - 0

The worst dev_clk paths run from the position counter to gearbox_in's word registers (9 levels) and from a half-select register to bank 13's mask pins (10 levels), so no RTL change is needed at this stage. Three chains were stitched at the top: 1,789 flip-flops on dev_clk, 1,320 on frm_clk and 630 on cfg_clk.

The stock clock tree put 25 delay buffers ahead of the divider gate and 6 ahead of the framer gate, which made frm_clk about 600 ps late and showed 714 ps of false hold misses. The flow now removes them. With both corners loaded, hold repair also chased misses that a single corner does not show, so hold is repaired at the fast corner in a session of its own: -170 ps on 1,823 endpoints became +11.7 ps with 2,911 buffers, and setup stayed at +26.5 ps.

.. list-table:: Clock tree on the stock builder, SS, wires estimated from placement
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - dev_clk insertion
     - 326 ps
     - 350 ps
   * - dev_clk skew
     - 145 ps
     - 80 ps
   * - frm_clk insertion through both levels
     - 562 ps
     - 714 ps
   * - frm_clk skew at the top's own sinks
     - 244 ps
     - 80 ps
   * - frm_clk skew across the nine placements
     - 257 ps
     - 100 ps
   * - frm_clk to dev_clk at the gearbox registers
     - 293 ps
     - 100 ps
   * - Hold buffers
     - 6.8% of cell area
     - 10%

Global routing then stopped with GRT-0116 at a total overflow of 1,439 (M2 1,294, M4 62, M6 83). The overflow sits on horizontal segments of capacity 0 over the partitions at y = 39 to 53 um, on scan_en, scan_clk, scan_mode and their buffered copies, which reach each partition's east-edge scan pins at mid-height. The partitions block M1 to M6, so those trees must be built in the band and reach each pin down its channel. The next run keeps buffers out of the channels and builds the trunk that the clock budget plans.
