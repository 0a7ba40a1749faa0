Whole run r12 (p12; the top stopped at its ECO)
===============================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of main at e35b40d, with an empty build folder, on a new machine of 15 cores with the make rules' thread counts (stages on eight threads, detailed routing on twelve for the partition and six for the top). This was the first whole run with the ECO change of design review R59 (resized cells that still fit where they stand are locked before the ECO's detailed placement, and resized cells that moved go back near their sites where a free site lies within four rows and 40 um).

Result
------

The partition p12 is SIGNOFF PASS, 29 checks passed: setup +0.028778 ns, hold +0.064793 ns, power 19.868 mW, 15,744 timed endpoints, DRC 3 of 3 (699 s), LVS 12 of 12, routing 6 of 6, IR drop 2 of 2. Sign-off's own last line::

    SIGNOFF PASS hit_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's ECO stopped in its detailed placement checks, so the top has no ECO database and its sign-off stopped with errors on the missing files. The run was stopped there; the project's own checks were not run.

::

    eco: 3 of 13 resized cells fit where they stand and are kept there
    eco: 0 of 13 resized cells returned near their sites
    [WARNING DPL-0004] Placed in rows check failed (1).
     wire3213
    [ERROR DPL-0033] detailed placement checks failed.

Cause (design review R60). The ECO's test of whether a resized cell fits where it stands read the site grid and the other cells of its row, but not the row's extent. ``wire3213``, sized from ``sg13g2_buf_8`` to ``sg13g2_buf_16``, stood at the east end of row ``ROW_85_2`` (x = 2,888.16 to 3,413.76 um) beside the halo of lane 1's 512x32 SRAM; after the sizing its box ran from 3,407.52 to 3,419.52 um, 5.76 um past the row's end. The test locked it there, the placement left it, and the placement checks failed. This was found by running the top's ECO again on r12's routed database with a probe that printed the cell and its row before and after the placement. The same test also took region membership from the instance alone, while both levels hold their region cells through a group, so a group member counted as outside its region.

Fix (commit 4ab8221). A resized cell is locked in place only if its box lies inside one row at its height, inside its own region if it has one, and outside every other region; membership is read through the instance's group as well. On the database of the probe, the new test leaves ``wire3213`` free and passes every other placed cell of the top except the six cells of the clock gate bank, which stand fixed inside the ungated region without belonging to it and are never resized.

Trial of the fix on r12's top
-----------------------------

The top's ECO with the fix (4ab8221), then its balance and finish stages, were run on r12's routed top and p12's views, outside make and on four threads (the make rules pin eight), with the GDS streamed as the GDS stage streams it. The ECO kept 2 of 13 resized cells in place and moved none past a row's end; its placement checks passed. The balance stage read setup +0.071 ns and hold +0.048 ns at its first measurement, and the finish read setup +0.073 ns, hold +0.048 ns (fast) and +0.086 ns (slow). ``signoff run signoff/ishim_hf.toml`` on that trial, with its own output folder and no record, gave::

    SIGNOFF PASS ishim_hf: 31 passed; not applicable: frozen, rebuilt, faults

with setup +0.072665 ns, hold +0.048038 ns, power 153.79 mW, DRC 3 of 3 (1,363 s), LVS 12 of 12, IR drop 2 of 2, and ``levels`` passing on p12's report. This is a trial on a partly hand-run flow, not a whole run; the whole run r13 repeats it from a clean checkout.

The partition's resized cells
-----------------------------

The partition's ECO kept 3 of 17 resized cells in place and returned none. Its ``eco_moves.txt`` lists 14 cells that the placement moved, from 0.96 um (``_12806_``) to 149.82 um (``wire3726``, sized up to ``sg13g2_buf_16``), the same as the trial on r11's routed partition. A probe on r12's ECO database counted the cells in the rows around ``fanout687`` (moved 124.62 um): rows ``ROW_200`` to ``ROW_208``, within 40 um of its site on either side, are fully taken, so there is no free site for the return step in its window there, and the placement put each cell at the nearest free site, as far as it had to go. Setup still passed at sign-off by 0.029 ns. The dense rows lie east of the centre, between x = 880 and 960 um and y = 760 and 800 um; why the tree and route stages left no room there has not been studied yet.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
   * - ``hit_partition``
     - synthesis 13 s, place 71 s, tree 40 s, route 1,914 s, ECO 1,349 s, finish 164 s, GDS 4 s, views 10 s a corner
   * - ``ishim_hf``
     - synthesis 20 s, place 118 s, tree 398 s, route 1,703 s, ECO stopped after about 20 minutes
   * - sign-off
     - partition 699 s to its last check (DRC)
