Closure run: post-route timing as sign-off reads it (p09, t09)
===============================================================

Both levels reach SIGNOFF PASS in this run: the partition p09 and the top t09 built on it. It is not the whole ``make signoff`` from a clean checkout that closes the closure work: it started from a copy of the release run's build folder (r08), so every stage whose inputs kept their content is the release run's own (the partition from synthesis to routing, the top from synthesis to routing), and it needed two flow faults mended on its way (below). Flat timing across the hierarchy fails on one partition path (below). The run ran on 15 cores with the make rules' thread counts (stages on eight threads, detailed routing on twelve for the partition and six for the top).

Cause and fix
-------------

In the release run the flow's finish read the partition at +0.292 ns and sign-off at -0.077 ns, and the top at -0.149 ns against -0.194 ns (design review R46). Two differences between the flow's timing and sign-off's were found, each by reading the same database in one OpenSTA session with one input changed:

- Extraction. Sign-off extracts with the kit's nominal OpenRCX rules and times the slow corner with the capacitance times 1.12 and the fast corner times 0.88, by the ``C_UNIT`` line of each corner's SPEF (``*C_UNIT 1.12 PF``); its three SPEF files of p08 are otherwise equal. The flow read its one nominal SPEF at every corner. With sign-off's slow SPEF, p08's worst path (``_20686_`` to ``u_fifo.entry[1327]_reg/D``) read -0.207 ns where the flow's own SPEF read +0.292 ns: ``fanout681`` drove 0.4070 pF against 0.3648 pF.
- Liberty. Sign-off reads the cell Liberty of the flow platform (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), an earlier revision of the kit's copy that the flow reads. Their delay tables agree to about four digits, but the kit's copy gives each input pin a capacitance range, whose upper end the timer takes for setup (``sg13g2_buf_8`` A: 0.00757 to 0.00867 pF against one value of 0.00816 pF). With the platform's Liberty and sign-off's slow SPEF, the session read p08's worst path at -0.077 ns, sign-off's figure. On t08's routed database the kit's copy read -0.282 ns at the ECO's entry and the platform's -0.117 ns.

The flow now times every stage from the ECO on, and the project's timing scripts, as sign-off does (``flow/common/timing_corners.tcl``, R46 and R49): the platform's cell Liberty, and one SPEF a corner, the slow and fast files differing from the nominal one in the ``C_UNIT`` line alone (byte for byte equal to sign-off's files of p08 but for the date line). The flow's finish figures of this run equal sign-off's to the picosecond at both levels (tables below).

The top's last two misses of t08 were then met in its ECO (``flow/ishim_hf/eco.tcl``, R50 and R51): the read registers of the SRAM read paths below the setup margin move to their SRAM pins with the buffers between them, and a register that still misses setup after a sizing pass gets a delay cell on its clock pin within the room that its launched paths, its hold slack and the latest register clock leave. The partition's ECO margin is 0.15 ns again (it was 0.30 ns for the unscaled extraction).

How it was run
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - What ran
   * - 1
     - 6064824
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of main whose build folder was a copy of the release run's (r08). Stages ran again where the content of their inputs changed: the partition's early views (byte for byte as before, so their files kept their dates and the top's floorplan to route did not run again), its routed views, its ECO (2,948 s) and the top's ECO (3,532 s). The partition's finish stopped with ``antenna violations remain``: one Metal2 net, ``u_pipeline.s1_fields[8]``, which the ECO's two rounds of ``repair_antennas`` left. The recipe was then stopped by hand; the top's ECO, in a make of its own, ran on to its end.
   * - 2
     - 9fbe7f8
     - The partition's finish with diodes at the gate pins of a net that the ECO leaves over the ratio, in up to three rounds (``flow/common/pin_diodes.tcl``, shared with the top): ``make hit_partition-gds hit_partition-abstract`` (finish 455 s, four diodes on the one net, no net left over the ratio). Then ``make signoff SIGNOFF_FLAGS=--record`` again: the partition's sign-off beside the top's balance (1,722 s), finish (1,850 s), GDS and views.
   * - 3
     - e3f0ae1
     - The partition's sign-off of step 2 failed only its pending row (``nothing fails under the pending row ... remove the row``), since setup was met. It was stopped, the row removed, and ``signoff run signoff/hit_partition.toml --record -j 6`` run again into the same folder: SIGNOFF PASS.
   * - 4
     - 6093dc4
     - With the top's finish at +0.046 ns and no net over the antenna ratio, the top's setup and antenna rows were removed from the pending list before its sign-off. The recipe of step 2 had ended at its ``wait`` on the stopped partition sign-off (it runs under ``bash -e``, R52), so the rest of it ran by hand with its command lines: ``signoff run signoff/ishim_hf.toml --record -j 11`` (SIGNOFF PASS) beside the checks. The first checks loop's ``make clock-report`` started the top's ECO again, because the routed slow partition view came out different when its session ran again (R52); it was stopped before it wrote anything, and the checks ran again with both finished databases held by ``make -o``.

The faults of steps 1 and 4 are mended in ac97594 (the recipe's waits take any status; each partition view session is marked done by a file of its own, and an unchanged view keeps its date).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
   * - ``hit_partition``
     - early views 54 to 77 s for the three corners at each start, routed views about 130 s, ECO 2,948 s, finish 455 s (step 2), GDS 14 s, finished views 98 s; synthesis to routing from the release run
   * - ``ishim_hf``
     - ECO 3,532 s, balance 1,722 s, finish 1,850 s, GDS 14 s, views 58 s; synthesis to routing from the release run
   * - sign-off
     - partition 1,785 s (its DRC; ``-j 6``), top 3,097 s (its DRC; ``-j 11``)

The partition (p09)
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - ECO, routed and extracted (sign-off's Liberty and scaled SPEF)
     - -0.837 (TNS -1.877)
     - +0.053
     - the release run's routed block; the route stage still times on the kit's Liberty and the nominal extraction
   * - ECO, after its own sizing pass and the common repair
     - +0.022, then +0.239 (``repair_timing``'s own figures)
     - no violation
     - 10 and 1 cells sized up, no hold delay cell replaced; every wire routed again, 3 and 1 diodes in the antenna rounds
   * - finish (step 2)
     - +0.138
     - +0.083
     - four pin diodes on ``u_pipeline.s1_fields[8]``, no net over the ratio
   * - sign-off (step 3)
     - +0.138
     - +0.082
     - SIGNOFF PASS

.. image:: images/p09_partition_final.png
   :width: 60%

Sign-off of p09 (step 3): SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and record not applicable; the record check writes in a ``--record`` run). Setup +0.138 ns (slow, ``func``), hold +0.082 ns (fast, ``func``); shift mode +13.04 ns setup and +0.098 ns hold; DRC 3 of 3 (1,785 s), LVS, routing, antennas, clocks 13 of 13 (port-register skew 0.420 ns, clock slew 85 ps at the typical corner), electrical 19 of 19, power 19.87 mW, IR drop 0.112% (VDD) and 0.110% (VSS), cell area 427,346 um2 (63.8% of the core with the SRAMs).

The top (t09)
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - ECO, routed and extracted (sign-off's Liberty and scaled SPEF)
     - -0.117 (TNS -0.256)
     - -0.085
     - the release run's routed top, with p09's routed views
   * - ECO steps and repair
     - -0.061 in the session (``repair_timing``'s figure; the moved registers still carry their old wires there)
     - +0.050
     - 11 SRAM read pin buffers, 4 wake pin buffers; no launch register with a stronger twin; 4 read registers moved to their SRAM pins (``read_data_q[0]`` and ``[41]`` of lane 0, ``[42]`` and ``[47]`` of lane 1); one ``sg13g2_dlygate4sd1_1`` on the clock pin of ``u_lane0.g_input[0].u_progress.reached_q`` (+0.207 ns, its launched paths at +2.236 ns); 12 cells sized up, 20 hold buffers; every wire routed again
   * - balance, round 0 (as routed)
     - +0.052
     - +0.026
     - excess over the clock pin limits 0.664 ns
   * - balance, round 2 kept
     - +0.046
     - +0.026
     - no excess over the limits
   * - finish
     - +0.046 (TNS 0)
     - +0.026
     - two antenna rounds, one pin diode (``sram_pin_net_108807`` at ``read_data_q[32]``, as in t08), no net over the ratio
   * - sign-off
     - +0.046
     - +0.026
     - SIGNOFF PASS

.. image:: images/t09_top_final.png
   :width: 100%

Sign-off of t09 (step 4): SIGNOFF PASS, 30 checks passed (frozen, rebuilt, faults and record not applicable), the level check among them on p09's report. Setup +0.046 ns (slow, ``func``), hold +0.026 ns (fast, ``func`` and ``shift``), shift setup +13.96 ns; DRC 3 of 3 (3,097 s), LVS, routing, antennas, macros, equivalence, RTL, the gate-level benches (24 of 24; uplink 1,981 hits per 1,000 cycles), mutants, crossings, clocks 13 of 13 (port-register skew 0.224 ns, clock slew 123 ps at the typical corner), electrical 19 of 19, power 153.73 mW, IR drop 0.920% (VDD) and 0.828% (VSS) fed at the south edge, cell area 498,751 um2.

Both levels' IR drop adds to 1.03% (VDD) and 0.94% (VSS) against 2.5% per rail.

The project's checks
--------------------

Run on t09 with p09 (steps 2 and 4), each with its self-test:

- ``make checks``: scan shift 18 of 18 (every chain of both levels' final netlists; chain lengths 194 to 937 flops in the partition and 1,192 to 3,849 at the top); the four-state reset simulation 16 of 16 outputs known. Both self-tests failed as they should.
- ``make clock-report``: every figure meets its target. Slow corner: gate output spread 10 ps, latest gate output 0.300 ns from the clock pin, insertion 4.836 ns, skew through the hierarchy 0.440 ns (core) and 0.631 ns (bx), 0.418 ns at the bx-to-core crossings, 99.92% of the core flops behind regional gates. Fast corner: 4 ps, 0.129 ns, 2.014 ns, 0.167 and 0.240 ns, 0.152 ns. Insertion rose from t08's 4.736 ns because the extraction is now scaled at the slow corner. The self-test failed as it should.
- ``make flat-timing``: FAIL. Setup at the slow corner in ``func`` misses by 0.044 ns at two endpoints, both inside the partitions: the core-to-bx enable of ``u_fifo.g_entry[12]``'s clock gate in ``u_part3`` (-0.044 ns) and in ``u_part1`` (-0.012 ns). The partition alone meets it (its worst setup is +0.138 ns) with its two clock pins ideal and equal; at the top, ``clk_core`` and ``clk_bx`` reach each partition over branches of their own from two ports, with no common path, so their 5% derates are not taken back. Hold passes in both modes at both corners (+0.086 ns slow, +0.026 ns fast), setup in ``shift`` and at the fast corner, every partition's clock pin pair is within 0.019 ns of the 0.03 ns bound, and every wake path passes (setup +0.203 ns, hold +2.297 ns at least). The self-test failed as it should.
- ``make check-views``: every item passes at both levels, the per-corner SPEF among them (``C_UNIT`` 1.12, 1 and 0.88, equal otherwise); the self-tests failed a fast Liberty with the slow delays and a slow SPEF at the nominal capacitance, as they should.
- ``make idle-power``: PASS, idle standard-cell power 6.5% of full load (7.517 mW against 116.306 mW, the partition counted four times; SRAMs left out), with activity from simulation on 382,342 of 382,342 pins. The self-test (every clock gate held open) failed at 107.5%, as it should. Its first two starts failed: the first before the top's sign-off had written its report (the checks were started by hand beside it), and the second on a bench build that the first one's self-test was writing into the same folder at the same time. It was then run alone.
- ``make antenna-strict`` (not part of ``make signoff``; both levels side by side, about 9 and 28 minutes): the partition passes (no ratio above 220, worst 203.2); the top fails on two cells, 236.4 and 223.4 from Metal2 up, two gate shapes each, where sign-off's antenna check reads no net over 200.

What is open
------------

- Flat timing (above): the partition needs a setup margin between its two clocks, derived from the top's branches as its hold margin was, and closed at the partition's stages. That changes the partition's constraints and so every partition stage.
- The strict antenna deck: two cells of the top over 220 (above).
- The run is not the whole ``make signoff`` from a clean checkout that the closure asks for: the stages up to routing are the release run's, and steps 2 to 4 were needed.
