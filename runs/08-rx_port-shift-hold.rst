rx_port shift hold
==================

Run 06 left three real failures in the partition. This run fixed each in the flow and took the partition to GDS again on the same outline.

- The rebuild of the frm_clk tree now deletes the tree builder's dummy loads with its buffers (``Removed 17 buffers and 15 dummy loads below port_clk``), which cleared ``undriven: clkload0.A`` and its 15 companions.
- Hold is repaired in shift mode as well. Reading the shift SDC in the flow's own session crashed OpenSTA (a fault in ``enqueueRefPinInputDelays``) whichever way the first SDC was cleared, so the flow writes the database, repairs shift hold in a second session and replays the inserted buffers in the first. In shift mode the scan enable holds the port gate open, and the flow's timer then left the port registers untimed, so that session frees scan_en and marks the gates' enables as don't-care. Hold there went from -114.3 ps to +18.0 ps with 344 buffers on 74 endpoints, and func setup stayed at +1444.6 ps. The same pass covered the lane_data outputs.
- Each scan_out gets a buffer after the chains are stitched.

Moving the buffers' read-clock pins onto the port gate's output was tried and undone. The port's registers moved from a mean of 94 to 132 ps and their spread from 12 to 46 ps, for a lead of only 3 ps. The read taps stay 8 to 12 ps behind their registers.

.. list-table:: Slack from the whole sign-off run (ns)
   :header-rows: 1

   * - 
     - SS
     - TT
     - FF
   * - Setup, func
     - +1.453
     - +1.467
     - +1.475
   * - Hold, func
     - +0.042
     - +0.024
     - +0.011
   * - Setup, shift
     - +2.527
     - +2.679
     - +2.764
   * - Hold, shift
     - +0.049
     - +0.022
     - +0.008

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Run 06
     - This run
   * - structure
     - 16 undriven pins
     - none
   * - Worst hold, shift, SS
     - -0.109 ns
     - +0.049 ns
   * - Worst output hold, shift, SS
     - -0.040 ns on 66 outputs
     - +0.112 ns
   * - scan_out port buffers
     - none
     - three
   * - Hold buffers
     - 526 cells, 2.7%
     - 858 cells, 50.0 um2, 4.4%

Every check of the whole run passed except record, for which runs/signoff.csv had no row yet, and the pending rows of the three fixed items, which the tool asked to remove. The project's own checks passed on the final database: frm_clk skew 43.3 ps, rx_lclk insertion 211.3 and 219.9 ps, SLVT share 0%, hold-buffer share 4.4%. Shift hold at FF keeps only 8 ps.

A second whole run on the same database, after the pending rows were removed and runs/signoff.csv was recorded, gave ``SIGNOFF PASS rx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``. Antenna is not applicable because ASAP7 has no antenna rules.
