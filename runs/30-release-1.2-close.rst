Release 1.2, the top closed and signed off
==========================================

This run finishes release 1.2's top from run 29's routed and mended database. It adds the clock check's new rules, finds two clock branches that the flow's balancing leaves out, closes them in a scripted stage on the routed database, and signs off both levels. The partition is run 29's, unchanged.

The clock check on run 29's final database
-------------------------------------------

Sign-off of run 29's final top (``make rel12-signoff-gbx_top``) failed one group, crossings, on a crossing that release 1.2 made: the frame reset into the partitions, which the partitions now take into each lane clock through their own reset synchronizers::

    fail unlisted/func: 8 crossings with no [[crossing]] entry: u_top_clocking.frm_reset_chain_q[3] (dev_clk) to u_port_0.frm_rst_n (dev_clk+rx_lclk_0+rx_lclk_1), ...

``signoff/gbx_top.release_1_2.toml`` now lists it, and a run of the crossings check alone passed on that database. Every other group passed, setup at +9.9 ps and hold at +3.6 ps.

The clock check (``scripts/clock_tree.tcl``) now also judges cfg_clk's skew, scan_clk's skew in shift and frm_clk against dev_clk at every register pair that a timed path joins between the two clocks. On run 29's final database at SS it read:

.. list-table::
   :header-rows: 1

   * - Rule
     - Run 29's final database
     - Limit
   * - dev_clk skew
     - **80.8 ps** (415.9 to 496.7 ps)
     - 80 ps
   * - scan_clk skew in shift
     - **173.2 ps** (716.8 to 889.9 ps)
     - 80 ps
   * - cfg_clk skew
     - 24.3 ps
     - 80 ps
   * - frm_clk to dev_clk over 4,045 crossing register pairs
     - 69.4 ps (a partition's frm_clk registers to gearbox_in)
     - 100 ps

Two causes, read from the paths:

- Banks 6 and 7 came 489.0 to 496.7 ps after the dev_clk pin, against 415.9 ps for the earliest bank. The tree stage had hung their tap buffers on a leaf net of dev_clk_dp_tap_7 (clock_leaf_dev_clk_dp_tap_7_9 and _7_7), so the banks took that leaf's driver and the two BUFx2 steps that the ECO's clock round put in front of it. The clock round left them alone, since they were already later than its target, and the nest stage takes out only a branch's own steps, of which these banks have none.
- In shift, the cfg_clk registers came at 716.8 to 741.0 ps and the rest at 809.1 to 889.9 ps. Both scan muxes take scan_clk from one net (scan_clk_west at 332.4 ps), and cfg_clk's tree behind its mux is about 100 ps shorter than dev_clk's.

The check was seen to fail on a bad input: ``make rel12-clock-bad`` puts six BUFx2 in front of one reg_port register and one frame_timing frm_clk register in a copy of the database, and the check then fails cfg_clk_skew (119.5 ps) and frm_dev_crossing_skew (122.2 ps).

The close stage
---------------

``make rel12-gbx_top-close`` runs on the routed and mended database (releases/1.2/close_clocks.tcl, then the ECO's rounds):

- clock_close moved each of the four bank taps of banks 6 and 7 above the leaf and its steps to dev_clk_dp_tap_7, which put their aim about 87 ps earlier, and gave each one BUFx2 step of its own (29.4 ps), for an aim within 2 ps of the clock round's target of 477.7 ps.
- scan_close read 108.8 ps between the middles of the two ranges in shift and put five BUFx2 (21.1 ps each) in front of the cfg_clk scan mux's scan_clk input (u_top_clocking/u_cfg_mux/_3_/A). The functional clocks do not pass them.
- The ECO's setup round added 6 BUFx2, the shift hold round at FF 11 HB1xp67 and the func hold round at FF one; the other rounds added nothing. The ECO route rerouted 24 nets around 29 new or resized cells and ended with 0 violations after its optimization iterations.

The final stage then found no nested branch with steps of its own.

Clock check on the final database
---------------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Run 30's final database (SS, extracted)
     - Limit
   * - dev_clk insertion
     - **473.1 ps**, listed under clock_tree
     - 350 ps
   * - dev_clk skew
     - 57.2 ps (415.9 to 473.1 ps over 2,232 sinks)
     - 80 ps
   * - cfg_clk skew
     - 24.3 ps (379.9 to 404.2 ps over 634 sinks)
     - 80 ps
   * - scan_clk skew in shift
     - 57.2 ps (809.3 to 866.5 ps over 4,311 sinks)
     - 80 ps
   * - frm_clk skew at the top
     - 33.8 ps
     - 80 ps
   * - frm_clk across the nine placements
     - 60.6 ps
     - 100 ps
   * - frm_clk insertion through both levels
     - 498.3 ps
     - 714 ps
   * - frm_clk to dev_clk at the gearbox registers
     - 71.1 ps
     - 100 ps
   * - frm_clk to dev_clk over every crossing register pair
     - 69.7 ps over 4,045 pairs (3,405 from dev_clk, 640 into it); frame_timing's worst 30.5 ps
     - 100 ps

The partition's clock check (run 29's partition) reads rx_lclk insertion 215.1 and 225.7 ps, rx_lclk skew 36.8 and 42.8 ps and frm_clk skew 48.3 ps. scan_clk is judged at the top only, over the top's own sinks; the partitions' registers that scan_clk reaches through their scan_clk and frm_clk pins are not in that figure.

Sign-off and own checks
-----------------------

``make rel12-signoff-gbx_top`` gives SIGNOFF PASS for gbx_top_rel12 with 29 checks (the levels check reads rx_port_rel12's SIGNOFF PASS of run 29), and its figures are in runs/signoff.csv. The release runs (``signoff run signoff/LEVEL_rel12.toml --release``, each with its own --out) give SIGNOFF PASS for rx_port_rel12 with 29 checks and gbx_top_rel12 with 30.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29's final top (sign-off before the close stage)
     - Run 30
   * - Setup at SS, func
     - +9.9 ps
     - +20.7 ps (frame_timing's position to a remap select register)
   * - Hold at SS, TT and FF, func
     - +3.6 ps at the worst corner
     - +32.8 / +20.0 / +12.0 ps
   * - Hold at SS, TT and FF, shift
     -
     - +32.8 / +20.0 / +11.2 ps
   * - Setup at SS, shift
     -
     - +917.3 ps
   * - Worst slew
     -
     - 0.310 ns at SS against 0.32 ns (u_remap/_12851_/A), no pin over at any corner
   * - Wire length
     - 493,109 um
     - 493,131 um
   * - Static IR drop, VDD / VSS
     -
     - 1.00% / 1.20%
   * - Power at the workload
     - 188.6 mW
     - 188.6 mW
   * - Coverage, lines / branches
     -
     - 99.63% / 98.69%
   * - Mutants, all / control
     -
     - 26 of 30 / 18 of 20

Sign-off's DRC ran on 148 of the die's 738 windows, with no violation.

The own checks on the final databases: hold buffers 6.14% of the top's standard-cell area (3,765 buffers, 373.0 um2), SLVT 0%, channels 11.976 um, scan shift through all 27 chains of the top's final netlist with the partition's, flat timing of both final netlists with sign-off's extraction of each corner 8 of 8 (func setup +20.7 ps, hold +32.8 / +20.0 / +12.0 ps; shift setup +934.0 ps, hold +46.0 / +28.0 / +15.3 ps), idle power 10.38% of full-load standard-cell power on the final netlists (rx_port 7.87%, gbx_top 12.12%). The four-state check simulated gbx_top's final netlist with rx_port's in its eight placements and passed (3,248 samples, no unknown control output, tx_data zero). With sync_n[0]'s flip-flop fed from its own output (``--cut-reset``), on run 29's final netlists, it failed on 31,490 samples.

The summary (``make rel12-summary``) passes with one open item, dev_clk's insertion of 473.1 ps, listed under clock_tree in signoff/pending.

Surviving mutants
-----------------

The sign-off draws left these mutants alive. No test was added for them in this run.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - What a test would need
   * - gbx_top_rel12, 8
     - char_restore.sv:51, restored[17] stuck at 0 in the last octet of u_port_4's lane 1
     - a replaced character on RX lane 9 with scrambling off, whose octet of the frame before has bit 1 of octet 2 set
   * - gbx_top_rel12, 18
     - port_clocking.sv:153, port_active stuck at 1 in u_port_7's frame-clock gate enable
     - the gate held open changes no port; only power shows it
   * - gbx_top_rel12, 24
     - gearbox_in.sv:39, bit 3 of group_q's reset constant inverted
     - not analysed
   * - gbx_top_rel12, 28
     - frame_timing.sv:280, the data path gate's run term stuck at 1
     - the gate held open changes no port, since the block marks zero every read of a block not written by a running data path; only power shows it
   * - gbx_top_rel12, 97 (control)
     - frame_timing.sv:137, the RX term of enables_low stuck at 1, so the copies load while RX runs with TX stopped
     - a write of RELEASE or REMAP_DELAY while the RX link runs and the TX link is stopped, then a TX start, with the samples judged against the copies held since the RX start
   * - gbx_top_rel12, 104 (control)
     - port_clocking.sv:91, the frame reset's term stuck at 0 in u_port_2's lane 1 gate
     - the lane-reset-from-power-up case (defect 7) on that lane, which shows only from a random power-up state that the sign-off bench does not draw there
   * - rx_port_rel12, 12
     - reset_sync.sv:28, scan_mode inverted in u_port_reset_1's output
     - the same power-up case on lane 1 of the partition
   * - rx_port_rel12, 23
     - dec_8b10b.sv:85, abcdei[4] stuck at 1 in the comparison with 6'b110000
     - an 8b/10b code error whose 6b part is 100000

Not done in this run: the derivative, which keeps release 1.1's RTL.
