Clock trunk and regional gates
==============================

``clk_core`` and ``clk_bx`` enter on Metal2 at the middle of the south edge, ``clk_bx`` 20 tracks (9.6 um) west of ``clk_core``. Each pin drives one ``sg13g2_buf_16`` in the first row above it. The core trunk reaches only the clock pins of the six regional gates and the root of the ungated leg, so the gate enables are the only data captured on the trunk itself. The bx trunk reaches the four partition branches and the bx leg of the top.

Cells and placement
-------------------

.. list-table::
   :header-rows: 1

   * - Element
     - Cells
     - Placement
   * - trunk, one per clock
     - ``sg13g2_buf_16``
     - beside its clock pin
   * - regional gates 0 to 5
     - ``sg13g2_slgcp_1`` (``u_clock_control.u_gate_0.u_cell`` to ``u_gate_5.u_cell``), the OR of the enable terms beside each in its wrapper
     - one row at the south centre, in the order of their names, fixed by the floorplan stage and locked at the route stage
   * - partition branches
     - a root ``sg13g2_buf_8`` beside the gate (core) or one row above it (bx), then ``sg13g2_buf_8`` stages every 300 um
     - along the south channel, 50 um (core) and 75 um (bx) above the south edge, to the partition's ``clk_core`` and ``clk_bx`` pins
   * - top trees of gates 4 and 5 and of the ungated legs
     - ``clock_tree_synthesis`` with ``sg13g2_buf_4`` and an ``sg13g2_buf_16`` root, sinks clustered 8 at a time within 60 um, an ``sg13g2_buf_8`` root beside the source
     - over the lane halves of the centre region (gates 4 and 5) and the ungated fence at the south centre
   * - pads
     - ``sg13g2_dlygate4sd3_1`` (0.58 ns) and ``sg13g2_buf_2`` (0.10 ns)
     - in front of each branch and leg root, and in front of early leaf groups of the top
   * - balance pads
     - ``sg13g2_buf_4``, ``sg13g2_buf_8`` or ``sg13g2_buf_16``, or a larger size of the pin's driver
     - 8 um south of a partition clock pin

The branches are padded so that every partition pin sees the latest pin arrival, and the top's registers are padded into a window 1.92 to 2.07 ns after that arrival, which lies inside the spread of the partition's own leaves. After the post-route ECO the balance stage measures the partition pins on extracted parasitics and pads them until the two pins of each partition arrive within 30 ps of each other and the four pins of each clock within 100 ps. The ECO itself inserts no pads. The pads that a run placed are listed below, in section "Partition clock pins".

The seventh, ungated leg of each clock drives the logic that must run while every gate is closed: the reset synchronizers and retiming registers, the crossing counter, the downlink receiver, the configuration and status registers, the phase register and the enable registers of the gates. These registers are fenced into a region at the south centre, 220 um high, between the halos of the two lanes' 512x16 SRAMs.

The route stage locks the six gates. A gate still moved 215 um north of the bank in t03 and t06, which made its output the latest of the six: the router's antenna repair after detailed routing had put a diode on its pin, the diode belonged to no group and could not stand in the ungated fence, and the legalizer moved the locked gate to the fence's edge instead. Each gate input now gets a diode beside the gate, in the fence's group, before the first legalization, and the route summary lists each gate's place.

Gate enables
------------

A gate passes the clock while the OR of its enable terms, captured by the gate's latch while ``clk_core`` is low, is 1.

.. list-table::
   :header-rows: 1

   * - Gate
     - Region
     - Enable terms
   * - 0 to 3
     - ``u_part0`` to ``u_part3``
     - the partition's ``wake``, configuration pending for the partition (from its first ``cfg_valid`` word until three bx cycles after the last), reset in progress
   * - 4
     - top, lane 0 (west half)
     - ``wake`` of ``u_part0`` or ``u_part1``, lane 0 busy (a hit anywhere in the lane), a flush in progress (from a bx reset until the lane's reorder slots are empty), a pending clear of ``LATE0`` or ``FULL0``, reset in progress
   * - 5
     - top, lane 1 (east half)
     - as gate 4, for ``u_part2``, ``u_part3`` and lane 1

Reset in progress is held for three bx cycles after both internal resets have ended, so every region is clocked while it leaves reset. Only a bx reset starts a flush of the lanes. A BC0 restarts the crossing counter while the crossing sequence runs on, flushes nothing and is not an enable term of any gate. The configuration, flush and reset terms are registered on the ungated bx leg. The ``wake`` term is registered inside the partition, beside its wake pin, and reaches the gate through the south channel in one core cycle (see the wake paths below).

In ``shift`` the gates are forced open. ``scan_en`` drives the ``SCE`` pin of every gate, and the shift constraints hold ``scan_en`` at 1, so the test clock reaches every flop whatever the enables hold.

Measured figures
----------------

Run t06 is the top built from synthesis on the partition of p06, the partition that is signed off. Its figures are gathered in the first table below; the tables after it give the figures of t04, on p03, with the reasons they were read, and are kept for comparison.

.. list-table:: Run t06 (top on p06)
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Met
     - Script
   * - gate outputs 0 to 5, slow
     - 
     - 0.466, 0.308, 0.307, 0.314, 0.313, 0.316 ns
     - 
     - ``clock_report.tcl``
   * - spread of the six outputs, slow
     - at most 150 ps
     - 159 ps
     - no: gate 0 stands 215 um north of its branch buffer, moved in the route stage although the stage locks the gates
     - ``clock_report.tcl``
   * - latest output from the ``clk_core`` pin, slow
     - at most 1.8 ns
     - 0.466 ns
     - yes
     - ``clock_report.tcl``
   * - gate outputs, fast
     - at most 150 ps and 1.8 ns
     - not measured
     - not shown
     - ``clock_report.tcl`` reads the slow corner only
   * - core and bx pins of each partition apart, slow
     - at most 0.03 ns
     - 0.006, 0.006, 0.012, 0.004 ns (``u_part0`` to ``u_part3``)
     - yes
     - ``flat_timing.tcl``
   * - core and bx pins of each partition apart, fast
     - at most 0.03 ns
     - 0.000, 0.001, 0.003, 0.007 ns
     - yes
     - ``flat_timing.tcl``
   * - spread of the four ``clk_core`` and of the four ``clk_bx`` pins, slow
     - at most 0.1 ns
     - 0.071 ns and 0.081 ns (round 2 kept, no excess over the limits; round 0 0.277 ns for core)
     - yes
     - ``balance.tcl``
   * - insertion at the leaves
     - at most 5.1 ns
     - 4.879 ns
     - yes
     - ``clock_report.tcl``
   * - core skew through the hierarchy
     - at most 0.7 ns
     - 0.522 ns (top registers 4.047 to 4.568 ns, partition leaves 4.303 to 4.540 ns)
     - yes
     - ``clock_report.tcl``
   * - bx skew through the hierarchy
     - at most 0.7 ns
     - 0.608 ns (top registers 4.401 to 4.553 ns, partition leaves 4.271 to 4.879 ns)
     - yes
     - ``clock_report.tcl``
   * - skew at the bx-to-core and core-to-bx crossings
     - at most 0.7 ns
     - 0.478 ns
     - yes
     - ``clock_report.tcl``
   * - core registers behind regional gates
     - at least 90%
     - 99.92% (top 2,578 of 2,584, partitions 4 x 1,167)
     - yes
     - ``clock_report.tcl``
   * - wake paths, setup, slow
     - not negative
     - -0.122 ns (``u_part3`` busy register to gate 5), the others +0.325 ns or more
     - no
     - ``flat_timing.tcl``
   * - wake paths, hold, fast
     - not negative
     - +2.294 ns or more
     - yes
     - ``flat_timing.tcl``
   * - idle to full-load standard-cell power
     - under 15%
     - 6.5% (idle 7.597 mW: clock 4.860, sequential 2.550, combinational 0.190; full load 116.276 mW: top 45.346 mW, partition 17.733 mW four times)
     - yes
     - ``idle_power.sh``

Each table gives one figure a row, with the run and the script that gave it, so that a later run replaces single cells. Run t04 is the top built on the partition of p03 (its views and GDS). The clock figures are from ``make clock-report`` (``scripts/clock_report.tcl``) on the routed top with its extracted SPEF and the routed partition's leaves, at the slow corner. The partition pin pairs and the wake paths are from ``make flat-timing`` (``scripts/flat_timing.tcl``) on both levels' final netlists and SPEF, and the balance rounds from the balance stage's own log (``flow/ishim_hf/balance.tcl``). Idle power is from ``make idle-power`` (``scripts/idle_power.sh``).

Gate outputs
~~~~~~~~~~~~

Arrivals are the late rising arrival at the gate output (``GCLK``), counted from the ``clk_core`` pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Met
     - Run
     - Script
   * - gate 0 output, slow
     -
     - 0.301 ns
     -
     - t04
     - ``clock_report.tcl``
   * - gate 1 output, slow
     -
     - 0.294 ns
     -
     - t04
     - ``clock_report.tcl``
   * - gate 2 output, slow
     -
     - 0.297 ns
     -
     - t04
     - ``clock_report.tcl``
   * - gate 3 output, slow
     -
     - 0.300 ns
     -
     - t04
     - ``clock_report.tcl``
   * - gate 4 output, slow
     -
     - 0.297 ns
     -
     - t04
     - ``clock_report.tcl``
   * - gate 5 output, slow
     -
     - 0.289 ns
     -
     - t04
     - ``clock_report.tcl``
   * - spread of the six outputs, slow
     - at most 150 ps
     - 13 ps
     - yes
     - t04
     - ``clock_report.tcl``
   * - latest output from the ``clk_core`` pin, slow
     - at most 1.8 ns
     - 0.301 ns
     - yes
     - t04
     - ``clock_report.tcl``
   * - gate 0 to 5 outputs, fast
     -
     - not measured
     -
     - t04
     - ``clock_report.tcl`` reads the slow corner only
   * - spread of the six outputs, fast
     - at most 150 ps
     - not measured
     - not shown
     - t04
     - ``clock_report.tcl`` reads the slow corner only
   * - latest output from the ``clk_core`` pin, fast
     - at most 1.8 ns
     - not measured
     - not shown
     - t04
     - ``clock_report.tcl`` reads the slow corner only

The gate clock pins are reached 0.150 ns after the ``clk_core`` pin (t04), all six alike.

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

Arrivals are the late rising arrival at the partition's clock pins, counted from the top's clock pins, at the slow corner. The balance stage reads each pin as placed and routed, and again after each round. ``flat_timing.tcl`` reads a pin at the first cells that its net feeds, so its figures lie a few picoseconds off the stage's own.

.. list-table::
   :header-rows: 1

   * - Pins
     - As routed
     - After round 1
     - Core less bx, as routed
     - Core less bx, after round 1
   * - ``u_part0``, core and bx
     - 2.267 and 2.340 ns
     - 2.438 and 2.441 ns
     - -0.073 ns
     - -0.003 ns
   * - ``u_part1``, core and bx
     - 2.348 and 2.422 ns
     - 2.443 and 2.408 ns
     - -0.074 ns
     - +0.035 ns
   * - ``u_part2``, core and bx
     - 2.306 and 2.463 ns
     - 2.426 and 2.452 ns
     - -0.157 ns
     - -0.025 ns
   * - ``u_part3``, core and bx
     - 2.218 and 2.416 ns
     - 2.397 and 2.395 ns
     - -0.198 ns
     - +0.002 ns
   * - ``clk_core`` pins, spread
     - 0.129 ns
     - 0.046 ns
     -
     -
   * - ``clk_bx`` pins, spread
     - 0.123 ns
     - 0.057 ns
     -
     -
   * - excess over the limits, summed
     - 0.434 ns
     - 0.005 ns
     -
     -

Round 1 of t04 placed the six changes below, and round 2 found none that it predicted to lower the excess, so round 1 was kept. Measuring a round took 533 s.

.. list-table::
   :header-rows: 1

   * - Cell
     - Pin
     - Change
   * - ``u_part0_clk_core_balance_pad8705``
     - ``u_part0/clk_core``
     - ``sg13g2_buf_4`` added
   * - ``u_part0_clk_bx_balance_pad8706``
     - ``u_part0/clk_bx``
     - ``sg13g2_buf_8`` added
   * - ``u_part1_clk_core_balance_pad8707``
     - ``u_part1/clk_core``
     - ``sg13g2_buf_16`` added
   * - ``u_part2_clk_core_balance_pad8704``
     - ``u_part2/clk_core``
     - ``sg13g2_buf_8`` added
   * - ``u_part3_clk_core_balance_pad8703``
     - ``u_part3/clk_core``
     - ``sg13g2_buf_4`` added
   * - ``bx_branch_25075_stage5076``
     - a stage of the bx branches
     - resized to ``sg13g2_buf_16``

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Met
     - Run
     - Script
   * - ``u_part0`` core and bx pins apart, slow
     - at most 0.03 ns
     - 0.004 ns
     - yes
     - t04
     - ``flat_timing.tcl``
   * - ``u_part1`` core and bx pins apart, slow
     - at most 0.03 ns
     - 0.035 ns
     - no, missed by 0.005 ns
     - t04
     - ``flat_timing.tcl``
   * - ``u_part2`` core and bx pins apart, slow
     - at most 0.03 ns
     - 0.024 ns
     - yes
     - t04
     - ``flat_timing.tcl``
   * - ``u_part3`` core and bx pins apart, slow
     - at most 0.03 ns
     - 0.000 ns
     - yes
     - t04
     - ``flat_timing.tcl``
   * - ``u_part0`` core and bx pins apart, fast
     - at most 0.03 ns
     - 0.005 ns
     - yes
     - t04
     - ``flat_timing.tcl``
   * - ``u_part1`` core and bx pins apart, fast
     - at most 0.03 ns
     - 0.018 ns
     - yes
     - t04
     - ``flat_timing.tcl``
   * - ``u_part2`` core and bx pins apart, fast
     - at most 0.03 ns
     - 0.015 ns
     - yes
     - t04
     - ``flat_timing.tcl``
   * - ``u_part3`` core and bx pins apart, fast
     - at most 0.03 ns
     - 0.001 ns
     - yes
     - t04
     - ``flat_timing.tcl``
   * - spread of the four ``clk_core`` pins, slow
     - at most 0.1 ns
     - 0.046 ns
     - yes
     - t04
     - ``balance.tcl``
   * - spread of the four ``clk_bx`` pins, slow
     - at most 0.1 ns
     - 0.057 ns
     - yes
     - t04
     - ``balance.tcl``

The pins of ``u_part1`` are 35 ps apart at the slow corner, 5 ps over the bound that the partition's hold margin between its clocks assumes. The balance stage closed the other three pairs and both spreads.

Insertion
~~~~~~~~~

Insertion is the late arrival at the register clock pins, from the clock pin of the top to the last leaf. A partition's leaves are its pin arrival plus its own tree (1.570 to 2.298 ns for core, 1.622 to 2.349 ns for bx, measured on the routed partition of p03). The script gives the top's registers of all three core regions (gates 4 and 5 and the ungated leg) as one span.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Met
     - Run
     - Script
   * - core, ``u_part0`` (pin 2.437 ns)
     - at most 5.1 ns
     - 4.007 to 4.735 ns
     - yes
     - t04
     - ``clock_report.tcl``
   * - core, ``u_part1`` (pin 2.442 ns)
     - at most 5.1 ns
     - 4.013 to 4.740 ns
     - yes
     - t04
     - ``clock_report.tcl``
   * - core, ``u_part2`` (pin 2.425 ns)
     - at most 5.1 ns
     - 3.996 to 4.723 ns
     - yes
     - t04
     - ``clock_report.tcl``
   * - core, ``u_part3`` (pin 2.396 ns)
     - at most 5.1 ns
     - 3.966 to 4.694 ns
     - yes
     - t04
     - ``clock_report.tcl``
   * - core, top registers (2,584)
     - at most 5.1 ns
     - 4.094 to 4.609 ns
     - yes
     - t04
     - ``clock_report.tcl``
   * - bx, ``u_part0`` (pin 2.440 ns)
     - at most 5.1 ns
     - 4.062 to 4.789 ns
     - yes
     - t04
     - ``clock_report.tcl``
   * - bx, ``u_part1`` (pin 2.408 ns)
     - at most 5.1 ns
     - 4.030 to 4.758 ns
     - yes
     - t04
     - ``clock_report.tcl``
   * - bx, ``u_part2`` (pin 2.450 ns)
     - at most 5.1 ns
     - 4.072 to 4.799 ns
     - yes
     - t04
     - ``clock_report.tcl``
   * - bx, ``u_part3`` (pin 2.395 ns)
     - at most 5.1 ns
     - 4.017 to 4.744 ns
     - yes
     - t04
     - ``clock_report.tcl``
   * - bx, top registers (201)
     - at most 5.1 ns
     - 4.395 to 4.543 ns
     - yes
     - t04
     - ``clock_report.tcl``
   * - latest leaf, both clocks
     - at most 5.1 ns
     - 4.799 ns
     - yes
     - t04
     - ``clock_report.tcl``

Skew
~~~~

Skew through the hierarchy is the span of one clock's leaves over the top and all four partitions. Skew at the crossings is the worst difference between the launch and capture leaves of the bx-to-core and core-to-bx paths between registers, with a partition pin standing for every leaf of its clock inside.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Met
     - Run
     - Script
   * - core skew through the hierarchy
     - at most 0.7 ns
     - 0.774 ns
     - no, missed by 0.074 ns
     - t04
     - ``clock_report.tcl``
   * - bx skew through the hierarchy
     - at most 0.7 ns
     - 0.782 ns
     - no, missed by 0.082 ns
     - t04
     - ``clock_report.tcl``
   * - skew at the bx-to-core and core-to-bx crossings
     - at most 0.7 ns
     - 0.672 ns
     - yes
     - t04
     - ``clock_report.tcl``

Both spans through the hierarchy miss in t04 because the partition of p03 spends the budget on its own. Its core leaves span 0.728 ns, as its core tree hangs two leaves 0.57 ns late (the port-register skew of p03), and its bx leaves span 0.727 ns. The partition pins add 0.046 ns (core) and 0.055 ns (bx), and the top's registers lie inside the partitions' span on both clocks, so the top adds nothing more. The partition of p05, routed with the FIFO in its north band, spans 0.169 ns (core) and 0.566 ns (bx) after its pins. Read with ``clock_report.tcl`` on t05's top database and p05's final database, the skew through the hierarchy is 0.508 ns (core) and 0.683 ns (bx), 0.376 ns at the crossings, and insertion 4.859 ns, all within target. p05 is not signed off (setup), and t05 is not built on it, so these figures are not yet the top of record's (see the run record "Partition routed with the FIFO in the north band (p05)"). The misses are listed with their cause in the integration chapter, section "Listed misses".

Gated share
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Met
     - Run
     - Script
   * - core registers behind regional gates
     - at least 90%
     - 99.9% (top 2,578 of 2,584, partitions 4 x 1,167 of 1,167)
     - yes
     - t04
     - ``clock_report.tcl``

Wake paths
~~~~~~~~~~

The wake path runs from a partition's wake copies and busy register through its ``wake`` pin and the south channel to the ``GATE`` pin of a regional gate, within one core cycle. Each partition's wake reaches its own gate and the gate of its lane. With all six gates in the bank the two ends lie close together, and in t04 the worst setup path ends at the partition's own gate for ``u_part0``, ``u_part1`` and ``u_part3`` and at gate 5 for ``u_part2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Met
     - Run
     - Script
   * - ``u_part0`` wake setup, slow
     - not negative
     - +1.011 ns (``busy_reg`` to gate 0)
     - yes
     - t04
     - ``flat_timing.tcl``
   * - ``u_part1`` wake setup, slow
     - not negative
     - +1.196 ns (``busy_reg`` to gate 1)
     - yes
     - t04
     - ``flat_timing.tcl``
   * - ``u_part2`` wake setup, slow
     - not negative
     - +0.992 ns (``wake_copy_q[0]`` to gate 5)
     - yes
     - t04
     - ``flat_timing.tcl``
   * - ``u_part3`` wake setup, slow
     - not negative
     - +0.779 ns (``busy_reg`` to gate 3)
     - yes
     - t04
     - ``flat_timing.tcl``
   * - ``u_part0`` wake hold, fast
     - not negative
     - +2.485 ns (``wake_copy_q[1]`` to gate 0)
     - yes
     - t04
     - ``flat_timing.tcl``
   * - ``u_part1`` wake hold, fast
     - not negative
     - +2.286 ns (``wake_copy_q[1]`` to gate 4)
     - yes
     - t04
     - ``flat_timing.tcl``
   * - ``u_part2`` wake hold, fast
     - not negative
     - +2.440 ns (``busy_reg`` to gate 5)
     - yes
     - t04
     - ``flat_timing.tcl``
   * - ``u_part3`` wake hold, fast
     - not negative
     - +2.455 ns (``wake_copy_q[1]`` to gate 5)
     - yes
     - t04
     - ``flat_timing.tcl``

Idle power
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Met
     - Run
     - Script
   * - idle standard-cell power
     -
     - 7.787 mW (clock 5.050, sequential 2.560, combinational 0.184)
     -
     - t04
     - ``idle_power.sh``
   * - full-load standard-cell power
     -
     - 114.539 mW (top 44.055 mW of t04, 17.621 mW of p03 four times)
     -
     - t04
     - ``idle_power.sh``
   * - idle to full-load ratio
     - under 15%
     - 6.8%
     - yes
     - t04
     - ``idle_power.sh``

Idle power is measured from simulation. ``scripts/idle_power.sh`` builds the top bench in Verilator on both levels' final netlists, with cell models that Yosys writes from the kit's typical Liberty, the kit's SRAM models and a model of its own for the clock gate cell. The bench's idle test runs once to find its idle window, which must hold at least 2,000 core cycles, and once more with every net traced over that window. ``scripts/idle_power_vcd.py`` gives each cell pin the activity of its net, and ``scripts/idle_power.tcl`` has OpenSTA read it on the flat design with both levels' SPEF, at the typical corner under the ``func`` constraints. ``scripts/idle_power.py`` fails when fewer than 95% of the pins are annotated, takes idle power as the total less the SRAMs and pads, and compares it with the standard-cell power of the workload runs of both levels' sign-off, the partition's counted four times. The figures of t03 were computed without simulation and are not carried over.
