Partition setup closed at its causes (p06)
==========================================

Run p05 met the port-register skew and flat hold, but missed setup by 0.473 ns at 12 endpoints (``runs/p05_partition_route.rst``), and at the top its views cost the wake paths 0.156 ns. This run takes the fixes that p05's record named, finds two more causes on the way, and signs the partition off. Stages on eight threads, detailed routing on twelve, alone on the machine but for the top's early stages.

Changes against p05
-------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in p05
   * - repair uses no ``sg13g2_buf_1`` (placement, tree, routing and ECO), as at the top
     - the lane tag paths ran through ``sg13g2_buf_1`` fanout buffers, one driving 0.137 pF at 0.861 ns of slew
   * - setup and hold repaired at global route with 0.15 ns to spare (0.05 and 0.1 before)
     - hold at the fast corner fell from the margin of 0.1 ns to +0.021 ns once extracted, and the ECO's hold buffers made it route every wire again
   * - the ECO sizes only, with 0.2 ns of setup margin, and repairs hold with 0.02 ns
     - the ECO buffered 13 nets for the flow's slew limit, sized for no wire: -0.308 ns after routing against +0.094 ns before; sign-off read 0.165 ns less than the flow
   * - the earliest budget of ``wake`` counts from the mean arrival of ``bx`` (see below)
     - a 0.74 ns hold delay cell between the bx wake copies and the pin
   * - the LEF's obstructions are the die outline
     - the bounding box of the routed shapes moved with each route, and the top's macro check failed on six differences

Attempt 1: the wake pin after the tree
--------------------------------------

The first run of this flow read -0.106 ns of setup after the tree, on one path only: ``wake_copy_q[0]_reg`` (bx) through ``hold4523`` (``sg13g2_dlygate4sd3_1``, 0.744 ns), the OR of the wake terms and the port buffer to ``wake``. Read without the delay cell on the tree's database, the pin has +0.496 ns of setup and -0.040 ns of hold at the fast corner, because its earliest budget counted from ``core`` and so carried the hold margin of 0.35 ns between the two clocks. A delay cell that gives hold what it asks costs about three times as much setup at the slow corner (``sg13g2_dlygate4sd1_1``: hold +0.077 ns, setup -0.233 ns). The margin covers the partition's own two clock pins, fed by the top from separate branches; the top captures ``wake`` on the trunk 3.8 ns ahead of the partition's registers and has those 3.8 ns in hand at hold. The earliest budget therefore counts from ``bx``, the clock of the copies, and the pin keeps a hold check with the ordinary uncertainty (+0.180 ns at the fast corner after the tree, from ``busy_reg``). A trial with an earliest budget of -2.0 ns against ``core``, tried first, asked for 2 ns more hold instead of less (-2.007 ns after the tree) and was stopped; sign-off's early run passes the final constraints (``sdc`` 21 of 21, ``constrained`` 19 of 19).

Attempt 2: routing
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - p05
     - p06
   * - setup and hold after the tree
     - not recorded here
     - +0.012 ns, +0.082 ns (fast)
   * - first global route
     - no overflow
     - no overflow (Metal2 49.6%, Metal3 49.4% used)
   * - setup at global route, before repair
     - -0.628 ns
     - -0.598 ns
   * - repair at global route
     - 14 hold buffers
     - 53 slew violations (29 cells resized, 24 buffers), setup 10 buffers, 22 cells sized up, 17 pin swaps; 1,126 endpoints inside the hold margin, 3 hold buffers (RSZ-0064: not all within the margin)
   * - after repair, global route parasitics
     - -0.049 ns, hold +0.069 ns
     - +0.099 ns, hold +0.052 ns
   * - antenna diodes
     - 117 + 2
     - 129 + 10 + 5 + 1
   * - detailed routing, whole stage
     - 66 minutes on 8 threads
     - 63 minutes on 12 threads

The routed block, extracted at the start of the ECO, read -0.595 ns (TNS -0.963 ns) at three endpoints and +0.042 ns of hold at the fast corner, where global route had read +0.099 ns::

   u_fifo.g_entry[12].u_gate.u_cell/GATE (sg13g2_slgcp_1)   24.906   25.501   -0.595 (VIOLATED)
   u_fifo.g_entry[28].u_gate.u_cell/GATE (sg13g2_slgcp_1)   25.000   25.033   -0.033 (VIOLATED)
   u_pipeline.s1_word_q[32]_reg/D (sg13g2_sdfrbpq_1)    9.535    9.871   -0.335 (VIOLATED)

Two causes. The enable of FIFO entry gate 12 is clocked early, at 0.77 ns, and its path runs through three ``sg13g2_buf_2`` fanout buffers that drive 0.153 to 0.206 pF at 0.49 to 0.66 ns of slew once routed. The path into ``s1_word_q[32]`` carries three ``sg13g2_dlygate4sd3_1`` in series, about 3 ns at the slow corner, put in before routing; once extracted, hold through them is 0.517, 0.979 and 1.533 ns. The ECO as first run would have sized the first path and routed every wire again with the delay cells still in place, so it was stopped, and a step went in ahead of its repair that takes out, one at a time, each hold delay cell whose output is short of the setup margin while its hold slack exceeds its own fast-corner delay with the hold margin and 0.05 ns more. A probe on the routed block with its own parasitics took out one cell (``hold4584``, 0.366 ns at the fast corner) and then sized five cells up, which read +0.225 ns of setup and +0.042 ns of hold. Run without an incremental global route, the same sizing stopped with a segmentation fault (signal 11 in ``RepairSetup::repairSetup_Legacy``), as in p05's probe; the ECO starts one before it repairs.

ECO and finish
--------------

The ECO then took out ``hold4584`` (setup -0.335 ns and hold +1.533 ns at its output, 0.366 ns of delay at the fast corner), sized five cells up on the two gate enable paths (``repair_timing -sequence sizeup``, which also took out one buffer), found no hold violation within its margin of 0.02 ns, and put a buffer at ``scan_in[2]`` (below). Seven cells changed, so every signal wire was routed again: twelve rounds from 13,294 violations to 0, one antenna round of 4 diodes, 3,356 s for the stage with the top's ECO routing beside it on eight threads. The finish stage's extraction reads +0.327 ns of setup at the slow corner and +0.071 ns of hold at the fast corner (design area 678,970 um2, 64% of the core).

The first sign-off of this run, on the ECO without the port buffer step, passed setup and failed one item of its own::

   FAIL  electrical   18 of 19 items passed, 367 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]

In the routed database ``scan_in[2]`` ran from the pin to an antenna diode and the scan input of ``u_pipeline.u_tracker.remainder_q[14]_reg``: repair before routing had taken out the buffer that ``buffer_ports`` put there at placement. The ECO now puts a buffer at every input pin whose net reaches a cell other than a buffer or a hold delay cell (antenna diodes aside). Its first version counted a hold delay cell as unbuffered and would have buffered 102 pins, the clock pins among them; it was stopped before routing and the rule was corrected, since sign-off's check had passed the other 101 pins, among them ``cfg_valid``, ``scan_in[3]`` and lane pins whose only load is a hold delay cell, and ``clk_core`` with its two branch buffers. The rerun placed one buffer, at ``scan_in[2]``.

Sign-off
--------

``signoff run signoff/hit_partition.toml -j 8 --record`` on the final database, with the setup row taken out of ``signoff/pending`` (the first sign-off had said "nothing fails under the pending row ... remove the row")::

   PASS  electrical   19 of 19 items passed, 424 s
   PASS  slack        36 of 36 items passed, 458 s
   PASS  clocks       13 of 13 items passed, 597 s
   PASS  drc          3 of 3 items passed, 1742 s
   figures: ... cell_area_um2=4.273e+05 wire_length_um=1.8093e+06 power_mw=19.864 period_ns=8.333 setup_slack_ns=0.049734 hold_slack_ns=0.070344 ...
   SIGNOFF PASS hit_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.050 ns at the slow corner and hold slack +0.070 ns, against +0.327 ns and +0.071 ns on the flow's own extraction, so sign-off read setup 0.28 ns slower than the flow here (0.165 ns in p05). Static IR drop is 0.111% (VDD) and 0.110% (VSS), power 19.86 mW, DRC 0 in 1,742 s, LVS clean, and the clock check passes 13 of 13 items, port-register skew among them. The run wrote its figures to ``runs/signoff.csv``.

Strict antenna deck (``make antenna-strict-hit_partition``): no metal ratio above 220 and no other marker, on the GDS of the first ECO (worst 200.6) and on the final GDS (worst 204.8).
