Clean build of both levels
==========================

This run builds both levels from an empty build folder on a fresh clone of main by make alone, to sign them off. rx_port was signed off. The top stalled in detailed routing and was stopped there, so its sign-off and the top's own checks did not run. rx_port was built by ``make rx_port-final rx_port-abstract`` (default 4 threads) at commit f853cda, whose rx_port inputs are those of every later commit here, and the rest by ``make signoff NUM_CORES=8``. The first ``make signoff`` (commit c9b5c88) stopped in the tree stage's shift hold session with DPL-0036. The fix (commit e48ca9d) changed only a tree-stage script, so the second ``make signoff`` (commit 7b1c4b4) kept the synthesized and placed top and went on from the tree stage. The list of own checks that make signoff passed down overrode the own checks' output folder and stopped rx_port's clock check (Error 127). Commit 4f23319 fixes that, and rx_port's clock check was not rerun.

Tree stage
----------

The shift hold session added 589 hold buffers to the chain and register port paths after the fast-corner session's 2,481. In the first attempt, 589 buffers padding the register port's inputs stood outside its EXCLUSIVE fence, and detailed placement could no longer seat seven u_remap flip-flops beside it::

    [INFO DPL-0035]  u_remap/slot_q\[20\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

Each new buffer now joins the fence of the cell that it drives (554 of 589 did), and placement passed with shift hold at +20.0 ps in the session's estimate.

rx_port
-------

``SIGNOFF PASS rx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The figures equal run 11's.

.. list-table:: rx_port at sign-off
   :header-rows: 1

   * - Slack
     - SS / TT / FF
   * - Setup, func
     - +1.453 / +1.467 / +1.475 ns
   * - Setup, shift
     - +2.527 / +2.679 / +2.764 ns
   * - Hold, func
     - +42.5 / +23.8 / +11.5 ps
   * - Hold, shift
     - +48.9 / +22.3 / +7.5 ps

IR drop is 0.837%, and the die is 37.8 x 73.44 um. The partition's own checks gave 4.39% hold-buffer area, 0% SLVT and all three chains shifting.

Top at the tree stage
---------------------

Read at the tree stage with placement parasitics (the flow's estimate, not sign-off), the top of this run shows the shift clocking at work:

.. list-table::
   :header-rows: 1

   * - Tree stage, estimated
     - Setup SS
     - Hold SS
     - Hold FF
   * - shift
     - +1,169.7 ps
     - +45.1 ps, no endpoint short
     - +20.0 ps, no endpoint short
   * - func
     - -30.4 ps
     - -102.8 ps, 518 endpoints
     - -30.8 ps, 406 endpoints

The func hold misses are the tx_data outputs, which are timed against the forwarded tx_frm_clk at its pin, and the SYSREF sample registers (-30.4 ps). Before the hold sessions tx_data's worst hold was -26.1 ps at SS. The shift hold session then padded the forwarded clock's own path, which misses its shift output hold by about 10 ps, with an HB4xp67 between the tx_frm_clk register and its output inverter (``u_top_clocking/hold5782``), and the forwarded clock left about 90 ps later. The tx_frm_clk register's clock arrival was the same with its new buffer beside it as with run 11's buffer at the hub (266.8 and 268.2 ps, with clock-pin slews of 10.8 and 53.9 ps at SS). The ECO stage, which was not reached, repairs func hold at FF only, so the SS misses would have stayed. The shift hold session now leaves the forwarded clock's path alone (commit after this record).

Routing
-------

Global routing had no overflow (470,642 um). Detailed routing went from 13,622 violations to 3,297 and 3,155, then to about 120 to 200 for twenty iterations without converging, and was stopped in its 34th iteration. The report of iteration 30 lists 158 violations, every one of them at y = 80.0 um, just above the partitions' north edge (79.92 um), where the partitions' north-edge pins take their wires:

.. list-table::
   :header-rows: 1

   * - Rule and layer
     - Count
   * - Metal spacing, M5
     - 69
   * - End-of-line spacing, M5
     - 27
   * - End-of-line keep-out, M5
     - 24
   * - Shorts, M3 to M5
     - 28
   * - Other
     - 10

126 of the 158 involve VDD or VSS. The grid of commit 3a4aeac halved the core's M5 strap pitch to 2.7 um and runs the straps up to the partitions' edge (the partitions' grid has no halo), so twice as many strap ends meet the pin wires along that edge as in run 11, whose router reached no violation. The grid needs the core's M5 straps kept a short way off the partitions' north edge, for example by a north halo on the partitions' grid (their rows already stop 1.08 um from the macros), and a routed build to show that the pin wires then fit. That change is not yet made.

What was not run
----------------

The top's ECO, finish, GDS and sign-off, the top's own checks (clocks, flat timing, scan shift, four-state, idle power, hold buffers), and rx_port's clock check. The figures above for the top rest on the tree stage's estimate.

The routed rx_port of this run, from ``make rx_port-picture``, is doc/images/rx_port.png. It shows the two elastic-buffer macros at the north corners and the lanes' logic below them.
