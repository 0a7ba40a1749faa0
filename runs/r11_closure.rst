Whole run r11 (p11, t11)
========================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of main at f6674fd, with an empty build folder, on a new machine of 15 cores with the make rules' thread counts (stages on eight threads, detailed routing on twelve for the partition and six for the top). The run took 2 h 42 min to its end, idle power included; the stages ran about three times as fast as in r10, and the detailed routes did not repeat r10's to the wire.

First pass (commit f6674fd)
---------------------------

The partition p11 is SIGNOFF FAIL on one cause: its finish stage left one net open. The top t11 built on it passed every check of its own, setup included (+0.073 ns), and failed ``drc``, ``lvs`` and ``levels`` behind the partition.

Cause. The finish stage places a diode beside each SRAM input whose antenna ratio reads over 100 and legalises the diodes with ``detailed_placement`` (design review R54). That placement moved one cell that was already routed, ``ANTENNA_122``, a diode that the ECO route's ``repair_antennas`` had inserted, by 75.4 um (the log's "max displacement 75.4 u", one cell), from (896.64, 196.56) to (852.24, 228.69) um. Only the new diodes' nets were routed again, so ``net540`` stayed routed to the old site and open at the new one. In r10 that placement moved no routed cell.

Sign-off's own lines on p11:

- ``routing``: 1 of 20764 signal nets open: net540 (ANTENNA_122/A on Metal1 at 852.025 228.705 um does not reach _15775_/A1)
- ``lvs``: 1 opens: net540 is in 2 pieces, the smallest with ANTENNA_122/A (852.24, 228.69)
- ``parasitics``: 1 of 20763 loaded nets have no or partial parasitics, net540, at each corner
- ``slack``: setup -0.70815 ns, u_fifo.read_select_q[19]_reg/Q to u_pipeline.s1_word_q[32]_reg/D, 1 of 6266 endpoints; the path runs through the open net's part that the extraction kept. Hold +0.070 ns.

25 other checks of p11 passed: DRC 3 of 3 (572 s), IR drop 0.112% (VDD) and 0.110% (VSS), power 19.87 mW, clocks 13 of 13.

On t11, sign-off read setup +0.07265 ns and hold +0.049 ns, power 153.83 mW, IR drop 0.921% (VDD) and 0.829% (VSS), routing, parasitics, clocks and electrical passed. ``levels`` failed because p11's report says FAIL; ``lvs`` stopped with an error because nothing showed the partition clean; ``drc`` (5,831 s) checked inside the partition's SRAMs, since the partition was not signed off, and found 7,168 markers of ``metal1_pin_Offgrid`` in the kit's ``RM_IHPSG13_1P_BLDRV`` cell of ``RM_IHPSG13_1P_256x16_c2_bm_bist`` (a pin shape at x = 0.001 um inside that cell), which the partition's own sign-off keeps as a black box.

Project checks on the first pass: clock report met at both corners (slow: core skew 0.442 ns, bx skew 0.667 ns, insertion 4.899 ns, crossings 0.390 ns, gate spread 12 ps); flat timing failed on p11's -0.708 ns endpoint alone (four endpoints of the same cone), with every clock pin pair within 0.026 ns against 0.03 ns and hold passing in both modes at both corners; scan shift 18 of 18; reset 16 of 16; views check passed; strict antenna deck passed at both levels (205.1 and 201.8 against 220); idle power 6.5% (7.517 mW against 116.403 mW). Each self-test failed as it should.

Fix (commit 3df144f). ``reroute_diode_nets`` in ``flow/common/pin_diodes.tcl`` records every placed cell's location before ``detailed_placement``, and every cell that moved has its nets routed again with the diodes' nets; each moved cell is listed in the finish log (design review R58).

Stage times of the first pass
-----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
   * - ``hit_partition``
     - synthesis 11 s, place 48 s, tree 33 s, route 1,153 s, ECO 992 s, finish 134 s, GDS 4 s
   * - ``ishim_hf``
     - synthesis 16 s, place 85 s, tree 293 s, route 1,205 s, ECO 1,207 s, balance 467 s, finish 226 s, GDS 5 s
   * - sign-off
     - partition 572 s to its last check (DRC), top 5,831 s (DRC, with the partition's SRAMs inside)

Second pass (commit 3df144f)
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` again in the same clone and build folder after the fix. By the stamps, only the stages whose inputs changed ran again: the partition's finish and everything after it, and the top's balance and finish (the balance stage reads the partition's finished abstract). Stage times: partition finish, GDS and views as before; top balance 498 s.

The partition's finish log lists the move that R58 is about and its repair::

    reroute_diode_nets: ANTENNA_122 moved from 896640 196560 to 851520 226800
    reroute_diode_nets: 1 placed cells moved, 7 nets routed again

p11 is then SIGNOFF FAIL on ``slack`` alone, 28 checks passed: routing, LVS and parasitics pass, DRC 3 of 3 (660 s), hold +0.070 ns, and setup is -0.70815 ns at the same endpoint. The open net was therefore not the cause of the setup miss.

Cause of the setup miss. The path from ``u_fifo.read_select_q[19]`` to ``u_pipeline.s1_word_q[32]`` runs through three delay cells of the tree stage's hold repair, ``hold4584`` to ``hold4586``, and crosses the partition three times: the register's fanout buffer at x = 1,073 um, ``wire4083`` at 910 um, the logic at 385 to 470 um, ``hold4584`` at 290 um, ``hold4586`` at 269 um. A comparison of the routed database with the ECO's shows the ECO's sizing pass (+0.155 ns by ``repair_timing``'s figure, 21 cells sized up) and then its detailed placement, with every unchanged cell locked, moving the resized cells far from where the repair judged them:

.. list-table::
   :header-rows: 1

   * - Cell
     - Change
     - Moved (um)
   * - ``hold4586``
     - ``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd1_1`` (4.32 to 3.84 um wide)
     - 131.8
   * - ``fanout687``
     - ``sg13g2_buf_2`` to ``sg13g2_buf_4``
     - 124.6
   * - ``fanout750``
     - ``sg13g2_buf_2`` to ``sg13g2_buf_8``
     - 122.7
   * - ``fanout862``
     - ``sg13g2_buf_2`` to ``sg13g2_buf_4``
     - 100.8
   * - ``_13057_``, ``_13304_``, ``fanout851``, ``fanout749``, ``_13609_``, ``wire3726``, ``fanout912``, ``hold4585``
     - sized up
     - 92.3 to 26.0

``hold4586`` stood at (389.76, 861.84) um, in the north band, which the layout picture shows nearly full, and went to (269.28, 873.18) um although the narrower cell fitted on its own site; why the placement moved it was not found in this run. The ECO does not read timing after its placement, and every wire is then routed again. In r10 the same stage moved no cell of a critical path (its finish read +0.067 ns). This is design review R59, open, with its row in ``signoff/pending``. Next: every resized cell that moved goes back to its own site when that is free, or to the nearest free site within a few rows, and the ECO reads timing on the placed cells again before it routes.

.. image:: images/p11_partition_final.png
   :width: 60%

The top's sign-off on the second pass's p11 (its balance and finish ran again) is SIGNOFF FAIL on ``levels`` alone, 29 checks passed: DRC 3 of 3 in 1,163 s and LVS 12 of 12, each with the partition as a black box (sign-off's note: "passed in build/signoff/hit_partition/report.json"), setup +0.07265 ns, hold +0.049 ns, power 153.83 mW, IR drop 0.921% (VDD) and 0.829% (VSS), clocks 13 of 13. ``levels``: "hit_partition: build/signoff/hit_partition/report.json says FAIL".

.. image:: images/t11_top_final.png
   :width: 100%

The project's checks of the second pass read as in the first: clock report met at both corners with the same figures, flat timing failed on p11's path alone (-0.708 ns at four endpoints; clock pin pairs within 0.026 ns, hold +0.086 ns slow and +0.049 ns fast), scan shift 18 of 18, reset 16 of 16, views check passed, strict antenna deck passed at both levels, idle power 6.5%, each self-test failing as it should. The recipe ended at 17:37 UTC with "make signoff failed steps: signoff_hit_partition signoff_ishim_hf flat-timing". ``runs/signoff.csv`` holds the figures that the second pass's sign-offs recorded.

Trial of the ECO change
-----------------------

A database comparison around ``hold4586`` shows why the placement moved a cell that fitted: only unchanged cells were locked, and ``wire3726``, sized up from ``sg13g2_buf_4`` to ``sg13g2_buf_16`` (12 um wide), was placed on the sites of ``hold4585`` and ``hold4586`` in a row of delay cells, which then went 26 and 132 um away. ``flow/common/eco.tcl`` now also locks every resized cell that still fits where it stands, on the site grid and over no other cell, and after the placement puts each resized cell that moved back on the free site nearest its own within four rows and 40 um when that is nearer; ``eco_moves.txt`` lists every move.

Trial: the partition's ECO and finish on a copy of r11's second pass build folder (routed database of p11), on eight threads, routes on twelve. The ECO's log reads "3 of 17 resized cells fit where they stand and are kept there" (the two delay cells among them) and "0 of 17 resized cells returned near their sites": no free site lay in the window for the 14 that moved, and ``wire3726`` went 149.8 um. The finish read setup +0.047 ns and hold +0.077 ns (fast) against -0.708 ns and +0.071 ns. ``signoff run signoff/hit_partition.toml -j 12`` on the trial's GDS, with its own output folder and without ``--record``, passed 27 checks, DRC and LVS among them, and read setup +0.046667 ns and hold +0.077064 ns; it failed ``slack`` only on the pending row of the partition's setup ("nothing fails under the pending row ...: remove the row") and ``record`` on the setup figure that r11 recorded (-0.70815 ns), so it is SIGNOFF FAIL and not a sign-off. The top's ECO shares the change and was not run with it.

Not run: a third whole run from a clean checkout at 3df144f; the second pass kept the stages whose inputs did not change, which this record names above.
