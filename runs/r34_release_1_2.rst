Whole run r34: release 1.2's RTL with the faster FIFO search (p34, t34)
=======================================================================

r34 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 3876c0c with an empty build folder, on a machine of 15 cores. Its RTL is that of d090151 to bb4dc73: the long-wait mend, the merge input's registered progress term and the FIFO's held search from registered pointer masks (f07f672), which main took out again at dbb5f45. Bench simulations and three CI runs shared the machine during the run, so the stage times are longer than an unloaded machine gives. The clone was brought forward to later commits of main while the run went on; those commits (up to bb4dc73) changed the top bench, documents and, at bb4dc73, the top's route stage and thread counts, and each stage ran on the files of the clone as they stood when it started.

The top's route stage stopped twice with RSZ-3006 (repair_design buffered regional gate 4's enable net in front of the gate's dont_touch GATE pin), so make signoff failed its top steps. Its recipe shell was stopped after that; the partition's chain and its sign-off ran on in their own shell. The rest of the recipe ran by hand with the same make targets and commands (route, ECO, views, the strict antenna deck, the top's sign-off with ``--record`` and the project's checks), on bb4dc73, which keeps the enable nets from the route stage's repairs and routes the top on twelve threads. Because bb4dc73 changed the top's settings, the top's stages ran again from synthesis; its placement and global route repeated the first attempt's figures exactly (-2.407 ns, TNS -90.222 ns before repair).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``hit_partition`` (s)
     - ``ishim_hf`` (s)
   * - placement
     - 178
     - 372
   * - clock trees
     - 176
     - 803
   * - route
     - 3,559
     - 9,594 (from bb4dc73, beside two CI runs)
   * - ECO
     - 4,921
     - 6,957 (beside bench builds)
   * - finish
     - 315
     - not ended when written

Partition p34
-------------

.. image:: images/p34_partition_final.png
   :alt: Finished partition of r34, p34
   :width: 800

``signoff run signoff/hit_partition.toml --record`` on p34 gave SIGNOFF PASS, 30 checks passed, rebuilt, levels, faults and record not applicable::

    SIGNOFF PASS hit_partition: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - p32 (4d8bca5)
     - p34
   * - setup after the clock tree stage's repair (flow, slow)
     - +0.067
     - -0.064
   * - setup at global route after repair (flow, slow)
     - not read
     - +0.149
   * - setup on the routed block with its extraction, before the ECO
     - -0.108
     - +0.240
   * - setup, sign-off (slow)
     - +0.008498
     - +0.235564
   * - hold, sign-off (fast)
     - +0.044034
     - +0.018599
   * - power, sign-off
     - 19.78 mW
     - 20.306 mW
   * - synthesized cells
     - not read
     - 18,856
   * - standard cell area
     - not read
     - 483,483 um2

DRC 3 of 3, LVS 12 of 12, gate-level runs 24 of 24, ``frozen`` 1 of 1 and ``mutants`` 2 of 2 passed. The mutant check's control draw left the FIFO's skid term (``hit_fifo.sv:84``) and the wait count's bit 3 stuck at 1 (``lane_tag_map.sv:84``) alive, within its bar. The figures that sign-off wrote to the clone's ``runs/signoff.csv`` are not committed, because the top of the same run is not signed off and the file keeps release 1.1's reference figures.

Top t34
-------

The top's route stage of bb4dc73 read, by the flow's own timing at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - t33 (d500493 on r32's partition views)
     - t34
   * - setup after the clock tree stage's repair
     - +0.035
     - -0.045
   * - setup at global route, before repair
     - -0.551
     - -2.407 (TNS -90.222)
   * - setup at global route, after repair
     - -0.014
     - -0.474 (TNS -7.701)

t33 did not carry the long-wait mend's changes to the progress tracker and the reorder control; t34 does. At global route before repair the worst path ran from lane 1's reorder control (``pending_valid_q[1]``) to ``u_lane1.u_store_high``'s ``A_DIN[1]`` over two long wires that the repair then buffered. After repair every violating endpoint lies in the progress trackers: from the window base copy (``window_q``) into the close register (``reached_q``, -0.474 ns) and from the sequence number through the two age compares into the progress register (``progress_q``, -0.468 ns)::

    Startpoint: u_lane1.g_input[0].u_progress.window_q[1]_reg  Endpoint: u_lane1.g_input[0].u_progress.reached_q_reg  -0.474 slack (VIOLATED)
    Startpoint: u_lane0.g_input[1].u_progress.sequence_number[3]_reg  Endpoint: u_lane0.g_input[1].u_progress.progress[4]_reg  -0.468 slack (VIOLATED)

Each path is a subtraction from the sequence number or the base followed by compares (the limit's adder on the first). A form of the tracker that has one compare on each path, proved cycle-exact against this one (``scripts/equiv/progress_tracker.sh``), took the two paths from 6.28 and 7.99 ns to 3.59 and 3.91 ns in a synthesis of the module alone; it is not in r34's layout.

The routed top read -0.353 ns with its extraction at the ECO's start (TNS -4.3 ns, 66 endpoints), against -0.474 ns estimated at global route, and hold +0.023 ns. The ECO's resizing (53 cells up) left six endpoints at -0.239 ns, all in the progress trackers::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.353 |       -6.1 |       -4.0 |     66 | u_lane1.g_input\[1\].u_progress.reached_q_reg/D
    final |       0 |      52 |        0 |      0 |     0 |    +0.0% |   -0.257 |       -3.6 |       -1.1 |     24 | u_lane0.g_input\[1\].u_progress.reached_q_reg/D
    final |       0 |       1 |        0 |      0 |     0 |    +0.0% |   -0.239 |       -3.1 |       -0.2 |      6 | u_lane0.g_input\[1\].u_progress.progress\[0\]_reg/D

So t34 misses setup whatever its balance and finish give, and its sign-off fails ``slack``; with the FIFO search of f07f672 in its RTL its ``mutants`` check fails too (25 of 30 in the CI run of bb4dc73). The ECO rerouted the top on twelve threads in 6,957 s and left no antenna violation by the flow's check. Its balance stage was running at the end of the session; balance, finish, the views and the top's sign-off did not run to their end.

What was not done
-----------------

- The top is not signed off, and no release was made. The partition's figures are not committed to ``runs/signoff.csv``.
- The top's setup miss was not repaired in this layout. The tracker with one compare on each path is in main's RTL from 5c98656 and has not been laid out.
- The clock report, flat timing, scan shift, four-state reset and idle power had not run on r34's layout when this record was written.
