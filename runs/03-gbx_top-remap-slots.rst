gbx_top remap slots
===================

REMAP_SLOTS is set once, after the first synthesis, to the value that brings gbx_top nearest its planned 20,000 cells. gbx_top was synthesized at WC with rx_port as a black box, first at 64 slots and then at 32 with the same settings.

.. list-table:: Standard cells without the 16 banks and the 8 partitions
   :header-rows: 1

   * - REMAP_SLOTS
     - Cells
     - Flip-flops
     - Buffers
   * - 64
     - 26,114
     - 4,124
     - 1,830
   * - 32
     - 23,949
     - 3,740
     - 1,652

The crossbar reads 64 samples from the 16 banks whatever the slot count, so the slots change only the table copies in reg_port and remap and the slot lookup. 128 slots would add to the 64-slot figure. REMAP_SLOTS is therefore 32, F is 2 or 4, and LINK refuses F = 8. The top remains about 20% over its estimate with every unit at full size.
