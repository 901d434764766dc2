gbx_top_compact partition tree at the tree stage
================================================

Run 22's clock round read the partition tree's west pins about 64 ps after its east pins on the routed wires at SS (u_port_0 to u_port_3 at 457.9 to 472.6 ps, u_port_4 to u_port_7 at 408.4 to 409.5 ps), aimed every other branch at the latest of them, 549.6 ps, and put 1,046 BUFx2 into the branches. This run looked for the cause at the tree stage and tried one fix there. Nothing in it was routed, and the fix is not in the flow.

Cause
-----

The tree stage lays the partition tree as a balanced tree from the hub's x on its row, and each of its first two legs runs to the centroid of its half of the partitions' frm_clk pins with a BUFx24 every CLOCK_PORT_SPACING (100 um). In gbx_top the partition row and the data-path registers share a centre, so the two legs are about equal. In gbx_top_compact the hub stands at x = 205.9 um, at the centre of the data-path registers, while the partition row's centre is at 194.3 um, so the west leg is 114.1 um long and the east leg 85.0 um. The west leg crossed the 100 um step and took two buffers, the east leg one.

::

    [INFO FLW-0943] clock_port_0: 2 BUFx24_ASAP7_75t_L over 114.1 um, 0 loads on clock_port_0_net.
    [INFO FLW-0943] clock_port_1: 1 BUFx24_ASAP7_75t_L over 85.0 um, 0 loads on clock_port_1_net.

Trial
-----

The tree stage was run again on run 22's placed database in a scratch folder, 8 threads, with CLOCK_PORT_SPACING set to 120 um on the command line, so that both legs take one buffer.

.. list-table::
   :header-rows: 1

   * - Tree stage at SS, estimated wires
     - Run 22 (100 um)
     - This run (120 um)
   * - West leg
     - 2 BUFx24 over 114.1 um
     - 1 BUFx24 over 114.1 um
   * - u_port_0 to u_port_3 frm_clk pins
     - 376.7 to 377.3 ps
     - 361.9 to 362.5 ps
   * - u_port_4 to u_port_7 frm_clk pins
     - 345.5 to 346.0 ps
     - 351.9 to 352.5 ps
   * - Spread over the eight pins
     - 31.8 ps
     - 10.6 ps
   * - Data-path registers
     - 379.2 ps
     - 379.2 ps

The spread between the halves falls from 31.8 ps to 10.6 ps at the tree stage, and the data-path registers are unchanged. On the routed wires run 22's spread doubled, so the fix would take roughly 40 ps off the clock round's aim, and with it some 40 ps off dev_clk's insertion and most of the round's buffers. This is an estimate: the fix was not routed, and the round's aim also follows the banks and the other branches. A derivative's own clock setting with CLOCK_PORT_SPACING = 120, or a tree root at the row's centre, is the next step for dev_clk insertion, and it is listed with the open item in signoff/pending.
