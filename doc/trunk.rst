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

The figures are those of run t06, the top built from synthesis on the partition of p06, which is signed off (see the run records "Top built again on the partition of p06 (t06)" and "Partition setup closed at its causes (p06)"). Each figure names its script. The clock figures are from ``make clock-report`` (``scripts/clock_report.tcl``) on the finished top with its extracted SPEF and the finished partition's leaves, one corner a session; the fast corner and the insertion of each top region were read on t06's databases with the script of commit 5b5e5c0, after the run, since the script of the run read the slow corner only and gave the top's registers as one span. The partition pin pairs and the wake paths are from ``make flat-timing`` (``scripts/flat_timing.tcl``) on both levels' final netlists and SPEF, the balance figures from the balance stage's own log (``flow/ishim_hf/balance.tcl``), and idle power from ``make idle-power`` (``scripts/idle_power.sh``). Arrivals are late rising arrivals counted from the top's clock pins. The figures of earlier tops are in their run records.

Gate outputs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Output, slow (ns)
     - Output, fast (ns)
   * - 0
     - 0.466
     - 0.201
   * - 1
     - 0.308
     - 0.135
   * - 2
     - 0.307
     - 0.133
   * - 3
     - 0.314
     - 0.138
   * - 4
     - 0.313
     - 0.137
   * - 5
     - 0.316
     - 0.138
   * - spread (at most 150 ps)
     - 159 ps: missed
     - 68 ps: met
   * - latest from the ``clk_core`` pin (at most 1.8 ns)
     - 0.466: met
     - 0.201: met

The gate clock pins are reached 0.157 to 0.162 ns (slow) and 0.069 to 0.074 ns (fast) after the ``clk_core`` pin. Gate 0 stands 215 um north of its branch buffer in t06: the route stage's antenna repair put a diode on its pin after detailed routing, and the legalizer moved the gate to the edge of the ungated fence (see "Cells and placement"). The route stage now puts a diode on each gate input before routing; no top has been built with it yet.

Insertion
~~~~~~~~~

Insertion is the late arrival at the register clock pins, from the top's clock pin to the last leaf. A partition's leaves are its pin arrival plus its own tree, measured on the finished partition of p06 in a session of its own (core 1.796 to 1.960 ns, bx 1.756 to 2.286 ns after the pins at the slow corner; 0.808 to 0.884 ns and 0.785 to 1.019 ns at the fast corner).

.. list-table::
   :header-rows: 1

   * - Region
     - core, slow (ns)
     - core, fast (ns)
     - bx, slow (ns)
     - bx, fast (ns)
   * - ``u_part0``: pin, leaves
     - 2.524; 4.320 to 4.484
     - 1.090; 1.898 to 1.975
     - 2.521; 4.276 to 4.806
     - 1.094; 1.880 to 2.113
   * - ``u_part1``
     - 2.507; 4.303 to 4.467
     - 1.085; 1.893 to 1.969
     - 2.515; 4.271 to 4.801
     - 1.088; 1.873 to 2.107
   * - ``u_part2``
     - 2.580; 4.375 to 4.540
     - 1.117; 1.924 to 2.001
     - 2.593; 4.349 to 4.879
     - 1.120; 1.906 to 2.139
   * - ``u_part3``
     - 2.571; 4.367 to 4.531
     - 1.122; 1.930 to 2.006
     - 2.569; 4.325 to 4.855
     - 1.116; 1.901 to 2.135
   * - top, gate 4 (1,288 registers)
     - 4.149 to 4.538
     - 1.886 to 2.012
     - 
     - 
   * - top, gate 5 (1,290 registers)
     - 4.047 to 4.303
     - 1.817 to 1.940
     - 
     - 
   * - top, ungated legs (6 core and 201 bx registers)
     - 4.566 to 4.568
     - 1.975 to 1.977
     - 4.401 to 4.553
     - 1.913 to 1.982
   * - deepest leaf (at most 5.1 ns)
     - 4.879 ns, met
     - 2.139 ns, met
     - 
     - 

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - t06
     - Script
   * - core and bx pins of each partition apart, slow
     - at most 0.03 ns
     - 0.006, 0.006, 0.012, 0.004 ns (``u_part0`` to ``u_part3``)
     - ``flat_timing.tcl``
   * - core and bx pins of each partition apart, fast
     - at most 0.03 ns
     - 0.000, 0.001, 0.003, 0.007 ns
     - ``flat_timing.tcl``
   * - spread of the four ``clk_core`` and of the four ``clk_bx`` pins, slow
     - at most 0.1 ns
     - 0.071 ns and 0.081 ns (round 2 kept, no excess over the limits; round 0 0.277 ns for core)
     - ``balance.tcl``

Skew
~~~~

Skew through the hierarchy is the span of one clock's leaves over the top and all four partitions. Skew at the crossings is the worst difference between the launch and capture leaves of the bx-to-core and core-to-bx paths between registers, with a partition pin standing for every leaf of its clock inside.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Slow
     - Fast
   * - core skew through the hierarchy
     - at most 0.7 ns
     - 0.522 ns (top 4.047 to 4.568, partitions 4.303 to 4.540)
     - 0.195 ns
   * - bx skew through the hierarchy
     - at most 0.7 ns
     - 0.608 ns (top 4.401 to 4.553, partitions 4.271 to 4.879)
     - 0.266 ns
   * - skew at the crossings
     - at most 0.7 ns
     - 0.478 ns
     - 0.149 ns

The Design chapter, section "Skew through the hierarchy", splits the 0.7 ns into 0.45 ns for the partition's own tree, 0.10 ns for the partition pins of one clock at the top and 0.15 ns for the top's own leaves outside the partitions' window. In t06 with p06, at the slow corner: the partition's tree spans 0.164 ns (core) and 0.530 ns (bx), so bx is 0.080 ns over its share; the pins of each clock spread 0.071 ns (core) and 0.081 ns (bx); the top's bx leaves lie inside the partitions' window, and its core leaves reach 0.256 ns below it (gate 5's region, 4.047 ns against the partitions' first leaf at 4.303 ns), 0.106 ns over their share. Both totals meet 0.7 ns. The clock report reads the parts but judges only the totals.

Gated share
~~~~~~~~~~~

Of the core registers, 99.92% are behind a regional gate (``clock_report.tcl``, target at least 90%): 2,578 of the top's 2,584 (the six others are on the ungated leg) and all 1,167 core registers of each partition, which sit behind their partition's gate.

Wake paths
~~~~~~~~~~

The wake path runs from a partition's wake copies and busy register through its ``wake`` pin and the south channel to the ``GATE`` pin of a regional gate, within one core cycle. Each partition's wake reaches its own gate and the gate of its lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - t06
     - Script
   * - setup, slow
     - not negative
     - -0.122 ns (``u_part3`` busy register to gate 5), missed; the others +0.325 ns or more
     - ``flat_timing.tcl``
   * - hold, fast
     - not negative
     - +2.294 ns or more
     - ``flat_timing.tcl``

The miss is the one in the top's sign-off (-0.327 ns there, on the partition's Liberty view, whose outputs all take about 4.4 ns/pF of load at the slow corner): the wake pin drove the top's 83 fF at a slew of 0.43 ns. The top's ECO now puts its own ``sg13g2_buf_8`` beside each wake pin. Run on t06's routed database with p06's views, that ECO read the paths to gates 3 and 5 at +0.387 ns and +0.270 ns on its own extraction; no top has been finished with it yet.

Idle power
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - t06 with p06
   * - idle standard-cell power
     -
     - 7.597 mW (clock 4.860, sequential 2.550, combinational 0.190)
   * - full-load standard-cell power
     -
     - 116.276 mW (top 45.346 mW, partition 17.733 mW four times)
   * - idle to full-load ratio
     - under 15%
     - 6.5%, met

Idle power is measured from simulation. ``scripts/idle_power.sh`` builds the top bench in Verilator on both levels' final netlists, with cell models that Yosys writes from the kit's typical Liberty, the kit's SRAM models and a model of its own for the clock gate cell. The bench's idle test runs once to find its idle window, which must hold at least 2,000 core cycles, and once more with every net traced over that window. ``scripts/idle_power_vcd.py`` gives each cell pin the activity of its net, and ``scripts/idle_power.tcl`` has OpenSTA read it on the flat design with both levels' SPEF, at the typical corner under the ``func`` constraints. ``scripts/idle_power.py`` fails when fewer than 95% of the pins are annotated, takes idle power as the total less the SRAMs and pads, and compares it with the standard-cell power of the workload runs of both levels' sign-off, the partition's counted four times. The figures of t03 were computed without simulation and are not carried over.
