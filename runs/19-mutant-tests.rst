Tests for the mutants that survived release 1.0
===============================================

Release 1.0's sign-off draw left six mutants alive that the tests written after the tag did not answer (run 17, "Mutants that survived"). This run adds tests for four of them and records why the other two stay alive. It is ``signoff run CONFIG --only lock,design,bench,coverage,mutants`` at both levels, first on main at 94de94c to confirm that the draw still gives the same numbers, then with the new tests at d487ae0. No RTL changed.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Run and phase
     - What the phase checks
   * - rx_port 96
     - comma_align, ``found`` inverted after the matches at window positions 28 to 39, so a window with no comma resets the offset to 0 and a window whose only comma starts there keeps the old one
     - octet, first phase
     - Every lane reaches cgs_done on a repeating stream of five words at code-group offset 9: a K28.7 and D20.5, which hide a positive K28.5 at offset 4, a word whose only comma is a negative K28.5 at bit 29, four K28.5, and two words of D21.5
   * - rx_port 105
     - comma_align, the negative K28.5 compare at window position 29 stuck at 0
     - octet, first phase
     - The same stream. Only the lone negative K28.5 brings the offset back from 4 to 9 before the word of four K28.5
   * - rx_port 97
     - rx_lane, the synchronized rx_enable stuck at 0 ahead of scrambling_q, so the lane's copy follows LINK at once
     - charrep, last phase
     - On a link with F = 4, K = 32 and rx_scrambling off, cfg_rst_n is pulsed for 4 ns across one cfg_clk edge while the ILAS is under way. Each lane is delayed by whole words so that its SCR octet is checked at the second lane clock edge after that cfg_clk edge (lanes 0, 3, 4, 7, 8, 11, 12 and 15) or at the fourth (the others). LANE_CODE must then show ILAS errors on the second set only
   * - gbx_top 23
     - clock_mux, scan_clk inverted in one lane mux (lane 9), so that lane captures on the falling scan_clk edge in scan mode
     - errors, last phase
     - With the links stopped and scan_mode set, rx_data carries four K28.5 for a quarter period either side of each rising scan_clk edge and invalid code groups around each falling edge. Every lane must reach cgs_done

The comma stream follows the comma search of *Quandong-GBX specification*, section "RX lane path", which takes the lowest offset of either K28.5 and keeps it until the next match. It is made of valid code groups with a consistent running disparity, but it is not a JESD204B CGS, since the words between the commas carry data characters.

The cfg_rst_n phase rests on the same section's rule for configuration copies: a lane loads its copy only while its synchronized rx_enable is low, which is two lane clock edges after the cfg_clk edge that clears CONTROL. The testbench computes each lane's check edge from the PHY words it presents and one figure of the design that the documents do not give: the word that holds the SCR octet reaches the ILAS check four lane clock edges after the PHY word holding octet 140 - r is taken, r being the octet position of the ILAS start. The lanes checked at the fourth edge confirm that figure and the pulse timing on every run, because they must show the error. Short pulses are needed because the register port sets a sticky bit only on a rise of the synchronized level after its own reset has ended.

Before the pulse the phase sets the don't-care horizon 200 cycles ahead. The first TX block after an enable can be checked before ``enable_links`` returns and updates the horizon, and with +seed=6 that block held the previous session's bank data where the testbench expected the zero of a CGS sample.

Mutants left alive
------------------

rx_port 24 (dec_8b10b, bit 4 of abcdei stuck at 1 in the compare with 6'b110000 that inverts the 4b sub-block of a positive K28). It makes the compare also match the 6b code 100000, which is not in the table. The decoder then inverts that code group's 4b sub-block, so only octet bits 7:5 change. not_in_table is set in either case and control stays 0, and the disparity check reads the received bits, so neither changes. The octet of a code group that is not in the table is specified nowhere in *Quandong-GBX interface* or *Quandong-GBX specification*, and its buffer entry leaves the partition as zero. The octet does reach two later places. With scrambling on, the descrambler's history holds it, so up to 15 descrambled bits of the next word change. With scrambling off, an octet that ends a frame is the value that restores a later /F/ or /A/. Both follow from a value that the documents leave free, and the testbench already takes them as don't care. The mutant is therefore equivalent under the documents.

gbx_top 24 (gearbox_in, bit 3 of group_q's reset value inverted). During dev_rst_n it writes banks 12 to 15 at one entry, with zero lane data. In the workload and octet runs the entry is read before any write in the first data-path cycles after power-up. A descrambled TX payload then differs in one block (block t=3708 of the workload, lanes 1, 2, 4 and 7), which holds ``ffff`` samples from the banks' initial contents and ``0000`` samples with the mutant. After a dev_rst_n in mid-traffic the entry is written again before it is read, and reset_dev's TX blocks are the same with and without the mutant. The documents do not say what a TX sample carries when its bank position has not been written since the data path started. The design sends the banks' earlier contents (the previous session's data, or arbitrary values after power-up). No check at the ports can tell the mutant from the design without a rule that the design itself breaks, so the mutant stays alive.

Two rules would settle it, and either belongs in *Quandong-GBX interface*, section "Resets". The first records the present design: "After the links start, a TX sample whose bank position has not been written since the data path started is not specified." The second is stricter: "such a sample is zero". It needs an RTL change (for example a written flag for each entry, or reads masked until the write position has passed) and would kill the mutant with a check of the first blocks after power-up.

The other two survivors at the top are unchanged from run 17: gbx_top 8 is equivalent (octet 2 ends a frame only with F = 1, which LINK refuses), and gbx_top 18 is caught only by the late_dev run, which fails on the design and stays a listed miss.

Results
-------

.. list-table:: ``--only lock,design,bench,coverage,mutants``, same draw before and after
   :header-rows: 1

   * - Level
     - Commit
     - Lines
     - Branches
     - Mutants caught, all
     - Mutants caught, control
     - Run time of the 12 runs
     - Survivors
   * - rx_port
     - 94de94c
     - 99.77%
     - 98.32%
     - 29 of 30
     - 17 of 20
     - 6.6 s
     - 24, 96, 97, 105
   * - rx_port
     - d487ae0
     - 99.77%
     - 98.32%
     - 29 of 30
     - 20 of 20
     - 10.2 s
     - 24
   * - gbx_top
     - 94de94c
     - 99.61%
     - 98.64%
     - 26 of 30
     - 20 of 20
     - 5.9 s
     - 8, 18, 23, 24
   * - gbx_top
     - d487ae0
     - 99.61%
     - 98.64%
     - 27 of 30
     - 20 of 20
     - 8.6 s
     - 8, 18, 24

Each caught mutant fails with the line below when its ``mutants/runs/NUMBER.log.cmd`` is repeated::

   rx_port 96   octet    ERROR every lane in sync on a comma stream with a lone negative K28.5: LANES reads aaaa0000, expected cgs_done ffff
   rx_port 105  octet    ERROR every lane in sync on a comma stream with a lone negative K28.5: LANES reads 55550000, expected cgs_done ffff
   rx_port 97   charrep  ERROR ILAS errors only where the SCR octet came after the copy took the default: register 02c reads 0000eeee, expected ffff6666 under mask 0000ffff
   gbx_top 23   errors   ERROR every lane in sync on K28.5 around the rising edge and invalid words around the falling edge: LANES reads fdff0000, expected cgs_done ffff

The charrep phase passed on the design with seeds 1 to 16 and random initial values, and the mutant failed with each of them. The octet and errors runs passed with seeds 1 to 5.

Not checked
-----------

The new phases were not run on the netlists in this run (``--only gatesim``); run 20's sign-offs ran them there, and gatesim passed 24 of 24 items at both levels on release 1.0's and ECO 1's databases. The scan phase sets scan_mode and captures on scan_clk, as the scan run does, and the cfg_rst_n phase relies on the netlist keeping the RTL's cycle counts in the lane path. The stricter rule for unwritten bank positions above was not tried.
