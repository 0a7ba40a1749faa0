Whole run r29: release 1.2's repairs laid out (p29, t29)
========================================================

This run builds both levels after the repairs of design review R86 to R92 (lane intake, late words, resets, latency order, uplink stalls, the clock report and the reset assertion) and the flow changes that the r28 databases called for. It is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of main with an empty build folder, on a machine of 15 cores, with the make rules' thread counts.

Causes found on r28's databases
-------------------------------

r28 (c99c07c) stopped in the ECO stage at both levels. Its partition was rebuilt from a clean clone of aceb941 (same partition inputs) to read what had not been read. The route stage repeated exactly: -0.941 ns and -12.097 ns TNS after its repair, as in r28.

Setup after the route stage's repair. The repair at global route met -0.546 ns, and the hold repair with its margin of 0.15 ns then put about 800 delay cells into rows about 97% full. The placement after it moved cells by 5.9 um on average and up to 171.7 um, the wire length grew by 8%, and setup fell to -0.941 ns, through a ``sg13g2_nand2_1`` that then drove 208 fF at 1.957 ns slew::

    total displacement     133305.7 u
    average displacement        5.9 u
    max displacement          171.7 u
    delta HPWL                    8 %

Trials from the same tree database, each stopped before the detailed route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup after the route stage's repair (ns)
   * - r28, repeated
     - none
     - -0.941
   * - hold margin
     - route-stage hold margin 0.1 ns (average move 0.3 um, largest 59.7 um)
     - -0.568
   * - second repair
     - as above, and a second setup repair after the hold buffers are placed
     - -0.480
   * - tree-stage repair
     - as above, and the tree stage's setup repair without buffering
     - -0.397
   * - buffer removal
     - ``remove_buffers`` on 32 chained buffers before global route
     - not judged: the command removed all 5,986 buffers of the block (``RSZ-0026``) whatever list it was given

The remaining path ran from the delay tracker's length register through its adder and clamp into the divider's restart and pending flag, over 30 logic levels, and in the tree stage's repair it had gained nine ``sg13g2_buf_2`` in series (``rebuffer4620`` to ``rebuffer4630``, about 1 ns), which the buffering move had left while isolating the same loads again and again. The tracker now sees a length move one cycle after the new length is registered, from a registered copy of the old one (``delay_tracker``), and the partition of the repaired RTL then read +0.048 ns after the same route-stage repair in a trial.

Overlap after the ECO's room-making. The placement check found ``fanout981`` over ``_15527_`` in row 699,300 again. A trace of every move showed that a neighbour's span was recorded shifted twice: ``getBBox`` returns the instance's own box, which moves with it, and the span was read from it after the move, so ``_16038_`` was recorded at 975.84 um while it stood at 973.44 um, and the next room-making in that row moved ``fanout981`` onto ``_15527_``. With the edges read before the move, the room-making on the same routed database left no overlap and the placement check passed. The top's overlap in r28 (``wire8477`` over ``partition_antenna_300``) comes from the same code.

Changes in this run
-------------------

Flow: the tree stage's setup repair without buffering, the route stage's hold margin at 0.1 ns and a second setup repair after the hold buffers, the ECO's spans read before a move, delay buffers before the partition's SRAM clock pins (five on the net that feeds the four alone, two more on each bin table's own pin), and the band's eight south rows left open in the placement's second pass, because the rest of the partition no longer fitted its free area with the whole band blocked (``GPL-0301``, 101.1%).

RTL and checks: the mends of R86 to R92 (see the design review chapter) and the delay tracker's registered length compare.

Results
-------

The run was made at commit 2d669fa. The partition p29 reached SIGNOFF PASS. The top t29 did not get past its route stage: its first global route did not converge, and it was stopped by hand after 98 minutes, in at least its third round of 50 extra iterations, each round taking the non-default rule off more clock nets (``GRT-0273``, six nets). Its placement held 28,972 cells against 23,458 in r28's build, and synthesis gave 834,907 um2 against 781,563 um2 (+7%). A count of generic gates per module (Yosys with the hierarchy kept, after ``techmap`` and before technology mapping, at aceb941 and 2d669fa) puts the growth in the progress trackers, 1,910 to 2,891 gates each of four (the limit ``M`` and the terms of hits known at the top), and in the reorder controls, 2,052 to 3,379 each of two (the write order registered for every pair of sources and the held-back lane), while each merge input fell from 1,455 to 1,319. Where the global route overflows was not read. Its tree stage read -0.093 ns (TNS -0.217 ns) after repair. Because the top was not built, ``make signoff``'s views, the top's sign-off and the project's checks that need the top (clock report, flat timing, scan shift of the top, idle power, the top's strict antenna deck) did not run or failed on the missing top, and no release was made.

The partition's sign-off line::

    SIGNOFF PASS hit_partition: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... synth_cells=17567 ... cell_area_um2=4.6344e+05 wire_length_um=1.8575e+06 power_mw=19.788
      period_ns=8.333 setup_slack_ns=0.16831 hold_slack_ns=0.044994 timed_endpoints=16746 exceptions=9

.. list-table::
   :header-rows: 1

   * - Figure
     - p24b (f353d01)
     - p29 (2d669fa)
   * - verdict
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS, 30 checks
   * - setup, slow corner
     - -0.115 ns
     - +0.168 ns
   * - hold, fast corner
     - +0.031 ns
     - +0.045 ns
   * - route stage after repair (flow's own estimate)
     - +0.082 ns (r24)
     - +0.134 ns (-0.941 ns in r28)
   * - routed, before the ECO (flow's extraction, sign-off scaled)
     - not read
     - -0.132 ns, 3 cells resized by the ECO
   * - ECO room-making
     - 4 rows and 20 um
     - 3 cells placed, no overlap, placement check passed
   * - power
     - 20.44 mW
     - 19.788 mW
   * - static IR drop
     - not read
     - 0.117% (VDD), 0.110% (VSS)
   * - DRC, LVS, frozen outline
     - 3 of 3, 12 of 12, 1 of 1
     - 3 of 3 (1,592 s), 12 of 12, 1 of 1
   * - gate-level runs
     - passed
     - 24 of 24
   * - route stage, ECO stage
     - not read
     - 3,791 s, 3,433 s (with the top's tree and route stages beside them)

The partition's detailed route needed nine iterations (6,613 violations after the second, none after the eighth) and took 3,791 s, against 5,071 s in r28's repeat. The core leaves of the partition's tree stage spread from 1.643 to 2.127 ns, the SRAM pins now among them (1.23 to 1.52 ns against 1.84 to 2.00 ns before). The clock report over both levels, which counts them, did not run, because the top was not built.

``runs/signoff.csv`` is left as release 1.1's run wrote it, because this run recorded the partition alone.

The RTL, flow, constraints and scripts at 2d669fa equal those of the commit at which this record was written. The benches do not: the sign-off's bench, coverage, mutant and gate-level checks of p29 ran the partition bench as it stood at 2d669fa, before the tests of R86 to R90 (test=output_stall and the ``out_late`` checks among them) and the top bench's reset timing were merged. Those tests pass in the CI test of the later commit f65e7fc, on the RTL only.

What failed or was not checked
------------------------------

- The top: stopped in its route stage (above), so no top sign-off, no flat timing, no clock report and no idle power.
- The design review of the mends (R93 to R101) found faults that this run's RTL still has.
- The layout image of the partition is ``runs/images/p29_partition_final.png``, drawn from its finished database.
