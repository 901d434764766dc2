gbx_top_compact placed without spare gates
==========================================

This run judged the derivative's floorplan at placement before the full build. It used the derivative's scripts of commit c117174 (floorplan, macros, pins and fences as planned in *Quandong-GBX specification*, section "Floorplan"), with release 1.1's partition views, synthesized on 12 threads and placed with gbx_top's post-placement step in place of the derivative's, since the spare-gate script was not yet written. Placement and the placement report were run by hand with the flow's own commands into build/compact, and the run's stamps were not written, so the build of run 22 placed the design again.

Floorplan
---------

The floorplan stage placed the row and the banks as planned, and the fences came out well below the 60% at which the flow stops.

::

    gbx_top_compact: partition row 386.232 um wide from x 1.200, channels 11.976 um, band from 79.92 to 142.83 um
    gbx_top_compact: bank row 59.07 93.96 376.75 121.96
    gbx_top_compact: fence gearbox_out     2933 cells    500.0 um2 in  319.6 x  11.1 um, 14.1% full
    gbx_top_compact: fence field_centre     550 cells     81.2 um2 in   25.7 x  27.8 um, 11.4% full
    gbx_top_compact: fence west_edge       2823 cells    420.6 um2 in   43.1 x  40.2 um, 24.2% full

Global placement converged with every fence (overflow 0.1 at the end). Its routability mode read a weighted congestion of 1.33 with 20% of its tiles over, could not reach its target and kept its least congested iteration, so the band's routing was left to the full build's global route to judge. The first repair found 832 slew and 27 capacitance violations and put 3,089 buffers on 829 nets, and the 160 um bound added 50 buffers on 29 wires (gbx_top in run 17: 748, 16, 2,607 and 59). Detailed placement was legal.

Timing at placement
-------------------

With ideal clocks and wires estimated from the placement, every clock met its period at SS, and dev_clk had 117.7 ps to spare. The worst paths run inside frame_timing (18 levels) and from gearbox_in's half select to bank 13's write mask (fanout 15), not along the crossbar.

::

    clock            wns_ps       tns_ps    failing
    dev_clk           117.7          0.0          0
    frm_clk           170.8          0.0          0
    tx_frm_clk        806.4          0.0          0

The floorplan therefore went to the full build unchanged. No congestion map was read at this stage, and the placer's routability estimate above was taken as a risk for the full build's global route to settle (run 22).
