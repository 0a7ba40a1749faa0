Partition routed with the FIFO in the north band (p05)
=====================================================

Run p04 placed the FIFO entries, their gates and read multiplexer in a north band and built a core tree without far leaves, but its route stage stopped in the band (``runs/p04_partition_band.rst``). This run finds why and routes the band. Eight threads; detailed routing on six threads in the first attempt that routed, then eight.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change against p04
     - Result
   * - 1
     - each scan chain taken through the flops of one FIFO entry gate at a time (32 groups kept together), the rest by location; ties beside their SRAM pins
     - first global route: 369 edges over capacity after 50 extra iterations (Metal2 28, Metal3 66, Metal4 90, Metal5 185), all in the band (y = 600 to 900 um); stopped
   * - 2
     - band 330 um deep at a first-pass density of 0.50, chains by location
     - second placement pass: ``[ERROR GPL-0301] Utilization 139.996 % exceeds 100%``; the die is at its area goal and the rest of the logic does not fit beside a deeper band; stopped
   * - 3
     - band 270 um at 0.55 as in p04, chains by location, ties beside their SRAM pins, global route with 0.4 on Metal2 and 0.3 on Metal3 (from 0.6 and 0.45)
     - routed; the first run of this attempt lost its database after detailed routing (below) and was repeated unchanged but for eight routing threads

Attempt 1 rested on the idea in p04's record that a chain through one entry at a time would leave no scan input beside a flop of another entry gate. Read after the tree, the 49 flops of an entry do not sit together: the placer lines up each bit position across the 32 entries for the read multiplexer, so each entry spans the whole band. A chain through one entry at a time crosses the band 32 times, and the first global route overflowed on every layer. The congestion report names the entries' data and clock nets in each overflowing gcell::

   violation type: Horizontal congestion
   	srcs: net:_00195_ ... net:u_fifo.entry\[1183\] net:u_fifo.entry\[1425\] ... net:clknet_3_5_0_u_fifo.g_entry\[31\].entry_clock ...
   	comment: capacity:20 usage:21 overflow:1

In the same attempt the tree placed the entry leaves at 1.83 to 2.21 ns, with up to 0.32 ns inside one entry (``g_entry[11]``: 1.897 to 2.212 ns), so ordering by entry would not have removed the skew between neighbours either.

Attempt 3 keeps the chains in location order and gives the router the room it lacked. The band's demand is the FIFO's own: 32 entries of 49 bits, their write data and read multiplexer, and 32 gated clock subtrees across its width. Taking less of Metal2 and Metal3 away in global routing serves it without moving a cell.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Step
     - p04
     - p05 (attempt 3)
   * - first global route
     - no overflow after 28 extra iterations
     - no overflow after 5 extra iterations (Metal2 49.8%, Metal3 49.7% used)
   * - setup at global route, before repair
     - -0.546 ns
     - -0.628 ns
   * - hold repair at global route
     - delay cells on 105 scan inputs of FIFO entries
     - 14 hold buffers (72 endpoints, worst +0.049 ns before repair at the fast corner)
   * - route after repair
     - incremental: searched 30 minutes; whole: 34 gcells over capacity
     - whole: no overflow (no GRT-0115 warning)
   * - antenna repair at global route
     - searched over 20 minutes, stopped
     - 117 + 2 diodes, 57 jumpers, 0 violations left
   * - setup and hold after repair, global route parasitics
     - not reached
     - -0.049 ns (TNS -0.202 ns), hold +0.069 ns (fast)

Detailed routing in the first run of attempt 3 took about 55 minutes on six threads (violations 12,210, 5,476, 5,152, 1,154, 399, 162, 90, 89, 89, then 0). The stage then stopped before writing its database, because its script was edited while it ran: OpenROAD reads a stage script command by command, and the edit cut a command in two (``[ERROR STA-0341] incomplete command at end of file``). The edit was only the summary's overflow count, which had read an old report of p04 (the router writes no report when nothing overflows). The stage was run again unchanged but for eight routing threads.

.. image:: images/p05_partition_final.png
   :width: 60%

In the repeated run, detailed routing took 66 minutes for the whole stage on eight threads (violations 12,199, 5,416, 5,036, ..., 2, then 0, and one antenna round), with the same global route figures as above.

ECO and finish
--------------

The ECO extracted the routed block and read +0.094 ns of setup slack at the slow corner and +0.021 ns of hold slack at the fast corner. It repaired 36 slew and 2 fanout violations against the flow's own limits (23 cells resized, 13 buffers) and added 3 hold buffers; 40 cells changed, so every signal wire was routed again (4,845 s for the stage). The finish stage's extraction then read -0.308 ns of setup (TNS -2.490 ns) and +0.058 ns of hold.

Sign-off
--------

``signoff run signoff/hit_partition.toml -j 7``: SIGNOFF FAIL, 28 checks passed, among them DRC (1,723 s), LVS, antennas, equivalence, the gate-level benches, crossings, IR, power (19.68 mW) and the die area goal; hold slack is +0.061 ns. The record check failed because ``runs/signoff.csv`` still held p03's setup slack and wire length, and the run was repeated with ``--record`` after the setup row went into ``signoff/pending``. The clock check passes 13 of 13 items, port-register skew among them: the band's core tree meets the 0.5 ns that p03 missed. Setup fails::

   FAIL  slack        35 of 36 items passed, 411 s
           fail setup/func/slow_1p08V_125C: -0.47345 ns (at least 0), lane1_skid_valid_reg/Q to u_progress.lanes_tag_q[11]_reg/D; 12 of 6266 endpoints miss, by 4.297 ns in all

The twelve endpoints are the progress tracker's lane tags, captured by ``core`` from the bx skid registers. The worst path, read in the finish stage's report, runs through a chain of ``sg13g2_buf_1`` fanout buffers (one drives 0.137 pF at 0.861 ns of slew) and a multiplexer, and ends on a hold delay cell of 0.736 ns (``sg13g2_dlygate4sd3_1``) in front of the register. The hold margin of 0.35 ns between the two clocks asks for delay at endpoints whose short path is a bx register, and these endpoints also carry the long path. The ECO saw +0.094 ns before it routed every wire again and did not repair after that.

Fixes for the next run, not made here: a second, sizing-only setup repair on the rerouted database, as the top's ECO does; no ``sg13g2_buf_1`` in the partition's repair, as at the top; and the lane tags' short paths lengthened apart from the long ones, so that the hold cell sits off the long path.

The top with this partition
---------------------------

The top's database of t05 was taken with this partition's views and GDS (its own stages not run again) for the checks across the hierarchy:

.. list-table::
   :header-rows: 1

   * - Check
     - t05 with p03
     - t05 with p05
   * - core skew through the hierarchy
     - 0.824 ns
     - 0.508 ns
   * - bx skew through the hierarchy
     - 0.845 ns
     - 0.683 ns
   * - skew at the bx-to-core crossings
     - 0.705 ns
     - 0.376 ns
   * - insertion at the leaves
     - 4.809 ns
     - 4.859 ns
   * - flat hold, slow and fast, ``func`` and ``shift``
     - -0.091 ns, -0.018 ns
     - +0.074 ns, +0.033 ns (``shift`` fast +0.028 ns)
   * - flat setup, slow
     - +0.055 ns
     - -0.643 ns on 48 endpoints, inside the partitions
   * - clock pin pairs (bound 0.03 ns)
     - 0.057 ns (``u_part1``)
     - 0.062 ns (``u_part1``), 0.031 ns (``u_part3``)

The clock report meets every target with this partition, and flat hold passes in both modes at both corners, so the band and the hold margin do what the review asked. Flat setup misses by more than the partition's sign-off because the flat run reads the partition's own paths with the top's clock arrivals.

Two more findings from the top with this partition. Setup of the wake paths narrows: flat timing reads +0.015 ns for ``u_part3``'s wake at the slow corner (+0.866 ns with p03), and the top's sign-off run with p05's views fails it::

   FAIL  slack        35 of 36 items passed, 339 s
           fail setup/func/slow_1p08V_125C: -0.15619 ns (at least 0), u_part3/wake to u_clock_control.u_gate_3.u_cell/GATE; 2 of 6226 endpoints miss, by 0.1602 ns in all

p05's register trees start four (core) and five (bx) ``sg13g2_buf_16`` later, about 0.4 ns, so that the ungated registers arrive with the FIFO entries. The wake copies launch that much later, while the top's gate enable is clocked from the trunk at about 0.7 ns, and the wake budget of the constraints chapter (3.8 ns lost to the difference in latency) no longer holds. The partition's output delay on ``wake`` is taken against its mean clock arrival, so the partition's own sign-off does not see it. Either the budget follows the later tree, or the FIFO entries are brought forward instead of the registers delayed. And the top's sign-off run on t05's database with p05's views fails the macro check::

   FAIL  macros       14 of 15 items passed, 662 s
           fail lef/hit_partition: 6 differences from the LEF that the layout was made with: the obstructions on Metal1, the obstructions on Metal2, the obstructions on Metal3, the obstructions on Metal4, the obstructions on Metal5 and 1 more

The partition's LEF is written with ``write_abstract_lef -bloat_occupied_layers``, whose obstructions follow the extent of the routed shapes on each layer (Metal1 starts at x = 0.335 um in p03 and 4.8 um in p05). Each partition route therefore changes the top's view, and the top has to be built again from its floorplan. Obstructions that depend on the floorplan alone would keep the view stable; this is not done here.

A probe for the next run: ``repair_timing -setup -sequence sizeup`` (with ``sg13g2_buf_1`` barred) on p05's final database and its SPEF found 13 endpoints and stopped with a segmentation fault in its first pass (signal 11 in ``RepairSetup::repairSetup_Legacy``), so whether sizing alone closes the 0.473 ns is not known. The top's ECO runs the same repair inside an incremental global route, where it has not crashed.

Strict antenna deck (``make antenna-strict-hit_partition``, 785 s): no metal ratio above 220 and no other marker, where p03 read 220.2 on the tie net of one SRAM pin.

Scan shift (``make scan-shift``) on p05's netlist and t05's top netlist: 18 of 18 checks pass, every chain of both levels shifts a one and a random word through (partition chains of 191 to 937 flops, top chains of 1,192 to 3,849).
