Whole run r13 (p13, t13)
========================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of main at 4ab8221, with an empty build folder, on the same machine as r12 (15 cores) with the make rules' thread counts (stages on eight threads, detailed routing on twelve for the partition and six for the top). The run took 1 h 55 min to its end, idle power included. For the first hour a trial of the ECO fix on r12's top ran beside it on four threads (see the record of r12), so the routes and ECOs ran slower than they would alone.

Result
------

Both levels are SIGNOFF PASS. Sign-off's own last lines::

    SIGNOFF PASS hit_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ishim_hf: 30 passed; not applicable: frozen, rebuilt, faults, record

``make signoff`` then ended with ``make signoff failed steps: check-views``: one of the project's own checks failed, so the whole run does not meet the closing rule. Every other own check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - p13 (``hit_partition``)
     - t13 (``ishim_hf``)
   * - Setup (slow, sign-off)
     - +0.013149 ns
     - +0.072665 ns
   * - Hold (fast, sign-off)
     - +0.073562 ns
     - +0.049066 ns
   * - Power (sign-off)
     - 19.869 mW
     - 153.728 mW
   * - Static IR drop, VDD and VSS
     - 0.112% and 0.110%
     - 0.921% and 0.829%
   * - DRC (sign-off, time to its end)
     - 3 of 3 (723 s)
     - 3 of 3 (1,210 s)
   * - LVS
     - 12 of 12
     - 12 of 12
   * - Standard-cell area
     - 427,409 um2
     - 498,987 um2

Both levels' IR drops add to 1.03% (VDD) and 0.94% (VSS) against 2.5% per rail.

The partition's ECO again kept 3 of 17 resized cells in place and returned none; ``wire3726`` went 149.82 um, as in r12, and the finish read setup +0.013 ns (r12: +0.029 ns), equal to sign-off's figure. The top's ECO kept 2 of 13 in place and passed its placement checks. A probe on p13's databases counted the ten rows within 40 um of ``fanout687``'s site (x = 882.56 to 962.56 um, y = 763.56 to 801.36 um): 66.5% of their sites taken after placement (94 cells), 96.9% after the clock tree stage and its repair (169 cells), 97.7% after routing and 97.5% after the ECO. The tree stage's repair fills the rows where the ECO later sizes cells up, which is why its placement has to move them far.

Project checks
--------------

- Clock report, slow corner: core skew through the hierarchy 0.442 ns, bx skew 0.617 ns (at most 0.7 ns), insertion at the leaves 4.783 ns (at most 5.1 ns), skew at the bx and core crossings 0.390 ns, gate output spread 12 ps and latest gate output 0.300 ns, gated share of core registers 99.92%. Fast corner: 0.214, 0.235, 1.993 and 0.164 ns.
- Flat timing: ``func`` setup +0.073 ns and hold +0.088 ns (slow), hold +0.049 ns (fast); ``shift`` hold +0.087 ns (slow) and +0.049 ns (fast); partition clock pin pairs at most 0.020 ns apart (``u_part3``, slow) against 0.03 ns; wake paths setup +0.289 ns or more (slow), hold +2.288 ns or more (fast).
- Scan shift: 8 of 8 chains at each level, every scan flop on a chain (3,034 in the partition, 2,784 at the top).
- Reset: 16 of 16 control outputs known after reset.
- Strict antenna deck: both levels pass, worst ratio 204.8 against 220.
- Idle power: 7.507 mW against 116.302 mW at full load, 6.5%.
- Views: the partition's views pass every item; the top's fail one (below).

Each self-test failed as it should.

The views check
---------------

::

    FAIL Liberty delays slower at slow than typical than fast: 269 of 270, first out of order: ['->clk_bx cell_fall 4.49436/1.47953/1.89412']

Cause. The top's Liberty models are written by ``write_timing_model``. The ``max_clock_tree_path`` arc of ``clk_bx`` read, rising and falling, 2.293 and 4.494 ns (slow), 1.418 and 1.480 ns (typical), and 0.947 and 1.894 ns (fast): some values stop at the partitions' clock pins and others run on through the partitions' own trees, so the fast model's falling value lay above the typical one. ``report_clock_latency -include_internal_latency`` on r13's finished top, at the typical corner, put the latest bx register (``sequence_number[7]_reg``, at the top) at 2.831 ns rising and 2.963 ns falling, and the earliest sinks inside the partitions at 2.335 and 2.406 ns; neither set of values in the model is the insertion delay that the arc names.

Fix (commit f15cee3). After ``write_timing_model``, the top's abstract stage sets each clock pin's min and max clock tree paths, rising and falling, to the figures of ``report_clock_latency -include_internal_latency`` at that corner, and stops if the report or the model does not read as expected. Run on r13's finished top, the three models read:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` min, max (rise/fall), ns
     - ``clk_bx`` min, max (rise/fall), ns
   * - slow
     - 3.121/3.215, 4.519/4.732
     - 3.713/3.793, 4.527/4.719
   * - typical
     - 1.960/2.038, 2.870/3.018
     - 2.335/2.406, 2.831/2.963
   * - fast
     - 1.335/1.365, 1.972/2.049
     - 1.581/1.613, 1.936/1.989

``scripts/check_views.py`` on r13's views with these three models passes every item (270 of 270 arcs in order). That was run by hand on r13's build; the whole run r14 runs the changed stage from a clean checkout.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
   * - ``hit_partition``
     - synthesis 18 s, place 77 s, tree 38 s, route 2,286 s, ECO 1,820 s, finish 199 s, GDS 3 s, views about 10 s a corner
   * - ``ishim_hf``
     - synthesis 22 s, place 128 s, tree 457 s, route 1,786 s, ECO 1,918 s, balance 593 s, finish 239 s, GDS 5 s
   * - sign-off
     - partition 723 s to its last check (DRC), top 1,210 s (DRC); the strict antenna deck 275 s (partition) and 721 s (top)

Layout pictures: ``images/p13_partition_final.png`` and ``images/t13_top_final.png`` (SRAMs red, partitions grey, standard cells blue), from ``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py`` on each level's ``6_final.odb``.
