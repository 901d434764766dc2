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

What failed or went unchecked
-----------------------------

- The build was still running when this record was last written: its route, ECO, mend, close and final stages, sign-off and the own checks have not been read.
