Partition with lockup latches (p03)
===================================

``hit_partition`` rebuilt from RTL to GDS after the scan chains gained their lockup latches, on eight threads (six in detailed routing). Its whole sign-off run passes 29 of 30 checks. Clock slew, the open item of p02, now passes. The one failure is the skew of five port registers against their clock's mean arrival.

.. image:: images/p03_partition_final.png
   :width: 60%

Lockup latches
--------------

Each chain now leaves the partition through an ``sg13g2_dllrq_1`` clocked by its last flop's clock. The first placement put the latch beside that flop, anywhere in the core, and the chain outputs missed their functional budget of 4.5 ns by 1.86 ns after the tree::

   Startpoint: scan_lockup_5 (negative level-sensitive latch clocked by core)
   Endpoint: scan_out[5] (output port clocked by core)
     6.024 v scan_lockup_5/GATE_N (sg13g2_dllrq_1)
     6.614 ^ scan_lockup_5/Q (sg13g2_dllrq_1)
     7.222 ^ scan_out[5] (out)
    -1.857   slack (VIOLATED)

The latch launches on the falling edge by design, so the output budget became 1.0 ns (the half cycle after the falling edge, see Partition constraints, Port budgets), and the latch is now placed beside its ``scan_out`` buffer. The stage after the tree then read +0.032 ns.

Routing
-------

The first detailed-route attempt stopped in antenna repair::

   [ERROR GRT-0183] Net clknet_1_1_0_u_fifo.g_entry\[15\].entry_clock: heap underflow during 3D maze routing.

The route stage now takes the tree's non-default rules off the 163 clock nets that carried them, and routed with no overflow and no violation (1,899 s). Global route read -0.615 ns before repair and -0.055 ns after it.

Sign-off
--------

``signoff run signoff/hit_partition.toml`` (whole) ends in SIGNOFF FAIL with 29 passed and ``clocks`` failed::

   fail port_skew/func/slow_1p08V_125C/core: 0.56785 ns (at most 0.5), u_pipeline.s1_word_q[38]_reg/CLK at 2.23, mean 1.662; 5 of 1167 port registers over
   fail pending/slew/*: nothing fails under the pending row hit_partition:clocks:slew/*: remove the row

The slew row has been removed and the skew is now the pending row. The registers at the ports include every register that ``rst_core_n`` reaches. Among the FIFO entries in the west of the core the core tree is sparse, and it hung the leaves of ``u_pipeline.s1_word_q[32]`` to ``[38]`` on a level-5 branch 750 um to the east, behind three repeaters from ``repair_clock_nets``. An ECO that moved each late register to the nearest net of its own tree within 200 um found none. The fix is a branch of their own from an earlier level, at the clock tree stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - p02
     - p03
   * - setup slack, slow (ns)
     - +0.322
     - +0.197
   * - hold slack, fast (ns)
     - +0.050
     - +0.067
   * - clock slew, typical (ps)
     - 185
     - 124.8
   * - port register skew, slow (ns)
     - within 0.5
     - 0.568
   * - clock skew (ns)
     - 0.67
     - 0.78
   * - power (mW)
     - 19.66
     - 19.76
   * - IR drop
     - 0.10%
     - 0.13%
   * - cell area (um2)
     - 411,811
     - 413,242
   * - DRC, LVS, antennas, routing
     - pass
     - pass

Not run: the strict antenna deck.
