ECO 1: port gate open during frm_rst_n
======================================

Release 1.0 shuts each partition's frame-clock gate (u_port_gate in port_clocking) while both of the partition's lanes are held in reset. dev_rst_n then never reaches the partition's frm_clk registers, which reset synchronously on port_rst_n, so the elastic buffers' late and buffer-error flags keep their values. A lane that was late before such a reset never sets LANE_FAULT's late bit again (the testbench's late_dev run reads 0x0 where 0x4000 is expected). This goes against the dev_rst_n row of *Quandong-GBX interface*, section Resets.

The fix is one term in port_clocking: port_active, which enables the gate and feeds its settle register, is also true while the registered frm_rst_n (frm_rst_n_q) is low. The gate then passes frm_clk from the second frm_clk edge after frm_rst_n falls, and the settle register keeps it open for four edges after frm_rst_n_q rises. The idle ratio does not move, because the idle window of the workload run has dev_rst_n released.

Netlist edit
------------

In release 1.0's final rx_port netlist, port_active is the net u_clocking/port_active. It drives the D pin of the first settle register and one input of the OR5 in front of the gate's ENA pin. frm_rst_n_q is the register u_clocking/port_rst_n$_DFF_P_ (synthesis names it after port_rst_n, its only use), whose QN pin gives !frm_rst_n_q on the net u_clocking/_19_. The edit adds one cell:

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs
     - Output and loads
   * - u_clocking/eco1_port_open, OR2x2_ASAP7_75t_L
     - u_clocking/port_active, u_clocking/_19_
     - u_clocking/port_open, to the settle register's D pin and the OR5's input

The ECO is functional, not metal-only. The release layout holds no spare cells, and no cell already placed can take the OR's function. The new cell takes the place of the fill or decap cell of its width (0.324 um) nearest to the pins it joins, so no other cell moves. Sign-off's frozen check does not count fill, so the removed decap cell needs no exception.

Bounds
------

These bounds are set before the ECO runs. At rx_port they stand as goals in the sign-off configuration, with the frozen check against release 1.0's final database. At gbx_top the ECO's final database is release 1.0's byte for byte, and sign-off's frozen check refuses a start that is the final layout itself ("frozen.start is the final layout itself", first ECO sign-off of the top in run 20), so the top's configuration names no frozen check and no goals, and the make target ``eco1-top-same`` compares the two databases in their place; the ECO's summary fails unless they are equal.

.. list-table::
   :header-rows: 1

   * - Level
     - cells_added
     - nets_rerouted
     - Frozen
   * - rx_port
     - 1
     - 3 to 10: the three nets of the edit, and neighbours that the detailed router moves to clear its own violations
     - placement, pins, pin order, outline, ports, clock tree
   * - gbx_top
     - 0
     - 0
     - placement, pins, pin order, outline, ports, clock tree, netlist, base layers and every routing layer

The top keeps release 1.0's database. Its stage checks that the partition's new abstract matches the master that the database holds, in size, pins and pin shapes, and stops otherwise. It then writes the final report with the new partition views and merges the GDS again with the new partition GDS.
