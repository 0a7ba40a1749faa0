Top clock trunk and trees (t02)
===============================

The first clock trunk of ``ishim_hf``: ``clk_core`` and ``clk_bx`` enter at the south centre, a short trunk feeds the six regional gates and a seventh ungated leg, buffered branches run along the south channel to the partition pins, and the top halves and the ungated leg are padded to the latest partition leaf. The partition's leaves are read from its routed database (p02). The figures below are from ``make clock-report`` on the database after the tree (slow corner, before routing).

Clock figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - spread of the six gate output arrivals
     - at most 150 ps
     - 13 ps (0.292 to 0.305 ns)
   * - latest gate output from the clock pin
     - at most 1.8 ns
     - 0.305 ns
   * - insertion at the leaves (top and partitions)
     - at most 5.1 ns
     - 4.717 ns
   * - core skew through the hierarchy
     - at most 0.7 ns
     - 0.647 ns
   * - bx skew through the hierarchy
     - at most 0.7 ns
     - 0.654 ns
   * - skew at the bx and core crossings
     - at most 0.7 ns
     - 0.610 ns
   * - core registers behind regional gates
     - at least 90%
     - 99.9% (top 1,511 of 1,516; partitions 4 x 1,161 of 1,161)

Partition pins are reached at 2.45 to 2.54 ns, and the partition's own tree adds 1.5 to 2.0 ns.

Timing after the tree
---------------------

Hold is repaired at both corners (+0.098 ns fast, +0.094 ns slow). Setup fails by 3.14 ns, on the recovery of the synchronized core reset into the lanes' registers::

   Startpoint: u_reset_control.core_retimed_q_reg (bx, ungated leg, clock at 4.47 ns)
   Endpoint:   u_lane0.g_input[1].u_merge_input.held_crossing[20]_reg/RESET_B (core, gate 4)
     4.899 ^ u_reset_control.core_retimed_q_reg/Q
     ...    eleven buffer stages across the centre region
     9.069 ^ .../RESET_B
    -3.144   slack (VIOLATED)

The ungated leg is padded to the partition leaves (about 4.5 ns), so the reset leaves the south centre late in the cycle and then crosses the whole centre region through a fan-out tree of about 4.6 ns. The fix belongs in the RTL: a reset register of its own in each lane (both internal resets already change only at bx edges, so one more register stage keeps the behaviour at the ports) takes the long wire out of the recovery path. The reset input ports miss by a similar amount for a different reason: their bound counts from the mean register arrival, so the 4.4 ns of tree latency falls inside the 2.0 ns ``set_max_delay``, and the constraint is to count from the clock edge without the tree.

Twenty endpoints from ``ul1_ready`` into lane 1's slot counts and progress miss by 0.37 to 0.44 ns, because hold repair put a 0.66 ns delay cell on that input after the tree. The input is to reach only registers at the pins, so that neither hold nor setup needs the delay.

The first global route overflowed (2,134, GRT-0116) in the 40 um gaps between lane 1's 512x16 and ``u_part2``, where the partition streams turn north into the centre; with the Metal2 and Metal3 adjustments at 0.3 it routed with no overflow and no violation after detailed route, and 936 diodes beside the partition pins brought 149 antenna violations to none.

Not run: finish, GDS and the top's whole sign-off; the clock figures on extracted parasitics after routing; the strict antenna deck.
