Runs
====

Each row is one run of the flow that decided something. ``signoff.csv`` holds the main figures of the last whole sign-off runs that reached both levels' sign-off, p14 and t14 of the whole run r14, as written by ``signoff run --record`` (those of earlier runs are in their records); the figures of earlier runs are in their records. Timing is at the slow corner (setup) and fast corner (hold), with 5% derates; before the clock tree it is taken with ideal clocks. The record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Standard cell area (um2)
   * - p01a (``p01_partition_trial_place.rst``)
     - ``hit_partition``
     - placement
     - -0.048
     - -0.098
     - -0.235
     - 0 (trial global route)
     - not run
     - 208,518 (synthesis)
   * - p01b
     - ``hit_partition``
     - placement
     - -0.126
     - -0.991
     - -0.241
     - 0 (trial global route)
     - not run
     - 594,098 with SRAMs (55%)
   * - p01c
     - ``hit_partition``
     - placement
     - -0.100
     - -1.347
     - -0.243
     - not run
     - not run
     - 591,521 with SRAMs (56%)
   * - t01b (``t01_top_trial_place.rst``)
     - ``ishim_hf``
     - placement
     - -1.511
     - -482.977
     - -0.093
     - not run
     - not run
     - 220,666
   * - t01c
     - ``ishim_hf``
     - placement
     - -0.012
     - -0.012
     - -0.049
     - not run
     - not run
     - 231,405
   * - t01d
     - ``ishim_hf``
     - placement
     - -0.212
     - -0.585
     - -0.090
     - not run
     - not run
     - 236,213
   * - t01e
     - ``ishim_hf``
     - placement
     - +0.010
     - 0
     - -0.090
     - not run
     - not run
     - 236,048
   * - p02 (``p02_partition_signoff.rst``)
     - ``hit_partition``
     - GDS, whole sign-off
     - +0.322
     - 0
     - +0.050
     - 0
     - 0
     - 411,811
   * - t02 (``t02_top_clock_tree.rst``)
     - ``ishim_hf``
     - clock tree
     - -3.144
     - -30.660
     - +0.098
     - not run
     - not run
     - not read
   * - p03 (``p03_partition_lockups.rst``)
     - ``hit_partition``
     - GDS, whole sign-off
     - +0.197
     - 0
     - +0.067
     - 0
     - 0
     - 413,242
   * - t03 (``t03_top_signoff.rst``)
     - ``ishim_hf``
     - GDS, whole sign-off
     - -0.300
     - -12.77
     - +0.033
     - 0
     - 0
     - 308,635
   * - p04 (``p04_partition_band.rst``)
     - ``hit_partition``
     - routing, stopped in antenna repair
     - -0.012 (clock tree)
     - -0.012 (clock tree)
     - +0.095 (clock tree)
     - 34 gcells after repair
     - not run
     - not read
   * - t04 (``t04_top_sequence.rst``)
     - ``ishim_hf``
     - GDS, whole sign-off (with p03)
     - -0.052
     - -0.052
     - +0.058
     - 0
     - 0
     - 494,790
   * - t05 (``t05_top_eco.rst``)
     - ``ishim_hf``
     - GDS, whole sign-off (with p03)
     - +0.048
     - 0
     - +0.056
     - 0
     - 0
     - 495,110
   * - p05 (``p05_partition_route.rst``)
     - ``hit_partition``
     - GDS, whole sign-off
     - -0.473
     - -4.297
     - met
     - 0
     - 0
     - not read
   * - p06 (``p06_partition_closure.rst``)
     - ``hit_partition``
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.050
     - 0
     - +0.070
     - 0
     - 0
     - 427,300
   * - t06 (``t06_top_closure.rst``)
     - ``ishim_hf``
     - GDS, whole sign-off (with p06): SIGNOFF OPEN
     - -0.327
     - -0.560
     - +0.061
     - 0
     - 0
     - 496,879
   * - r07 (``r07_make_signoff_attempts.rst``)
     - both
     - five attempts at ``make signoff``; the fifth reached the partition's ECO and the top's routed database
     - -0.645 (partition, routed and extracted); -0.258 (top, global route after repair)
     - -1.134 (partition)
     - -0.027 (partition)
     - 0
     - not run
     - not read
   * - p08 (``r08_release.rst``)
     - ``hit_partition``
     - GDS, whole sign-off in the release run: SIGNOFF FAIL (setup)
     - -0.077
     - -0.077
     - +0.068
     - 0
     - 0
     - 427,322
   * - t08 (``r08_release.rst``)
     - ``ishim_hf``
     - GDS, whole sign-off in the release run (with p08): SIGNOFF FAIL (antennas, level check; setup open)
     - -0.194
     - -0.293
     - +0.046
     - 0
     - 0
     - 498,898
   * - p09 (``r09_closure.rst``)
     - ``hit_partition``
     - GDS from the release run's routed block (ECO and finish again), whole sign-off: SIGNOFF PASS
     - +0.138
     - 0
     - +0.082
     - 0
     - 0
     - 427,346
   * - t09 (``r09_closure.rst``)
     - ``ishim_hf``
     - GDS from the release run's routed top (ECO to finish again, with p09), whole sign-off: SIGNOFF PASS; flat timing fails (-0.044 ns inside the partitions)
     - +0.046
     - 0
     - +0.026
     - 0
     - 0
     - 498,751
   * - p10 (``r10_closure.rst``)
     - ``hit_partition``
     - GDS, whole run from a clean checkout, whole sign-off: SIGNOFF PASS
     - +0.067
     - 0
     - +0.075
     - 0
     - 0
     - 427,407
   * - t10 (``r10_closure.rst``)
     - ``ishim_hf``
     - GDS, whole run from a clean checkout (with p10), whole sign-off: SIGNOFF FAIL (setup at one endpoint); flat timing fails on that endpoint and two clock pin pairs
     - -0.068
     - -0.068
     - +0.046
     - 0
     - 0
     - 499,024
   * - p11 (``r11_closure.rst``)
     - ``hit_partition``
     - GDS, whole run from a clean checkout, whole sign-off: SIGNOFF FAIL on one open net and setup (first pass); after the finish fix, SIGNOFF FAIL on setup alone (second pass)
     - -0.708
     - -0.708
     - +0.070
     - 0
     - 0
     - 427,400
   * - t11 (``r11_closure.rst``)
     - ``ishim_hf``
     - GDS, whole run from a clean checkout (with the first pass's p11), whole sign-off: SIGNOFF FAIL on levels, LVS and DRC behind the partition, every own check passing; flat timing fails on the partition's path
     - +0.073
     - 0
     - +0.049
     - 0
     - 0
     - 499,216
   * - p12 (``r12_attempt.rst``)
     - ``hit_partition``
     - GDS, whole run from a clean checkout, whole sign-off: SIGNOFF PASS
     - +0.029
     - 0
     - +0.065
     - 0
     - 0
     - 427,390
   * - t12 (``r12_attempt.rst``)
     - ``ishim_hf``
     - routed; the ECO stopped in its placement checks (DPL-0004, R60); not signed off
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
   * - p13 (``r13_closure.rst``)
     - ``hit_partition``
     - GDS, whole run from a clean checkout, whole sign-off: SIGNOFF PASS
     - +0.013
     - 0
     - +0.074
     - 0
     - 0
     - 427,409
   * - t13 (``r13_closure.rst``)
     - ``ishim_hf``
     - GDS, whole run from a clean checkout (with p13), whole sign-off: SIGNOFF PASS; the project's views check failed on the top's Liberty models (fixed in f15cee3)
     - +0.073
     - 0
     - +0.049
     - 0
     - 0
     - 498,987
   * - p14 (``r14_closure.rst``)
     - ``hit_partition``
     - GDS, whole run from a clean checkout, whole sign-off: SIGNOFF PASS
     - +0.134
     - 0
     - +0.081
     - 0
     - 0
     - 427,416
   * - t14 (``r14_closure.rst``)
     - ``ishim_hf``
     - GDS, whole run from a clean checkout (with p14), whole sign-off: SIGNOFF PASS; every project check passed
     - +0.073
     - 0
     - +0.049
     - 0
     - 0
     - 499,183
   * - t15 (``r17_lane_tags.rst``)
     - ``ishim_hf``
     - clock tree stage, stopped in legalization (198 cells without a site); placement figures
     - -0.575
     - -2.357
     - -0.424
     - not run
     - not run
     - 437,227 (placement)
   * - t16a (``r17_lane_tags.rst``)
     - ``ishim_hf``
     - trials of the clock tree stage: on t15's placement, 8 cells without a site with 1,000 um of displacement, and all placed with 2,000 um but setup -29.460 ns; with the smaller waiting logic and the mapping held in place, all placed, setup as given
     - -1.026
     - -10.356
     - +0.084
     - not run
     - not run
     - not read
   * - t17 (``r17_lane_tags.rst``)
     - ``ishim_hf``
     - global route, stopped after 164 extra iterations without removing the overflow; clock tree stage figures
     - -0.309
     - -0.924
     - +0.045
     - not removed in 164 extra iterations
     - not run
     - not read
   * - p17 (``r17_lane_tags.rst``)
     - ``hit_partition``
     - GDS, whole run from a clean checkout, sign-off by hand on its build: SIGNOFF PASS
     - +0.120
     - 0
     - +0.072
     - 0
     - 0
     - 427,386
   * - r21 to r23 (``r24_mapping_in_partition.rst``)
     - both
     - r21 and r22 stopped by hand after the partition's route (-0.622 and -1.576 ns after repair); r22's top global route failed with 5 overflowing gcells; r23 lost with the machine
     - -1.576
     - not read
     - not read
     - 5 (t22)
     - not run
     - not read
   * - p24 (``r24_mapping_in_partition.rst``)
     - ``hit_partition``
     - GDS, whole run r24 from a clean checkout: SIGNOFF FAIL (slack)
     - -0.151
     - -0.151
     - +0.030
     - 0
     - 0
     - 453,780
   * - t24 (``r24_mapping_in_partition.rst``)
     - ``ishim_hf``
     - GDS, whole run r24: SIGNOFF FAIL (electrical, gatesim); stopped during DRC
     - +0.094 (finish)
     - 0
     - +0.047 (finish)
     - 0
     - not run
     - not read
   * - p24b (``r24_mapping_in_partition.rst``)
     - ``hit_partition``
     - GDS, ECO and later stages again on r24's build: SIGNOFF FAIL (slack)
     - -0.115
     - -0.192
     - +0.031
     - 0
     - 0
     - 453,770
   * - t24b (``r24_mapping_in_partition.rst``)
     - ``ishim_hf``
     - GDS, ECO and later stages again on r24's build: SIGNOFF FAIL (gatesim, levels)
     - +0.114
     - 0
     - +0.024
     - 0
     - 0
     - 492,900
   * - p25, p26, p27 (``r24_mapping_in_partition.rst``)
     - ``hit_partition``
     - tree stage (r25, r27) and route stage (r26, r27), stopped on the progress monitor's timing
     - -0.982 (p25 tree), -0.805 (p26 route), -1.933 (p27 route)
     - -12.793 (p25 tree), -14.397 (p26 route), -37.145 (p27 route)
     - +0.078 or more
     - 0
     - not run
     - not read
   * - p28, t28 (``r24_mapping_in_partition.rst``)
     - both
     - ECO stage, stopped by its placement check (one overlap at each level after the room-making); partition figures after the route stage's repair
     - -0.941
     - -12.097
     - +0.042
     - 0
     - not run
     - not read
   * - p29 (``r29_release_1_2.rst``)
     - ``hit_partition``
     - GDS, whole run r29 from a clean checkout: SIGNOFF PASS, 30 checks
     - +0.168
     - 0
     - +0.045
     - 0
     - 0
     - 463,438
   * - t29 (``r29_release_1_2.rst``)
     - ``ishim_hf``
     - route stage, stopped by hand in its first global route (at least three rounds of 50 extra iterations); tree stage figures
     - -0.093
     - -0.217
     - +0.058
     - not converged
     - not run
     - 834,907 (synthesis)
   * - t30 (``r31_release_1_2.rst``)
     - ``ishim_hf``
     - route stage, stopped by hand after its repair (-1.855 ns on four antenna diode pins under the reset pins' bound)
     - -1.855
     - -7.681
     - -0.014
     - 0
     - not run
     - 419,241 (placement)
   * - p31 (``r31_release_1_2.rst``)
     - ``hit_partition``
     - GDS, whole run r31 from a clean checkout; sign-off started by hand without ``--record``: 30 checks passed, SIGNOFF FAIL on ``record`` alone (figures against release 1.1's)
     - +0.208
     - 0
     - +0.031
     - 0
     - 0
     - not read
   * - t31 (``r31_release_1_2.rst``)
     - ``ishim_hf``
     - route stage (detailed route clean); ECO running when the session ended
     - -0.085
     - -0.262
     - -0.014
     - 0
     - 0 (router)
     - 419,241 (placement)
   * - p32 (``r32_release_1_2.rst``)
     - ``hit_partition``
     - GDS, whole run r32 from a clean checkout; SIGNOFF PASS with ``--record``, 30 checks passed
     - +0.008
     - 0
     - +0.044
     - 0
     - 0
     - 463,410
   * - t32 (``r32_release_1_2.rst``)
     - ``ishim_hf``
     - GDS (routed with its extraction: -1.087 ns, 23 endpoints; after the ECO's resizing -0.415 ns; after finish by the flow's timing); sign-off not recorded
     - -0.580
     - -0.686
     - +0.043
     - 0
     - not read
     - not read
   * - p33a to p33f (``r33_trials.rst``)
     - ``hit_partition``
     - clock trees (trials of the FIFO's held search after the long-wait mend); p33f shown
     - -0.064
     - -0.079
     - +0.062
     - not run
     - not run
     - 569,310 (synthesis)
   * - t33 (``r33_trials.rst``)
     - ``ishim_hf``
     - routed, on r32's partition views, with its extraction at the ECO's start (global route after repair: -0.014 ns)
     - -0.545
     - -5.332
     - -0.029
     - 0
     - not read
     - not read
   * - p34 (``r34_release_1_2.rst``)
     - ``hit_partition``
     - GDS, whole run r34 from a clean checkout (FIFO search of f07f672, not on main); SIGNOFF PASS with ``--record``, 30 checks passed
     - +0.236
     - 0
     - +0.019
     - 0
     - 0
     - 483,483
   * - t34 (``r34_release_1_2.rst``)
     - ``ishim_hf``
     - routed and through its ECO (global route after repair: -0.474 ns, TNS -7.701 ns; routed with its extraction below; after the ECO's resizing -0.239 ns); not signed off
     - -0.353
     - -4.320
     - +0.023
     - 0
     - not run
     - not read
   * - p35a to p35g (``r35_trials.rst``)
     - ``hit_partition``
     - placement and clock trees (trials of the second placement pass with the carried crossing numbers); p35g shown at placement
     - -0.366
     - not read
     - -0.543
     - not run
     - not run
     - 368,600 (synthesis)
   * - p35 (``r35_release_1_2.rst``)
     - ``hit_partition``
     - route stage, stopped at its incremental global route after repair (``GRT-0232``); clock tree stage shown
     - -1.392
     - -24.812
     - +0.006
     - 0 (first global route, lighter adjustments)
     - not run
     - not read
   * - t35 (``r35_release_1_2.rst``)
     - ``ishim_hf``
     - route stage, first global route stopped after 85 minutes without converging
     - not read
     - not read
     - not read
     - not converged
     - not run
     - not read
