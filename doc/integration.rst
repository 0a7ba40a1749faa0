Integration
===========

Ishim-HF is delivered as one hard macro, ``ishim_hf``, a strip of 6,301.92 x 1,054.62 um placed directly below the pixel matrix. Its lane pins are on the north edge, facing the matrix, and its clock, reset, uplink, downlink, status and scan pins are on the south edge. It contains four copies of the hardened partition ``hit_partition`` (1,182.72 x 922.32 um), which the chip does not see. The figures in this chapter come from the runs named beside them (t04 for the top, built on the partition of p03) and will change with the next runs.

Placement
---------

The strip is placed in R0 with its north edge along the matrix's south edge, so that lane ``mxK`` lies below columns 16K to 16K+15. The lane pins sit straight above the partition pins that they serve, so the matrix columns and the lanes keep the same order from west to east.

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole die. No chip wire may cross the block, and the chip reaches it only at its pins. Inside the block the top's SRAMs carry 40 um halos, the partition's 30 um, and the partitions have their own obstructions, which the chip does not need to know. Metal density was not checked by the block's sign-off, so the chip's density check and fill must cover the block.

Pins
----

Every signal pin lies on the die edge. The x positions are those of the t03 abstract, measured from the west edge, and t04 keeps every signal pin in its place. Within a bus the south pins are placed by the pin placer and not in bit order; the LEF gives each pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - x (um)
     - Order
   * - ``mx0_*`` to ``mx7_*``
     - north
     - Metal4
     - 10.4 to 2,394.1 (lanes 0 to 3), 3,907.1 to 6,290.8 (lanes 4 to 7)
     - by lane from west to east, each lane ``data[0]`` to ``data[47]``, ``valid``, ``ready``, 11.5 to 12.0 um apart
   * - ``ul0_*``
     - south
     - Metal2
     - 2,800.2 to 2,847.3
     - under lane 0's 512x16 SRAM
   * - ``dl_data``
     - south
     - Metal2
     - 3,095.9 to 3,110.3
     - west of the clocks
   * - ``clk_bx``, ``clk_core``
     - south
     - Metal2
     - 3,141.5 and 3,151.1
     - at the centre, 20 tracks apart
   * - ``rst_core_n``, ``rst_bx_n``
     - south
     - Metal2
     - 3,161.2 and 3,162.1
     - east of the clocks
   * - ``scan_in``, ``st_data``, ``st_valid``, ``scan_en``, ``scan_mode``
     - south
     - Metal2
     - 3,191.9 to 3,216.9
     - east of the resets
   * - ``scan_out``
     - south
     - Metal2
     - 3,446.3 to 3,453.0
     - west of ``ul1_*``
   * - ``ul1_*``
     - south
     - Metal2
     - 3,454.0 to 3,501.0
     - under lane 1's 512x16 SRAM
   * - ``VDD``, ``VSS``
     - south, west and east
     - TopMetal1, TopMetal2
     - every TopMetal1 stripe on the south edge
     - see Supply

Clocks
------

Both functional clocks come from the chip's clock generator, and neither is asynchronous to the other. ``clk_core`` runs at 8.333 ns and ``clk_bx`` at three core periods, with every rising edge of ``clk_bx`` aligned with a rising edge of ``clk_core``. Every path between the two clocks is timed as a single-cycle core path with no synchronizer, so the skew between the two clocks at the block's pins must be kept within the chip's clock budget. The constraints give the bx period as 24.999 ns, three core periods exactly, because with 25 ns the timer would find no common period.

Inside the block each clock passes about 4.0 to 4.8 ns of tree before its registers (t04, see the chapter "Clock trunk and regional gates"). The port budgets below count from the mean register clock arrival, and the Liberty models carry the tree, so chip-level timing must use the Liberty models and not the pins' own clock.

In scan shift the tester's clock must drive both ``clk_core`` and ``clk_bx`` from one source, with ``scan_en`` and ``scan_mode`` at 1. The regional gates are then forced open.

Resets
------

``rst_core_n`` and ``rst_bx_n`` are active low and may be asserted and released at any time, either one alone. ``rst_core_n`` must stay low for at least one core period (8.333 ns), because a shorter pulse inside the core cycle that starts at a bx edge is released before the next bx edge samples it and is ignored. ``rst_bx_n`` needs no minimum width. Each is synchronized once inside the block, beside its pin. The clocks must run during a reset for the synchronizers to release it, and for the core reset to assert, because it is retimed to bx edges. At power-up every output may hold any value until the first bx edge with a reset pin low. What each reset alone does is given in the interface chapter, section "Resets".

The reset pins are constrained as asynchronous inputs. Their route inside the block is bounded to 2.0 ns without clock latency, and removal is not timed at the pins.

Test pins and modes
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - ``rst_core_n``, ``rst_bx_n``
     - Clocks
   * - func
     - 0
     - 0
     - functional
     - ``clk_core`` 8.333 ns, ``clk_bx`` 24.999 ns
   * - shift
     - 1
     - 1
     - held at 1 by the tester
     - one test clock of 40 ns on both clock pins

``scan_en`` selects the scan input of every flop and forces every regional gate and every FIFO entry gate open. ``scan_mode`` bypasses both reset synchronizers, so no flop is reset while the chains shift. The reset pins still clear the first synchronizer stages, so the tester must hold them inactive. Only these two modes are constrained and signed off.

Scan chains
-----------

Scan is full, with eight chains. Chains 0 to 5 are clocked by ``clk_core`` and chains 6 and 7 by ``clk_bx``, each within one clock domain. Chain k runs from ``scan_in[k]`` through chain k of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in that order, then through the top's own flops of its clock, to ``scan_out[k]``.

Each partition chain is stitched by location in a serpentine through 40 um bands and ends on a lockup latch (``sg13g2_dllrq_1``, reset tied inactive) beside its ``scan_out`` buffer, eight latches a partition. The top's own flops are taken one clock region at a time (the ungated leg, gate 4, gate 5) and stitched by location in the same way, with a lockup latch wherever a chain passes from one region's tree to another's. A lockup latch is clocked by the launching flop's clock and is transparent while that clock is low, so it adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops in each partition
     - Flops at the top
     - Shift length
     - Lockup latches
   * - 0
     - core
     - 194
     - 431
     - 1,207
     - 4 + 1
   * - 1 to 4
     - core
     - 194
     - 431
     - 1,207
     - 4
   * - 5
     - core
     - 191
     - 428
     - 1,192
     - 4
   * - 6
     - bx
     - 937
     - 101
     - 3,849
     - 4
   * - 7
     - bx
     - 936
     - 100
     - 3,844
     - 4

Lengths are from the release run, t08 and p08, and equal those of t04 and p03. The top's own flops number 2,784, and its one lockup latch (``scan_lockup_0_1``) sits in chain 0, where the chain passes from the ungated leg to the tree of gate 4. ``make scan-shift`` shifts a single one and a random word through every chain of both final netlists in Verilator, and all 16 chains pass, with every scan flop of both levels on a chain (t08 with p08, 18 of 18 checks). The scan ports are budgeted 10 ns in and out against the 40 ns test clock.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, which also supplies the SRAM arrays. The grid is built as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Extent
   * - Metal1
     - horizontal
     - 0.44 um
     - every row
     - followpins in the top's own area and inside each partition
   * - TopMetal1
     - vertical
     - 2.2 um
     - 75.6 um for each net, ``VSS`` at 13.6 um and ``VDD`` 37.8 um east of it
     - the top's own area from the south edge, each partition's own grid, and every partition strap continued down the south channel to the south edge
   * - TopMetal2
     - horizontal
     - 2.2 um, pairs 2.0 um apart
     - 75.6 um
     - the whole strip, with pins at the west and east edges

The chip feeds the block at its south edge, on the 143 ``VDD`` and 148 ``VSS`` TopMetal1 stripes that reach it. Of these, 83 and 84 are the top's own stripes, and 60 and 64 are the partitions' straps (15 ``VDD`` and 16 ``VSS`` each), which the top continues on TopMetal1 straight down the south channel from the partition's south edge to the die's. The static IR-drop limit of 2.5% of the supply on each rail is divided between the levels, because their drops add: 1.0% inside a partition and 1.5% at the top. Both figures take the feed as ideal, so the chip's grid must hold the south edge at the supply, and its own drop up to that edge is not part of the block's 2.5%.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Feed assumed
     - Run
   * - ``hit_partition``
     - 1.0%
     - 0.111% (``VDD``, 1.34 mV), 0.110% (``VSS``, 1.32 mV)
     - ideal supply on every TopMetal1 pin shape of the partition (15 ``VDD``, 16 ``VSS``)
     - p08
   * - ``ishim_hf``, ``VDD``
     - 1.5%
     - 0.913% (10.96 mV)
     - ideal supply at the 143 points where the TopMetal1 stripes and partition feeds meet the south edge, 1 um inside the die
     - t08
   * - ``ishim_hf``, ``VSS``
     - 1.5%
     - 0.828% (9.94 mV)
     - as for ``VDD``, at 148 points
     - t08

Both figures are static, at the typical corner, with the layer resistances of the kit and the power of the sign-off workload run (19.86 mW for a partition in p08). The feed points are written from the routed top by ``scripts/power_sources.tcl`` and listed among the top's power sources for sign-off. The top's own TopMetal1 stripes stop at the partitions' south edge, and in t03, without the continued straps, a partition's current reached its TopMetal1 pins only over the horizontal TopMetal2 straps, so the top missed its share at the partitions' centres (2.71% on ``VDD``, 2.59% on ``VSS``). With the straps continued to the south edge (since t04), the release run's top drops 0.913% (``VDD``) and 0.828% (``VSS``), and the two levels together 1.02% and 0.94% against 2.5% per rail (t08 with p08).

Port budgets
------------

Budgets are given in ``func`` against the clock named, from the mean clock arrival at the block's registers. Minimum delays are 0 ns. Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF. The lane, downlink and uplink budgets are those of the specification.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``mx*_data``, ``mx*_valid``
     - bx
     - 9.0 ns
     -
   * - ``mx*_ready``
     - bx
     -
     - 10.0 ns
   * - ``dl_data``
     - bx
     - 12.5 ns
     -
   * - ``st_data``, ``st_valid``
     - bx
     -
     - 10.0 ns
   * - ``ul*_data``, ``ul*_valid``
     - core
     -
     - 4.2 ns
   * - ``ul*_ready``
     - core
     - 3.8 ns
     -
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - core
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - bx
     - 2.0 ns
     - 2.0 ns
   * - ``rst_core_n``, ``rst_bx_n``
     - core, bx
     - 0 ns from the clock edge at the pin, route bounded to 2.0 ns
     -

In ``shift`` the scan ports have 10 ns in and out against the test clock, and every functional port keeps its ``func`` budget against the test clock. The derivation of each budget is in the top constraints chapter, section "Port budgets".

Hand-off views
--------------

``make views`` collects the views of both levels in ``build/views/``. The make targets named below write them, and ``make views`` runs those that are out of date.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
     - Checked with
   * - GDS
     - ``ishim_hf.gds``, ``hit_partition.gds``
     - ``make ishim_hf-gds`` and ``make hit_partition-gds`` (KLayout from the final DEF, with the kit's cell and SRAM layouts merged; the top takes the partitions from their own GDS)
     - DRC and LVS of the ``signoff`` command on each level. The top's run takes the partitions and SRAMs as black boxes, the partition's run its SRAMs. Both pass in p03, t03 and t04 (the top's DRC took 2,839 s in t04).
   * - LEF
     - ``ishim_hf.lef``, ``hit_partition.lef``
     - ``make views`` and ``make hit_partition-abstract`` (``write_abstract_lef`` from the finished database)
     - The partition's LEF is read by the top's flow and sign-off. ``make check-views`` (``scripts/check_views.py``) compares each LEF's macro name, size and pins with the level's netlist and DEF; it passed on both levels' LEFs in the release run (t08, p08).
   * - Liberty
     - ``ishim_hf_slow.lib``, ``_typ.lib``, ``_fast.lib`` and the same for ``hit_partition``
     - ``make views`` and ``make hit_partition-abstract`` (``write_timing_model`` from the finished database and its SPEF, one corner a session)
     - The partition's models time the top in its flow and sign-off. ``make check-views`` compares the three corners' pins and timing arcs with each other and with the netlist, and checks that every delay is larger at slow than at typical and at typical than at fast (a fast view written with several corners loaded carries the slow delays; its self-test is such a view). It passed on both levels' views in the release run (188 delays in order for the partition, 270 for the top).
   * - netlist
     - ``ishim_hf.v``, ``hit_partition.v``
     - ``make ishim_hf-finish`` and ``make hit_partition-finish``, without fill cells
     - ``make scan-shift``, ``make flat-timing`` and ``make idle-power`` read them. Sign-off writes its own netlist from the same database for its equivalence and gate-level checks.
   * - netlist with supply pins
     - ``ishim_hf.pg.v``, ``hit_partition.pg.v``
     - ``make views`` (``write_verilog -include_pwr_gnd`` from the finished database, without fill cells)
     - ``make check-views`` checks that its signal ports equal the plain netlist's and that ``VDD`` and ``VSS`` are ports; it passed on both levels' netlists in the release run. Written once from the t03 and p03 databases, every partition instance and SRAM has its supply pins connected.
   * - SPEF
     - ``ishim_hf_slow.spef``, ``ishim_hf_typ.spef``, ``ishim_hf_fast.spef`` and the same for ``hit_partition``
     - ``make ishim_hf-finish`` and ``make hit_partition-finish`` (OpenRCX with the kit's nominal rules; the slow and fast files scale the capacitance by their ``C_UNIT`` line, ``flow/common/timing_corners.tcl``)
     - ``make check-views`` checks each file's design name and ``C_UNIT`` and that the three differ in that line alone; it fails a slow SPEF left at the nominal capacitance. ``make flat-timing`` and the clock report read the slow and fast files, ``make idle-power`` the typical one. Sign-off extracts each corner on its own.
   * - SDC
     - ``ishim_hf.func.sdc``, ``ishim_hf.shift.sdc`` and the same for ``hit_partition``
     - ``make views`` (``write_sdc`` after reading the source constraints on the finished database)
     - Read back on the t03 and p03 databases, each gives the worst setup and hold slack of its source file. Sign-off's constraint checks run on the source files. ``make check-views`` checks that ``func`` creates ``core`` on ``clk_core`` and ``bx`` on ``clk_bx``, and ``shift`` the one clock ``scan`` on both pins; it passed on both levels in the release run. (Its first form asked ``shift`` for ``core`` and ``bx`` as well and failed both levels there; it was corrected to the modes of the interface chapter, and the corrected rule was seen to fail on a shift file with one clock pin renamed. The self-test case covers the Liberty corners only.)

The Liberty models are written by OpenSTA's ``write_timing_model``, one corner a session. In the top's models, each clock pin's min and max clock tree paths are then set to the insertion delay from the pin to the earliest and latest register, the partitions' own trees included, as ``report_clock_latency -include_internal_latency`` reads them at that corner: the values of ``write_timing_model`` stopped at the partitions' pins on some arcs and not on others, and in run r13 its fast model's latest falling ``clk_bx`` path (1.894 ns) was later than the typical model's (1.480 ns). On r13's finished top the slow model then reads ``clk_core`` at 3.121 to 4.519 ns and ``clk_bx`` at 3.713 to 4.527 ns, rising. They list ``VDD`` and ``VSS`` as plain input pins of zero capacitance, with no ``pg_pin`` group. They also give every output the same dependence on its load, about 4.4 ns/pF at the slow corner (0.42 ns of slew at 65 fF), whatever cell drives the pin: a partition with ``sg13g2_buf_4`` at 81 of its 89 outputs gave the same tables as one with ``sg13g2_buf_1`` at all of them. Chip-level timing on the models is therefore pessimistic for an output with a long wire, and a buffer beside such a pin, which the top's ECO puts on each partition's ``wake`` pin, takes the wire off the model.

The kit's OpenRCX rules hold one RC corner, at the nominal capacitance. Each level's SPEF is handed off for each corner as sign-off times it: ``_typ`` at the nominal capacitance, ``_slow`` and ``_fast`` the same file with the ``C_UNIT`` line at 1.12 and 0.88 pF. ``make check-views`` fails a slow SPEF left at the nominal capacitance. The source constraint files measure the mean register clock arrival with a procedure of the sign-off kit, so the hand-off files are written out by the timer instead, with every port budget referred to a register clock pin. They belong to the layout that they were written from.

Listed misses
-------------

Every item that is open or failing stands in the pending list with its figure and cause. The chip team should treat each as open until a run removes it.

Release 1.0 (t08 on p08, run record r08) is not signed off: the partition missed setup by 0.077 ns, and the top its antennas (two nets at 203.83 and 222.62 against 200) and its level check, with setup open at -0.194 ns. The flow timed every corner on the nominal extraction and the kit's Liberty copy, which sign-off does not (design review R46, R49).

In the closure run r09 (t09 on p09), built from release 1.0's routed databases with the post-route stages again, both levels were SIGNOFF PASS (partition setup +0.138 ns, top +0.046 ns), with flat timing failing inside the partitions and the strict antenna deck on two top cells; both are mended in the flow.

In the whole run r10 from a clean checkout (t10 on p10), the partition is SIGNOFF PASS (setup +0.067 ns, hold +0.075 ns) and the top SIGNOFF FAIL on setup alone. What stays open there:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - top setup
     - -0.068 ns at 1 of 6,226 endpoints (slow, ``func``): the window compare path into ``u_lane0.g_input[0].u_progress.reached_q``
     - The ECO's useful skew step took failing registers only; this one read +0.050 ns in its session and lost 0.12 ns when the ECO routed every wire again (design review R55). The step now takes registers below 0.20 ns.
   * - flat timing
     - the path above; the clock pins of ``u_part0`` and ``u_part2`` 0.032 and 0.034 ns apart against 0.03 ns; hold and wake paths pass
     - The balance stage held the pairs at the partition pins to 30 ps with no room for the finish stage's routes (design review R56). It now holds them to 20 ps.

What the chip provides
----------------------

Matrix lanes
~~~~~~~~~~~~

Each of the eight matrix lanes is a valid/ready port on ``clk_bx`` with the word format and handshake of the interface chapter. The matrix must keep valid and data stable until a transfer, and must send each lane's hits in crossing order. The matrix lanes are reset with ``rst_bx_n``: a word waiting at a lane port when it falls is withdrawn, and no word is offered until ``mx*_ready`` rises again, because a waiting word keeps a tag of the old count. The two lanes of a partition are merged in tag order, so skew between them costs no hit. The matrix's crossing numbering must agree with the block's crossing counter, which the chip aligns with BC0, because hits are sorted by their ``bx_tag``. The block gives a tag the latest crossing with that number when the word is first offered, so a hit must be offered before the next crossing with its number begins: a hit of crossing x whose count a BC0 ends at edge E no later than edge E + x. A hit offered in its own crossing meets this at every count. The chip must not send a BC0 while it holds the core reset alone, because the block ignores it then and takes the hits that follow as late until the next BC0. The partitions' copies of the crossing counter agree with the top's from the first bx reset on, so the chip must apply a bx reset after power-up and after scan test; without one they agree only after the crossing sequence has wrapped (4,096 crossings) and three BC0s have followed.

Uplink
~~~~~~

The two uplink lanes are valid/ready ports on ``clk_core`` towards the serializers. The serializer may lower ``ul*_ready`` at any time. Backpressure delays hits and loses none.

Downlink
~~~~~~~~

Configuration arrives as in-band packets on ``dl_data``, sampled at every bx edge, with no flow control. Each packet starts with the sync word and carries a fixed number of payload words on consecutive bx edges. Register read replies appear on ``st_data`` with ``st_valid``. The framing, the commands and the register map are given in the interface chapter, section "Downlink packets". A packet cut by a reset is discarded and must be sent again.

Known limits
------------

The latency bound of the interface chapter, section "Latency", holds only within the load limits given there and derived in the design chapter, section "Latency bound and load limit". Above them, and under uplink backpressure of any length, hits are delayed and none is lost.

Two counters per uplink lane show what was dropped. ``LATE0`` and ``LATE1`` count the words that the lane tag mapping puts in no known count and the hits that reached the merge after their crossing had closed, which only disorder from the matrix causes. Disorder of any size can cause it, and the matrix must not send it. ``FULL0`` and ``FULL1`` count hits dropped because their crossing already held 64 hits in that lane. Both saturate, and a write clears them. ``NOSTROBE`` in each partition counts hits with no valid code. The chip's readout should poll these counters, because a nonzero count is the only sign of a dropped hit.

A reset of either domain discards every hit inside the block. Its assertion is timed to ``mx*_ready`` against the ready output delay, so the matrix sees ``mx*_ready`` at 0 at the bx edge after the one at which the reset asserts, whichever reset it is. The uplink output queues are emptied at the first core edge after the bx edge at which the reset asserts, and an uplink that is ready at that core edge can still take the word at its head, a hit from before the reset.
