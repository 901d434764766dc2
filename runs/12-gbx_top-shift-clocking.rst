gbx_top shift clocking
======================

This run takes the open classes of run 11 to their causes on run 11's routed database and on a tree stage of the current flow, before a new routed build. Nothing in it is signed off. Timing on run 11's database was read with ``signoff run --only timing`` (views passed with ``-D port_views``) and with short OpenSTA sessions on sign-off's extracted SS parasitics. The tree stage was run from run 11's placement (flow commits 5b46b4c and 2c917ce).

Shift timing through the partitions' scan_clk pins
--------------------------------------------------

Run 11 timed the partitions in shift by putting scan_clk on the top's rx_lclk ports at zero latency, because rx_port's views were written from its functional constraints and hung the lane registers on rx_lclk. In the layout, scan_clk reaches the partitions' scan_clk pins over the top's scan_clk net (1,043 ps at SS to u_port_7, two of its buffers being HB1xp67 wire buffers with a 772 ps slew) and the lane registers through each partition's lane mux. rx_port's views are now written from rx_port.views.sdc, which leaves the lane muxes free and clocks the scan_clk pin, so the view has arcs from both pins (212 pins related to scan_clk, against none before).

With scan_en held at 1 a scan flip-flop captures SI, but besides its conditional arcs (``when: "(!SE * SI)"`` and the like) the SDFH D pin has unconditional hold and setup arcs, and the timer still timed paths into D pins in shift (the slot table row below). Hold on paths from registers and partitions into the D pins is dropped in shift.

.. list-table::
   :header-rows: 1

   * - Shift hold at SS, run 11's database
     - Worst
     - Endpoints that miss
   * - Run 11 constraints and views
     - -1,310.5 ps
     - 761 at FF (run 11)
   * - Views with scan_clk, scan_clk on its port only
     - -355.5 ps (slot table into u_remap, a D pin)
     - 
   * - Also D-pin hold dropped from registers
     - -307.8 ps (u_port_7/scan_out[1] to scan_out[25])
     - 53

The 53 that are left are port paths: the partitions' lane chain outputs, which launch about 700 ps ahead of the top's mean register arrival (-308 ps), the register port's outputs on the cfg_clk branch (-164 ps), and the partitions' frm_clk chain inputs, which capture behind the frm_clk tree (-158 ps). ``signoff run --only timing`` on the same database and views gave output_hold/shift/SS -0.308 ns on 43 endpoints and hold/shift/SS -0.158 ns on 8, and the same setup and func figures as run 11.

Lock-up latches
---------------

DLLx1 latches, open while scan_clk is low and clocked from each partition's scan_clk net, were put on every partition's two lane chain outputs and its frm_clk chain input (24 latches, by odb on run 11's database). In shift at SS they cleared those paths (scan_out[3] hold +3,783 ps and setup +2,001 ps, u_port_0/scan_in[2] hold +3,452 ps). An independent review of the change then found that sign-off would fail it:

- A latch on a partition's scan_in pin has no counterpart in the RTL, so equivalence differs on those eight partition inputs.
- A latch clocked from the partitions' scan_clk branch is a port register 536 to 724 ps from the mean arrival, against the 400 ps that the clock check allows at 8 ns.
- The netlist may hold no latch that is not allowed.

The latches were taken out again (commit c68557f), and the port paths get a hold repair on the shift constraints after the tree instead.

The review also found that dropping hold on every D pin left ten ports with no hold path in shift, which sign-off's port hold item fails, that the lane clocks had neither a clock nor a constant in shift, and that scan_clk reached the views' new arcs with no clock in func. The D-pin exception now starts only at registers and partitions, rx_lclk is held low in shift and scan_clk in func.

cfg_clk branch and the shift hold repair
----------------------------------------

cfg_clk's root now runs from its scan mux out to the hub and back to the register port (3 and 6 BUFx16f), and a balancing step holds it level with the data-path registers counted from each scan mux. At the tree stage the cfg_clk registers land at 515 to 535 ps (mean 524.3 ps) against a target of 525.2 ps, 3 balancing buffers. On that tree the shift hold repair (both corners, 20 ps margin) found 851 endpoints short by up to 107.1 ps, most of them the register port's data inputs (reg_wdata into u_reg_port, -33 ps) and the partitions' lane chain outputs (-434 ps on scan_out[25]), and inserted 648 buffers, leaving +20.0 ps.

Bank clock taps
---------------

Run 11 chose each bank tap's source net for the least estimated miss within 40 um, which left taps from 75 ps late to 154 ps early against their target of 40 ps ahead of the registers, and 44 bank read-data endpoints missed hold at SS by up to 18.7 ps. The taps now take the net that lands latest while still on time, looking out to 120 um, and BUFx2 pads hold back the taps that stay early.

.. list-table::
   :header-rows: 1

   * - Tree stage, SS estimate
     - Taps ahead of the registers
     - Pads
   * - Run 11's choice
     - -75.5 to +154.1 ps, all 32 off target by more than 15 ps
     - 
   * - Latest on time, 40 um
     - -75.5 to +49.3 ps
     - 58
   * - Latest on time, 40 um then 120 um
     - -78.1 to +49.4 ps, banks 4 to 7 late by 25 to 78 ps
     - 66

Banks 4 to 7 stay late, since no tree net within 120 um of their pins arrives early enough. Their read paths lose that time on setup, and their write inputs gain it on hold.

Untied n-wells
--------------

The lvs check reported 1,056 n-wells of run 11's merged GDS with no tap. Every rx_port cell in the top's GDS equals rx_port's own GDS (107,213 instances, 623 TAPCELL_ASAP7_75t_R, an empty XOR on all 36 layers), and every one of the 3,385 n-wells of the merged GDS holds an n+ tie. The check takes as taps only the tap masters that the top's own database places, which was TAPCELL_ASAP7_75t_L at the top (its first Vt) and TAPCELL_ASAP7_75t_R in rx_port, so the partitions' 8 x 132 wells were counted as untied. The top now places rx_port's tap cell (commit f853cda), which the next routed run must confirm.

What was not checked
--------------------

Nothing here is routed. The shift repair, the cfg_clk branch and the taps are judged on the tree stage's estimate. The flat shift timing was not rerun, and the review's note that the latches would also have needed a crossing entry in func was not tried.
