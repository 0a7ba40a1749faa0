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

Pending.
