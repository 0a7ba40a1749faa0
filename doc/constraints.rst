Partition constraints
=====================

The partition ``hit_partition`` is constrained in two modes, ``func`` (``constraints/hit_partition.func.sdc``) and ``shift`` (``constraints/hit_partition.shift.sdc``). Both files are read by the flow at every stage after synthesis and by sign-off. They are arranged by clock and then by interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - ``core``
     - ``clk_core``
     - 8.333 ns
     - 0.25 ns
     - 0.05 ns
     - func
   * - ``bx``
     - ``clk_bx``
     - 24.999 ns
     - 0.75 ns
     - 0.05 ns
     - func
   * - ``scan``
     - ``clk_core`` and ``clk_bx``
     - 40 ns
     - 1.2 ns
     - 0.05 ns
     - shift

The bx period is written as 24.999 ns, three core periods exactly, with rising edges aligned at time 0. The specification allows up to 25.0 ns, but 25.0 ns would let the two clocks drift apart by 1 ps a bx cycle in the timer and turn the bx-core paths into a search for the closest edges. With 24.999 ns every path between the two clocks is timed as a single-cycle core path (8.333 ns) in both directions, which is what the design requires. These paths carry no exception.

In ``func`` the paths between ``bx`` and ``core`` carry 0.35 ns of hold uncertainty in both directions instead of 0.05 ns. At the top the two clock pins are fed from separate ports through separate branches, whose 5% derates open about 0.27 ns between them at hold, and the top holds the two pins of each partition within 0.03 ns. The margin is derived in the design chapter, section "Hold and setup between the partition's clocks". For the same reason the paths between the two clocks carry 0.30 ns of setup uncertainty on top of the capturing clock's own: 1.05 ns from ``core`` to ``bx`` and 0.55 ns from ``bx`` to ``core``. The closure run r09, whose partition had the table's setup uncertainty alone between the clocks, missed a core-to-bx clock gate enable by 0.044 ns in flat timing of the top. ``shift`` has one clock on both pins, so it cannot carry the margin between them. The paths between the two clock domains are the same cells and wires in both modes, and the flow repairs hold with the ``func`` constraints, so the margin that ``func`` keeps holds for them in ``shift`` too; flat timing of the top in ``shift`` judges them with the real pins.

Setup uncertainty is 3% of each period. Cell and net delays are derated by 5% early and late. Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF.

Port budgets
------------

Every port budget is written against the mean clock arrival at the partition's registers (``at_mean_arrival`` from the sign-off kit), so that the budget stays the same before and after the clock tree. A budget is the part of the cycle that the top needs outside the partition: an input delay is the time from the clock edge to the data at the partition pin, and an output delay is the time that the top needs from the partition pin to its capturing register. Minimum delays are 0 ns throughout (that of ``wake`` against ``bx``, below), which leaves the top's hold margin to the top.

The partition sits in one row with the others on the north side of the strip. Its lane pins face the top's north band, a 20 um strip of port buffers directly above the partition, so the lane wires outside the partition are a few hundred um at most. Its other pins face the south channel, where they cross to the top's logic at the centre, up to 2.9 mm away for ``u_part3``. A buffered wire of that length takes about 1.7 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Derivation
   * - ``mx*_data``, ``mx*_valid``
     - bx
     - 10.0 ns
     -
     - 9.0 ns at the top's port, plus 1.0 ns for its port buffer and the wire across the north band
   * - ``mx*_ready``
     - bx
     -
     - 11.0 ns
     - 10.0 ns at the top's port, plus the same 1.0 ns
   * - ``rst_core_n``, ``rst_bx_n``
     - bx
     - 3.5 ns
     -
     - clock to output of the top's synchronizer (0.5 ns), 2.9 mm of wire (1.7 ns), derate and the top's fan-out (0.4 ns), 0.9 ns margin
   * - ``bc0``, ``sequence_wrap``
     - bx
     - 3.5 ns
     -
     - as for the resets, from the top's downlink and crossing counter registers
   * - ``out_ready``
     - core
     - 3.5 ns
     -
     - as for the resets, from the top's registered ready
   * - ``cfg_valid``, ``cfg_data``
     - bx
     - 3.5 ns
     -
     - as for the resets, from the top's configuration registers
   * - ``out_data``, ``out_crossing``, ``out_valid``, ``out_late``, ``out_oldest``, ``out_oldest_valid``
     - core
     -
     - 4.5 ns
     - 2.9 mm of wire (1.7 ns), the top's input buffer (0.2 ns), setup (0.15 ns) and derate (0.1 ns) make 2.15 ns, and the rest is shared as margin, which leaves the partition 3.58 ns from its register to the pin
   * - ``cfg_rdata``
     - bx
     -
     - 4.5 ns
     - as for the stream outputs
   * - ``wake``
     - core
     -
     - 6.4 ns (earliest 0 against bx)
     - see below
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - core
     - 3.5 ns
     - 1.0 ns
     - on the chain's clock, see below
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - bx
     - 3.5 ns
     - 1.0 ns
     - on the chain's clock, see below

Each chain leaves the partition through a lockup latch beside its ``scan_out`` buffer, clocked by the last flop's clock and transparent while it is low. The output therefore changes half a cycle after the launching edge, and the next partition's first flop captures it a full cycle after that edge whatever the skew between the two trees. The output budget of 1.0 ns leaves the latch the half cycle after the falling edge. In ``func`` the chain carries no data, because ``scan_en`` at 0 selects every flop's functional input. The paths from one partition's latch to the next partition's first flop are half-cycle paths across the south channel, and flat timing found them 0.17 ns short at setup. The top's ``func`` constraints therefore leave setup through the partitions' scan inputs untimed (see Top constraints, Exceptions).

``wake`` is captured at the enable of the partition's regional clock gate, which is clocked from the trunk at about 0.7 ns of insertion, while the partition's own registers are clocked at about 4.5 ns. The top therefore loses 3.8 ns of the cycle to the difference in latency before any wire. Its share is that 3.8 ns, 1.7 ns of wire, 0.35 ns of enable setup and 0.1 ns of derate, 5.95 ns in all. An output delay of 6.4 ns leaves the partition 8.333 - 0.25 - 6.4 = 1.68 ns from its mean clock arrival to the pin, for the clock to output of the wake copies and the few gates in front of the pin, which the floorplan places beside it. The top keeps 0.45 ns of margin.

The earliest budget of ``wake`` counts from the mean arrival of ``bx``, the clock of the wake copies, and not from ``core``. Counted against ``core``, the hold margin of 0.35 ns between the two clocks (above) applied to the pin, whose copies are bx registers, and hold repair put a delay cell of 0.74 ns between the copies and the pin: after the tree of the first attempt of p06 that path missed setup by 0.106 ns, and at the top of t05 with p05's views the wake paths missed by 0.156 ns. That margin covers the partition's own two clock pins, which the top feeds from separate branches. The top captures ``wake`` on the trunk, 3.8 ns ahead of the partition's registers, so its hold on these paths has those 3.8 ns in hand (t05 read +2.277 ns at the fast corner), and either earliest budget lies well inside it. The pin keeps its hold check, with the ordinary uncertainty from the wake copies and with the margin from ``busy`` (+0.180 ns at the fast corner after the tree, without a delay cell).

Both reset inputs count from ``bx``, because the top retimes the synchronized core reset to bx edges as well (interface chapter, Clocks and resets). Counted from ``core``, the assertion of ``rst_core_n`` would have one core cycle to reach ``mx*_ready`` for the next bx edge, which no path through the reset tree meets, while the pin in fact changes only at bx edges.

In ``shift`` the scan ports keep the south channel budgets against ``scan``, and every functional port keeps its ``func`` budget against ``scan``, so that no path is left untimed while shifting.

Exceptions
----------

The partition has no multicycle path or clock group. Besides case analysis on the test ports, its ``func`` constraints turn on the timer's clear and preset arcs and bound the paths that a reset's assertion takes through clear pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraint
     - Reason
   * - func
     - ``scan_en`` at 0
     - shift is off, every scan flop takes its functional input and the clock gates follow their enables
   * - func
     - ``scan_mode`` at 0
     - the test mode that bypasses the top's reset synchronizers is off
   * - func
     - ``sta_preset_clear_arcs_enabled`` at 1
     - the resets clear ``mx0_ready`` and ``mx1_ready`` through clear pins while the matrix is not reset with them, so the assertion is timed to the lane outputs against their output delay
   * - func
     - ``set_max_delay 24.999 -ignore_clock_latency`` and ``set_false_path -hold`` through every ``RESET_B`` pin to the register inputs other than ``RESET_B``
     - the registers that such a path reaches are cleared by the same reset or hold data that a cleared valid marks empty, so the path needs only to settle before the reset can end, one bx cycle after it asserts
   * - func
     - the same bound from ``rst_core_n`` and ``rst_bx_n`` to ``out_*`` and ``wake``
     - the top captures the stream and progress outputs in registers that the same reset clears, and it holds the partition's gate open from the bx edge at which either reset asserts
   * - shift
     - ``scan_en`` at 1
     - every scan flop takes its scan input and every clock gate is open
   * - shift
     - ``scan_mode`` at 1
     - the top bypasses its reset synchronizers
   * - shift
     - ``rst_core_n``, ``rst_bx_n`` at 1
     - with ``scan_mode`` at 1 the top holds both partition resets inactive, as the interface chapter states under Clocks and resets

The resets are timed signals in ``func`` (recovery and removal at each register that they clear), because the top synchronizes each reset once, retimes it to bx edges and distributes it as a timed signal. With the arcs on, the write of the partition's views keeps arcs from both reset pins to ``mx0_ready`` and ``mx1_ready`` in each Liberty model, so the top times the assertion through the partition too.
