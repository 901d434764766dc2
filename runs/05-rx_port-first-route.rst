rx_port first routing attempt
=============================

rx_port went through the clock tree and global routing on the 52 x 105 um outline. Global routing had no overflow (8.2% usage, M2 14%, M3 17%), setup slack was +1449.9 ps and hold +17.9 ps after repair with 610 hold buffers, for 8,795 cells and 1,369 um2 of design area.

Detailed routing then stopped about 70% into its first pass::

   [ERROR DRT-0255] Maze Route cannot find path of net u_buffer_1/u_ram/net801 in worker of routeBox (43890 87780) (47880 91770).

Every failure was on the east buffer (R0, pins facing west). Its wdata_in pins lie at x = 44.7 to 44.8 um, directly under the M5 VDD and VSS straps at x = 44.6 to 44.9 um, whose via stacks block the pin access on M4. The west buffer (MY) routed.

The clock report of the same run showed the port's frm_clk gate and tree at 181 ps of late arrival against the plan's 80 ps, and the buffers' write-clock taps only about 15 ps ahead of their registers instead of 40, because the chosen tap was about 40 um from the macro.

The next run resizes the core to the measured area, keeps the straps off the buffers' pin columns, and gives each buffer an early clock tap of its own.
