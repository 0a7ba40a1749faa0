Whole runs r30 and r31: the top of release 1.2 routed (p31, t31)
================================================================

Both runs are ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of main with an empty build folder, on a machine of 15 cores, with the make rules' thread counts. r30 (5ea802d) was stopped in the top's route stage for a constraint fault, and r31 (22b1e82) was started in its place. The session ended while r31's top ECO was running, so neither level reached the end of ``make signoff`` and no release was made.

Causes found on r29's databases
-------------------------------

The top of r29 did not route, because its logic had outgrown the centre. Release 1.2's mends grew the top's synthesis from 18,896 to 23,796 cells, mostly comparators (``sg13g2_xnor2_1`` 973 to 1,603), and at the placement density of 0.55 the lanes' merge inputs and progress trackers spilled into the south channel at the centre's mouths, where the partitions' output streams already take the horizontal tracks. A global route of five rounds with the clock rule off, run on each placement, counts the overflow:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow
     - Where
   * - r28 (aceb941), which routed
     - 135
     - 128 of it in blocked gcells
   * - r29, density 0.55
     - 1,490
     - south channel, x 2,000 to 2,400 um and 3,800 to 4,200 um
   * - r29's netlist, density 0.45 and 0.50
     - 1,951 and 1,386
     - moved west, to x 1,800 um
   * - r29's netlist, density 0.65 and 0.72
     - 598 and 569
     - x 2,200 um and 3,800 um
   * - 0.72, the channel at the centre's mouths blocked during placement
     - 706
     - under lane 0's 512x16, x 2,800 um
   * - 0.72 with the smaller progress tracker
     - 16
     - x 2,800 um

The progress tracker compared each of its five sources with a 12-bit limit twice, against the base and against base + 1. It now tests base + 1 as D + 1 against the same limit, with one term for a source at the base. Yosys proves the module equivalent to the old one (372 of 372 equivalence cells), and the same script leaves five unproven with the new term left out. The top's synthesis fell to 21,276 cells.

On the tree database of that placement, the global route with the former adjustments of 0.3 on Metal2 and Metal3 converged only after 33 extra rounds, and the nets that the rounds moved detoured round the crowded channel: setup read -7.93 ns at the global route and -3.58 ns after the route stage's repair. With 0.2 on Metal2 and 0.15 on Metal3 it converged in five rounds and read -0.85 ns. Taking ``sg13g2_buf_1`` out of the placement's repair as well read -1.18 ns, and was not taken.

Run r30
-------

r30's top route stage read -1.855 ns after its repair, on four antenna diodes that the router's antenna repair had put on the reset logic (``ANTENNA_34`` to ``ANTENNA_37``)::

    Startpoint: rst_bx_n (input port clocked by bx)
    Endpoint: ANTENNA_35/A (internal path endpoint)
    ...
                                        -1.855   slack (VIOLATED)

The reset pins' bound of 2.0 ns was set from the pins alone. With the clear and preset arcs on (design review R92), it also held every path through the synchronizers' clear pins, and a diode pin is an endpoint that the reset override does not list. The bound now ends at the synchronizers' clear pins. On r30's tree database with a diode on the same net, the old constraints read -1.01 ns at that pin and the new ones leave it unconstrained, while the clear pins keep the bound (+1.19 ns). r30 was stopped and r31 started from the corrected commit.

Results of r31
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - p29 or t29 (2d669fa)
     - p31 or t31 (22b1e82)
   * - top synthesis, placement
     - 23,796 cells; 28,972 cells
     - 21,276 cells; 26,620 cells (27.8% of the rows)
   * - top tree stage after repair
     - -0.093 ns (TNS -0.217 ns)
     - -0.343 ns (TNS -1.140 ns), hold +0.063 ns
   * - top global route
     - not converged after 98 minutes
     - 5 extra rounds, no overflow; -0.895 ns before repair
   * - top route stage after repair
     - not reached
     - -0.085 ns (TNS -0.262 ns), hold -0.014 ns (fast, left to the ECO)
   * - top detailed route
     - not reached
     - 0 violations, 6,256 s with the partition's route and ECO beside it
   * - partition route stage, ECO stage
     - 3,791 s, 3,433 s
     - 4,164 s, 3,051 s
   * - partition at its finish stage (flow's extraction)
     - +0.168 ns at sign-off
     - +0.210 ns, hold +0.029 ns (fast)
   * - partition sign-off
     - SIGNOFF PASS, 30 checks
     - 30 checks passed (setup +0.20837 ns, hold +0.031029 ns, power 19.786 mW, DRC 3 of 3, LVS 12 of 12, gate-level runs 24 of 24, ``frozen`` 1 of 1); SIGNOFF FAIL on ``record`` alone

The partition's sign-off was started by hand on r31's finished partition, because ``make signoff`` starts it only after the top's ECO. It ran without ``--record``, so its ``record`` check compared the figures with release 1.1's in ``runs/signoff.csv`` and failed, as any run of release 1.2's partition must; every other check passed::

    fail synth_cells: 17567, recorded as 13586 (within 272)
    fail timed_endpoints: 16746, recorded as 15744 (within 315)
    figures: ... power_mw=19.786 period_ns=8.333 setup_slack_ns=0.20837 hold_slack_ns=0.031029 ...
    SIGNOFF FAIL hit_partition (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

It ran the benches of 22b1e82, before test=wrap, which is a top bench test. The top's ECO was in its detailed route when the session ended; the top's balance, finish, sign-off and the project's checks that need the top did not run.

The layout images are ``runs/images/p31_partition_final.png`` (finished partition) and ``runs/images/t31_top_route.png`` (the top after its route stage).

The top's mutant check
----------------------

The CI test at 22b1e82 failed at the top's mutant check: 25 of 30 mutants caught against 26. The progress tracker's new text changed the draw, and the new survivor is the idle term of the tracker (``progress_tracker.sv:162``, ``~|sequence_valid`` stuck at 0). Among the other survivors of that draw is the partitions' wrap pin (``ishim_hf.sv:181``), which changes a partition's counter copy only in the eight crossings before the wrap, and only a BC0 in those crossings shows it. The top bench's new test=wrap sends such a BC0 (the new count starts at sequence number 4090) and fails with that mutant (``uplink 0 word 0016e17494ee (crossing 1, time 5358) matches no pending hit``). r31's sign-off would have run the bench of 22b1e82, without test=wrap, so its top would have failed this check. The top's function check at 59c9f47, with test=wrap, passes its mutant check with 26 of 30 caught; the idle term, the partition copy's unreset ``previous_q``, the divider's step-15 clear of its quotient register (whose old bits shift out within the same 15 steps) and a gate hold term of the clock control survive.

What failed or was not checked
------------------------------

- The top: no ECO result, sign-off, clock report, flat timing, scan shift or idle power on release 1.2's layout.
- ``runs/signoff.csv`` is left as release 1.1's run wrote it.
- The design review faults R93 to R96 and R98 are still in the RTL that was laid out.
