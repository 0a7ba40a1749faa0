Whole runs r21 to r24: the lane tag mapping inside the partition (p24, t24)
===========================================================================

These runs build both levels after the lane tag mapping moved from the top into the partition (interface chapter, Lane tag mapping; design review R77 to R85). Each is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of main with an empty build folder, on a machine of 15 cores, with the make rules' thread counts, unless the table says otherwise. None of them reached SIGNOFF PASS at either level, so release 1.2 was not made.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Outcome
   * - r21
     - e2456ed
     - the partition's route stage ended at -0.622 ns after its repair (the lane tag path), its ECO's routed database read -2.02 ns; the top's route converged after about 10 extra global-route iterations (1,587 s). Stopped by hand.
   * - r22
     - 3010816
     - the top's first global route stopped with GRT-0116 after 50 extra iterations, 5 overflowing gcells at x about 2,840 um and y 57 to 100 um, under the south-east corner of lane 0's 512x16 SRAM, at 3.52 m of wire (r21: 3.07 m); the 12-bit base bus ran there from the counter at the south centre. The partition read -1.576 ns after its route-stage repair and -3.071 ns routed. Stopped by hand.
   * - r23
     - 78e2316
     - cut off when the machine was replaced; nothing of it was kept
   * - r24
     - 78e2316
     - p24 SIGNOFF FAIL (setup -0.151 ns); t24 SIGNOFF FAIL (electrical, gatesim); stopped by hand during the top's DRC (below)
   * - r24b
     - f353d01
     - ``make signoff`` run again in r24's clone and build after the ECO and bench changes below, so that only the ECO and later stages of both levels ran again: p24b SIGNOFF FAIL (setup -0.115 ns), t24b SIGNOFF FAIL (gatesim from random values, levels), electrical passed
   * - r25
     - 1dc215d
     - stopped after the partition's tree stage, which read -0.982 ns on the new progress monitor's compare tree behind the FIFO's read multiplexer
   * - r26
     - 7ec69d8
     - stopped after the partition's route stage: -0.235 ns on the compare tree after setup repair, then -0.805 ns on a core-to-bx FIFO path after hold repair
   * - r28
     - c99c07c
     - stopped in the ECO stage at both levels: after the room-making, the placement check found one overlap at each level (DPL-0033, below); the partition's route stage had read -0.941 ns after repair
   * - r27
     - ac92170
     - stopped: the partition's tree stage read -0.582 ns and its route stage -1.933 ns after repair on the progress monitor's compare tree; the top's tree stage stopped in legalization (DPL-0036, ``clkbuf_regs_1_`` without a site)

The partition of r22 and the trials between r22 and r23 are summarised in the flow chapter (Partition placement): with the tag cone held in the north band, the band was 75% full after the tree stage and the route stage's repair ended at -1.576 ns; without it, a trial from the tree database read +0.082 ns after the same repair.

r24: the partition
------------------

The partition's route stage read +0.082 ns of setup after its repair, the figure of the trial, with no overflow. Its detailed route read -0.835 ns, and the ECO's repair reached +0.064 ns and then +0.170 ns against its 0.15 ns margin by sizing alone (21 cells). The finish read -0.151 ns and sign-off agreed::

    fail setup/func/slow_1p08V_125C: -0.15101 ns (at least 0), mx1_data[9] to u_fifo.entry[1141]_reg/D; 1 of 6452 endpoints miss, by 0.151 ns in all
    SIGNOFF FAIL hit_partition (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

Every other check passed: DRC 3 of 3 (714 s), LVS 12 of 12, gatesim 24 of 24, mutants 2 of 2, ``frozen`` 1 of 1 (the outline of release 1.1), electrical 19 of 19, hold +0.030 ns. The missing path runs from lane 1's data pin through the lane ordering to a FIFO entry, and its last cells are _16513_ (sg13g2_nand2_2), which the ECO had sized up and its legalization then moved 58.02 um from its site, and fanout894, moved 24.00 um; the ECO report lists 17 resized cells, none returned near its site, wire4032 147.48 um away. This is the cause that the README listed after r12 to r14: the rows around the resized cells are about 97% full after the tree stage's repair (94.7 to 100% over 80 um around _16513_, wire4032, wire4021 and fanout897 in r24's routed database), so a cell that grows finds its nearest free site far away, after the repair has judged it where it stood.

.. list-table::
   :header-rows: 1

   * - Figure
     - p14 (release 1.1)
     - p24
   * - Setup (slow, sign-off)
     - +0.133574 ns
     - -0.15101 ns
   * - Hold (fast, sign-off)
     - +0.080546 ns
     - +0.029559 ns
   * - Power (sign-off)
     - 19.875 mW
     - 20.44 mW
   * - Standard-cell area
     - 427,416 um2
     - 453,780 um2
   * - Cells after synthesis
     - (not recorded in r14's figures)
     - 15,258
   * - Utilization at the floorplan (same core)
     - 53.0%
     - 55.0%

The partition keeps release 1.1's core (1173.12 x 907.20 um), so its cells fill 55.0% of it at the floorplan, and the project's floorplan check reads 58.4% after placement, above its band of 50 to 57% (listed as a miss, with its reason, in ``scripts/check_floorplan_misses.tcl``).

Fix in the ECO (``flow/common/eco.tcl``, section Room beside resized cells): a resized cell that no longer fits where it stands goes to the nearest place within eight rows and 40 um of its site where the unchanged cells of that row, within 60 um on each side, can move apart into the row's gaps; a cell that finds no such place takes back its old master and keeps its site. On r24's routed partition, with four rows and 20 um, 15 of the 16 cells that did not fit stayed within 23.3 um (neighbours moved by at most 4.32 um) and wire4032 moved 147 um as before; the finish of that version read -0.115 ns, through wire4032. With eight rows and 40 um, wire4032 takes back sg13g2_buf_2 and keeps its site.

r24: the top
------------

The top's first global route converged after 31 extra iterations with no overflow (3.22 m of wire), and its route stage read -0.117 ns of setup after repair; the finish read +0.094 ns of setup and +0.047 ns of hold. Sign-off failed two checks (the run was stopped during DRC, with every other check passed so far, ``frozen`` 3 of 3 among them)::

    FAIL  electrical   9 of 19 items passed
        fail slew/func/slow_1p08V_125C: 13 pins over; worst _28000_/A 3.571 ns (at most 2.507), _27947_/A 3.571 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_lane0.g_input[0].u_merge_input.held_sequence[18]_reg/Q 908.5 fF (at most 600), u_lane0.u_reorder_control.pending_word_q[45]_reg/Q 814.1 fF (at most 600)
    FAIL  gatesim      0 of 24 items passed
        fail synth/test=idle: fails from ones: BENCH FAIL, after: ERROR at 25.0 ns: mx0_ready is 1 during a reset
        fail synth/test=reset_bx: fails from seed2, seed3, ones: BENCH FAIL, after: ERROR at 211341.5 ns: uplink 0 word 9a8181ffe000 of lane 0, outside the window at a bx reset, left with 2477 above Q 16

Electrical. The seven largest signal nets of the routed top (0.68 to 0.88 pF nominal, against 0.47 pF for the next) belong to lane 0. Their loads lie within 400 um of their drivers, but the detailed route took each of them round the channel between ``u_part0`` and ``u_part1`` and back, 2.5 to 4.5 mm of wire: ``ul0_data[1]`` runs from (2,414, 775) to its pin at (2,841, 0) over x = 1,215 to 2,841 um. The channel beside lane 0, between ``u_part1`` and lane 0's SRAMs (x = 2,405 to 2,445 um), holds lane logic and was full. Fix in the top's ECO (``flow/ishim_hf/eco.tcl``): every signal net above 0.55 pF in the routed extraction is driven by an sg13g2_buf_16; on r24's routed top that buffered three nets and resized four drivers.

Gate-level runs from ones. The top's reset outputs to the partitions are retimed by bx registers without a reset, so they assert one bx edge after the synchronizers. In simulation a reset held at 0 from time 0 has no falling edge, so registers that power up at 1 are cleared only at the first clock edge, one edge later than in hardware, and lane 0's ``mx_ready`` was still 1 on the second reset edge. Fix in the bench: the resets fall at time 0 and the clocks start 1 ps later.

Gate-level runs from random values. After a bx reset, the partitions' ``out_oldest`` followed the stream's first valid stage, a hit of the old count in the output buffer, and missed a hit of crossing 0 of the new count behind it whose time was negative; crossing 4095 closed and that hit was late (design review R85). Fix in the partition's progress monitor: the oldest of all stream stages by modular compare. The RTL bench reproduced both failures and passes after both fixes, from zero, from ones and from three random seeds, in all twelve top runs and all twelve partition runs.

r24b: the second pass
---------------------

With the ECO's room-making (then within four rows and 20 um) on r24's routed partition, the finish and sign-off read -0.115 ns, 2 of 6,452 endpoints, through wire4032, which had found no room and moved 147 um::

    fail setup/func/slow_1p08V_125C: -0.11536 ns (at least 0), mx1_data[9] to u_fifo.g_entry[16].u_gate.u_cell/GATE; 2 of 6452 endpoints miss, by 0.192 ns in all

This led to the search over eight rows and 40 um and the return to the old master. At the top, the long-net drivers met the electrical limits (19 of 19), and the gate-level runs from ones passed; the runs from random values still failed test=reset_bx (seeds 2 and 3, both netlists), since this netlist has the old progress monitor. Setup +0.1144 ns, hold +0.023735 ns, DRC 3 of 3 (1,207 s), LVS, ``frozen`` 3 of 3::

    SIGNOFF FAIL ishim_hf (not signed off): 29 passed; failed: gatesim, levels; not applicable: rebuilt, faults, record

The project's checks on r24b: scan shift 8 of 8 chains at each level, reset 16 of 16 outputs known, strict antenna deck passed at both levels (worst 200.0 at the top), idle power 8.1% (9.417 mW against 116.374 mW). The clock report passed at both corners (slow: core skew 0.615 ns, bx skew 0.652 ns, insertion 4.918 ns, crossings 0.520 ns; each limit 0.7, 0.7, 5.1 and 0.7 ns). Flat timing failed one item: ``u_part1``'s clock pins stood 0.036 ns apart at the slow corner against 0.030 ns. The balance stage had padded ``u_part1/clk_bx`` with an sg13g2_buf_16 for a predicted +0.110 ns, measured 0.041 ns too far, and its second round found no change predicted to improve; its smallest moves are a pad or a resized driver, each about 0.1 ns.

r25 and r26: the progress monitor's timing
------------------------------------------

The first version of the R85 fix compared the eight stream stages by a tree in the cycle in which they are read. r25's tree stage read -0.982 ns on ``u_fifo.read_select_q[21]`` to ``u_progress.head_tag_q[4]`` (the FIFO's read multiplexer, then three compares). With the FIFO head registered apart (r26), the route stage's setup repair still ended at -0.235 ns on ``u_progress.stages_tag_q[3]`` behind the output buffer's head select, and its hold repair (1,095 endpoints, +2.5% area) then left -0.805 ns on a core-to-bx path into ``u_fifo.entry[400]`` through a hold delay cell and sg13g2_buf_2 fanout buffers driving 0.30 and 0.32 pF. In r27 the stages' tags were registered as they stand and compared in the second register stage, together with the lanes: four compares in one cycle. Yosys merged the registered copies of the pipeline stages with the next stage's registers, and the tree stage read -0.582 ns from ``result_data[42]_reg`` to ``out_oldest[9]_reg``; after the route stage's repair the partition read -1.933 ns. A third register stage was tried on the RTL only: the top bench passed, and the partition bench failed every run, because its check of ``out_oldest`` allows the interface chapter's lag of two core cycles and the third stage makes it three. That version was not committed; it needs the lag limit of the interface chapter, the argument for it and the partition bench's check changed together.

r27's top stopped in its tree stage::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  clkbuf_regs_1_
    [ERROR DPL-0036] Detailed placement failed.

r24's top, from the same top RTL and the same flow, passed this stage (r24 and r24b differ from r27 by the partition's RTL and views). The cause was not looked into.

Layout pictures of r24's finished databases: ``images/p24_partition_final.png`` and ``images/t24_top_final.png`` (SRAMs red, partitions grey, standard cells blue), from ``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py``.

.. image:: images/p24_partition_final.png
   :width: 600

.. image:: images/t24_top_final.png
   :width: 800

r28: the ECO's placement check
------------------------------

With the compares split over the two register stages (c99c07c), the partition's tree stage read -0.009 ns (worst path ``head_tags[12]_reg`` to ``u_progress.lanes_tag_q[6]_reg``, the lane compare that release 1.1 also had), and the top's tree stage passed. The partition's route stage read -0.709 ns at global route and -0.941 ns after its repair (TNS -12.097 ns), with no overflow; those paths were not read. Both ECOs then stopped in their placement check::

    eco: room made beside 48 resized cells, 0 given back their masters, 0 left to the placement
    [WARNING DPL-0005] Overlap check failed (1).
     fanout981 (sg13g2_buf_2) overlaps _15527_ (sg13g2_nand2_1)
    [ERROR DPL-0033] detailed placement checks failed.

and at the top, after room beside 113 resized cells (neighbours moved by at most 13.92 um), ``wire8477 (sg13g2_buf_16) overlaps partition_antenna_300 (sg13g2_antennanp)``. In r24b (four rows and 20 um) and in the trial on r24's partition (eight rows and 40 um) the check passed. The cause is not found: the room-making leaves one pair of locked cells overlapping at each level, which the placement cannot move. Until it is found, every ECO that makes room can stop here.
