Design
======

Ishim-HF is the hit former of a 128 x 128 timing pixel chip and sits below the matrix. It takes hits from eight matrix lanes, converts the two TDC codes of each hit into a calibrated time, corrects offset and walk, assigns each hit to its bunch crossing, sorts hits by crossing and sends up to two hits per core cycle to the serializers. It is built in IHP SG13G2 as a top level ``ishim_hf`` with four copies of one hardened partition ``hit_partition``.

The pixel TDCs use the double-strobe scheme of "TDC with Uncontrolled Delay Lines: Calibration Approaches and Precision Improvement Methods". Each hit carries two codes, one taken at each strobe. Each code is converted through its own bin table (section "Calibration Table"), and the two times are scaled by the running delay-line length L, following T_c = (T/L)(N1 + N0) of the section "Temperature and Power Supply Voltage Calibration". The two scaled times are then averaged (section "Arithmetic Average of Two Measurements"). The integer form of this arithmetic and every word format are given in the interface chapter.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - SRAMs
   * - top
     - ``ishim_hf``
     - 1
     - 14,000
     - 4
   * - partition
     - ``hit_partition``
     - 4 (``u_part0`` to ``u_part3``, west to east, all R0)
     - 15,000 each
     - 4 each

Partition k serves columns 32k to 32k+31 through matrix lanes 2k and 2k+1. The partition has one parameter, ``HIT_FIFO_DEPTH``, which is set in its RTL and is never overridden at instantiation.

Partition pipeline
~~~~~~~~~~~~~~~~~~

The partition issues one hit or one configuration command per core cycle. At each lane port the tag of a lane word is turned into the sequence number of its crossing, from the partition's own copy of the crossing counter, which the top's BC0 restarts and whose crossing sequence follows the top's through each wrap. Lane words are then captured in the lane input registers (bx) and written to the hit FIFO in tag order at a later bx edge. The FIFO is a flip-flop array of ``HIT_FIFO_DEPTH`` words of 50 bits (the lane word, its lane and its late mark), written on bx and read on core, with binary pointers compared directly across the two clocks. Each entry is clocked through its own bx clock gate.

From the issue register the pipeline runs without stalls. Edges are counted from the edge that loads the issue register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work done in the cycle before
   * - 0
     - issue register
     - FIFO read, or a configuration command in its own issue slot
   * - 1
     - bin-table macros (address latched)
     - address ``{bank, code}`` formed for each strobe
   * - 2
     - bin-table read registers at the macro pins
     - macro access (``t0``, ``t1``)
   * - 3
     - multiplier stage 1
     - partial products of ``t0`` x ``R`` and ``t1`` x ``R`` reduced to two rows, ``t1`` - ``t0`` to the tracker, and the offset and walk macros latch their addresses
   * - 4
     - multiplier stage 2
     - final additions (``T0``, ``T1``), and offset and walk data registered at their macro pins
   * - 5
     - correction register
     - average, then ``PHASE`` less the average, offset and walk
   * - 6
     - output buffer
     - clamp and crossing assignment

The offset and walk macros are read at edge 3 so that their data, registered at their pins at edge 4, meets the scaled time. A configuration command accesses its SRAM at the same edge as a hit would, so the issue slot alone keeps SRAM writes and hit reads apart. The delay-line tracker updates ``Lq`` from ``t1`` - ``t0``, and a sequential divider recomputes ``R`` in the background, one quotient bit per cycle. The multipliers and the tracker are the hardest units of the partition and are written and timed first.

``out_ready`` reaches only the output buffer. The FIFO is read only when the buffer has room for every hit in flight, counted by credits, so nothing stalls inside the pipeline. The partition reports its progress (``out_oldest``) and its clock request (``wake``) to the top, as the interface chapter specifies.

The combined reset, the AND of the two synchronized resets, clears the valid bit of every register that holds a hit, the FIFO pointers, the credits and the progress valid bits, so a reset of either domain empties the partition. The words themselves keep the reset of their own domain. Both resets change only at bx edges, so the combined reset reaches the core registers at a bx edge, as the core reset does.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - skid buffers
     - core, gate 4 or 5
     - one per partition stream, two entries, registered ``out_ready``
   * - merge
     - core, gate 4 or 5
     - rebinning and one write per cycle into the lane's reorder buffer (``u_part0`` and ``u_part1`` feed lane 0, ``u_part2`` and ``u_part3`` lane 1)
   * - reorder buffer control
     - core, gate 4 or 5
     - window, slot counts, closing, readout, ``LATE`` and ``FULL`` counters
   * - uplink output queues
     - core, gate 4 or 5
     - three entries per lane at the south pins
   * - downlink receiver and configuration
     - bx, ungated leg
     - packet decoding, ``CLOSE``, forwarding on ``cfg_*``, register read replies
   * - crossing counter
     - bx, ungated leg
     - ``C``, the crossing sequence ``Q``, the bases and lengths of the last two counts, and BC0
   * - reset synchronizers and clock control
     - core and bx, ungated leg
     - reset retiming, the six gate enables

The reorder buffer control is the hardest unit of the top. The closing rule, the window and the handling of late and full hits are specified in the interface chapter, section "Merge and reorder buffer". Each lane keeps its own core-domain copies of ``C``, ``Q``, the bases, lengths and flags of the crossing counter and the clamped close delay, loaded with the next value in the core cycle before each bx edge, because the counter at the south centre would otherwise drive about thirty compares per lane across the centre region. A three-flop phase register on the ungated leg tells the lanes which core edge precedes a bx edge.

Memories
--------

The block contains 20 SRAMs from the kit's ``sg13g2_sram`` library. Every read is registered at the macro's output pins with no logic before the register, and every macro sits behind a wrapper.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Count
     - Purpose
     - Access
   * - offset table
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 1 per partition
     - per-pixel offset, eight 8-bit pixels per word
     - one read per hit at edge 3, writes in a command slot
   * - walk table
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.8 x 191.34
     - 1 per partition
     - walk correction addressed by ``tot``
     - one read per hit at edge 3, writes in a command slot
   * - bin table 0 and 1
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.78
     - 2 per partition
     - two banks of one strobe's bin table
     - one read per hit at edge 1 in the active bank, writes to the inactive bank in a command slot
   * - reorder data, high part
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 1 per lane
     - bits 47:16 of the eight crossing slots of 64 entries
     - port A writes from the merge, port B reads to the uplink
   * - reorder data, low part
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 402.61 x 219.77
     - 1 per lane
     - bits 15:0 of the same entries
     - as the high part, same address

That gives 16 macros in the partitions and 4 at the top. No single-port macro is read and written in one cycle, and the two ports of a reorder macro never meet on one address, because an entry is read no earlier than the cycle after its write.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode
     - Drives
   * - ``core``
     - ``clk_core``
     - func
     - partitions and top, through six regional gates and one ungated leg
   * - ``bx``
     - ``clk_bx``
     - func
     - lane input registers, FIFO write sides, downlink, crossing counter
   * - ``scan``
     - ``clk_core`` and ``clk_bx``
     - shift
     - every flop, gates forced open

The periods are those of the interface chapter, section "Clocks and resets". The modes are ``func`` (``scan_en`` and ``scan_mode`` at 0) and ``shift`` (both at 1 by case analysis). The corners are ``slow_1p08V_125C`` for setup and hold, ``fast_1p32V_m40C`` for hold and ``typ_1p20V_25C`` for power and IR drop, with 5% OCV derates on cells and nets.

Because every bx edge coincides with a core edge, every path between the two clocks is timed as a single-cycle core path in both directions, with no synchronizer and no exception. The constraint files must give periods whose ratio is exactly 3 within the STA tool's tolerance (for example 25/3 ns entered as 8.333333 ns with 25 ns). With 8.333 ns against 25 ns, OpenSTA finds no common period and times a core-to-bx path against the 1 ps between the core edge at 24.999 ns and the bx edge at 25 ns.

Clock structure
---------------

``clk_core`` enters at the south centre and drives a short trunk to a bank of six regional gates (``sg13g2_slgcp_1`` in a wrapper) beside the pin. Gates 0 to 3 drive the partitions. Gates 4 and 5 drive the west (lane 0) and east (lane 1) halves of the top. A seventh, ungated leg drives the logic at the south centre and is padded to the same leaf latency as the others, so that resets and configuration entering the partitions see no more skew than any other path. Only the six gate enable pins are clocked on the trunk itself.

Buffered branches run from the gates along the south channel to each partition's ``clk_core`` pin. The farthest pin is that of ``u_part3``, about 2.9 mm from the gate bank, because every copy is placed R0 and its south pins sit east of its middle. The other branches, the top halves and the ungated leg are padded to that latency. ``clk_bx`` follows the same route with the same stages, ungated, so that bx and core leaves agree at every crossing.

.. list-table::
   :header-rows: 1

   * - Segment (slow corner)
     - Plan (ns)
     - Limit
   * - pin to gate clock pins
     - 0.7
     -
   * - gate clock to output
     - 0.3
     - gate outputs within 1.8 ns of the pin and within 150 ps of each other
   * - gate to farthest partition pin (2.9 mm)
     - 1.8
     -
   * - partition tree, pin to far corner
     - 1.7
     -
   * - insertion at the leaves
     - 4.5
     - 5.1 ns

Gate enables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Region
     - Enabled by
   * - 0 to 3
     - ``u_part0`` to ``u_part3``
     - the partition's ``wake``, ``cfg_valid`` for the partition and the three bx cycles after its last word, a reset in progress
   * - 4
     - top, lane 0
     - ``wake`` of ``u_part0`` and ``u_part1``, the lane's occupancy, a pending write to ``LATE0`` or ``FULL0``, a reset in progress
   * - 5
     - top, lane 1
     - as gate 4 for ``u_part2``, ``u_part3`` and lane 1

A lane's occupancy is any hit in its skid buffers, merge registers, reorder slots or uplink skid buffer, so that a hit waiting in the reorder buffer is read out after its partitions go idle. The OR of the enable terms sits inside the gate wrapper. In ``shift`` every gate is forced open by ``scan_en`` on its test pin. While a lane holds no hit, its window register is loaded from the progress in every cycle, so it is correct within one cycle of its gate opening, long before the first hit reaches the merge.

Wake path
~~~~~~~~~

A partition's gate must open at the first core edge after the bx edge that accepts a first hit. The partition's progress registers sit behind that gate and must show the hit within the lag that the close rule allows. The input registers lie at the partition's north edge, up to 1.8 mm from the wake pin, so each lane's valid is also captured, on the same bx edge and with the same qualification, in a copy placed beside the wake pin. The copies and the registered busy term are combined in a few gates before the pin. The path then launches on a bx leaf at the partition's south edge and crosses only the south channel. The budget is taken from ``u_part3``, whose pin is the farthest from the gate bank.

.. list-table::
   :header-rows: 1

   * - Wake path from ``u_part3``, slow corner
     - ns
   * - bx leaf latency at launch
     - 4.50
   * - clock to output and three gates
     - 1.10
   * - 2.9 mm of buffered wire
     - 1.70
   * - late derate, 5% of 7.30
     - 0.37
   * - arrival
     - 7.67
   * - core period
     - 8.333
   * - gate clock pin latency, less 5% early derate
     - 0.67
   * - enable setup of ``sg13g2_slgcp_1`` at the slew of a long route
     - -0.35
   * - setup uncertainty, 3% of the period
     - -0.25
   * - required
     - 8.40
   * - slack
     - 0.73

The hold check of the same path launches at a leaf and captures near the pin, so the full leaf latency is hold margin at the fast corner.

Reset
-----

Each reset is synchronized once at the top in its own domain and distributed as a timed signal on the ungated leg. The synchronized core reset is retimed so that it asserts and ends only at a bx edge, and ``mx*_ready`` is cleared at the edge at which it asserts. No lane transfer can therefore occur while the core side behind the FIFO is in reset. ``scan_mode`` bypasses both synchronizers so that shifting never resets a flop. The synchronized bx reset is retimed in the same way, so both internal resets assert and end only at bx edges.

What a reset of either domain alone does to every port, FIFO, buffer and register is given in the interface chapter, section "Resets". A reset of either domain clears both FIFO pointers, so the FIFO is emptied and ``mx*_ready`` stays low until both resets have ended.

Scan
----

Scan is full. Each level has eight chains, six on core and two on bx, stitched by location and kept within one clock domain. The top concatenates chain k of ``u_part0`` to ``u_part3`` and its own chain k into the path from ``scan_in[k]`` to ``scan_out[k]``. A lockup latch (``sg13g2_dllrq_1``, reset tied inactive) is inserted wherever a chain passes from one region's tree to another's: at the end of every partition chain, beside its ``scan_out`` buffer, and in the top's own part of a chain wherever it passes between the trees of gate 4, gate 5 and the ungated leg. The top's flops of a chain are taken one region at a time, so each chain has at most two such latches at the top. The latch is clocked by the launching flop's clock and is transparent while that clock is low. In ``shift`` all regional gates are open, and no chain ends on the first stage of a synchronizer.

Floorplan
---------

The block is a strip about six times as wide as it is tall. The partitions sit in one row along the north side, two on each side of the top's logic and SRAMs. A full-width channel along the south edge carries the partition streams, clock branches, resets and configuration, because no top-level wire crosses a partition.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - die
     - about 6,400 x 1,060
   * - north band (lane port buffers)
     - 20
   * - partition
     - about 1,200 x 930
   * - channel between ``u_part0`` and ``u_part1``, and between ``u_part2`` and ``u_part3``
     - 40
   * - centre region between ``u_part1`` and ``u_part2``
     - about 1,490 wide, 40 halos round its SRAMs
   * - south channel, full width
     - about 110

The first placed floorplans (run records p01c and t01e) set the partition at 1,186.1 x 926.1 um from its synthesized area at 53% utilization, and the die at 6,300.0 x 1,054.6 um with 39.84 um channels and a centre region of 1,491.4 um.

Partition size
~~~~~~~~~~~~~~

The width is set by the south SRAM row. The offset and walk macros are 784.48 + 236.8 = 1,021.3 um wide, and the pin gap between them must hold the south pins, their buffers and the wake register copies (about 100 to 140 um with halos). With the edge clearances this gives about 1,200 um.

The area follows from the cell estimate at 53% utilization, where utilization counts macros as well as cells.

.. list-table::
   :header-rows: 1

   * - Item (estimate)
     - um2
   * - about 2,100 scan flops (FIFO 768, output buffer 384, pipeline, tracker, divider, registers) at 63.5 um2
     - 133,000
   * - about 12,900 other cells at an average of 16 um2
     - 206,000
   * - four macros
     - 252,000
   * - total instance area
     - 591,000
   * - area at 53%
     - 1,115,000

At 1,200 um width this is about 930 um of height. The hit FIFO is the largest flop group, so ``HIT_FIFO_DEPTH`` moves the size most. A depth of 32 adds about 49,000 um2 of flops and about 80 um of height, and a depth of 8 removes about half that.

Die size
~~~~~~~~

The centre region holds the two 512x32 reorder macros side by side along its north edge, so its width is 2 x 685.49 um plus three 40 um gaps, about 1,490 um. The die width is then 4 x 1,200 + 2 x 40 + 1,490 = 6,370 um, about 6,400 um with the boundary. The height is the north band, a partition and the south channel, 20 + 930 + 110 = 1,060 um.

Placement within the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes enter at the north edge and data flows south. The input registers and the FIFO fill the north band, lane 0 west and lane 1 east. The two bin tables sit below them side by side, and the scaling datapath fills the middle. The offset macro sits at the south-west corner and the walk macro at the south-east. The output buffer sits north of them, and only the south pins, their buffers and the wake register copies sit in the gap between the two macros.

Centre region
~~~~~~~~~~~~~

The west half holds lane 0, with its 512x32 along the north edge and its 512x16 above the south channel, and the lane's merge and reorder logic between them. The east half mirrors it for lane 1. The trunk, the gate bank, the downlink receiver and the uplink skid buffers sit at the south centre.

Macro orientation
~~~~~~~~~~~~~~~~~

Every macro of the kit has its signal pins on its lower edge in R0.

.. list-table::
   :header-rows: 1

   * - Macro
     - Position
     - Pins face
     - Orientation
   * - bin tables
     - below the FIFO, side by side
     - south
     - R0
   * - offset table
     - partition south-west
     - north
     - MX
   * - walk table
     - partition south-east
     - north
     - MX
   * - 512x32 of each lane
     - centre, north edge
     - south
     - R0
   * - 512x16 of each lane
     - centre, above the south channel
     - north
     - MX

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Order
   * - ``mx*_data``, ``mx*_valid``, ``mx*_ready``
     - north
     - column order, lane 0 at the west, ``ready`` beside its lane
   * - ``clk_core``, ``clk_bx``, ``rst_core_n``, ``rst_bx_n``
     - south
     - centre
   * - ``dl_data``, ``st_data``, ``st_valid``
     - south
     - west of centre
   * - ``ul0_*``
     - south
     - west of centre
   * - ``ul1_*``
     - south
     - east of centre
   * - ``scan_*``
     - south
     - near the centre

On the partition, the lane pins are on the north edge in column order and all other pins on the south edge, east of the middle.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - partition
     - Metal1 to Metal5
     - grid on TopMetal1
   * - top
     - Metal1 to Metal5
     - TopMetal1 in its own area, TopMetal2 over the whole strip

SRAM supply pins (Metal4) are reached by Metal5 straps in a macro grid.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and the SRAM array supply is tied to ``VDD``. The top is fed at the south edge on the TopMetal1 stripes that reach it. The static IR-drop limit of 2.5% per rail is divided between the levels because their drops add. A partition may drop 1.0% and the top 1.5%.

Idle means no hits and no packets. All six gates are then closed, and the power is that of the core trunk up to the gates, the bx tree up to the FIFO entry gates, the ungated leg and leakage. Idle standard-cell power must stay under 15% of full load. More than 90% of core flops sit behind a regional gate, because only the logic at the south centre is ungated.

Sizes and margins
-----------------

Partition throughput
~~~~~~~~~~~~~~~~~~~~

Two lanes deliver at most two hits per bx, which is two hits per three core cycles, while the partition issues one hit per core cycle. The issue rate therefore bounds the partition only while its FIFO holds a backlog. The partition figure counts only the cycles with ``out_ready`` at 1 in which the partition holds more than the 12 hits that fit outside its FIFO (eight credits of pipeline and output buffer, two input registers and two skid entries), over repeated rounds of filling (``out_ready`` at 0) and draining. With the output buffer sized below, the partition issues in every such cycle except configuration slots, so the figure is expected to reach 1,000 without configuration traffic, against a goal of at least 990. The bench prints it as ``FIGURE partition_hits_per_kcycle N``.

Output buffer depth
~~~~~~~~~~~~~~~~~~~

A credit is taken when a hit is issued at edge 0. The hit is written into the output buffer at edge 6, can leave at edge 7, and its credit is seen again by the issue logic at edge 8. One hit per cycle therefore needs eight credits, so the output buffer holds 8 words. The buffer then holds every hit in flight when ``out_ready`` falls, and nothing stalls in the pipeline.

Hit FIFO depth
~~~~~~~~~~~~~~

The FIFO is filled at two hits per bx and emptied at up to three, so while ``out_ready`` is 1 it holds only the last bx edge's writes and the hits held for a command slot. Its depth sets only how much backpressure is absorbed before ``mx*_ready`` falls, and a lane input register holds its hit until the FIFO has room, so no depth loses a hit. Throughput is therefore the same for any depth from 8 to 32. The depth moves the partition's size more than any other choice, about 80 cells for each entry. It was planned at 16 and set to 32 after the first synthesis (10,859 cells at 16, 11,762 at 24 and 12,441 at 32, with the flow's synthesis script), which comes nearest the estimate of 15,000 cells within the allowed range. At 32 the FIFO absorbs sixteen bx of both lanes at full rate.

Uplink throughput
~~~~~~~~~~~~~~~~~

Each uplink lane reads one hit per core cycle from its reorder buffer, so two lanes give at most 2,000 hits per 1,000 cycles. The goal of 1,950 leaves 25 lost cycles per 1,000 in each lane. With all eight matrix lanes offering a hit every bx, each uplink lane is offered four hits per three cycles, so the partitions back up, ``mx*_ready`` falls, and every reorder slot is written at the merge rate of one per cycle. The read must not lose a cycle when it passes from one crossing to the next. The last read of a closed crossing and the advance of the window therefore take effect at the same edge, and the first entry of the next crossing is read at that edge. Each crossing then costs no idle cycle, and the figure is limited only by start-up. The bench prints it as ``FIGURE uplink_hits_per_kcycle N``.

Reorder window
~~~~~~~~~~~~~~

The reorder buffer of a lane has eight slots of 64 entries, because the 512-word macros divided by the largest close delay give 64. The window must span the largest close delay. A hit of crossing t that waits because its slot still holds t - 8 counts as progress t, and t - 8 closes at progress t - 8 + D. With D at most 8 this always holds, so no wait closes on itself. With D at least 2, a hit that rebins into the previous crossing always finds it open. The 64 entries hold more than ten times the load limit below, so a full slot occurs only under bursts from the matrix far above it.

Latency bound and load limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency bound is stated in the interface chapter, section "Latency", as a transfer by core edge 24 after the bx edge that ends a hit's crossing, or the previous crossing for a hit moved there. A hit of crossing x can be transferred no earlier than the bx edge at which ``C`` becomes x + 1, which is edge 0 below. The hits of crossing x in one uplink lane are n in number, at most k of them on one matrix lane.

A hit at the top has its time, so it is known whether it stays in x or moves to x - 1, and it can move no further. Its progress term is therefore the sequence number after the crossing it is written into. A crossing W closes when every term of both partitions is at least W + D, so a hit written into crossing f holds W while f + 1 < W + D, that is, while W >= f - D + 2. With D at least 2 this holds for W = f, and no crossing up to f closes before the hit is written. A hit inside a partition has no time yet and counts by its own s, which holds W open while W >= s - D + 1 and so keeps s - 1 open for a hit that may move there. A hit passing from the skid buffer to the merge register and on to the pending register keeps its term at every edge, and a hit of crossing W written at the edge at which W would close had a term of W + 1 < W + D in the cycle before, when the close was registered. So a crossing never closes before every hit that is written into it. A late hit is written nowhere and is in no term.

The hits of x are released to the uplink once x - 1 has closed, which waits until every hit tagged x has left its partition and every hit moving into x - 1 has been written. They are read before that. Once the reads of x - 1 are done, the reorder buffer reads the slot of x ahead, one hit per cycle as it is written, into the uplink buffer, where the words wait behind the last word of x - 1. When x - 1 closes they become ordinary words and leave. A hit still written into x - 1 drops them, and they are read again behind it.

.. list-table::
   :header-rows: 1

   * - Step (core cycles, close delay 2)
     - Edge of the last hit of x
   * - lane entry, last hit accepted
     - 3(k - 1)
   * - written to the FIFO at the next bx edge
     - 3k
   * - issued
     - 3k + 1
   * - partition pipeline to the output register
     - 3k + 6
   * - top skid buffer
     - 3k + 7
   * - merge register, pending register, reorder write
     - 3k + 10
   * - read ahead into the uplink buffer
     - 3k + 11
   * - x - 1 closes after the partition's progress, its register at the top and the registered reach
     - 3k + 11
   * - pin register, uplink register, transfer
     - read + 3, and one per cycle from close + 2

An isolated hit is therefore transferred at edge 17. With k = 1 and n = 4 the hits of x are written at edges 13 to 16, the second hit of a partition leaving it one cycle after the first, they are read ahead at edges 14 to 17, and the last is transferred at edge 20. Two hits on one matrix lane bring the last transfer to edge 22. Simulation of the RTL gives these edges for an isolated hit and for both cases. At a close delay D from 3 to 8 an isolated hit is transferred at edge 16 + D, since the close then waits for the crossing counter and not for the hit.

The merge writes one hit per core cycle, three per bx, and the uplink reads one. Hits that arrive faster wait in the skid buffers and then in the partitions' output buffers, where they still count by their own s, so a crossing above a queue closes only as the queue drains. The merge writes the older of its two pending hits first, so a crossing's last write never waits behind the other partition's hit of a newer crossing. The read ahead keeps the read busy while a crossing waits to close, but only one crossing ahead and only as far as the uplink buffer has room, and a load that stays at three hits per crossing never drains the queue, so every cycle that the read or the uplink loses in it adds to the latency of the crossings after it. The bound is not met at this load limit on each uplink lane, with every hit counted in the crossing it leaves in:

- at most two hits of one crossing on one matrix lane and at most two on the two lanes of one partition, and at most 3m hits in any m consecutive crossings.

The top bench's test=load_limit runs it as load (d), 3,000 crossings with most of them at the limit and about a third of the hits moved, and 4,460 of 17,075 hits are transferred after edge 24, the latest at edge 29. Its loads (a) to (c) count a moved hit in the crossing in which it was offered, so that more than five hits can leave in one crossing. There 202 of 16,742 hits of load (a), one per matrix lane and 3m + 2, 7 of 14,938 of load (b), two per matrix lane and 3m, and 2,356 of 17,140 of load (c), 3m + 3, are transferred after edge 24, the latest at edges 26, 25 and 28. Load (c) is the former limit of at most five hits of one crossing and 3m + 3 hits in any m consecutive crossings. These are misses. The limit is argued from the table and from simulation, and has not been proved over every load. Under overload or uplink backpressure the latency grows without any loss.

SRAM read budget
~~~~~~~~~~~~~~~~

At the slow corner the 512-word macros take 6.3 to 6.6 ns from clock to output into the load of a register beside their pins, and the 256x16 bin tables about 5.1 ns. These figures come from the kit's SRAM Liberty, which is an abstract model, and are estimates.

.. list-table::
   :header-rows: 1

   * - Read of ``RM_IHPSG13_2P_512x32_c2_bm_bist``, slow corner (estimate)
     - ns
   * - clock to output
     - 6.60
   * - late derate, 5%
     - 0.33
   * - wire to the pin register
     - 0.05
   * - skew between the macro and the register on one leaf
     - 0.05
   * - register setup
     - 0.30
   * - setup uncertainty
     - 0.25
   * - total
     - 7.58
   * - slack against 8.333
     - 0.75

No logic can be placed between a macro and its register, and a path from a macro in the north of the strip to the south pins would fail in one cycle. The input side of the macros needs about 1.05 ns of hold on ``DIN`` and ``BM`` at the slow corner, which hold buffers cover at about 1 to 2% of area.

Skew through the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~

Skew through the hierarchy is the spread of every leaf of one clock, top and partitions together, and must stay within 0.7 ns. A partition leaf arrives at its pin's arrival plus its own tree's latency, so the spread is the sum of three parts, each held at its own stage:

.. list-table::
   :header-rows: 1

   * - Part
     - Share (ns)
     - Held at
   * - the partition's own tree, first to last leaf
     - 0.45
     - the partition's clock tree stage
   * - the partition pins of one clock at the top, first to last
     - 0.10
     - the top's clock tree and its post-route pin balancing
   * - the top's own leaves outside the partitions' window
     - 0.15
     - the top's clock tree, padded to the partitions' mean leaf

The crossings between bx and core are held to the same 0.7 ns, because the two clocks take the same route with the same stages. The clock report reads all three parts on the routed top.

Hold and setup between the partition's clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition is signed off with its ``clk_core`` and ``clk_bx`` pins as ideal ports, while at the top the two pins are fed from separate ports through separate branches with no common path. The 5% derates then move the two pins apart by 10% of the branch latency at hold, one early and one late. With the partition pins at about 2.7 ns in the routed top at the slow corner, that is 0.27 ns. The top also holds the core and bx pins of each partition within 0.03 ns of each other after routing. The partition's paths from bx to core and from core to bx therefore keep 0.35 ns of hold uncertainty (0.05 ns of the specification's own and 0.30 ns for the top), and the flat timing script fails when a pin pair of the routed top is more than 0.03 ns apart. The same argument holds at setup, where the launching branch is derated late and the capturing one early: the partition's paths from core to bx and from bx to core keep 0.30 ns of setup uncertainty on top of the capturing clock's own (1.05 ns into bx, 0.55 ns into core). Without it, flat timing of the top in the closure run r09 missed a core-to-bx clock gate enable by 0.044 ns that the partition alone met by 0.14 ns. Flat timing checks both sides on the real branches.

South channel
~~~~~~~~~~~~~

The most loaded cut of the south channel is between ``u_part1`` and the centre (and its mirror). It carries the wires of two partitions and the wires common to all four.

.. list-table::
   :header-rows: 1

   * - Wires per partition
     - Count
   * - ``out_data``, ``out_valid``, ``out_late``, ``out_ready``
     - 51
   * - ``out_crossing``
     - 13
   * - ``out_oldest``, ``out_oldest_valid``
     - 13
   * - ``cfg_valid``, ``cfg_rdata``
     - 17
   * - ``wake``
     - 1
   * - ``clk_core`` and ``clk_bx`` branches
     - 2
   * - total for two partitions
     - 194

The common wires are ``cfg_data`` (16), the two resets, ``scan_en`` and ``scan_mode``, and the scan chains into ``u_part0`` and out of ``u_part1`` (16), which adds 36. The cut carries about 230 wires. The 110 um channel has about 260 tracks on each of Metal3 and Metal5 at 0.42 um pitch, of which about 350 are usable after power straps and buffer access.
