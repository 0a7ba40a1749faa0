Release run: ``make signoff`` from a clean checkout (p08, t08)
===============================================================

Release 1.0 comes from this run. Both levels were built by one ``make signoff`` in a clean clone of main with an empty build folder, on 15 cores, with the thread counts of the make rules (stages on eight threads, detailed routing on twelve for the partition and six for the top). The partition is p08, the top t08.

How it was run
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - What ran
   * - 1
     - 9dc6383
     - ``make signoff SIGNOFF_FLAGS="--release --record"`` in a clean clone (started 14:14). Every stage of both levels ran to the top's balance stage. The partition's sign-off, which ``make signoff`` starts beside the top's balance and finish, stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``: the command takes ``--release`` and ``--record`` only in separate runs. The partition's sign-off was then run by hand with ``--record`` on this build (p08a below): SIGNOFF FAIL, setup -0.148 ns at 2 endpoints. The make was stopped in the top's finish stage.
   * - 2
     - 11de260
     - The partition's ECO with a setup margin of 0.30 ns and a second sizing pass (see "p08a: the partition's first sign-off"), then ``make signoff SIGNOFF_FLAGS=--record`` again in the same clone and build folder (started 17:02). Stages rerun only when the content of their inputs changes, so this ran the partition's ECO, finish, GDS and views, the top's balance and finish (the partition's views had changed), the hand-off views, both sign-off runs, the project's checks and idle power; every earlier stage of both levels is the one of step 1, whose inputs are unchanged. A clean clone of 11de260 would have run the same stages with the same inputs. In step 2 the partition's sign-off ran (p08, below); the top's finish stopped (see "The top").
   * - 3
     - 8f2fb93
     - The top's finish stage stopped on an antenna violation in step 2 (see "The top"). With the change of 8f2fb93, ``make views`` ran the top's finish, GDS and views; then the rest of ``make signoff``'s recipe by hand, with the same command lines: the top's sign-off (``--record -j 11``) beside the project's checks, then idle power and its self-test (see "The project's checks" for the checks' thread count).
   * - 4
     - 8f2fb93
     - ``signoff run signoff/hit_partition.toml --release -j 4`` into a folder of its own, beside the top's stages: SIGNOFF FAIL, 29 checks passed (the record check among them, which compares the figures with ``runs/signoff.csv``), failed: slack, as in p08. The top's release run was not made: its sign-off run takes about 50 minutes after the top's record, and the top cannot pass it with its open and failing items.

Stage times
-----------

Each stage's time is the make rule's own count. The partition's route, ECO and finish ran in the background beside the top's stages; the top's route ran beside the partition's route, and its ECO beside the partition's ECO.

.. list-table::
   :header-rows: 1

   * - Level
     - Step 1 (9dc6383)
     - Step 2 (11de260)
   * - ``hit_partition``
     - synthesis 31 s, floorplan 2 s, grid 2 s, placement 134 s, tree 90 s, early views 56 s; route 2,744 s (twelve threads), routed views 84 s, ECO 2,481 s, finish 43 s, GDS 6 s, views 53 s
     - ECO 2,924 s, finish 65 s, GDS 7 s, views 63 s
   * - ``ishim_hf``
     - synthesis 46 s, floorplan 2 s, grid 13 s, placement 262 s, tree 825 s, route 3,676 s (six threads), ECO 2,981 s, balance 1,109 s; finish stopped by hand
     - balance 1,256 s; finish 1,627 s (step 3); GDS and hand-off views about 3 minutes

p08a: the partition's first sign-off
------------------------------------

The partition built in step 1 finished at setup +0.096 ns and hold +0.072 ns on the flow's own extraction; its ECO had stopped its one sizing pass at +0.042 ns against its margin of 0.2 ns (``Unable to repair all setup violations``). Sign-off (``--record``, 28 checks passed) failed on setup:

::

   FAIL  slack        35 of 36 items passed, 308 s
           fail setup/func/slow_1p08V_125C: -0.14797 ns (at least 0), _20686_/Q to u_fifo.g_entry[12].u_gate.u_cell/GATE; 2 of 6266 endpoints miss, by 0.2144 ns in all

The path runs from a core register through the write-enable decode (three fanout buffers, ``fanout753`` to ``fanout749``, driving 0.15 to 0.24 pF each) and 1.1 ns of wire buffers to the enable of entry 12's gate, which is clocked by bx. Sign-off read its arrival 0.27 ns later than the flow's finish stage (25.073 against 24.801 ns), with about 8% more capacitance on each wire of the path. p06 shows the same gap: its finish read +0.327 ns and sign-off +0.050 ns. On the finished block, one more sizing pass (``repair_timing -sequence sizeup`` with a margin of 0.30 ns) raised the flow's slack to +0.322 ns by sizing ``fanout750`` up from ``sg13g2_buf_2`` to ``sg13g2_buf_4``. Change (11de260): the partition's ECO has a setup margin of 0.30 ns and runs one sizing pass of its own ahead of the common one. In step 2 the first pass reached +0.251 ns and the second +0.324 ns (9 cells sized up).

The partition (p08)
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - placement, ideal clocks
     - -0.142 (TNS -0.345)
     - -0.545
     -
   * - tree, after repair
     - +0.012
     - +0.082
     -
   * - global route, before repair
     - -0.598 (TNS -8.157)
     - +0.008
     -
   * - global route, after repair
     - +0.099
     - +0.052
     - no gcell over capacity
   * - routed and extracted
     - -0.535 (TNS -0.843)
     - +0.046
     - the same in both steps
   * - ECO, step 1 (margin 0.2 ns)
     - +0.042 after repair
     - no violation
     - 3 cells sized up, 1 hold delay cell replaced by ``sg13g2_buf_2``, 1 port buffer (``scan_in[2]``); every wire routed again
   * - finish, step 1 (p08a)
     - +0.096
     - +0.072
     - sign-off: -0.148 ns, see above
   * - ECO, step 2 (margin 0.30 ns, two passes)
     - +0.251, then +0.324 after repair
     - no violation
     - 9 cells sized up, 1 port buffer (``scan_in[2]``), no hold delay cell replaced; every wire routed again
   * - finish, step 2 (p08)
     - +0.292
     - +0.081
     - 64% of the core in cells and SRAMs

.. image:: images/p08_partition_final.png
   :width: 60%

Sign-off of p08 (``signoff run signoff/hit_partition.toml --record -j 6``, run by ``make signoff``): SIGNOFF FAIL, 28 checks passed, and one failed:

::

   FAIL  slack        35 of 36 items passed, 433 s
           fail setup/func/slow_1p08V_125C: -0.077386 ns (at least 0), _20686_/Q to u_fifo.entry[1327]_reg/D; 1 of 6266 endpoints miss, by 0.07739 ns in all
   PASS  corners      12 of 12 items passed, 430 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  drc          3 of 3 items passed, 1464 s
   PASS  ir           2 of 2 items passed, 761 s

Hold +0.068 ns (fast, ``func``), every other setup and hold item met; DRC, LVS, antennas, routing, equivalence, the gate-level benches (22 of 22), mutants (96.7%), crossings, clocks (13 of 13, port-register skew 0.422 ns), electrical, power (19.86 mW) and IR (0.111%) pass. The one path runs from ``_20686_`` through the write-enable decode to the data input of a FIFO entry: an ``sg13g2_buf_2`` fanout buffer (``fanout681``) drives 0.41 pF at 1.29 ns of slew, an ``sg13g2_nand2_1`` 0.12 pF at 1.14 ns and an ``sg13g2_o21ai_1`` 0.06 pF at 0.90 ns, and that slow edge raises the flop's setup time to 0.54 ns. The flow's finish read its worst path at +0.292 ns. Sign-off's corners take the kit's nominal rules with the capacitance times 1.12 at the slow corner (its note above), while the flow times every corner on the nominal extraction, and a weak cell on a long wire is where the two differ most. The ECO's margin does not cover that; the fix is to scale the flow's own extraction for each corner (design review R46). It was not made in this run.

The top (t08)
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - placement, ideal clocks
     - +0.003
     - -0.432
     - 24,375 cells, 26.1% of the top's rows
   * - tree, after repair
     - -0.116 (TNS -0.206)
     - +0.091
     -
   * - global route, before repair
     - -0.482 (TNS -6.777)
     - +0.031
     -
   * - global route, after repair (setup only)
     - -0.195 (TNS -0.375)
     - +0.028
     - all six regional gates LOCKED in their bank after detailed routing
   * - ECO, routed and extracted
     - -0.137 (TNS -0.148)
     - -0.082
     - 11 SRAM read pin buffers, 4 wake pin buffers, 7 cells sized up, 29 hold buffers; every wire routed again
   * - balance, round 2 kept
     - -0.149
     - +0.047
     - partition clock pin spreads 0.063 ns (core) and 0.049 ns (bx), no excess over the limits (round 0: 0.204 ns core, excess 0.605 ns)
   * - finish
     - -0.149 (TNS -0.233)
     - +0.046
     - two antenna rounds, one pin diode, two nets left over the ratio (see below)

.. image:: images/t08_top_final.png
   :width: 100%

The setup miss at the finish stage is lane 0's SRAM read path of t06, ``u_lane0.u_store_low.u_macro/B_DOUT[0]`` to ``u_lane0.u_uplink_buffer.read_data_q[0]_reg/D``: the SRAM's clock arrives about 0.77 ns after the register's, and the register stands away from the pin behind two wire buffers (0.35 ns). On t06's ECO database, moving the register and its two buffers to the SRAM pin and estimating placement parasitics read the path 0.266 ns better (+0.123 to +0.389 ns on that estimate, which reads the path more kindly than the extraction's -0.142 ns); that change is not in the flow. The wake paths, which missed in t06, pass with the ECO's buffer beside each wake pin.

Step 1's finish stage was stopped by hand for step 2. In step 2 it stopped with ``antenna violations remain``: after the balance stage, ``sram_pin_net_108807`` read 238 against 200 on Metal2 at ``u_lane1.u_uplink_buffer.read_data_q[32]_reg/D``, and both rounds of ``repair_antennas`` put in diodes that the router joined over Metal3, above the Metal2 piece on the gate. Change (8f2fb93, step 3): a violation left after the rounds gets a diode beside the gate's own cell and its net is routed again, and what then remains is listed (``reports/final_antennas.txt``) for sign-off's antenna check instead of stopping the stage. In step 3 the pin diode mended that net, and the detailed route after it left two other nets over the ratio: ``sequence_number[6]`` at 203.8 on Metal3 and ``net2705`` (a reset fanout of lane 1's merge input) at 222.6 on Metal2.

Sign-off of t08 (``signoff run signoff/ishim_hf.toml --record -j 11``, with the command line of ``make signoff``'s recipe): SIGNOFF FAIL, 27 checks passed.

::

   FAIL  antenna      0 of 1 items passed, 69 s
           fail nets: 2 nets break an antenna rule: sequence_number[6] on Metal3 at _32942_/SCD (ratio 203.83, at most 200.00), net2705 on Metal2 at fanout2705/A (ratio 222.62, at most 200.00)
   OPEN  slack        35 of 36 items passed, 147 s
           fail setup/func/slow_1p08V_125C: -0.1935 ns (at least 0), u_lane0.g_input[0].u_merge_input.head_crossing[9]_reg/Q to u_lane0.g_input[0].u_progress.reached_q_reg/D; 2 of 6226 endpoints miss, by 0.2934 ns in all
   PASS  drc          3 of 3 items passed, 2721 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail hit_partition: build/signoff/hit_partition/report.json says FAIL
   SIGNOFF FAIL ishim_hf (not signed off): 27 passed; failed: antenna, levels; open: slack

The slack item was open under the pending row of t06, whose text the run printed; the row now gives t08's figures. The two setup paths: the window compare of lane 0's first merge input, about 7.5 ns of logic from ``head_crossing[9]`` to ``reached_q``, whose last cell (``sg13g2_o21ai_1``) reaches the flop at 0.57 ns of slew (-0.194 ns), and lane 0's SRAM read path (-0.100 ns). The flow's finish read -0.149 ns, for the reason given for the partition. Hold +0.046 ns (fast); every other setup and hold item met, in ``shift`` too. Passed: DRC, LVS, routing, the macro check, equivalence, the gate-level benches (uplink 1,981 hits per 1,000 cycles), coverage, mutants (86.7%), crossings, clocks (port skew 0.224 ns), electrical, power (153.64 mW, of which 108.36 mW in the SRAMs), IR (0.913% on ``VDD``, 0.828% on ``VSS``, fed at the south edge) and the goals. ``signoff run signoff/ishim_hf.toml --release`` was not run.

The project's checks
--------------------

They ran beside the top's sign-off, in the order of ``make signoff``'s recipe. The recipe ran them with ``THREADS=4`` while the stages had been built with eight, and each stage's stamp holds its thread count, so the clock report's prerequisites began to build both levels again from synthesis. That was stopped within a minute, before the partition's placement ended; the partition's synthesis, floorplan and grid files it had written (its synthesis with four threads gives a different netlist) were put back from a copy of step 1's build, whose files these stages had made, and the stamps were given their thread count again. Of the files it wrote, the top's sign-off reads only the top's synthesis netlist, which was written byte for byte the same. The recipe now runs the checks with the stages' thread count (02b781e, design review R48), and the checks from the clock report on were run again that way.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift`` and self-test
     - 18 of 18 passed: every scan flop on a chain (3,034 in the partition, 2,784 at the top), 8 chains at each level; the top's chains 1,207 (0 to 4), 1,192 (5), 3,849 (6) and 3,844 (7) flops. The self-test failed on a cut chain, as it should.
   * - ``make reset-x`` and self-test
     - 16 of 16 control outputs known after reset; the self-test failed on RTL with a register out of reset.
   * - ``make clock-report`` and self-test
     - every figure met at both corners (trunk note); the self-test failed as it should.
   * - ``make flat-timing`` and self-test
     - FAIL: setup -0.149 ns at 2 endpoints (slow, ``func``), the top's two paths on the flow's extraction. Hold +0.054 ns (fast) and +0.059 ns (slow) in ``func``, +0.054 ns in ``shift``; clock pin pairs 0.025 ns at most against 0.03 ns; wake paths +0.446 ns (setup) and +2.332 ns (hold) at least. The self-test failed as it should.
   * - ``make check-views`` and self-test
     - First FAIL on both levels, on the shift constraints only: the check asked ``shift`` for the clocks ``core`` and ``bx``, while the shift mode has the one clock ``scan`` on both pins. The rule was corrected to the modes (4f950fe), seen to fail on a shift file with one clock pin renamed, and then passed on both levels (36 items). The self-test (a fast view with slow delays) failed as it should.
   * - strict antenna deck (``scripts/antenna_strict.sh``, not part of ``make signoff``)
     - partition: PASS, no ratio above 220 (worst 204.8), 454 s; top: FAIL, 46 markers in 6 categories: three gate pairs over 220 on Metal2 and every layer above (ratios 236.4 at (2789.5, 882.6), 224.4 at (2674.6, 276.9) and 223.3 at (3412.4, 265.2) um), 1,394 s on one thread
   * - ``make idle-power`` and self-test
     - PASS: idle standard-cell power 7.577 mW (clock 4.840, sequential 2.550, combinational 0.184) against 116.214 mW at full load (top 45.283 mW, partition 17.733 mW four times), 6.5% against less than 15%, with activity on 382,352 of 382,352 pins; the self-test with every gate held open read 108.4% and failed as it should.

The recipe's closing line read ``make signoff failed steps: signoff_ishim_hf flat-timing check-views``; ``check-views`` there is its first form, which the corrected rule then passed.

State
-----

Release 1.0 is made from this run: the tag ``v1.0`` marks the commit that carries this record, whose flow is that of the run's last step (the later commits change only the make recipe's check threads, the views check's shift rule, documents and records). Neither level is signed off. The partition misses setup by 0.077 ns at one endpoint and the top by 0.194 ns at two, both read 0.24 to 0.37 ns worse at sign-off than on the flow's own extraction, because the flow times every corner on the kit's nominal extraction while sign-off scales the capacitance by 1.12 at the slow corner. The top also leaves two nets over the antenna ratio. Each miss stands in ``signoff/pending`` with its figure and cause. Next: scale the flow's extraction for each corner at both levels' ECO and finish (design review R46), give each antenna left after the finish stage's rounds a diode at its gate and route only the changed nets, move the SRAM read registers to their pins, and run ``make signoff`` once more from a clean checkout.
