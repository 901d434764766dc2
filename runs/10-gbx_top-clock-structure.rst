gbx_top clock structure
=======================

Run 09 left the top's clocks to the stock tree, which balanced the gated and ungated branches of dev_clk with delay buffers: 13 on the ungated branch, 21 on frm_clk's own branch and 25 in front of the divider gate. dev_clk reached its registers at up to 686.5 ps with 245.1 ps of skew, and the partitions' frm_clk pins spread over 153 ps. This run replaces the tree with a structure that the top's clock scripts lay by query (``flow/gbx_top/clock_trunk.tcl``, ``pre_cts.tcl`` and ``post_cts.tcl``), on the placement of commit 62f94b7 (the remap with one stage-1 select copy per bank group). The tree builder now builds only the data-path tree below the data-path gate, the framer tree and cfg_clk's tree.

Structure
---------

- A trunk of BUFx16f from the scan mux, which now stands beside the dev_clk pin, down the west edge and along the strip above the partitions to a hub in the middle of the die. The divider and data-path gates (ICGx8DC) stand at the hub.
- The ungated dev_clk registers, which sit in the two west fences, get a branch of their own from the hub back west, ending on leaf buffers over clusters of at most 20 registers. frm_clk's own 32 registers get the same kind of branch from the divider gate.
- The partitions' frm_clk pins are fed from the divider gate by a balanced binary tree along the strip, with the same number of buffers and the same length of wire to each of the eight pins.
- The framer gate stands in the middle of the framer rows and is fed from the divider gate by a chain of its own.
- The tx_frm_clk register and its output buffers stand beside their north pin, on a buffer of their own at the hub.
- The SYSREF sample and edge registers share one leaf buffer.
- The sixteen banks stay on taps about 40 ps ahead of the data-path registers.
- Each short branch is then held back at its root, one buffer at a time, until its mean arrival meets its target: the ungated branch the data-path tree's mean, and frm_clk's own registers and the partitions' registers halfway between the data-path tree and the framers. The partition target allows 90 ps for each partition's own gate and tree (91 ps in the partition's CTS).

Iterations
----------

The structure was judged at the CTS stage with the flow's timing (SS, placement parasitics, wire estimated on M5), three times:

.. list-table:: Mean register arrival of each branch at SS, before the branch balance
   :header-rows: 1

   * - Branch
     - A: trunk buffers every 45 um
     - B: every 90 um, stronger gates
     - C: B with the branch balance
   * - Hub (data-path gate input)
     - 251.5 ps
     - 223.6 ps
     - 223.6 ps
   * - Ungated registers
     - not built (see below)
     - 410.6 ps
     - 511.1 ps
   * - Data-path registers
     - 526.4 ps
     - 469.4 ps
     - 510.1 ps
   * - frm_clk's own registers
     - 442.6 ps
     - 423.3 ps
     - 492.3 ps
   * - Framers
     - 675.1 ps
     - 514.7 ps
     - 517.3 ps
   * - Partitions' frm_clk pins
     - 485 to 765 ps
     - 402 to 405 ps
     - 436.1 to 437.2 ps

In A, the tree builder cloned the buffer that drove the ungated registers, once it was given that net, and then skipped the net ("Net dev_clk_free has 1 sinks"), so the ungated registers and the scan clock are now laid by the script and never handed to the tree builder. The partitions' pins were hung on taps from the frm_clk tree, whose linear wire estimate missed by up to 323 ps over the 200 um to the outer partitions, which is why the balanced tree replaced them. Trunk buffers every 90 um instead of every 45 um took 28 ps off the hub, since the upper-layer wire between them costs less than a buffer. In C the ungated branch took 6 buffers (100 ps) to meet the data-path tree, frm_clk's own branch 4 and the partition tree 2, at its root in the middle of the die.

The branch balance in C places every dev_clk and frm_clk register branch between 486 and 563 ps at SS (bank taps aside), with setup met (+1.9 ps after the CTS stage's setup repair). The partitions' pins lie within 1.1 ps of each other. The SYSREF registers sit 4.3 ps from the dev_clk mean.

What is not met
---------------

dev_clk's insertion is about 510 ps against the specification's 350 ps. The trunk alone takes 224 ps over 242 um to the hub against the plan's 170 ps, and the data-path tree, which the tree builder builds over 2,101 registers across the bank field and the strip, another 250 ps below its gate against the plan's 160 ps. The three attempts were the stock tree (run 09, 686.5 ps), the laid trunk with buffers every 45 um (A, 526 ps) and every 90 um with ICGx8DC gates (B and C, 510 ps). The structure was not tried with the trunk on M7 by a non-default rule, nor with a data-path tree of the script's own.

Hold at the fast corner after this tree started at -67.3 ps, on the RX words into the partitions (640 endpoints at -61 to -67 ps: the partitions' rx_lclk trees put their first registers about 100 ps behind the pin at FF, and the input delay is 0), and -53 ps or better elsewhere. The fast-corner hold session inserted 2,578 hold buffers.
