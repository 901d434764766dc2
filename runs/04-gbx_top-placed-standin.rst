gbx_top stand-in placement
==========================

The top was floorplanned and placed with a stand-in LEF of the partition (52 x 105 um, no Liberty): eight partitions in one row with 11.984 um channels, sixteen banks in two rows of eight, each pair facing its group channel, and fences for gearbox_in, gearbox_out, the field's west side and the west edge. Placement was legal with 26,616 cells.

With SLVT allowed, 25.6% of the placed cells were SLVT, above the 25% target, so the top also moved to LVT and RVT. Without SLVT dev_clk missed badly:

.. list-table:: Setup at SS after placement, ideal clocks
   :header-rows: 1

   * - Vt list
     - dev_clk WNS
     - dev_clk TNS
     - Failing endpoints
     - frm_clk WNS
   * - LVT RVT SLVT
     - -191.9 ps
     - -11,926 ps
     - 142
     - +358.1 ps
   * - LVT RVT
     - -582.4 ps
     - -111,460 ps
     - 513
     - +316 ps

All 513 failing endpoints were wmask_in pins of the banks. One half-select register in gearbox_in drove all 1,024 mask pins of the field through a buffer tree that spans it. gearbox_in now keeps one half-select register for each group of four banks, set only in the beat in which its group writes, so each copy drives the 256 mask pins of its own banks and synthesis cannot merge them. The bench passed again after the change.

The figures rest on a stand-in partition and on the banks' typical-only model, so they are estimates.
