Top ECO with SRAM read pin buffers (t05)
========================================

The top of t04 failed sign-off on two items of its own: setup at -0.052 ns on one progress-tracker path of lane 0, and 68.61 fF against 64 fF on ``u_lane0.u_store_high.u_macro/B_DOUT[1]``. This run repeats the top's ECO, balance and finish stages on t04's routed database (``6_route.odb``) with two changes to the ECO, and signs the result off. It is still built on the views and GDS of the partition p03. Six threads, six in detailed routing.

.. image:: images/t05_top_final.png
   :width: 100%

Causes and fixes
----------------

Capacitance. Lane 0's 512x16 sits with its pins facing north at y = 329 um, and the pin register of ``B_DOUT[1]`` (``u_lane0.u_uplink_buffer.read_data_q[33]``) was placed at y = 28 um beside the uplink pins, so the net runs round the macro. Nine read pins of the two lanes' 512x16 SRAMs have a load more than 150 um away (154 to 331 um). The ECO now puts an ``sg13g2_buf_4`` beside each such pin before any repair, and the buffer drives the wire. The stage writes the list to ``reports/eco_sram_buffers.txt``::

   u_lane0.u_store_high.u_macro/B_DOUT[1] farthest load 313 um: buffer sram_pin_buffer_1
   ...
   buffers: 9

Setup. The flow's own extraction read the last path of t04 at +0.063 ns and sign-off at -0.052 ns, 0.115 ns apart. The ECO's sizing now keeps 0.15 ns in hand. It resized 19 cells up and reached +0.095 ns on the flow's extraction, with three endpoints left inside the margin (RSZ-0062). Hold repair added 28 buffers.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - ECO (extraction, 9 pin buffers, sizing, hold, whole reroute, antenna round)
     - 2,839
     - routed clean after one antenna round of 10 diodes
   * - balance (two rounds on extracted parasitics)
     - 1,610
     - round 1 kept; pairs 0.032 and 0.057 ns apart at ``u_part0`` and ``u_part1`` against 0.03 ns, spreads 0.096 ns (core) and 0.117 ns (bx) against 0.1 ns; round 2 did not improve
   * - finish
     - 107
     -
   * - GDS
     - 11
     -

Sign-off
--------

``signoff run signoff/ishim_hf.toml -j 6`` on this build: SIGNOFF FAIL, 28 checks passed. DRC passed in 2,837 s, LVS, antennas, equivalence, the gate-level benches, crossings, clocks, power (152.02 mW) and IR passed. Setup slack is +0.048 ns at the slow corner and hold slack +0.056 ns at the fast corner; the largest SRAM read pin load is 46.10 fF (``u_lane1.u_store_high.u_macro/B_DOUT[10]``) against 64 fF. The slack and electrical checks failed only on their pending rows::

   fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

The three rows are removed from ``signoff/pending``. The level check is open because p03 is.

Own checks on this build
------------------------

``make flat-timing``: setup +0.055 ns; hold -0.091 ns (slow) and -0.018 ns (fast) in both modes, on p03's paths from its bx command registers into the offset SRAM, because p03 carries no hold margin between its clocks; clock pin pairs 0.032 ns (``u_part0``) and 0.057 ns (``u_part1``) against 0.03 ns; shift hold through a partition input -0.009 ns (fast); every wake path passes.

Clock report (``scripts/clock_report.tcl``, as ``make clock-report`` runs it): gate spread 13 ps and latest gate output 0.301 ns; insertion 4.809 ns; skew through the hierarchy 0.824 ns (core) and 0.845 ns (bx), and 0.705 ns at the crossings, against 0.7 ns, because p03's own tree spans 0.728 ns; 99.9% of core registers behind regional gates.

What it leaves
--------------

The top's own items pass. What remains comes from the partition p03: its port-register skew, which leaves the level check open, its tree span, which sets the skew through the hierarchy, and its missing hold margin, which sets flat hold. The balance stage also left two clock pin pairs over 0.03 ns.
