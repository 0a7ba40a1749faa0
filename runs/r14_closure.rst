Whole run r14 (p14, t14)
========================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of main at f15cee3, with an empty build folder, on the same machine as r12 and r13 (15 cores) with the make rules' thread counts (stages on eight threads, detailed routing on twelve for the partition and six for the top). The run took 1 h 40 min (22:02 to 23:43 by the machine's clock), idle power included. It differs from r13 by the top's abstract stage (the clock tree paths of its Liberty models, design review R61); the detailed routes did not repeat r13's to the wire.

Result
------

Both levels are SIGNOFF PASS, and ``make signoff`` ended with no failed step. Its own last lines::

    SIGNOFF PASS hit_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ishim_hf: 30 passed; not applicable: frozen, rebuilt, faults, record
    make signoff failed steps: none

.. list-table::
   :header-rows: 1

   * - Figure
     - p14 (``hit_partition``)
     - t14 (``ishim_hf``)
   * - Setup (slow, sign-off)
     - +0.133574 ns
     - +0.07265 ns
   * - Hold (fast, sign-off)
     - +0.080546 ns
     - +0.049072 ns
   * - Power (sign-off)
     - 19.875 mW
     - 153.82 mW
   * - Static IR drop, VDD and VSS
     - 0.112% and 0.110%
     - 0.921% and 0.829%
   * - DRC (sign-off, time to its end)
     - 3 of 3 (641 s)
     - 3 of 3 (1,215 s)
   * - LVS
     - 12 of 12
     - 12 of 12
   * - Standard-cell area
     - 427,416 um2
     - 499,183 um2
   * - Port-register skew (slow)
     - 0.130 ns (core), 0.410 ns (bx)
     - (sign-off's clock check 13 of 13)

Both levels' IR drops add to 1.03% (VDD) and 0.94% (VSS) against 2.5% per rail.

The partition's finish read setup +0.134 ns and hold +0.081 ns; its ECO kept resized cells in place where they fit and moved ``wire3726`` 149.82 um again (20 resized cells, none returned). The top's ECO kept 2 of 13 resized cells in place and passed its placement checks.

Project checks
--------------

- Clock report, slow corner: core skew through the hierarchy 0.442 ns, bx skew 0.676 ns (at most 0.7 ns), insertion at the leaves 4.886 ns (at most 5.1 ns), skew at the bx and core crossings 0.390 ns, gate output spread 12 ps and latest gate output 0.300 ns, gated share of core registers 99.92%. Fast corner: 0.195, 0.279, 2.048 and 0.135 ns; gate spread 6 ps, latest gate output 0.129 ns.
- Flat timing: ``func`` setup +0.073 ns and hold +0.086 ns (slow), hold +0.049 ns (fast); ``shift`` hold +0.086 ns (slow) and +0.049 ns (fast); partition clock pin pairs at most 0.027 ns apart (``u_part0``, slow) against 0.03 ns; wake paths setup +0.137 ns or more (slow, ``u_part3``), hold +2.331 ns or more (fast).
- Scan shift: 8 of 8 chains at each level, every scan flop on a chain (3,034 in the partition, 2,784 at the top).
- Reset: 16 of 16 control outputs known after reset.
- Views: every item passes at both levels; the top's Liberty models have 270 of 270 arcs in corner order.
- Strict antenna deck: both levels pass, worst ratio 203.1 (partition) and 201.8 (top) against 220.
- Idle power: 7.527 mW against 116.391 mW at full load, 6.5%.

Each self-test failed as it should (scan shift, reset, clock report, flat timing, views and their SPEF case, strict antenna deck, idle power).

This is the first whole run from a clean checkout in which both levels are SIGNOFF PASS and every project check passes.

Release runs
------------

After the recorded run, ``signoff run signoff/hit_partition.toml --release`` and then ``signoff run signoff/ishim_hf.toml --release`` ran in the same clone and build folder. Their last lines::

    SIGNOFF PASS hit_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ishim_hf: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` check compared the figures of ``signoff.csv`` (17 of 17 for the partition, 21 of 21 for the top). DRC passed 3 of 3 at each level (319 s and 506 s), with the command's notes that the kit's extra rules were not run (a release of over 10,000 cells) and that density was not checked. This release is tagged ``v1.1``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
   * - ``hit_partition``
     - synthesis 13 s, place 59 s, tree 38 s, route 1,957 s, ECO 1,446 s, finish 127 s, GDS 4 s, views about 9 s a corner
   * - ``ishim_hf``
     - synthesis 20 s, place 94 s, tree 348 s, route 1,380 s, ECO 1,393 s, balance 513 s, finish 251 s, GDS 6 s, views about 10 s a corner
   * - sign-off
     - partition 641 s to its last check (DRC), top 1,215 s (DRC); the strict antenna deck 275 s (partition) and 700 s (top)

Layout pictures: ``images/p14_partition_final.png`` and ``images/t14_top_final.png`` (SRAMs red, partitions grey, standard cells blue), from ``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py`` on each level's ``6_final.odb``.
