rx_port first synthesis
=======================

The first synthesis of rx_port at WC used a cell mix of LVT, RVT and SLVT, with an empty adder map. It gave 8,275 cells and 1,170 flip-flops, and SLVT cells made up 33.5% of them, above the 25% target.

The SLVT cells were spread over the comma search and the decoders, which have more than 3 ns of slack at frm_clk and rx_lclk. The Vt list was therefore changed to RVT first and LVT second, with no SLVT.

.. list-table::
   :header-rows: 1

   * - Vt list
     - Cells
     - Flip-flops
     - Buffers
     - SLVT share
   * - LVT RVT SLVT
     - 8,275
     - 1,170
     - 555
     - 33.5%
   * - RVT LVT
     - 8,284
     - 1,170
     - 564
     - 0%

The partition is a third of the plan's 18,000-cell estimate with every unit at full size, because the comma search, the decoders and the buffer control are smaller than the estimate assumed. No logic was added to reach the estimate.
