Release 1.2, both levels from the mended RTL
============================================

This run lays out both levels again from release 1.1's RTL with the patches in ``releases/1.2``, which mend the eight defects at the ports listed in the README. The partition was built with ``make rel12-rx_port-abstract`` (8 threads) and the top with ``make rel12-gbx_top-final`` (12 threads), on release 1.0's scripts and constraints, so every stage hash of releases 1.0 and 1.1 stays as it was (``make release-hashes``, unchanged).

Partition
---------

``make rel12-signoff-rx_port`` gives SIGNOFF PASS for rx_port_rel12 with 28 checks, and its figures are in runs/signoff.csv. A trial sign-off before it failed crossings, because the waiver for the new reset synchronizers of frm_rst_n into each lane clock matched the frm_clk port reset too::

    fail reset/frm_rst_n: frm_rst_n to u_clocking.port_rst_n: stage 1 of 2 (u_clocking.port_rst_n) must feed one flip-flop of its own clock and nothing else

The waiver now names only ``*u_port_reset_*``, and crossings passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 20)
     - Release 1.2 (run 29)
   * - Setup at SS
     - +1.453 ns
     - +1.368 ns
   * - Hold
     - +7.5 ps
     - +10.3 ps
   * - Synthesized cells
     - 8,170
     - 8,456
   * - Wire length
     - 32,010 um
     - 33,472 um
   * - Power
     -
     - 5.74 mW
   * - Hold buffers (own check)
     - 4.39%
     - 4.33%

SLVT is 0% and all three scan chains shift (own checks).

Top
---

At placement dev_clk read -93.6 ps on the read position to the remap's select registers (11 levels), and the tree stage's repair brought setup to +27.2 ps. Global route ended with no overflow at 573,752 um. Detailed route ended with 0 violations. The ECO's clock round added 694 BUFx2 and its setup round 151 buffers and 24 resizes (setup +12.6 ps at SS before the route), and the ECO route ended with 0 violations. The mend stage's first round changed 12 nets. The run reached the final report stage when the work was stopped, so the top has not been signed off, and its own checks have not run.

Early sign-off of the synthesized top failed the exceptions check on two exceptions of the functional constraints that bound cfg_clk into frm_clk, a path that release 1.2 no longer has::

    fail paths: 2 of 25 exceptions match no path in any mode: set_max_delay at constraints/gbx_top.func.sdc:111, set_false_path at constraints/gbx_top.func.sdc:113

Sign-off now reads a copy without them (``make rel12-sdc``), and the early run passes. The flow kept release 1.0's file, in which they match nothing.

Not done in this run: the top's sign-off and release run, the own checks of the top, flat timing, the hand-off views and the picture.

Run 30 continues from this run's routed and mended top, closes two clock branches and signs the top off.
