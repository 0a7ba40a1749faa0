Top to GDS and its first whole sign-off (t03)
=============================================

``ishim_hf`` taken from RTL through the clock trunk, routing, a post-route ECO and finish to GDS, with the four partitions of p03 read as their routed abstract views, on eight threads (six in detailed routing).

.. image:: images/t03_top_final.png
   :width: 100%

Changes after t02
-----------------

The three causes named in t02 were fixed before this run. Each uplink lane registers the core reset once in its own region (``u_lane*.lane_reset_q``), so the release that reaches the lane's registers leaves a flop beside them. ``ul*_ready`` reaches only a three-entry output queue at the south pins, and the reorder buffer is read while the queue is sure to have room. The reset pins count their input delay from the clock edge at the pin. The chains now pass a lockup latch where they leave a partition and where the top's part of a chain passes between the trees of gate 4, gate 5 and the ungated leg.

The recovery paths from the lane reset registers missed by 0.082 ns after the tree, through a fanout tree of sg13g2_buf_1 cells, and meet with 2.79 ns to spare in sign-off after the repairs at global route, against -3.14 ns in t02.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup, slow (ns)
     - Total negative (ns)
     - Worst hold, fast (ns)
   * - clock tree (placement parasitics)
     - -0.082
     - -0.732
     - +0.095
   * - global route, after repair
     - -0.384
     - -0.413
     - +0.079
   * - routed, extracted
     - -0.708
     - -43.735
     - +0.028
   * - first ECO (repair_design and buffering), extracted
     - -2.121
     - -164.818
     - +0.047
   * - ECO by sizing only, extracted (kept)
     - -0.091
     - -0.652
     - +0.054

The worst paths run from the merge registers and window bases of lane 1 through the window compare and slot selection to the slot counts and the write data of the lane's SRAMs, about 8 ns of logic across the centre region. The first ECO ran ``repair_design`` on the extracted database. It put ``sg13g2_buf_1`` fanout buffers on these paths, sized for no wire because a new net has no parasitics until it is routed::

     8    0.160    1.010    0.855    5.822 ^ fanout6183/X (sg13g2_buf_1)
     8    0.215    1.354    1.062   11.619 ^ fanout6170/X (sg13g2_buf_1)
                                    -2.121   slack (VIOLATED)

The top's ECO now repairs setup by sizing alone (46 cells up), which took the extracted setup from -0.708 to -0.091 ns on the flow's own extraction. The same ECO pads the earlier clock pin of each partition so that its core and bx pins arrive together (two pads on ``u_part0``'s core pin, one on ``u_part2``'s bx pin).

Sign-off
--------

``signoff run signoff/ishim_hf.toml`` (whole) ends in SIGNOFF FAIL: 27 checks pass, ``slack`` and ``levels`` are open, and ``ir`` fails. The IR rows of ``signoff/pending`` were written while this run was in progress::

   fail setup/func/slow_1p08V_125C: -0.30003 ns (at least 0), u_lane1.g_input[0].u_merge_input.merge_word[36]_reg/Q to u_lane1.u_reorder_control.slot_count_q[42]_reg/D; 104 of 4226 endpoints miss, by 12.77 ns in all
   fail drop/VSS: 2.5915 % (at most 1.5), 31.1 mV at u_part0 (585.4, 570.972)
   fail drop/VDD: 2.7146 % (at most 1.5), 32.6 mV at u_part3 (5704.6, 570.78)
   fail hit_partition: build/signoff/hit_partition/report.json says OPEN [open: listed at the block's level]

Hold is +0.033 ns, DRC (3,056 s), LVS, antennas, routing, equivalence, the gate-level benches, crossings, clocks and power (138.2 mW with the partitions' own runs) pass. The gate-level benches failed in a first run on the routed top before the ECO: with random start states the outputs are undefined until the first bx edge with a reset port low, and the bench judged them from 8.3 ns. The interface now states this, and the bench judges the outputs from that edge on.

The first whole run fed the grid over its TopMetal2 pins at the west and east edges and read 2.01% in the south channel. The plan feeds it at the south edge on every TopMetal1 stripe, and the configuration now says so (83 and 84 points from ``scripts/power_sources.tcl``). With that feed the drop moved to the partitions' centres (2.71%), because the top's TopMetal1 stripes stop at the partitions and their current comes over the horizontal TopMetal2 straps alone. A run of the IR check alone (``--only ir``) with the same feed read 0.86%. That run computed no power of its own, and the whole run's figure is the one recorded.

Checks across the levels
------------------------

``scripts/flat_timing.tcl`` on both levels' final netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
     - Wake paths, setup (ns)
   * - func, slow
     - -0.171 (20 endpoints)
     - -0.275 (16 endpoints)
     - +0.410 to +0.959
   * - func, fast
     - +1.749
     - -0.080 (18 endpoints)
     - +4.771 to +5.002
   * - shift, slow
     - +13.179
     - -0.275 (16 endpoints)
     -
   * - shift, fast
     - +16.402
     - -0.080 (33 endpoints)
     -

The wake paths of all four partitions meet at both corners (hold +2.46 ns at the fast corner at worst). The hold misses are inside the partitions, on their bx-to-core paths into the offset SRAM and their core-to-bx paths into ``cfg_rdata``. The partition is signed off with both clock pins ideal and equal, while at the top its two pins are fed by separate branches of two clocks, with 5% derates and no common path to credit, and after routing they arrive up to 0.13 ns apart. The pads of the ECO overshot (``u_part0``'s core pin now arrives 0.127 ns after its bx pin). The setup misses are the lockup-latch paths from one partition's ``scan_out`` to the next partition's first flop, which are half-cycle paths by design and carry no data in ``func``.

``scripts/clock_report.tcl`` on the routed top and partition:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - t02 (tree, estimated)
     - t03 (routed, extracted)
   * - gate output spread
     - 150 ps
     - 13 ps
     - 125 ps
   * - latest gate output
     - 1.8 ns
     - 0.305 ns
     - 0.429 ns
   * - insertion
     - 5.1 ns
     - 4.717 ns
     - 5.092 ns
   * - core skew through the hierarchy
     - 0.7 ns
     - 0.647 ns
     - 0.991 ns
   * - bx skew through the hierarchy
     - 0.7 ns
     - 0.654 ns
     - 1.028 ns
   * - skew at the crossings
     - 0.7 ns
     - 0.610 ns
     - 0.722 ns
   * - core registers behind regional gates
     - 90%
     - 99.9%
     - 99.9%

The partition's own leaves now span 0.73 ns (1.57 to 2.30 ns after its pin), because of the two late leaves of its port-skew row (p03), and after routing the partition pins spread by 0.26 ns on core and 0.30 ns on bx.

``scripts/scan_shift.sh`` shifts every chain of both final netlists: all 8 chains of the top pass (1,030 to 3,824 flops, through four partitions each), and all 8 of the partition.

``make idle-power`` reads 6.92 mW of idle standard-cell power against 100.79 mW at full load (the top's cells 30.31 mW and each partition's 17.62 mW), 6.9% against 15%. Idle is computed with every clock running, no data net toggling and 17,072 cells behind 134 closed clock gates counting leakage alone. Full load is the sign-off workload runs of both levels.

Not run: the strict antenna deck.
