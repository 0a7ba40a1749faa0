``make signoff`` from a clean checkout: five attempts (p07, t07)
================================================================

Release 1.0 is to come from one whole ``make signoff`` on a clean checkout. Before this run the two levels had been built by their stage scripts only, the top in a build folder of its own (p06, t06), and a whole run in the order of the make rules, the partition to GDS and then the top from synthesis, took about six hours. This record gives the changes made for a whole run, the five attempts at it, each started from a clean clone of main with an empty build folder, and what stopped each. No attempt reached sign-off, so release 1.0 is not made, and p06 and t06 remain the levels of record.

Changes for a whole run
-----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The top is built beside the partition. Its floorplan, placement, tree and route read the partition's views written from the partition's tree (``5_cts.odb``, placement parasitics), its ECO those from the routed partition (``6_route.odb``, extracted), and its balance and finish the finished partition's. The three LEFs must be equal, and the balance rule compares them.
     - In the order of the make rules the top waited 2.3 hours for the finished partition. The LEF holds only the die outline and the pins, which the floorplan sets. On p06's databases the slow view's arc from ``clk_core`` to ``wake`` at its smallest load read 2.83 ns from the tree, 2.61 ns routed and 2.59 ns finished.
   * - The routed views' extraction is read back through a SPEF.
     - Used directly in the session, the extraction gave the same arc 2.01 ns, 0.6 ns less than the block's own SPEF.
   * - ``make signoff`` runs the partition's route, ECO and finish in one background job, the top's stages in front, the partition's sign-off beside the top's balance and finish, and the project's checks beside the top's sign-off; ``SIGNOFF_FLAGS`` reaches both sign-off runs. Stamps are written through a file of each process's own.
     - Two makes run at once; neither builds a file that the other builds.
   * - Route threads: nine for the partition, six for the top, in these attempts.
     - The two routes run side by side on 15 cores.
   * - Every partition output got ``sg13g2_buf_4`` as its port buffer, in these attempts.
     - u_part3's ``wake`` drove the top's 83 fF from ``sg13g2_buf_1`` in t06 (design review R40). See "What the attempts showed" for why this did not reach the top's timing; it was taken back after the trials below.
   * - The top's route stage puts a diode beside each regional gate input, in the group of the ungated fence, and adds every cell that repair puts inside the fence to that group before each legalization.
     - Gate 0 of t06 had been moved 215 um by the legalizer when the router's antenna repair put a diode on its pin after detailed routing (R41).
   * - The clock report runs at the slow and the fast corner, one corner a session, and prints the insertion of each top region; ``make check-views`` checks the hand-off views.
     - The trunk note asks for both corners and for each region; the views had no check.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Stopped
     - Cause and change
   * - 0
     - 7a0391c, then 573eb02
     - after two and after seven minutes, by hand
     - To take in the clock report at the fast corner and the views check.
   * - 1
     - da12a39
     - in the top's route stage, by the flow
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net net4486``, after ``Load pin 'u_clock_control.u_gate_1.u_cell/SCE' is dont_touch. Cannot insert a buffer.``: with the new diode on each gate input, repair buffered the scan enable net in front of a dont_touch gate pin. Change (464fd57): the gates not dont_touch; ``SIGNOFF_FLAGS``.
   * - 2
     - 464fd57
     - in the top's route stage, hold repair, 40 minutes in, by hand
     - Without dont_touch on the gates, hold repair on global route parasitics legalized the whole top (28,807 cells, ``DPL-0005``) 17 times, about 2.5 minutes each. The partition, routed in 3,297 s, waited for the top's route before its ECO. Change (331f2de): the gates dont_touch again and their diodes put in after repair; the partition runs its ECO and finish as soon as it has routed.
   * - 3
     - 331f2de
     - in the top's tree stage, by hand
     - The route stage run alone on attempt 2's tree database legalized the top again and again in hold repair with the gates dont_touch and no diode yet on their nets, so the cause lies in hold repair on global route parasitics. Change (8775052): hold repair in the route stage held to one pass.
   * - 4
     - 8775052
     - in the top's route stage, hold repair, 35 minutes in, by hand
     - Five legalizations within the one pass. Change (ec2f203): no hold repair in the top's route stage; the ECO repairs hold on the extracted SPEF, where it legalized once in t06 (R43).
   * - 5
     - ec2f203
     - in the partition's ECO, by the flow
     - ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.`` right after the ECO removed one hold delay cell (``RSZ-0026 Removed 1 buffers``) with the incremental global router open. Change (f6dd304): such a cell is replaced by ``sg13g2_buf_2`` instead of removed (R42). The top's ECO had started on the partition's routed views and was stopped.

What the attempts showed
------------------------

Attempt 5 ran the partition to its ECO and the top through its route stage, side by side.

- Partition: placement 102 s, tree 74 s, route 3,055 s on nine threads beside the top's stages. After the tree: setup +0.087 ns, hold +0.024 ns (fast). Routed and extracted: setup -0.645 ns (``u_fifo.entry[1080]_reg/D``, whose ``sg13g2_o21ai_1`` drives 0.097 pF at 1.47 ns of slew; p06's routed block read -0.595 ns before its ECO), hold -0.027 ns.
- Top: placement 179 s, tree 531 s, route 3,099 s on six threads. After the tree: setup +0.049 ns, hold +0.097 ns. After repair at global route: setup -0.258 ns. All six regional gates stand LOCKED in their bank after detailed routing and the router's antenna rounds (route summary), where gate 0 had moved 215 um in t06.
- The partition's Liberty model gives every output the same load slope, about 4.4 ns/pF at the slow corner (0.42 ns of slew at 65 fF), with ``sg13g2_buf_4`` driving ``wake`` in this run as with ``sg13g2_buf_1`` in p06: ``write_timing_model`` does not carry the port buffer into the model. The stronger port buffer therefore gains the top's sign-off nothing on the wake paths (the arc at the smallest load is 2.55 ns against 2.61 ns). Change (e6ad0e9): the top's ECO puts its own ``sg13g2_buf_8`` beside each partition's ``wake`` pin, so that the model sees a short wire.

Trials after attempt 5
----------------------

Two stages were then run by hand on copies of the databases, each in a worktree of its own, with the flow of f6dd304 (partition) and e6ad0e9 (top).

- The partition's ECO and finish on attempt 5's routed partition (eight threads): the ECO ran through, replaced 9 hold delay cells by ``sg13g2_buf_2`` (``eco: 22 new or resized cells``) and routed every wire again with no violation. The finish stage read setup -0.267 ns at the slow corner and hold -0.013 ns at the fast corner, where p06's finish read +0.327 ns and +0.071 ns. The one setup path is ``_20686_`` (core) through a hold delay cell that it still needs and ``_13786_`` (``sg13g2_o21ai_1``, the only size of that cell) into ``u_fifo.entry[1080]_reg/D``: the gate drives 0.103 pF of wire at 1.56 ns of slew, and the sizing-only ECO has no larger size to give it. The placement that put it so far from its entry is the one that the stronger port buffers had moved, so those were taken back, and the partition's route threads set again to p06's twelve, to keep p06's placement, which is signed off. Whether the partition then closes as p06 did is open until the next whole run.
- The top's ECO with the wake pin buffers on t06's routed database with p06's finished views (six threads): four ``sg13g2_buf_8`` beside the wake pins, 43 changes, every wire routed again with no violation. Extracted and timed after it (before the balance stage): setup -0.142 ns at one endpoint, ``u_lane0.u_uplink_buffer.read_data_q[0]_reg/D`` (the SRAM read path of t06), and hold +0.053 ns at the fast corner. The wake paths to gates 3 and 5, which missed by 0.120 ns and 0.327 ns at t06's sign-off, read +0.387 ns and +0.270 ns, with ``u_part3/wake`` at 2.801 ns on the model and the new buffer driving the wire.

State
-----

Release 1.0 is not made, and ``make signoff`` has not yet run to its end. Open for the next run: the partition's setup with p06's placement kept (a sizing-only ECO cannot help a gate that has one size, such as ``sg13g2_o21ai_1`` driving a long wire), and the top's SRAM read path (-0.142 ns on the flow's extraction), whose SRAM is clocked 0.77 ns after its read register. Next: ``make signoff SIGNOFF_FLAGS="--release --record"`` on a clean checkout of main, started first in a session of its own, since the whole run is expected to take about four and a quarter hours (partition route about 55 minutes and ECO about 55, top balance 27, top sign-off about an hour).
