gbx_top_compact partition tree from the row's centre, in the strip
==================================================================

This run placed the derivative again and built its tree with the partition tree rooted at the centre of the partition row, then routed it globally and was stopped early in detailed routing. It ran ``make compact-route NUM_CORES=12`` on the committed files of 6637108 with two new scripts of the derivative, which 4f2d558 later replaced: a clock trunk script that put one BUFx24 root at the centre of the eight frm_clk pins on the gearbox_in strip's middle row (86.95 um) and laid gbx_top's balanced tree from it, and an after-tree script that gave the clock rule to every upper clock net without one.

Placement was rerun because the placed stamp of run 22 did not match the committed files' hash, so run 22's placement could not be reused as the committed placement.

Tree stage
----------

The tree came out balanced as intended. At SS on estimated wires the eight pins stood within 1.1 ps of each other (364.7 to 365.8 ps), against 31.8 ps in run 22 and 10.6 ps in run 23. The root added a fourth BUFx24 to every partition's path.

::

    [INFO FLW-1101] Partition tree rooted at 194.34 86.95 um, the centre of 8 frm_clk pins from 20.12 to 368.56 um.
    [INFO FLW-0950] u_port_0/frm_clk at 365.8 ps.
    [INFO FLW-0950] u_port_7/frm_clk at 364.7 ps.

Global route
------------

Global routing ended without overflow after 18 extra iterations (run 22: 13) at 612,215 um. The rule on 94 more nets, 70 of them the banks' short pad nets, took more resources than it gave back. The partition tree's nets carried the rule now, and they still detoured.

.. list-table::
   :header-rows: 1

   * - Net
     - Designed
     - Globally routed
     - Ratio
   * - clock_port_root_net
     - 199.1 um
     - 411.5 um
     - 2.07
   * - clock_port_1_net
     - 99.5 um
     - 171.0 um
     - 1.72
   * - clock_port_1_0_net
     - 49.8 um
     - 84.9 um
     - 1.71
   * - clock_port_0_1_net
     - 49.8 um
     - 75.8 um
     - 1.52
   * - clock_port_0_net
     - 99.5 um
     - 119.1 um
     - 1.20

The guides of clock_port_root_net show the cause. From the west half's buffer at (93.5, 86.6) um the route climbs on M7 to 130 um, runs east on M6 above the banks, climbs again to the die's north edge at 143 um, and comes back down at x = 291 um. The strip's M6 is taken by the crossbar: across a cut at x = 120 um, 118 nets cross the 14.04 um strip on M6, most of them u_remap's bank read data and gearbox_in's nets, and 227 and 358 more on M4 and M2. The free M6 is in the band above the banks. 119 of 169 upper clock nets routed more than 10% over their designed length.

Result
------

The run was stopped in its detailed route's first iteration. Its change was replaced by the one in run 25: the root and the tree's halves stand on a north row above the fences, the quarters in the strip beside their pins, each quarter driving its two pins itself, and the rule goes only to frm_clk and the partition tree's nets.

What failed or went unchecked
-----------------------------

- Nothing was routed in detail, and no timing was read after the tree stage.
- A second estimate of the pins' arrivals was tried by routing run 24's database again in a separate session at 3 threads and estimating from that route. Its total came out at 584,704 um against the flow's 612,215 um and its arrivals at 568 to 583 ps, far from both the tree stage and run 22's extracted wires, so it was not used, and its script was not kept.
