Top built again on the partition of p06 (t06)
=============================================

The top of t05 was built on p03, and its sign-off with p05's views failed the macro check, since the partition's LEF followed each route. With the partition's obstructions now on the die outline (``runs/p06_partition_closure.rst``), this run builds the top from synthesis on p06. Eight threads, detailed routing on eight, beside the partition's ECO and sign-off.

How it was run
--------------

The top's stages ran in a worktree of commit 137a4a3 (the top's scripts and constraints are unchanged since) with a build folder of their own, by their stage scripts in make's order, while the partition's ECO ran in the main build. Floorplan, placement, the tree and routing read views written from p06's routed database (``6_route.odb`` with its SPEF, one corner a session). The LEF from that database is byte for byte the LEF of the finished partition, which the run compared before its finish stage. The ECO, balance and finish stages read the Liberty of p06's first ECO, and sign-off read the views of the final partition, whose ECO added one port buffer and routed again. Stage times: placement 265 s, tree 743 s, routing 3,438 s, ECO 2,735 s, balance 1,616 s, finish 94 s.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - placement, ideal clocks
     - +0.003
     - -0.477
     -
   * - global route, before repair
     - -0.487 (TNS -6.980)
     - +0.009
     -
   * - global route, after repair
     - -0.194 (TNS -0.437)
     - +0.097
     - hold -0.013 at the slow corner
   * - ECO, routed and extracted
     - -0.153 (TNS -0.198)
     - -0.024
     - 12 SRAM read pin buffers, 17 cells sized up, 13 hold buffers; every wire routed again
   * - balance, round 2 kept
     - -0.143
     - +0.052
     - partition clock pin spreads 0.071 ns (core) and 0.081 ns (bx), no excess over the limits (round 0: 0.277 ns core, excess 0.409 ns)
   * - finish
     - -0.143 (TNS -0.269)
     - +0.052
     -

.. image:: images/t06_top_final.png
   :width: 100%

Two paths miss at the finish stage. Lane 0's 512x32 read pin ``B_DOUT[0]`` to ``u_lane0.u_uplink_buffer.read_data_q[0]`` (-0.143 ns): the SRAM's clock arrives at 4.513 ns and the register's at 3.748 ns, so the path loses 0.77 ns to the tree. The wake of ``u_part3`` to the enable of gate 5 (-0.126 ns): the partition's arc from its clock pin to ``wake`` is 3.067 ns, the wire across the top 1.25 ns in five buffers, and the logic in front of the enable 0.95 ns.
