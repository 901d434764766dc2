rx_port placement trial
=======================

rx_port was placed on the plan's outline of 52 x 105 um with the scan flip-flops swapped in after the floorplan and three chains stitched by location after global placement. The run took about two minutes on four threads.

The log shows the swap and the chains::

   Swapped 1162 flip-flops to SDFH, kept 8 asynchronous ones.
   Chain 0 (rx_lclk_0): 512 flops
   Chain 1 (rx_lclk_1): 512 flops
   Chain 2 (frm_clk): 138 flops

The buffers stand against the west and east core edges 5.4 um below the north edge, lane 0's as MY and lane 1's as R0, each with its pins towards the read logic between them.

.. list-table:: Setup and hold at SS after global placement, ideal clocks, estimated parasitics
   :header-rows: 1

   * - Clock
     - Setup WNS
     - TNS
     - Worst hold
   * - frm_clk
     - +1456.8 ps
     - 0
     - +18.6 ps
   * - rx_lclk_0
     - +1456.9 ps
     - 0
     - +18.5 ps
   * - rx_lclk_1
     - +1456.8 ps
     - 0
     - +18.5 ps

The worst setup path is the rx_rst_n_1 input under its set_max_delay bound. Placed utilization is 24.0%, so the outline, which was sized for 18,000 cells, is about twice what this RTL needs. The floorplan check passed (pin sides, macro orientation, keep-outs, layers, chains) and was seen to fail on a copy with a buffer turned R90 and rx_lclk_0 moved to the east edge.
