Scan run at gate level, idle run's seeds
========================================

Release 1.0 (commit 89e6c13) was signed off on run 17's databases with the testbench of that commit. The scan run landed after it (commit a45d9bc). A later ``make signoff`` from a clean checkout of main at 94de94c rebuilt run 17's databases exactly, and both levels then failed the gate-level simulation on the scan run alone. This record reads that failure again on run 17's databases, finds its cause, and lists every failure of the testbench's runs on the RTL at seeds 1 to 5.

Gate-level failure
------------------

``signoff run signoff/rx_port.toml --only gatesim`` on run 17's databases, at commit 94de94c, reproduced it in 219 s:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 219 s
           fail synth/test=scan: fails from seed3: BENCH FAIL (1 errors), after: [  3663.300 ns] t=2779
             ERROR no ILAS or code error: register 02c reads 00000010, expected 00000000 under mask ffffffff
           fail final/test=scan: fails from seed3: (the same)

The run fails on the synthesized netlist too, which has no scan, so scan insertion is not the cause. It also fails on the RTL once every variable starts at random, as gatesim's start states do (Verilator with ``--x-initial unique``, ``+verilator+rand+reset+2 +verilator+seed+3``, and the same with seed 5), and passes from zeros (``+verilator+rand+reset+0``) and from ones (``+verilator+rand+reset+1``). The start state that decides it is therefore one that the RTL run also has.

Cause
-----

The decisive variable is the testbench's own ``scan_word_applied``, which had no initial value. Between ``set_scan_mode(1)`` and the first falling edge of scan_clk, each lane's rx_data is set to it on the falling edges of rx_lclk. The sign-off bench on the RTL starts it at zero, so the lanes see invalid code groups and nothing happens. From gatesim's seed3 start it holds a random word. For lane 4 (u_port_2's lane 0), with that lane's comma offset, the word after the last CGS word decodes as K28.5, K28.5, K28.5, K28.0 with neither a disparity error nor a code outside the table:

.. code-block:: text

   u_port_2.u_lane_0.u_octet_align at 763.39 ns, start from zeros / from seed3
   octets 00000000 BC BC BC / 1C BC BC BC    control 0111 / 1111    not_in_table 1000 / 0000

octet_align takes the /R/ after /K/ as the start of an ILAS (start at 779.39 ns), ilas_check flags the next words as a mismatch at 1035.39 ns, and bit 4 of LANE_CODE, which holds an ILAS error until it is cleared, is set. After the return from scan_mode the run cleared only LANE_CODE's code-error half, so its final status check read 0x10. No register of the design lacks a reset that the function needs; the RTL, the synthesized netlist and the final netlist all behave alike from the same start.

Fix
---

The scan run now gives ``scan_word_applied`` a defined word before scan_mode is set, and it follows the rule now written in *Quandong-GBX interface*, section "Resets", subsection "Return from scan mode": after captures with scan_en low, assert dev_rst_n and every rx_rst_n, clear LANE_CODE and LANE_FAULT, and align the counters again with a SYSREF pair before the links are enabled. Both are changes to the testbench alone, so release 1.0's RTL and databases stay as they are.

Seeds 1 to 5 on the RTL
-----------------------

Every run of the testbench was built once with Verilator on main's RTL at 94de94c and run with ``+seed=1`` to ``+seed=5``, 65 runs side by side:

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds that fail
     - Time and first error
     - Cause
   * - late_dev
     - 1 to 5
     - 5503.3 ns (seed 1): EXPT late bit set again after dev_rst_n, register 028 reads 00000000, expected 00004000
     - The design's fault fixed by ECO 1, and a fault of the run itself, which ends without running the links, so that no frm_clk edge was checked against tx_frm_clk
   * - idle
     - 2, 3, 4, 5
     - 11583.3 ns (seed 2): lanes not running, LANES reads fffffcff, then sync_n[4] falls and LANE_FAULT reads 0x300
     - See below
   * - every other run
     - none
     -
     -

The idle run's cause is given below with its fix.

Idle run, seeds 2 to 5
~~~~~~~~~~~~~~~~~~~~~~

Two faults of the run, neither of the design:

- Seeds 2, 3 and 4, and lanes 7 and 9 at seed 5. The run kept lane delays of up to 200 bits, which it drew when the release offset was 20. Since the change to K = 16 the run's release offset is 14. An ILAS start must reach its elastic buffer within about release_offset - 1 frm_clk cycles of the LMFC edge (*Quandong-GBX specification*, section "Release timing"). Lanes of 171 to 199 bits reached it 13.1 to 13.8 frm_clk cycles after the edge, so the design judged them late and restarted them, as the specification says it must, and the run read "lanes not running". The run now moves every lane to 40 to 80 bits while the ADCs send K28.5, the range that the bench draws for offsets below 20, and keeps release_offset below F x K / 4 as *Quandong-GBX interface* requires.
- Seed 5, after that fix. The link enable takes effect at the cfg_clk edge that ends reg_ack, half a cycle before the register write returns, and the first TX block after the enable carries what the data path held when the links stopped. The run set its don't-care bound for TX samples only after the write returned, so at seed 5 it judged block t=2504 (it read ``ff01``, lane 0's sample from t=888, against zero). Every run that enables the links again now sets the bound before the write.

The idle run passes at seeds 1 to 40 on the RTL with both fixes. Both levels' run lists name it as ``+test=idle +replay_seeds=2,3,4,5``, which replays the run from reset with each of those seeds after the first pass, and CI's step ``ci-seeds`` runs ``+test=idle`` at ``+seed=2`` to ``+seed=5`` one by one.

late_dev run
~~~~~~~~~~~~

The run had a fault of its own besides the design's: it never ran the links, so no frm_clk edge was checked against tx_frm_clk, and it ended on the late check with the lane still late. It now plays the late run's phases first, restarts the last ADC with one lane late, asserts dev_rst_n, checks that the late bit is clear, brings the lane back in time, runs every link with data compared and expects the late lane's ILAS error alone and a quiet status. On release 1.0's RTL it fails at seeds 1 to 10 with one error, ``EXPT late bit set again after dev_rst_n``, which is the fault that ECO 1 fixes. It stays a listed miss of release 1.0 in CI's step ``ci-misses``, which passes only while the run fails with that line. ECO 1's run lists name it in place of the late run, whose phases it contains.
