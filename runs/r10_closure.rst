Whole run from a clean checkout (p10, t10)
==========================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of main, with an empty build folder, on 15 cores with the make rules' thread counts (stages on eight threads, detailed routing on twelve for the partition and six for the top). The partition p10 is SIGNOFF PASS. The top t10 is SIGNOFF FAIL on one check, setup at the slow corner: -0.068 ns at one endpoint of 6,226. Every other check of the top passes (29), and the project's checks pass except flat timing, which fails on the same endpoint and on two partition clock pin pairs by 2 and 4 ps. The run took 3 h 38 min to the end of the top's sign-off.

What changed since r09
----------------------

- The partition's constraints carry 0.30 ns of setup uncertainty between its two clocks on top of the capturing clock's own (1.05 ns into bx, 0.55 ns into core), derived like its hold margin from the top's separate clock branches (design review R53). Every partition stage ran again.
- Both finish stages put a diode in line with each SRAM input whose antenna ratio in ``check_antennas`` reads over 100, since the SRAM's layout holds about 15 um2 of Metal2 on those nets that its LEF leaves out (R54).
- ``make signoff`` runs the strict antenna deck and its self-test beside both sign-offs.

How it was run
--------------

The clone started at 278c1e3. A trial of the first SRAM diode placement on r09's top (the diodes left to detailed placement) then showed the strict deck passing one of its two nets and not the other, whose diode had landed 26 um aside. The diodes were placed in line with their pins in 8628fea, which changes ``flow/common/pin_diodes.tcl`` only, an input of the two finish stages alone. The partition's make was held (``SIGSTOP``) while its ECO ran, before its finish started; the clone was fast-forwarded to 8628fea, the partition's finish stamp was written with the new file's checksum (the stamp that its make had already taken held the old one), and the make was let go on. The top's finish stamp was taken later, from the new file. No stage whose inputs include that file had started, and every other stage's inputs are the same at both commits, so the run's results are those of a clean run at 8628fea.

The recipe ended right after the top's sign-off failed (R57): it runs under ``bash -e -o pipefail``, and the top's sign-off is piped through ``tee``. The checks and the strict antenna deck, started earlier in the background, ran to their end and their logs were read; idle power and its self-test were run by hand with the recipe's command line (``make THREADS=8 idle-power idle-power-selftest``).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
   * - ``hit_partition``
     - synthesis 38 s, place 157 s, tree 72 s, early views 55 s, route 3,537 s, routed views 113 s, ECO 2,683 s, finish 268 s, GDS 5 s, finished views 47 s
   * - ``ishim_hf``
     - synthesis 40 s, place 218 s, tree 854 s, route 3,596 s, ECO 3,109 s, balance 1,579 s, finish 550 s, GDS 14 s, views 61 s
   * - sign-off
     - partition 1,701 s (its DRC; ``-j 6``), top 2,638 s (its DRC; ``-j 11``)

The partition's route ran beside trial sessions on r09's databases and took 3,537 s against 2,744 s in the release run.

The partition (p10)
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - tree
     - +0.012
     - +0.082
     - before repair -1.370 ns (r09: -1.061 ns, without the margin)
   * - global route, after repair
     - -0.380 (one endpoint)
     - +0.088
     - the core-to-bx enable of ``u_fifo.g_entry[12]``'s clock gate, behind ``fanout753`` (``sg13g2_buf_2``, 0.306 pF, 0.97 ns of slew)
   * - ECO, routed and extracted
     - -1.859 (TNS -5.663)
     - +0.048
     - the same gate enable
   * - ECO, sizing pass
     - +0.162 (``repair_timing``'s figure)
     - no violation
     - 21 cells sized up, no hold cell replaced, no hold buffer; every wire routed again, 3 diodes in the antenna rounds
   * - finish
     - +0.067
     - +0.075
     - 7 SRAM input diodes, each within 1 um of its pin's x; no net over the ratio, no pin diode round
   * - sign-off
     - +0.067
     - +0.075
     - SIGNOFF PASS

.. image:: images/p10_partition_final.png
   :width: 60%

Sign-off of p10: SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and record not applicable). Setup +0.067 ns (slow, ``func``), hold +0.075 ns (fast, ``func``); shift mode +13.07 ns setup and +0.093 ns hold; DRC 3 of 3 (1,701 s), LVS, routing, antennas, clocks 13 of 13 (port-register skew 0.129 ns core and 0.409 ns bx at the slow corner, clock slew 92 ps at the typical corner), electrical 19 of 19, power 19.87 mW, IR drop 0.111% (VDD) and 0.110% (VSS), cell area 427,407 um2 (63.8% of the core with the SRAMs). The flow's finish read the same setup and hold to the picosecond.

The top (t10)
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - ECO, routed and extracted
     - -0.087 (TNS -0.218)
     - -0.074
     - with p10's routed views
   * - ECO steps and repair
     - -0.096 in the session (``repair_timing``'s figure, at the enable of regional gate 5, which then met)
     - no violation
     - 3 read registers moved to their SRAM pins; one ``sg13g2_dlygate4sd1_1`` on the clock pin of ``u_lane0.u_uplink_buffer.read_data_q[0]`` (+0.204 ns); 15 cells sized up, 14 hold buffers; every wire routed again. ``u_lane0.g_input[0].u_progress.reached_q`` stood at +0.050 ns in the session, so the skew step, which took failing registers only, left it
   * - balance, round 0 (as routed)
     - -0.070
     - +0.045
     - excess over the clock pin limits 0.420 ns
   * - balance, round 2 kept
     - -0.068
     - +0.046
     - excess 0.001 ns (pairs 0.028, 0.026, 0.030 and 0.008 ns; spreads 0.097 and 0.101 ns)
   * - finish
     - -0.068 (TNS -0.068)
     - +0.046
     - 16 SRAM input diodes in line with their pins; no net over the ratio, no pin diode round
   * - sign-off
     - -0.068
     - +0.046
     - SIGNOFF FAIL (slack)

.. image:: images/t10_top_final.png
   :width: 100%

Sign-off of t10: SIGNOFF FAIL, 29 checks passed and one failed, ``slack``: setup at the slow corner in ``func``, -0.068 ns at 1 of 6,226 endpoints, ``u_lane0.g_input[0].u_progress.oldest_q[5]`` to ``reached_q`` (about 6.6 ns of window compare logic, whose last cell, an ``sg13g2_o21ai_1``, reaches the flop at 0.58 ns of slew). Every other slack item passes: hold +0.046 ns (fast, ``func`` and ``shift``), shift setup +13.94 ns. DRC 3 of 3 (2,638 s), LVS, routing, antennas, macros, equivalence, RTL, the gate-level benches (24 of 24; uplink 1,981 hits per 1,000 cycles), mutants, crossings, clocks 13 of 13 (port-register skew 0.188 ns core, clock slew 103 ps at the typical corner), electrical 19 of 19, the level check on p10's report, power 153.74 mW, IR drop 0.920% (VDD) and 0.829% (VSS) fed at the south edge, cell area 499,024 um2.

Both levels' IR drop adds to 1.03% (VDD) and 0.94% (VSS) against 2.5% per rail.

The project's checks
--------------------

Run by the recipe beside the top's sign-off, each with its self-test:

- ``make checks``: scan shift 18 of 18 (every chain of both levels' final netlists; chains of 191 to 937 flops in the partition and 1,192 to 3,849 at the top); the four-state reset simulation 16 of 16 outputs known. Both self-tests failed as they should.
- ``make clock-report``: every figure meets its target. Slow corner: gate output spread 12 ps, latest gate output 0.300 ns, insertion 4.856 ns, skew through the hierarchy 0.458 ns (core) and 0.648 ns (bx), 0.386 ns at the crossings, 99.92% of the core flops behind regional gates. Fast corner: 6 ps, 0.129 ns, 2.039 ns, 0.204 and 0.269 ns, 0.131 ns. The self-test failed as it should.
- ``make flat-timing``: FAIL on three items, all in ``func`` at the slow corner. Setup misses by 0.068 ns at one endpoint, the top's own (above). The ``clk_core`` and ``clk_bx`` pins of ``u_part0`` and ``u_part2`` arrive 0.032 and 0.034 ns apart against the bound of 0.03 ns; the balance stage had kept them at 0.028 and 0.030 ns at the partition pins (R56). The core-to-bx clock gate enable inside the partitions that failed r09 now passes with the partition's setup margin. Hold passes in both modes at both corners (+0.047 ns slow, +0.046 ns fast), and every wake path passes (setup +0.180 ns, hold +2.335 ns at least). The self-test failed as it should.
- ``make check-views``: every item passes at both levels, the per-corner SPEF among them; the self-tests failed as they should.
- ``make antenna-strict`` (now part of the recipe): both levels pass, no ratio above 220 (worst 203.1 in the partition, 201.8 at the top); the self-test failed its long-wire case as it should.
- ``make idle-power`` (by hand, above): PASS, idle standard-cell power 6.5% of full load (7.517 mW against 116.317 mW, the partition counted four times; SRAMs left out), with activity from simulation on 382,332 of 382,332 pins. The self-test (every clock gate held open) failed at 107.5%, as it should.

Trials after the run
--------------------

The ECO's useful skew step now takes every register below 0.20 ns of setup slack in its session, not only failing ones (R55). A trial of the top's ECO with that change on t10's routed database (``build/hit_partition/routed`` views of p10, four threads) put ten skew cells in: ``reached_q`` (+0.050 ns in the session) got an ``sg13g2_dlygate4sd1_1`` of +0.207 ns, ``read_data_q[0]`` (-0.028 ns) one of +0.204 ns, and eight registers between +0.119 and +0.199 ns an ``sg13g2_buf_2`` of about 0.10 ns each, every one within its launched paths, hold and clock room. The trial's ECO then routed every wire again, as the ECO does, in 56 minutes on four threads beside the whole run's last steps. The balance stage, run on it with the change of R56 (its pair limit at 0.020 ns) and p10's finished views, measured the routed and extracted top at setup +0.071 ns, hold +0.048 ns (fast) and +0.088 ns (slow) in its round 0, where r10's balance had measured -0.070 ns, +0.045 ns and +0.054 ns; its round 1 read +0.073 ns with 0.070 ns over the pin limits left (from 0.396 ns). It kept its round 2: pairs at 0.024, 0.003, 0.004 and 0.001 ns, but the spread of the four bx pins at 0.128 ns and of the core pins at 0.108 ns, over its own 0.100 ns goal (0.041 ns over the limits in all). The finish stage then put in 16 SRAM input diodes, left no net over the antenna ratio, and read setup +0.073 ns and hold +0.049 ns. Sign-off's slack check alone on that trial top (``signoff run signoff/ishim_hf.toml --only slack`` into a folder of its own, with p10's views) passed 36 of 36 items: setup +0.073 ns, hold +0.049 ns. This is not a sign-off: the trial ran outside ``make``, from copies of r10's routed top and p10's views, and no other check, flat timing or the clock report ran on it. The higher pin spread adds to the skew through the hierarchy, which read 0.648 ns for bx against 0.7 ns in r10, and has to be read in the next whole run.

The balance stage's pair limit of 0.020 ns (R56) ran only in that trial, and the recipe's pipeline through ``tee`` that takes any status (R57) has not been run.

What is open
------------

- The top's setup, -0.068 ns at one endpoint (above and R55), and the two clock pin pairs in flat timing (R56): both changes are committed and wait for the next whole run.
- Release 1.1 is not made: the top is not signed off.
