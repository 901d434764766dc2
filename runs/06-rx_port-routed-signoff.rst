rx_port first sign-off
======================

The core was set again from the measured area. At global route on the trial outline the partition held 1,369 um2: 1,132 of cells, 33 of taps and 204 of the two buffers. Taps shrink with the rows to about 18 um2, which leaves about 1,355 um2, and 54% of that needs about 2,510 um2. At 2:1 on the site grid the core became 35.64 x 71.28 um (660 sites by 264 rows) inside a die of 37.8 x 73.44 um.

The M5 straps were moved off the buffers' pin columns (offset 0.3 to 4.2 um), which took detailed routing from 2,345 violations to none. The port's frm_clk gate is now fed straight from the pin and its tree is one level of BUFx12f, which took its insertion from 181 ps to 55 to 97 ps.

The whole ``signoff run signoff/rx_port.toml`` gave SIGNOFF FAIL with these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS / TT / FF
     - shift SS / TT / FF
   * - Setup slack
     - +1.456 / +1.468 / +1.476 ns
     - +2.531 / +2.681 / +2.766 ns
   * - Hold slack
     - +0.040 / +0.022 / +0.010 ns
     - -0.109 / -0.088 / -0.076 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations, DRC violations
     - 0, 0 (8,213 markers of the classes that a stock block also shows)
   * - Standard-cell area, macro area
     - 1,127.5 um2, 204.3 um2
   * - Utilization
     - 53.1%
   * - Static IR drop
     - 0.84% (limit 1.0%)
   * - Power at the workload
     - 5.71 mW, of which 4.32 mW in the two buffers
   * - Hold buffers
     - 526 cells, 30.7 um2, 2.7% of the cell area
   * - Coverage, mutants
     - 99.8% lines, 97.8% branches, 28 of 30 and 15 of 20 caught

The checks that failed, with the tool's lines:

- structure: ``undriven: clkload0.A`` and 15 more. Rebuilding the frm_clk tree removed nets on which the tree builder's dummy loads hung.
- slack: ``hold/shift/SS -0.109 ns sync_n_q$_SDFF_PN0_/QN to u_lane_1/u_sync_n_sync/sync_stage1_q/D`` and ``output_hold/shift/SS -0.040 ns`` on 66 lane_data outputs. The flow repairs hold with the functional constraints only.
- electrical: ``port_buffers scan_out[0], scan_out[1], scan_out[2]``. The chains are stitched after the ports are buffered.
- gatesim: ``sync_n[1] fell`` at t = -1113 in every run. The bench judged sync_n before the first reset had acted, from the random start of the netlist. The bench now judges outputs only from the end of its first reset.
- record: runs/signoff.csv had no row for rx_port.

The project's own checks passed on the final database: insertion and skew, hold-buffer share, SLVT share (0%) and utilization.

.. list-table:: Clock insertion and skew, own check
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
   * - frm_clk
     - 55 to 97 ps
     - 41.9 ps
   * - rx_lclk_0
     - 213 ps
     - 39.9 ps
   * - rx_lclk_1
     - 217 ps
     - 41.5 ps

frm_clk remains 17 ps over the plan's 80 ps for the partition's gate and tree. The buffers' write clocks lead their registers by about 32 ps, but their read clocks lag by 8 to 12 ps, so the read tap needs to move to the gate output.
