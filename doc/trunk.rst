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
     - ``wake`` of ``u_part0`` or ``u_part1``, lane 0 busy (a hit anywhere in the lane), a pending clear of ``LATE0`` or ``FULL0``, reset in progress
   * - 5
     - top, lane 1 (east half)
     - as gate 4, for ``u_part2``, ``u_part3`` and lane 1

Reset in progress is held for three bx cycles after both internal resets have ended, so every region is clocked while it leaves reset. A BC0 restarts the crossing counter while the crossing sequence runs on and is not an enable term of any gate. The configuration and reset terms are registered on the ungated bx leg. The ``wake`` term is registered inside the partition, beside its wake pin, and reaches the gate through the south channel in one core cycle (see the wake paths below).

In ``shift`` the gates are forced open. ``scan_en`` drives the ``SCE`` pin of every gate, and the shift constraints hold ``scan_en`` at 1, so the test clock reaches every flop whatever the enables hold.

Measured figures
----------------

The figures are those of the release run, the top t08 built on the partition p08 by one ``make signoff`` (run record "Release run: make signoff from a clean checkout (p08, t08)"). Each figure names its script. The clock figures are from ``make clock-report`` (``scripts/clock_report.tcl``) on the finished top with its extracted SPEF and the finished partition's leaves, one corner a session. The partition pin pairs and the wake paths are from ``make flat-timing`` (``scripts/flat_timing.tcl``) on both levels' final netlists and SPEF, the balance figures from the balance stage's own log (``flow/ishim_hf/balance.tcl``), and idle power from ``make idle-power`` (``scripts/idle_power.sh``). Arrivals are late rising arrivals counted from the top's clock pins, on the flow's own extraction. The figures of earlier tops are in their run records.

The closure run r09 (run record "Closure run: post-route timing as sign-off reads it (p09, t09)") built the top t09 on the partition p09 from the release run's routed databases, with the flow's post-route timing on sign-off's Liberty copy and on one SPEF a corner, the slow one at 1.12 times the nominal capacitance. The same scripts gave these figures there, each meeting its target. Slow corner: gate output spread 10 ps, latest gate output 0.300 ns after the ``clk_core`` pin, insertion 4.836 ns, skew through the hierarchy 0.440 ns (core) and 0.631 ns (bx), 0.418 ns at the crossings. Fast corner: 4 ps, 0.129 ns, 2.014 ns, 0.167 ns and 0.240 ns, 0.152 ns. Core flops behind regional gates 99.92%. Clock pin pairs within 0.019 ns, wake paths at setup +0.203 ns and hold +2.297 ns at least (``make flat-timing``). The balance stage's round 0 measured 0.664 ns over the pin limits, and its second round, kept, none. The slow figures read later than t08's because of the scaled capacitance.

The whole run r10 (run record "Whole run from a clean checkout (p10, t10)") built both levels from a clean checkout. The same scripts gave, each meeting its target, at the slow corner: gate output spread 12 ps, latest gate output 0.300 ns, insertion 4.856 ns, skew through the hierarchy 0.458 ns (core) and 0.648 ns (bx), 0.386 ns at the crossings; at the fast corner 6 ps, 0.129 ns, 2.039 ns, 0.204 ns and 0.269 ns, 0.131 ns; core flops behind regional gates 99.92%. Wake paths at setup +0.180 ns and hold +2.335 ns at least. Two partition clock pin pairs read 0.032 and 0.034 ns against 0.03 ns in flat timing, where the balance stage's kept round had measured 0.028 and 0.030 ns at the partition pins (its round 0 read 0.420 ns over the limits); the stage now holds each pair within 0.020 ns (design review R56). The tables below keep the release run's figures.

Gate outputs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Output, slow (ns)
     - Output, fast (ns)
   * - 0
     - 0.301
     - 0.133
   * - 1
     - 0.295
     - 0.130
   * - 2
     - 0.295
     - 0.129
   * - 3
     - 0.298
     - 0.131
   * - 4
     - 0.299
     - 0.132
   * - 5
     - 0.292
     - 0.129
   * - spread (at most 150 ps)
     - 10 ps: met
     - 4 ps: met
   * - latest from the ``clk_core`` pin (at most 1.8 ns)
     - 0.301: met
     - 0.133: met

The gate clock pins are reached 0.149 to 0.150 ns (slow) and 0.066 to 0.067 ns (fast) after the ``clk_core`` pin. All six gates stayed in their bank through routing (the route summary lists them LOCKED in one row at the south centre), with a diode beside each gate input put in before routing.

Insertion
~~~~~~~~~

Insertion is the late arrival at the leaves, from the top's clock pin to the last leaf. The leaves of a clock are the clock pins of its registers and of its SRAM macros, without the clock gates. A macro is a leaf at its clock pin: its arrival is read there, as a register's is at its ``CLK`` pin, and nothing of the macro's own clock path is added. Each port's clock pin of a two-port macro is a leaf of its own. A partition's leaves are its pin arrival plus its own tree, measured on the finished partition of p08 in a session of its own. The release run's figures below count the registers alone, see `SRAM clock pins`_.

.. list-table::
   :header-rows: 1

   * - Region
     - core, slow (ns)
     - core, fast (ns)
     - bx, slow (ns)
     - bx, fast (ns)
   * - ``u_part0``: pin, leaves
     - 2.461; 4.254 to 4.421
     - 1.071; 1.875 to 1.955
     - 2.439; 4.197 to 4.729
     - 1.063; 1.849 to 2.084
   * - ``u_part1``
     - 2.396; 4.189 to 4.356
     - 1.039; 1.843 to 1.923
     - 2.397; 4.155 to 4.687
     - 1.038; 1.824 to 2.059
   * - ``u_part2``
     - 2.452; 4.246 to 4.412
     - 1.069; 1.873 to 1.953
     - 2.428; 4.186 to 4.718
     - 1.052; 1.839 to 2.073
   * - ``u_part3``
     - 2.443; 4.236 to 4.403
     - 1.068; 1.872 to 1.952
     - 2.446; 4.204 to 4.736
     - 1.064; 1.851 to 2.085
   * - top, gate 4 (1,288 registers)
     - 4.084 to 4.466
     - 1.860 to 1.995
     - 
     - 
   * - top, gate 5 (1,290 registers)
     - 4.086 to 4.318
     - 1.848 to 1.967
     - 
     - 
   * - top, ungated legs (6 core and 201 bx registers)
     - 4.544 to 4.545
     - 1.966 to 1.967
     - 4.388 to 4.533
     - 1.907 to 1.971
   * - deepest leaf (at most 5.1 ns)
     - 4.736 ns, met
     - 2.085 ns, met
     - 
     - 

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - t08
     - Script
   * - core and bx pins of each partition apart, slow
     - at most 0.03 ns
     - 0.023, 0.001, 0.025, 0.002 ns (``u_part0`` to ``u_part3``)
     - ``flat_timing.tcl``
   * - core and bx pins of each partition apart, fast
     - at most 0.03 ns
     - 0.010, 0.005, 0.019, 0.004 ns
     - ``flat_timing.tcl``
   * - spread of the four ``clk_core`` and of the four ``clk_bx`` pins, slow
     - at most 0.1 ns
     - 0.063 ns and 0.049 ns (round 2 kept, no excess over the limits; round 0: 0.204 ns for core, pins of one partition up to 0.266 ns apart)
     - ``balance.tcl``

Skew
~~~~

Skew through the hierarchy is the span of one clock's leaves over the top and all four partitions. Skew at the crossings is the worst difference between the launch and capture leaves of the bx-to-core and core-to-bx paths between registers and macros, with a partition pin standing for every leaf of its clock inside.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Slow
     - Fast
   * - core skew through the hierarchy
     - at most 0.7 ns
     - 0.461 ns (top 4.084 to 4.545, partitions 4.189 to 4.421)
     - 0.151 ns
   * - bx skew through the hierarchy
     - at most 0.7 ns
     - 0.581 ns (top 4.388 to 4.533, partitions 4.155 to 4.736)
     - 0.261 ns
   * - skew at the crossings
     - at most 0.7 ns
     - 0.436 ns
     - 0.127 ns

The Design chapter, section "Skew through the hierarchy", splits the 0.7 ns into 0.45 ns for the partition's own tree, 0.10 ns for the partition pins of one clock at the top and 0.15 ns for the top's own leaves outside the partitions' window. In t08 with p08, at the slow corner: the partition's tree spans 0.167 ns (core) and 0.532 ns (bx), so bx is 0.082 ns over its share; the pins of each clock spread 0.065 ns (core) and 0.049 ns (bx); the top's core leaves reach 0.105 ns below the partitions' window (gate 4's region, 4.084 ns against the first partition leaf at 4.189 ns) and 0.124 ns above it (the ungated leg at 4.545 ns against 4.421 ns), each side within the 0.15 ns share but 0.229 ns together, and its bx leaves lie inside the window. Both totals meet 0.7 ns. The clock report reads the parts but judges only the totals.

SRAM clock pins
~~~~~~~~~~~~~~~

The clock report counts the SRAM clock pins as leaves: four core pins in each partition, and the pins of ports A and B of both macros in each uplink lane, eight at the top. The release run's tables above leave them out. On the clock-tree databases of both levels at commit aceb941, with parasitics estimated from the placement, the report gives the figures below. The partition's SRAM pins arrive 1.230 to 1.516 ns after its pin at the slow corner, while its registers arrive 1.837 to 2.002 ns after it, because the tree stage delays the roots of the register trees and not the macros' tree. The top's SRAM pins lie inside the span of its core registers, 4.234 to 4.697 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Slow, registers alone
     - Slow, with SRAM pins
     - Fast, with SRAM pins
   * - core skew through the hierarchy
     - at most 0.7 ns
     - 0.471 ns
     - 1.078 ns, missed
     - 0.553 ns
   * - bx skew through the hierarchy
     - at most 0.7 ns
     - 0.565 ns
     - 0.565 ns
     - 0.355 ns
   * - skew at the crossings
     - at most 0.7 ns
     - 0.385 ns
     - 0.978 ns, missed
     - 0.473 ns
   * - insertion at the leaves
     - at most 5.1 ns
     - 4.884 ns
     - 4.884 ns
     - 2.256 ns
   * - SRAM pins after the top's clock pin, core
     -
     -
     - partitions 3.619 to 3.999 ns, top 4.343 to 4.459 ns
     - partitions 1.634 to 1.818 ns, top 1.925 to 1.983 ns

Gated share
~~~~~~~~~~~

Of the core registers, 99.92% are behind a regional gate (``clock_report.tcl``, target at least 90%): 2,578 of the top's 2,584 (the six others are on the ungated leg) and all 1,167 core registers of each partition, which sit behind their partition's gate.

Wake paths
~~~~~~~~~~

The wake path runs from a partition's wake copies and busy register through its ``wake`` pin and the south channel to the ``GATE`` pin of a regional gate, within one core cycle. Each partition's wake reaches its own gate and the gate of its lane. The top's ECO puts an ``sg13g2_buf_8`` beside each wake pin, because the partition's Liberty model gives every output the same weak load slope (about 4.4 ns/pF at the slow corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - t08
     - Script
   * - setup, slow
     - not negative
     - +0.446 ns (``u_part3`` busy register to gate 5), the others +0.637 ns or more: met
     - ``flat_timing.tcl``
   * - hold, fast
     - not negative
     - +2.332 ns or more: met
     - ``flat_timing.tcl``

The top's sign-off reads no wake path among its misses (run record, section "The top").

Idle power
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - t08 with p08
   * - idle standard-cell power
     -
     - 7.577 mW (clock 4.840, sequential 2.550, combinational 0.184)
   * - full-load standard-cell power
     -
     - 116.214 mW (top 45.283 mW, partition 17.733 mW four times)
   * - idle to full-load ratio
     - under 15%
     - 6.5%, met

Idle power is measured from simulation. ``scripts/idle_power.sh`` builds the top bench in Verilator on both levels' final netlists, with cell models that Yosys writes from the kit's typical Liberty, the kit's SRAM models and a model of its own for the clock gate cell. The bench's idle test runs once to find its idle window, which must hold at least 2,000 core cycles, and once more with every net traced over that window. ``scripts/idle_power_vcd.py`` gives each cell pin the activity of its net, and ``scripts/idle_power.tcl`` has OpenSTA read it on the flat design with both levels' SPEF, at the typical corner under the ``func`` constraints. ``scripts/idle_power.py`` fails when fewer than 95% of the pins are annotated, takes idle power as the total less the SRAMs and pads, and compares it with the standard-cell power of the workload runs of both levels' sign-off, the partition's counted four times. The figures of t03 were computed without simulation and are not carried over.
