ECO 1: release 1.0 rebuilt on main, the port gate fixed by ECO, release 1.1
============================================================================

This run rebuilt release 1.0 from an empty build folder at commit ace9384 (main with the testbench fixes of run 18 and the tests of run 19, and no change to the RTL, constraints or flow), signed it off again with ``make signoff``, and then built and signed off ECO 1 with ``make eco`` on those databases. The plan and its bounds are in ``eco/eco1/plan.rst``; the RTL patch is ``eco/eco1/rtl.patch``. All on one machine of 15 cores.

Causes
------

- Scan run at gate level (seed3): a testbench variable without an initial value, and a return from scan_mode that cleared only half of LANE_CODE. No register that the function needs lacks a reset. Run 18 gives the waveform evidence and the rule now written in *Quandong-GBX interface*, section "Resets", subsection "Return from scan mode".
- Idle run, seeds 2 to 5: lane delays drawn for a release offset of 20 against the run's 14, and a don't-care bound set after the enable write. Faults of the run, not of the design (run 18).
- late_dev erratum: a design fault. While both lanes of a partition are in reset, port_clocking's gate u_port_gate is shut, so frm_rst_n never reaches the partition's frm_clk registers and the elastic buffers' late and buffer-error flags keep their values. ECO 1 opens the gate while the registered frm_rst_n is low (``port_active = frm_reset_sync_0 || frm_reset_sync_1 || !frm_rst_n_q``).

Build
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Wall time
     - Result
   * - Release 1.0, both levels to GDS, empty build folder
     - ``make signoff-build``
     - 1 h 52 min (11:24 to 13:16; rx_port at 8 threads took 15 min, gbx_top at 12 threads the rest; a 3-thread bench run went beside it)
     - every stage; rx_port's and gbx_top's sign-off figures equal run 17's (below)
   * - Release 1.0 sign-off on that build
     - ``make signoff BESIDE_CORES=7 SIGNOFF_CORES=7``
     - 51 min
     - SIGNOFF PASS rx_port (28 passed), SIGNOFF PASS gbx_top (29 passed); every own check passes but the top's clock check, which fails on dev_clk insertion (446.7 ps against 350 ps, listed in ``signoff/pending``), so the summary and the make exit status are a fail
   * - ECO 1 build
     - ``make eco1-build ECO1_CORES=8``
     - 6 min
     - rx_port edited and routed, views per corner, top's final report and GDS
   * - ECO 1 sign-off and own checks
     - ``make eco SIGNOFF_CORES=8``
     - 49 min
     - SIGNOFF PASS rx_port_eco1 (29 passed); gbx_top_eco1 SIGNOFF FAIL on frozen and goals only (see "Top" below)
   * - ECO 1 top, again, after the configuration change
     - ``make eco1-top-same``, ``make eco1-signoff-gbx_top SIGNOFF_CORES=8``, ``make eco1-summary``
     - about 60 min
     - SIGNOFF PASS gbx_top_eco1 (29 passed); the summary passes with dev_clk insertion open
   * - Release runs
     - ``signoff run signoff/rx_port_eco1.toml --release --out build/signoff/rx_port_eco1-release`` and the same for gbx_top_eco1
     - 6 min (rx_port_eco1, 7 threads) and 17 min (gbx_top_eco1, 12 threads)
     - SIGNOFF PASS rx_port_eco1, 30 passed; SIGNOFF PASS gbx_top_eco1, 30 passed

A full ``make signoff`` from an empty build folder is therefore about 2 h 45 min on this machine (1 h 52 min of build and 51 min of sign-off), and ``make eco`` on top of it about 55 min more.

rx_port edit
------------

The scripted stage (``eco/eco1/rx_port.tcl``, then ``eco/eco1/route_held.py``) starts from release 1.0's ``6_final.odb``:

.. code-block:: text

   [INFO FLW-1102] ECO 1: port_active is u_clocking/port_active, !frm_rst_n_q is u_clocking/_19_, the enable is u_clocking/_00_.
   [INFO FLW-1103] ECO 1: u_clocking/eco1_port_open takes the place of FILLER_248_455 (DECAPx2_ASAP7_75t_R) at 25650 68040, 1.34 um from its pins.
   [INFO FLW-1104] ECO 1: 1 cell added, 10445 fill and decap cells set aside, 3 nets to route.
   [INFO FLW-1120] ECO 1: 9202 routed nets held with 145574 shapes; routing u_clocking/port_active u_clocking/_19_ u_clocking/port_open
   [INFO DRT-0199]   Number of violations = 2.      (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1120] ECO 1: 10444 fill and decap cells put back

A plain incremental detailed route on the same edit rerouted 43 nets (the plan allows 10), and with no edit at all it found 49 violations in release 1.0's routing at access points it picked anew. Holding every other net as a special net keeps the router to the three nets of the edit. Sign-off's frozen check passes 6 of 6 items against release 1.0's final database (placement, pins, pin order, outline, ports, clock tree), and its figures are cells_added 1, cells_removed 0, cells_moved 0, nets_rerouted 3, inside the plan's bounds (1; 3 to 10).

Top
---

The top keeps release 1.0's database; its stage checks that the new rx_port abstract matches the master of the 8 placements (``FLW-1114``, 238 size and pin entries) and writes the final report and the GDS with the new partition views and GDS. Its ``6_final.odb`` is release 1.0's byte for byte (SHA-1 37a9bfe7e121). The first ECO sign-off of the top failed only on frozen ("frozen.start is the final layout itself") and on the two goals that take their figures from it. Sign-off cannot compare a database with itself, so the top's configuration now names neither, and the make step ``eco1-top-same`` compares the two databases instead. It was seen to fail once, given rx_port's database in place of the release's.

Figures, release 1.0 (run 17) against ECO 1
-------------------------------------------

Every figure of both levels' sign-off equals run 17's, except those of the edited partition's layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - rx_port, run 17
     - rx_port_eco1
     - gbx_top, run 17
     - gbx_top_eco1
   * - Setup WNS, func at SS / TT / FF
     - +1452.7 / +1466.7 / +1474.7 ps
     - the same
     - +29.2 / +164.4 / +238.4 ps
     - the same
   * - Hold WNS, func at SS / TT / FF
     - +42.5 / +23.8 / +11.5 ps
     - the same
     - +24.2 / +13.5 / +6.6 ps
     - the same
   * - Setup WNS, shift at SS / TT / FF
     - +2527.5 / +2679.2 / +2764.2 ps
     - the same
     - +959.7 / +972.8 / +982.1 ps
     - the same
   * - Hold WNS, shift at SS / TT / FF
     - +48.9 / +22.3 / +7.5 ps
     - the same
     - +24.2 / +13.5 / +5.7 ps
     - the same
   * - Slew pins over the limit, SS / TT / FF, both modes
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0 (worst wire3986/A, 0.300 ns at SS)
     - the same
   * - Static IR drop, VDD / VSS
     - 0.84% / 0.82%
     - 0.837% / 0.822%
     - 1.00% / 1.20%
     - 0.999% / 1.203%; with rx_port's added 1.84% / 2.04%
   * - Standard-cell area
     - 1144.94 um2
     - 1145.03 um2 (+0.087, the OR2)
     - 4860.58 um2
     - the same
   * - Wire length
     - 31,997 um
     - 32,010 um
     - 424,320 um
     - the same
   * - Hold buffers (own check)
     - 4.39%
     - 4.39% (858 buffers, 50.04 um2)
     - 7.33%
     - 7.33% (3,573 buffers, 356.35 um2)
   * - Flat timing (own check)
     - 
     - 
     - 8 of 8; func setup +31.9 ps, hold +24.2 / +13.5 / +6.6 ps
     - the same, on ECO 1's final netlists
   * - Idle ratio (own check)
     - 7.70%
     - 7.70% (eight placements, 859.30 of 11161.62 uW)
     - 10.48% in all
     - 10.48% in all
   * - Power at the workload, TT
     - 5.72 mW
     - 5.72 mW
     - 186.70 mW
     - 186.70 mW
   * - Mutants caught, all / control
     - 28 of 30 / 15 of 20 (run 17's bench)
     - 29 of 30 / 20 of 20
     - 26 of 30 / 19 of 20 (run 17's bench)
     - 27 of 30 / 20 of 20

The clock figures of the top's own check are run 17's: dev_clk insertion 446.7 ps (open), dev_clk skew 61.1 ps, frm_clk skew 25.2 ps at the top and 59.3 ps across the placements, frm_clk insertion 474.5 ps, frm_clk to dev_clk 68.7 ps. Scan shift passes on ECO 1's netlists. The four-state start-up check passes on ECO 1's patched RTL, which is what scripts/four_state.py simulated at the time, not on the netlists.

Mutants left alive by ECO 1's benches
-------------------------------------

rx_port 24 and gbx_top 8 and 24 are argued in run 19. gbx_top 18 (port_clocking, port_active stuck at 1 in the gate's enable, in u_port_7) was caught on release 1.0 only by the late_dev run, which the mutant fixes. With ECO 1 the gate is open during frm_rst_n anyway, and the mutant keeps it open while both lanes are in reset, which changes the clock power of an idle partition. No run of the bench sees a difference at the ports, and it was not shown that none exists: it stays listed as a survivor.

Not run
-------

The ECO was not built from a database rebuilt at another thread count. ``signoff run --release`` on the release 1.0 configurations was not run again on main.
