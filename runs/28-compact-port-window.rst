gbx_top_compact within sign-off's port window
=============================================

This run rebuilds the derivative with ``make compact-final NUM_CORES=12`` on the fixes of run 27's sign-off failures: a SYSREF lead of 20 ps (CLOCK_SYSREF_LEAD), the clock trees' nets held out of the ECO rounds' repair_design, and the close stage after the mend (commits 8bfb05d and efed00f), with the SYSREF steps of commit 1726aca. Synthesis and placement were rerun, since the lead lives in the derivative's config, which the synthesis hash reads.

The first tree stage left the SYSREF registers 125.8 ps ahead of the dev_clk mean, because one run of steps stops at eight BUFx12f (about 120 ps) and the trunk's first net brings the registers to 130.8 ps against a target of 371.1 ps:

::

    [INFO FLW-0953] clock_sysref_hold: 8 buffers, mean arrival 265.3 ps against 371.1 ps.
    [INFO FLW-1105] SYSREF leaf on clock_trunk_net_0: registers at 265.3 ps, 125.8 ps ahead of the dev_clk mean 391.1 ps.

That run was stopped at global route. The leaf now takes up to four runs of steps, and the tree stage was run again from the saved placement:

::

    [INFO FLW-0953] clock_sysref_hold_0: 8 buffers, mean arrival 265.3 ps against 371.1 ps.
    [INFO FLW-0953] clock_sysref_hold_1: 6 buffers, mean arrival 366.0 ps against 371.1 ps.
    [INFO FLW-1105] SYSREF leaf on clock_trunk_net_0: registers at 366.0 ps, 25.1 ps ahead of the dev_clk mean 391.1 ps.

The tree stage's shift hold round then found the SYSREF sample registers at -186.8 ps at FF and padded each SYSREF input with four HB4xp67, as in run 25. At global route (16 extra iterations, 551,901 um, no clock net without its rule) the SYSREF inputs read -332.8 ps of func setup at SS on the global-route estimate:

::

       1.1   40.4  111.5 1051.0 v hold7356/Y (HB4xp67_ASAP7_75t_R)
       1.3   43.5  121.5 1172.5 v hold6473/Y (HB4xp67_ASAP7_75t_R)
       5.3  107.0  164.3 1391.3 v u_sysref_rx/hold6474/Y (HB4xp67_ASAP7_75t_R)
       0.6   32.5  105.0 1559.3 v hold6475/Y (HB4xp67_ASAP7_75t_R)
                         -332.8   slack (VIOLATED)

So neither lead serves. A lead of 150 ps breaks sign-off's port window, and a lead inside it brings back the padding. The hold check that asks for the padding is the shift mode's, from the SYSREF input ports into the sample registers' D pins. In shift scan_en holds every scan flip-flop on SI, so that check guards no capture, and the shift constraints keep it only because they drop D-pin hold from registers and partitions but not from ports. The build was stopped in its detailed route, since its tree stage carries the padding.

What failed or went unchecked
-----------------------------

- Stopped in detailed route. No route, ECO, close, final, sign-off or own check of this run was read.
- The next step is a derivative shift constraint that also drops hold from the functional input ports into the scan flip-flops' D pins, resting on the scan shift check's hold of scan_en at 1, and used by the derivative's tree stage, ECO rounds, sign-off and hand-off. gbx_top's constraints stay as they are, so that releases 1.0 and 1.1 keep their hashes. With it the SYSREF lead can go to 0.
