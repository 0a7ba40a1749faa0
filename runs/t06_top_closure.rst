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

Sign-off
--------

The first ``signoff run signoff/ishim_hf.toml -j 8 --record`` started while the partition's sign-off ran, which empties its own folder first, so the level check and the checks that read the partition's report (power, IR, DRC and LVS) stopped with ``macro.report: there is no file build/signoff/hit_partition/report.json``; its timing checks ran and read the same figures as below. It was run again once the partition's sign-off had ended (``-j 14 --record``). ``make signoff`` starts the top's sign-off only after the partition's has ended.

::

   FAIL  slack        35 of 36 items passed, 306 s
           fail setup/func/slow_1p08V_125C: -0.32687 ns (at least 0), u_part3/wake to u_clock_control.u_gate_5.u_cell/GATE; 4 of 6225 endpoints miss, by 0.5602 ns in all
   PASS  macros       15 of 15 items passed, 622 s
   PASS  electrical   19 of 19 items passed
   PASS  lvs          12 of 12 items passed, 1272 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 2959 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN ishim_hf (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, faults, record

Hold slack is +0.061 ns at the fast corner, power 153.70 mW, standard-cell area 496,879 um2 and wire length 2,505,908 um, as the run wrote them to ``runs/signoff.csv``. The level check reads p06's SIGNOFF PASS. The setup miss is the one open item, under its row in ``signoff/pending``.

The four endpoints are ``u_part3/wake`` to the enables of gates 5 (-0.327 ns) and 3 (-0.120 ns), lane 0's 512x32 read pin ``B_DOUT[0]`` to ``u_lane0.u_uplink_buffer.read_data_q[0]`` (-0.094 ns) and one bx-to-core merge input of lane 1 (-0.020 ns). The macro check passes: the partition's LEF, with its obstructions on the die outline, is the one the top was made with. Static IR drop at the top is 0.91% (VDD) and 0.83% (VSS), fed at the south edge; with the partition's 0.111% and 0.110% the two levels make 1.02% and 0.94% against 2.5%.

Checks across the hierarchy
---------------------------

``make flat-timing``: setup -0.143 ns at two endpoints at the slow corner in ``func`` (the SRAM read path above, and ``u_part3``'s wake to gate 5 at -0.122 ns); hold +0.056 ns (fast) and +0.093 ns (slow) in ``func``, and passes in ``shift``; the two clock pins of each partition lie 0.004 to 0.012 ns apart at the slow corner and 0.000 to 0.007 ns at the fast corner, against 0.03 ns; every other wake path passes (setup +0.325 ns or more, hold +2.294 ns or more).

``make clock-report``: core skew through the hierarchy 0.522 ns, bx 0.608 ns, crossings 0.478 ns, insertion 4.879 ns, 99.92% of core registers behind gates, latest gate output 0.466 ns; the gate output spread is 159 ps against 150 ps::

   gate u_clock_control.u_gate_0.u_cell: clock 0.162 ns, output 0.466 ns
   gate u_clock_control.u_gate_1.u_cell: clock 0.159 ns, output 0.308 ns
   FAIL gate output spread: 0.159 ns (target <= 0.150 ns)

Gate 0 stood at (3,125.28, 7.56) um, FIRM, after the tree, and at (3,127.20, 223.02) um, PLACED, in the route stage's database, 215 um north of its branch buffer, although the route stage sets every gate LOCKED and dont-touch before it repairs. The cause of the move was not found in this run.

``make scan-shift`` on both final netlists: 18 of 18 checks, every chain of both levels shifts a one and a random word through. ``make reset-x``: 16 of 16 outputs known. ``make antenna-strict``: no marker at the top (1,617 s) and no ratio above 220 in the partition (worst 204.8).

``make idle-power`` on both final netlists, with activity from the simulated idle run on 382,315 of 382,315 pins: idle standard-cell power 7.597 mW (clock 4.860, sequential 2.550, combinational 0.190) against 116.276 mW at full load (top 45.346 mW, partition 17.733 mW four times, from the two sign-off runs' workloads), a ratio of 6.5% against less than 15%. Its self-test was not run in this session.
