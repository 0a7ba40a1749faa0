Implementation flow
===================

The partition ``hit_partition`` is implemented by its own Yosys and OpenROAD scripts, one script a stage, driven by make from the repository root. Each stage starts from the checkpoint of the stage before and writes its own. Kit files are read where the PDK installs them: the standard cells and SRAMs from ``$PDK_ROOT/ihp-sg13g2/libs.ref`` and the layer RC values from the IHP platform of OpenROAD-flow-scripts (``setRC.tcl``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Tool
     - Checkpoint
   * - ``hit_partition-synth``
     - ``flow/hit_partition/synth.tcl``
     - Yosys
     - ``1_synth.v``
   * - ``hit_partition-floorplan``
     - ``flow/hit_partition/floorplan.tcl``
     - OpenROAD
     - ``2_floorplan.odb``
   * - ``hit_partition-pdn``
     - ``flow/hit_partition/pdn.tcl``
     - OpenROAD
     - ``3_pdn.odb``
   * - ``hit_partition-place``
     - ``flow/hit_partition/place.tcl``
     - OpenROAD
     - ``4_place.odb``, ``4_place.def``
   * - ``hit_partition-constraints``
     - ``flow/hit_partition/constraints.tcl``
     - OpenROAD
     - ``reports/constraints_func.txt``, ``reports/constraints_shift.txt``
   * - ``hit_partition-image``
     - ``scripts/layout_image.py``
     - KLayout
     - ``reports/4_place.png``
   * - ``hit_partition-cts``
     - ``flow/hit_partition/cts.tcl``
     - OpenROAD
     - ``5_cts.odb``
   * - ``hit_partition-route``
     - ``flow/hit_partition/route.tcl``
     - OpenROAD
     - ``6_route.odb``
   * - ``hit_partition-eco``
     - ``flow/hit_partition/eco.tcl``
     - OpenROAD
     - ``6_eco.odb``, ``6_route.spef``
   * - ``hit_partition-finish``
     - ``flow/hit_partition/finish.tcl``
     - OpenROAD
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``
   * - ``hit_partition-gds``
     - ``flow/common/stream_gds.py``
     - KLayout
     - ``6_final.gds``
   * - ``hit_partition-abstract``
     - ``flow/hit_partition/abstract.tcl``
     - OpenROAD
     - ``abstract/hit_partition.lef``, ``abstract/hit_partition_slow.lib``, ``_typ.lib``, ``_fast.lib``

Checkpoints, logs (``logs/``) and reports (``reports/``) are written under ``build/hit_partition/``.

A stage reruns when the content of its inputs changes, not their dates. Before each stage, ``scripts/stamp.sh`` writes the md5 sums of the stage's scripts, settings, constraints and (for synthesis) every RTL file in ``rtl/partition/files.f`` to ``build/hit_partition/STAGE.inputs``, and rewrites that file only when a sum changes. A fresh checkout therefore does not rebuild a stage whose inputs are unchanged. The thread count is a make variable (``THREADS``, 4 by default) and is part of every stamp.

Two runs from the same commit repeat exactly only from the same synthesized netlist. Yosys writes the 54 buffers of ``insbuf`` in the partition's netlist in a different order on every run, with the same connections (eight synthesis runs gave eight files, also with one parse thread and with address randomization off; the cause inside Yosys was not found). The floorplan's ``remove_buffers`` deletes them, and the DEF is then identical through the clock tree stage, but the freed object ids are reused by ``buffer_ports`` at placement, so 42 nets get other ids. The detailed router orders its work by net id, and its result differs from the track assignment on (r13 and r14: the route logs are identical up to ``DRT-0186``, then 22,968 against 23,054 vertical wires). Everything after it differs: in r13 and r14, with identical inputs, the partition's setup slack was +0.013 and +0.134 ns. From one stored database every OpenROAD stage repeats exactly: floorplan to clock tree on four threads gave byte-identical databases, and the route stage run twice from r13's tree database (four threads, against twelve in the run) gave r13's routed DEF byte for byte. So the partition's timing after routing is one sample from a spread of at least 0.12 ns, and closure keeps margin for it. Keeping one synthesized netlist as the partition's input would make the flow repeat; that is not done.

Settings for the partition are kept in ``flow/hit_partition/settings.tcl``, grouped by stage. Shared procedures (reading the kit, the corners and the constraints) are in ``flow/common/kit.tcl``, and scan stitching is in ``flow/common/scan_stitch.tcl``. Both levels use them.

Synthesis
---------

The RTL is read with ``read_slang`` and flattened. SRAMs and the clock gate cell are black boxes from their Liberty views. Registers marked ``keep`` (the wake copies of the lane valid registers) are moved into a module of their own until the cells are mapped, because opt_merge would otherwise fold each copy into the equal lane register. Flops are mapped with ``dfflibmap`` and logic with ABC against the slow Liberty, using a delay-oriented script (``flow/common/abc.script``) with an 8.333 ns target. Multipliers use Booth encoding and adders a Kogge-Stone carry tree.

Every flop is named after the register bit that it drives (``u_fifo.read_index_q[0]_reg``), so that the netlist can be compared with the RTL register by register. ``reports/synth_stat.txt`` first counts cells and area without the netlist buffers and ties, then with them.

Floorplan
---------

The floorplan follows the data flow. Lane words enter at the north edge and the results leave at the south edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - lane pins
     - north edge, ``mx0`` over the west half and ``mx1`` over the east half, in the order ``data[0]`` to ``data[47]``, ``valid``, ``ready``, west to east
   * - lane pin buffers, lane input registers, FIFO entries and their gates, read-select registers, read multiplexer and write selection
     - north band, 270 um deep, a fence for the first placement pass
   * - bin tables (two 256x16)
     - side by side below the north band, centred, pins facing south (R0)
   * - scaling datapath
     - middle
   * - offset SRAM (512x64)
     - south-west corner, pins facing north (MX)
   * - walk SRAM (512x16)
     - south-east corner, pins facing north (MX)
   * - output buffer
     - north of the south SRAM row
   * - other pins
     - south edge, in the gap between the two south SRAMs, east of the middle
   * - south pin buffers, wake copies and their gates
     - gap between the south SRAMs, an exclusive region that no other cell may use

The core of release 1.1 was sized from the cell area after scan replacement and the SRAM area at 53% utilization, with the aspect ratio of the planned 1,200 x 930 um, which gave 1,173.12 x 907.20 um. From release 1.2 the core keeps that size (``core_size`` in the settings), because the chip has placed the block. The lane tag mapping and the counter copy of release 1.2 fill it to 55.0% after synthesis (r24), and the floorplan check reads 58.4% after placement, above its band of 50 to 57% around the specification's 53%: that item is listed as a known miss (below). The floorplan stage fails when the width falls below what the south row needs: both SRAMs (784.48 and 236.80 um), and a gap that clears both 40 um halos by 60 um and holds the 121 south pins at 0.96 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area after scan replacement
     - 240,544 um2
   * - SRAM area
     - 251,666 um2
   * - core area at 53%
     - 928,700 um2
   * - width from the aspect ratio
     - 1,094.7 um
   * - south row minimum
     - 784.48 + 236.80 + 140.00 = 1,161.28 um
   * - core
     - 1,161.60 x 801.36 um (212 rows)
   * - die
     - 1,171.20 x 816.48 um

The south row therefore sets the width, and the area sets the height. The core is smaller than the planned 1,200 x 930 um because the synthesized partition is smaller than the plan's estimate.

Every SRAM of the partition has a 30 um halo in which no cell is placed. Rows are cut round the halos, since IHP needs no tap cells. Release 1.1 used 40 um, because 20 um had failed global routing past the SRAM channels on this kit. With the carried crossing numbers the partition needed the 31,000 um2 of rows that 30 um gives, and in trial p35i its first global route and the incremental route after repair passed with no overflow (``runs/r35_trials.rst``); no detailed route has run with it yet. The channel between the two bin tables is exactly two halos wide, so it holds no cells.

Routing tracks on Metal1 to Metal5 are made at 0.48 um in x and 0.42 um in y, which matches the cell grid better than the kit's own tracks.

Power grid
----------

There is one supply pair, ``VDD`` and ``VSS``. SRAM ``VDD!`` and ``VDDARRAY!`` are connected to ``VDD`` and ``VSS!`` to ``VSS``. Metal1 followpins run along every row. TopMetal1 straps (2.2 um wide at a 75.6 um pitch) carry the grid and are the partition's supply pins, where the top joins them from TopMetal2. The SRAM supply pins run upright on Metal4, so each SRAM has a macro grid of Metal5 straps (2 um at a 20 um pitch) that crosses them and is joined to TopMetal1 above. The stage ends with ``check_power_grid`` on both nets.

Placement
---------

Tie cells and port buffers are inserted first, with the default, the weakest buffer. ``sg13g2_buf_4`` at every output was tried and gained the top nothing, because the partition's Liberty model gives every output the same load slope whatever drives it (see the integration chapter, section "Hand-off views"). The south pin buffers, the wake copy registers and the gates between them and the wake pin are put in the south gap region. The north band takes the buffers of the lane pins, the lane input registers (``u_lane0``, ``u_lane1``), the FIFO entries, their entry gates and the read-select registers. The lane tag mapping and the lane ordering stay out of the band, as the ordering did in release 1.1. With every cell that a lane tag pin reaches before a register held in the band (run r22), the band's rows were 75% full after the tree stage against 64% without, and after the route stage's repair and second global route the write paths into the FIFO entries missed setup by 1.58 ns. The read multiplexer and the write selection are found by tracing from these cells (six levels of logic forward and two back from the entry registers, three back from the entry gates) and join the band, so that only the 49 bits of read data leave it.

Global placement is wirelength-driven, because its timing-driven and routability-driven options leave the result unchanged in the installed OpenROAD. It runs twice. The first pass places the whole design at a target density of 0.55 with the north band as a fence, which gives the read multiplexer room to route. The placer keeps the band's cells inside the fence but spreads the other cells over the whole core, band included, and legalization then pushed them out by up to 500 um. The band's cells are therefore fixed, the fence is removed, and the other cells are placed again incrementally at 0.62, free to use the sites that the band leaves open. The FIFO's crossing numbers are registers of their own beside the entry words and stay out of the band. Until the crossing numbers were carried, a placement blockage kept the other cells out of all but the band's south rows. With the crossing numbers in the band it stopped the pass at 140% of the free area (``GPL-0301``) with twenty rows open and at 103% with 62 of the 71 open, and without a blockage the clock tree stage could not legalize the band (``DPL-0036``, ``runs/r35_trials.rst``). With the crossing numbers outside, the band holds 52% of its area and the second pass 86% of the free area. The band's cells are then released. The fence is not kept for the later stages, because buffers from repair and from the clock tree join no group and failed to legalize beside it.

Each tie cell that holds an SRAM pin is then moved to that pin, and detailed placement later puts it on the nearest legal site, outside the halo. In p03 the tie of one SRAM's ``A_BIST_MEN`` stood 234 um away and reached the pin only over Metal5, and the strict antenna deck read 220.2 on the pin's stub. Scan chains are then stitched by location (six core chains and two bx chains, each clock domain ordered in a serpentine through 40 um bands and cut into chains of equal length). Each chain ends on a lockup latch placed beside its ``scan_out`` buffer, because the next partition's flops hang on another tree. ``repair_design``, ``repair_timing -setup`` and ``repair_design`` again follow with placement parasitics, then detailed placement.

From placement on, repair uses no ``sg13g2_buf_1``: in p05 repair strung it as a fanout buffer on the lane tag nets (one drove 0.137 pF at 0.861 ns of slew), and those paths missed setup at sign-off. Synthesis keeps it as the netlist buffer.

Case analysis in the functional constraints makes ``scan_en`` a constant, and ``repair_design`` does not buffer a constant net. The case analysis is therefore lifted for the first ``repair_design``, which builds the buffer tree of the 2,200 scan enable pins, and the constraints are read again before ``repair_timing``.

The stage fails on an illegal placement (``check_placement``), an open supply (``check_power_grid`` and any cell supply pin without a net) or an unclean ``check_setup`` (an unconstrained endpoint, a missing clock or delay, a loop). Reading a constraint file fails on any warning, so that a constraint that matches nothing stops the stage. Timing before the tree is reported at the slow corner with ideal clocks (``reports/place_setup.txt``) and hold at the fast corner (``reports/place_hold.txt``), and ``reports/place_summary.txt`` holds the worst and total slack and the design area. After the checkpoint is written, a trial global route with the layer adjustments of the settings (0.65 on Metal2, 0.5 on Metal3, 0.15 above) stops the stage if the halos and channels overflow.

Clock tree
----------

The tree is built by ``clock_tree_synthesis`` with sink clusters of at most 8 flops within 60 um, because the kit's fanout limit of 8 holds on clock nets too. The upper levels use ``sg13g2_buf_4``, ``_8`` and ``_16`` every 100 um, with ``sg13g2_buf_16`` at the root. The builder's dummy loads stop it in this kit (CTS-0118), so none are used. Each FIFO entry clock gate becomes a branch point of the bx tree with a subtree of its own. The builder leaves the ungated registers of each clock ahead of the FIFO entries, whose subtrees start behind their gates. With the entries in the north band the ungated registers of both clocks read 1.56 to 1.73 ns and the entries 1.9 to 2.38 ns, so ``sg13g2_buf_16`` buffers are added at the roots of the register trees, five on ``clk_bx_regs`` and four on ``clk_core_regs``. Both clocks' ungated registers then arrive with the FIFO entries. The builder balances the SRAMs' tree before those buffers, so five more go on the net that feeds the four SRAM clock pins alone, found from the timer's register clock pins that belong to a macro, and two on each bin table's own pin, which hangs nearer that root. The SRAM pins then arrive among the registers (1.64 to 2.13 ns for all core leaves in p29). The counts are set in the stage script.

Clock wires longer than 300 um are split by ``repair_clock_nets``. Sign-off holds every clock pin to 150 ps of slew at the typical corner, and with a 400 um limit a leaf net of six FIFO flops read 155 ps once extracted.

Port budgets count from the mean leaf arrival, so the constraints are read again once the tree exists. Timing is then repaired at both corners with placement parasitics: ``repair_design``, ``repair_timing -setup`` with 0.05 ns to spare and ``repair_timing -hold`` with 0.1 ns to spare, followed by detailed placement. The setup repair here leaves out buffering, because in r28 it isolated the same loads nine times over and left nine ``sg13g2_buf_2`` in series, about 1 ns, on a path that became the worst after global route.

``repair_design`` keeps margins of 20% on slew and 30% on capacitance, here and at global route. Without them, extraction read 10% more slew at an address pin of the walk SRAM (0.656 ns against the pin's limit of 0.595 ns) and 22% more load at a data output of a bin table (78 fF against 64 fF) than the estimates on which they had been repaired.

Routing
-------

Clock nets are routed with the default rule, because the tree's non-default rules stopped the global router during antenna repair (see Known items). Global routing leaves more of Metal2 and Metal3 to the router than the placement trial, with adjustments of 0.4 on Metal2, 0.3 on Metal3 and 0.15 above. The clock tree adds its wires to the north band, where the FIFO entries, their read multiplexer and the bx tree meet. With 0.6 and 0.45 the first route of p04 needed 28 extra iterations, and after hold repair 34 gcells of the band stayed over capacity while the incremental router searched there without an end (see ``runs/p04_partition_band.rst`` and ``runs/p05_partition_route.rst``). Global routing stops the stage on overflow. Timing is repaired on global route parasitics, setup with 0.15 ns to spare and hold with 0.1 ns, and setup is repaired once more after the hold buffers are placed. With 0.15 ns for hold, r28's repair put about 800 delay cells into rows about 97% full, the placement moved cells 5.9 um on average and up to 172 um, and setup fell from -0.546 to -0.941 ns (``runs/r29_release_1_2.rst``). In p05 the extracted block read 0.14 ns more setup slack than global route (+0.094 against -0.049 ns), and hold at the fast corner fell from the margin of 0.1 ns to +0.021 ns, so that the ECO added hold buffers and routed every wire again. With 0.15 ns at both, the extracted block is meant to meet the ECO's margins without a change, and the ECO then keeps the routed wires. Electrical repair is followed by an incremental global route; setup and hold repair by a whole one, which is taken with any overflow and whose count of gcells over capacity goes into ``reports/route_summary.txt``. Antenna diodes (``sg13g2_antennanp``) are then added in up to five iterations with a ratio margin of 20%. Detailed routing runs on twelve threads, and the top's detailed routes on twelve too, since the top's route stage reaches its detailed route about when the partition's layout ends. When the router's wires still break an antenna rule, diodes are added and the design is routed again, at most twice. The stage fails on any unrouted net.

Post-route ECO
--------------

The ECO stage repairs the routed block on its own extracted parasitics. The block is extracted with OpenRCX and the kit's nominal rules, and written as one SPEF a corner (``flow/common/timing_corners.tcl``): the nominal file for the typical corner and copies whose ``C_UNIT`` line scales the capacitance by 1.12 at the slow corner and 0.88 at the fast corner, as sign-off scales its own. Each corner reads its file (``read_spef -corner``). From the ECO on, the stages and the project's timing scripts also read the flow platform's copy of the cell Liberty, which sign-off reads, instead of the kit's copy: their delay tables agree to about four digits, but the kit's copy gives each input pin a capacitance range whose upper end the timer takes for setup. On the release run's partition (p08), whose finish read +0.292 ns against sign-off's -0.077 ns, a session with the kit's Liberty and sign-off's slow SPEF read -0.207 ns, and one with the platform's Liberty read -0.077 ns, sign-off's figure to the picosecond. The stages up to routing keep the kit's copy. The constraints are read after the parasitics, so that port budgets count from the extracted tree.

Clock pins come first. The specification's 150 ps of clock slew at the typical corner is about 0.17 ns at the slow corner, where the ECO measures it. The driver of every clock net with a slower pin is sized up to ``sg13g2_buf_16``. Pins that the net's wire still slows then get a buffer of their own, placed at their centroid. These are leaf nets of FIFO entries whose flops lie far from the rest of their cluster (one flop 380 um from its driver read 341 ps at the typical corner).

Only sizing repairs setup (``repair_timing -sequence sizeup``), in two passes with 0.15 ns to spare, and hold is repaired with 0.02 ns to spare. In p05 the ECO repaired hold to 0.05 ns and sign-off read +0.061 ns, so sign-off reads the partition's hold no worse than the flow's own extraction, and every change here routes all wires again. In p05 the ECO also ran ``repair_design`` and buffering: it buffered 13 nets for the flow's own slew limit, and the new buffers, sized for no wire, read -0.308 ns once routed against +0.094 ns before. Sign-off read p05 0.165 ns slower than the flow's own extraction (-0.473 against -0.308 ns), p06 0.277 ns slower (+0.050 against +0.327 ns at the finish stage) and the release run's first partition 0.244 ns slower (-0.148 against +0.096 ns), which made the setup margin 0.30 ns in the release run; the cause was the unscaled extraction and the Liberty copy above, and with both as sign-off's the margin is 0.15 ns again, as at the top. With 0.2 ns, the one sizing pass of that partition stopped at +0.042 ns (``Unable to repair all setup violations``), and a second pass on its finished block reached +0.322 ns by sizing up one buffer, so the partition's ECO runs a pass of its own ahead of the common one. A smaller hold margin than before routing is enough because the parasitics are extracted, and some margin is kept because sign-off extracts each corner with its own rules (the top keeps 0.05 ns). Before the repair, each hold delay cell (``sg13g2_dlygate4sd*``) whose output has less setup slack than the ECO's margin and more hold slack than its own delay with 0.07 ns to spare is replaced by ``sg13g2_buf_2`` (``reports/eco_hold_cells.txt``), and every input port whose net reaches a cell other than a buffer gets a port buffer. Removing such a cell instead joined its two nets, and the incremental global router then stopped on the joined net (GRT-0703).

The same stage script (``flow/common/eco.tcl``) serves the top, which reads the partition views with it. Its lanes' window and slot logic read 0.3 ns worse once routed and extracted than at global route, so the top is repaired on its own parasitics too. Only sizing repairs setup there: a repair with buffering on the routed top put ``sg13g2_buf_1`` fanout buffers on the window logic in t04, sized for no wire, and in a trial on t08's routed database ``repair_timing`` with its default moves stopped with a segmentation fault in its unbuffering move, and with ``-sequence sizeup,buffer`` on RSZ-0074 (no global route tree for a net). Placement estimates for the new nets cannot be mixed with the SPEF either: after ``replace_cell`` the next ``repair_timing`` stopped with EST-0104 (inconsistent parasitics state). The top's own steps ahead of the repair (``flow/ishim_hf/eco.tcl``, logged in ``reports/eco_sram_buffers.txt``) are therefore structural: a buffer beside each SRAM read pin whose farthest load lies over 150 um away and beside each partition's ``wake`` pin; the launch register of every path below the margin sized to its stronger twin; the read register of every SRAM read path below the margin moved to its pin with the buffers between them (on t08's database, on placement estimates, ``read_data_q[0]`` of lane 0 went from +0.127 to +0.394 ns, and its own paths kept over 5 ns); a sizing pass; and then a delay cell (``sg13g2_buf_2`` or ``sg13g2_dlygate4sd1_1`` to ``sd3_1``, the smallest that gives the delay) on the clock pin of each register whose setup slack is still below 0.20 ns, up to 20 registers, when the paths that it launches keep that delay and the setup margin, its hold slack keeps the delay, and its clock then arrives no later than the latest register of its clock, so that skew and insertion do not grow. On t08's routed database this gave ``u_lane0.g_input[0].u_progress.reached_q`` 0.207 ns from one ``sg13g2_dlygate4sd1_1`` and took its path from -0.076 to +0.111 ns in the session, where the moved read registers still carried their old wires. The ECO routes every wire again after its session, which moves the slack of the registers it judged: in r10 the same register stood at +0.050 ns in the session, so it took no delay cell, and read -0.070 ns at the balance stage's first measurement and -0.068 ns at sign-off. Registers below 0.20 ns are therefore taken, not only failing ones (a trial of the ECO on r10's routed top gave it a delay cell on that rule; see the run record).

Every cell that the repair left alone is locked while the new and resized cells are legalized, and global routing is updated for the changed nets only. A resized cell that still fits where it stands is locked there too. The rows around the cells that the ECO resizes are about 97% full after the tree stage's repair, and a cell that grew used to find its nearest free site far away: wire3726 moved 150 um in r12 to r14, and in r24 _16513_ and fanout894 moved 58 and 24 um and carried the path that missed by 0.151 ns (``runs/r24_mapping_in_partition.rst``). Each resized cell that no longer fits therefore goes to the nearest place within eight rows and 40 um of its site where the unchanged cells of that row, within 60 um on each side, can move apart into the row's gaps, each as little as the cell before it needs; fixed cells, macros, new and other resized cells stay, and a cell keeps its region or stays outside every region. Clock buffers and gates move aside too, a few um at most. A cell that finds no such place takes back its master from before the repair and keeps its site (wire4032 in r24, sized up to ``sg13g2_buf_8`` in rows full over 80 um, would otherwise have moved 147 um), and only one for which even that does not fit is left to the placement, whose moves are then listed as before. Each cell is listed in ``reports/eco_room.txt``. On r24's routed partition 15 of 16 such cells stayed within 19 um (neighbours moved by at most 4.32 um) and one took back its master. The router cannot take up its own wiring again. It stops on its wires to the off-grid SRAM and port pins (DRT-1010) and counts every other existing wire as a violation. Every signal wire is therefore removed, and all nets are routed again on their guides, with the same antenna rounds as in routing. When the repair changed no cell, the routed wires stay. The finish stage reads the ECO's database.

Finish
------

Filler cells are placed without decap cells, because the kit's decap cells break M1.b beside routed wires. The stage fails on an open supply or an unrouted net. Each SRAM input whose unprotected antenna ratio in ``check_antennas`` reads over 100 first gets an ``sg13g2_antennanp`` in line with its pin, on the nearest free site outside the SRAM's halo, and its net is routed again (``reports/finish_macro_pin_diodes.txt``). The SRAM's LEF gives each input 3.9 um2 of Metal2 inside the macro, while the stricter antenna deck finds about 15 um2 more on those nets in its layout: on the top of r09 it read 236.4 and 223.4 where ``check_antennas`` read 161.8 and 150.3 (design review R54). A diode left to detailed placement landed 26 um to the side of its pin, where the net reached it over Metal3, and did not protect the Metal2 under the gate. An antenna violation that the ECO's route leaves then gets a diode beside the gate pin and its net is routed again, in up to three rounds (``flow/common/pin_diodes.tcl``, shared with the top); what remains is listed in ``reports/final_antennas.txt`` for sign-off's antenna check. In the closure run r09 one Metal2 net left by the partition's ECO stopped the stage, which then failed on any violation. It writes the database, the DEF and the netlist before extraction, because extraction drops the router's patches. The final SPEF is then extracted, and the timing, electrical and clock latency reports (``reports/final_*.txt``) are written on it. The GDS is streamed by KLayout from the DEF, with the kit's cell and SRAM layouts merged in. The final SPEF is written for each corner as in the ECO (``6_final.spef`` nominal, ``6_final_slow.spef``, ``6_final_fast.spef``). At the top, the balance stage's route can break an antenna rule, so two rounds of ``repair_antennas`` run first, and the pin diode rounds then follow as in the partition, because the route after one round left two other nets over the ratio in the release run.

Abstract views
--------------

``make hit_partition-abstract`` writes the views for the top from the finished database and its SPEF: an abstract LEF and a Liberty timing model for each of the slow, typical and fast corners. Each corner is written in an OpenROAD session of its own, because with several corners loaded every model gets the slow corner's clock-to-output. The constraints are read with the tree marked as built, so that port budgets count from the routed tree's leaf arrival. They are read from a copy without ``set_driving_cell``, because ``write_timing_model`` would otherwise add the driving cell's delay to every arc, clock pins included. The same script writes views at two earlier stages, each to a folder of its own, so that the top is built beside the partition: ``make hit_partition-early-views`` from the tree (``5_cts.odb``, placement parasitics, folder ``early/``), for the top's floorplan to route; ``make hit_partition-routed-views`` from the routed block (``6_route.odb``, extracted in the session and read back through a SPEF, folder ``routed/``), for the top's ECO. The timer reads an extraction only through a SPEF: used directly, it gave the wake arc 0.6 ns less than the same block's SPEF. On p06's databases the slow view's arc from ``clk_core`` to ``wake`` (smallest load) read 2.83 ns early, 2.61 ns routed and 2.59 ns finished. The three LEFs are equal, since the floorplan alone sets the die and the pins, and the top's balance rule compares them with ``cmp`` before it reads the finished views.

The LEF is written by ``write_abstract_lef -bloat_occupied_layers``, which covers each layer that holds a shape with the bounding box of all the block's shapes. That box follows the routed wires (its west edge stood at 0.335 um in p03 and at 4.8 um in p05), so each new route changed the top's view and the top's sign-off failed its macro check. The stage therefore writes each obstruction as the die outline, which the floorplan alone sets: Metal1 to Metal5 and TopMetal1, over the pins at the die's edges as before. The stage fails when the LEF holds no obstruction.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed database and the flow's settings to the floorplan and scan targets. It prints one line an item and exits with an error when any item fails or cannot be read. Items that the design is known to miss are listed with their reasons in ``scripts/check_floorplan_misses.tcl``: such an item still prints FAIL with its reason and is counted apart, and a listed item that passes, or that cannot be read, fails the check. The only listed item is the partition's utilization (above). The self-test runs the check with signals allowed on TopMetal1 and with a passing item listed as a miss, and requires both to fail.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - utilization
     - cells and SRAMs over the core within 50 to 57% (53% planned, 2 to 3 points added by repair)
   * - macros
     - inside the core, on the manufacturing grid, fixed, no overlap
   * - halos
     - no cell within 40 um of an SRAM
   * - orientation
     - bin table pins face south, offset and walk SRAM pins face north
   * - lane pins
     - north edge, in column order, ``mx0`` west and ``mx1`` east of the middle
   * - south pins
     - every other signal pin on the south edge east of the middle
   * - scan
     - every flop is a scan flop, each chain runs from ``scan_in[k]`` to ``scan_out[k]`` within one clock domain and ends on one lockup latch, and the chains hold every flop
   * - routing
     - signal layers within Metal1 to the specification's top layer (Metal5), grid and supply pins on TopMetal1, pins on their layers, no supply wire above TopMetal1

``make check-floorplan-selftest`` runs the check with a settings file from ``tests/cases/`` that routes signals up to TopMetal1, and passes only when the check fails on the routing layer item.

``make ci-flow`` runs synthesis, floorplan, power grid and placement, reads both modes' constraints on the placed database (``hit_partition-constraints``), and runs the floorplan check and its self-test.

Top level
---------

The top ``ishim_hf`` is built by the same stages with its own scripts in ``flow/ishim_hf/`` (targets ``ishim_hf-synth`` to ``ishim_hf-gds``) and writes under ``build/ishim_hf/``. It reads each partition as its abstract LEF and Liberty views. The trunk, the regional gates, the branches and the padding of the legs are described in the chapter "Clock trunk and regional gates". The points below are where the top differs from the partition. Its settings leave ``sg13g2_buf_1`` out of every repair from the tree stage on, as the partition's do, because repair had put it on the lanes' long nets as a fanout buffer at 0.5 to 0.8 ns a stage. The placement's electrical repair still uses it, because its list of cells is not set there: on release 1.2's placement it inserted 3,430 buffers in 1,014 nets. Taking it out there too gave setup of -1.18 ns (TNS -16.2 ns) at the global route against -0.85 ns (TNS -22.6 ns), which was not judged better, so the placement keeps it.

Placement
~~~~~~~~~

The top's logic is placed at a target density of 0.72, because the centre between the partitions must hold nearly all of it. At 0.55 the lanes' merge inputs and progress trackers of release 1.2 spilled into the south channel at the centre's mouths (850 to 1,050 cells in 200 x 110 um at x 1,800 to 2,400 um and 3,800 to 4,400 um), where the channel's horizontal tracks also carry the partitions' output streams, and the global route of r29's tree database did not converge. In trials on r29's placement, read by a global route of five rounds with the clock rule off, a density of 0.45 or 0.50 moved the overflow west (1,951 and 1,386 gcell overflows against 1,490 at 0.55), 0.65 and 0.72 cut it to 598 and 569, and blocking the mouths during placement moved it under lane 0's 512x16 (706). At 0.72 with the smaller progress tracker (21,276 cells from synthesis against 23,796) the same measure read 16, against 135 for r28's placement, whose top routed.

From release 1.2 the top has no logic in the north band but port buffers, as in release 1.1: the lane tag mapping is inside the partitions. Runs r15 to r17 built a top with the mapping in the band, fed by the counter's registers at the south centre. Their tree stage found no site for 198 cells in the band (r15), and their global route did not converge (r17): 26,346 of 27,641 overflowing gcells lay over the partitions, because the 75 counter bits had to reach eight places along a band of about 73 horizontal tracks (design review R77). Those scripts are gone; the run records keep what they did.

Power grid
~~~~~~~~~~

The top's TopMetal2 straps drop vias onto each partition's TopMetal1 supply pins. The top's own TopMetal1 stripes end at the partitions' south edge, and a partition's straps start 7 um inside it, so a partition fed from the south edge would draw its current over the TopMetal2 straps alone. Every TopMetal1 supply strap of a partition is therefore continued straight down the south channel to the die's south edge, where the chip's feed meets it. The stage fails when a partition is not placed R0 or when a continued strap comes within spacing of a TopMetal1 stripe of the other net.

Clock tree
~~~~~~~~~~

The top's registers are padded into a window 1.92 to 2.07 ns after the latest partition clock pin. The partition's registers lie 1.86 to 2.03 ns (core) and 1.86 to 2.39 ns (bx) after its pins at its clock tree stage, so the window lies inside both. The window is kept narrow, because the port budgets count from the mean register, and a window of 0.35 ns cost the uplink ready input a 0.65 ns hold cell.

Once the tree is built, setup is repaired with 0.4 ns to spare instead of the settings' 0.05 ns, because routing took about 0.6 ns from the lanes' paths.

Routing
~~~~~~~

Clock wires at the top take a rule of their own (``clock_spacing``), with the default width and spacing on every layer except Metal4 and Metal5, where the spacing is doubled. The rule goes on the nets that the tree builder ruled, which are the levels above the leaves, and on the trunk and the branches. These carry no rule from the builder, so they are found by following each partition clock pin back to its clock port through the buffers, pads and regional gate of its branch. Leaf nets keep the default rule. With the rule on all 1,178 clock nets, setup read -2.26 ns at global route against -1.34 ns.

The six regional gates are locked and marked dont_touch before repair. The lock alone did not hold them: in t06 the router's antenna repair after detailed routing put a diode on gate 0's pin, the diode belonged to no group and could not stand in the fence of the ungated registers (``ungated``, 0 to 220 um from the south edge), and the legalizer moved the locked gate 215 um north to the fence's edge (output 0.16 ns later than the other five). Each gate input (``GATE``, ``SCE``) therefore gets a diode beside the gate, in the fence's group, once repair is done (put in before it, the diode on the scan enable net made repair stop on RSZ-3006 when it buffered that net in front of a dont_touch ``SCE`` pin), and every cell that repair puts inside the fence joins its group before each legalization, as in the tree stage. Each gate's enable net (its ``GATE`` pin's, one load) is kept from the route stage's repairs as well and freed after them, because in r34 repair_design stopped on RSZ-3006 when it buffered gate 4's enable net in front of the dont_touch ``GATE`` pin; the driver may still be sized, and the ECO times the enables on the extracted parasitics. The route summary lists each gate's status and place.

Global routing takes adjustments of 0.2 on Metal2, 0.15 on Metal3 and 0.15 above. With 0.3 on Metal2 and Metal3 the tree database of release 1.2's top needed 33 extra rounds to converge, and the nets that the rounds moved detoured round the south channel's crowded stretch: setup read -7.93 ns at the global route on a 0.65 pF net of lane 0's progress reach, and -3.58 ns after the route stage's repair. With the present adjustments the same database routes in five rounds without overflow, and setup reads -0.85 ns before repair.

The route stage repairs setup on global route parasitics but not hold, which the ECO repairs on the extracted SPEF. On global route parasitics hold repair legalized the whole top (28,807 cells, about 2.5 minutes each time) again and again, 17 times in 40 minutes in one attempt of the release run and five times in 35 minutes with one pass allowed in another, while the ECO's hold repair of t06 legalized once. ``route_hold_passes`` in the settings turns it on again.

Pin balancing
~~~~~~~~~~~~~

The top's floorplan, place, tree and route stages read the partition's early views, its ECO the routed views, and the balance stage, the finish and everything after them the finished views. The balance stage (``flow/ishim_hf/balance.tcl``, ``make ishim_hf-balance``) runs after the ECO and writes ``6_balance.odb``, which the finish stage reads. It holds the ``clk_core`` and ``clk_bx`` pins of each partition within 20 ps of each other, and the four pins of each clock within 100 ps, on extracted parasitics. Flat timing bounds a pair at 30 ps, read at the first cells inside the partition after the finish stage; in r10 the stage kept two pairs at 28 and 30 ps, which flat timing then read at 32 and 34 ps, so the stage now leaves 10 ps for the finish stage and the point of reading. The finish stage then repairs antennas that the balance stage's routes broke, in up to two rounds of ``repair_antennas``, and then places the SRAM input diodes as in the partition; a violation left after them gets an ``sg13g2_antennanp`` beside the gate's own cell, and its net is routed again (``reports/finish_pin_diodes.txt``). In the release run a read data net of lane 1 read 238 against 200 on Metal2 after both rounds, whose diodes joined the net over Metal3, above the Metal2 piece on the gate. Every measurement extracts a copy of the database in an OpenROAD session of its own, because extraction drops the router's patches.

The changes tried at each pin are a pad (``sg13g2_buf_4``, ``_8`` or ``_16``) placed 8 um south of the pin, and a resize of the pin's driver when that is a buffer. Each is timed once on estimated parasitics. A change that leaves the pin's slew above 0.15 ns, or above its present slew, is dropped, because the pin loads its driver with about 70 fF and a small pad slows the edge far more than its nominal delay. A round makes at most one change a pin, choosing one change at a time, each the one that leaves the least predicted excess over the limits. The two pins of a partition are also tried together, because a spread that needs both to move cannot be closed one pin at a time without opening the pair. The new cells are legalized with every other cell locked, their nets are routed again, and the result is measured. At most two rounds run. A round that does not lower the measured excess is discarded, and the best round is kept.

Before the repair, the top's ECO puts a buffer (``sg13g2_buf_4``) beside every SRAM output whose farthest load lies more than 150 um from the pin, and the buffer then drives the wire, and one beside every SRAM input whose driver lies more than 200 um away, because t32's sign-off read 0.688 ns of slew against 0.595 ns on an input driven from 315 um (``reports/eco_sram_buffers.txt``). It also puts an ``sg13g2_buf_8`` beside each partition's ``wake`` pin, because the partition's Liberty model gives every output the same weak load slope (about 4.4 ns/pF at the slow corner) whatever its port buffer. In t04 the pin register of lane 0's ``B_DOUT[1]`` stood 313 um away, round the macro, and sign-off read 68.61 fF on the pin against its 64 fF. Setup is repaired by sizing alone with 0.15 ns in hand, because sign-off's extraction read the last path of t04 0.115 ns slower than the flow's own.

The top's ECO also drives every signal net above 0.55 pF (nominal) in the routed extraction by an ``sg13g2_buf_16``: a buffer that drives it is resized, and any other driver gets one beside it (``reports/eco_sram_buffers.txt``). In r24 the detailed route took seven nets of lane 0, whose loads lie within 400 um of their drivers, round the channel between ``u_part0`` and ``u_part1`` and back (2.5 to 4.5 mm, 0.68 to 0.88 pF), because the channel beside lane 0, between ``u_part1`` and its SRAMs, was full; sign-off read 13 pins over the slew limit and two flop outputs over 600 fF. The next largest signal net carried 0.47 pF. The detours themselves are not removed.

The ECO inserts no pads of its own. Pads computed there from a single measurement overshot by up to 0.127 ns.

Checks across the levels
------------------------

These read the finished databases of both levels and never rerun a stage. Each prints one line an item and fails on any failing item, on a missing input and on a report it cannot read. Each has a self-test target that runs it on a bad input from ``tests/cases/`` and passes only when the check fails.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Bad input of its self-test
   * - ``make flat-timing``
     - reads both levels' final netlists and SPEF into one OpenSTA session (``scripts/flat_timing.tcl``), one session for each of ``func`` and ``shift`` at the slow and fast corners, and reports setup and hold of the whole design, of the paths through the partition pins, and of the wake path of each partition. In ``func`` it also fails when the ``clk_core`` and ``clk_bx`` pins of a partition arrive more than 0.03 ns apart, each read at the first cells that the pin's net feeds, because the partition's hold margin between its clocks counts on that bound.
     - constraints that run the core clock at 5 ns
   * - ``make clock-report``
     - gate output arrivals, insertion, skew per clock through the hierarchy and at the bx-to-core crossings, and the share of core flops behind regional gates (``scripts/clock_report.tcl``), on the routed top with its SPEF and the routed partition's leaves
     - a skew limit of 50 ps
   * - ``make idle-power``
     - idle standard-cell power from the top bench's idle run on both levels' final netlists, against the full-load standard-cell power of the two levels' sign-off workload runs, failing unless the ratio is under 15% (``scripts/idle_power.sh`` with ``idle_power_vcd.py``, ``idle_power.tcl`` and ``idle_power.py``)
     - the idle run with every clock gate held open
   * - ``make scan-shift``
     - shifts a single one and a random word through every scan chain of both levels' netlists in Verilator, with cell models read from the kit's Liberty
     - a partition netlist with one chain cut
   * - ``make reset-x``
     - four-state simulation of both levels' RTL in Icarus, in which no control output may be unknown after reset
     - RTL whose lane head valid register has lost its reset
   * - ``make antenna-strict``
     - a stricter copy of the kit's KLayout antenna deck on each level's GDS (``scripts/antenna_strict.sh`` and ``antenna_strict.py``), in which a diode protects a gate only from the layer that joins it to the gate's net, so that a diode reached over a higher metal no longer covers the wire below. Metal ratios up to 220 may stand, and every larger ratio and every other marker fails.
     - a gate with a Metal1 wire of 500 times its area, beside one at 210 that must stand

Idle power is measured from simulation. The top bench is built in Verilator on both levels' final netlists, with cell models that Yosys writes from the kit's typical Liberty and the kit's SRAM models. The clock gate cell has a model of its own (``scripts/idle_power_cells.v``), because its Liberty describes it by a state table. The idle test runs once to find its idle window, which must hold at least 2,000 core cycles, and once more with the netlists' nets traced over exactly that window, because OpenSTA divides the toggles by the first and last times of the file. ``scripts/idle_power_vcd.py`` gives every cell pin the activity of its net, the bits of macro buses included. OpenSTA reads it on the flat design with both levels' SPEF at the typical corner under the ``func`` constraints, and the check fails when fewer than 95% of the pins are annotated. Idle power is the total less the SRAMs and pads. Full load is the standard-cell power of the workload run of each level's sign-off, with the partition's cells counted four times.

``make views`` collects the hand-off views of both levels in ``build/views/``: GDS, netlist, SPEF, the constraints of both modes, and an abstract LEF and a Liberty model for each corner. The top's views are written like the partition's, one corner a session (``flow/ishim_hf/abstract.tcl``).

``make signoff`` builds every level from the committed files to GDS, writes the views, runs the ``signoff`` command on both levels and then every check above with its self-test. The top is built beside the partition: its floorplan to route while the partition routes and runs its ECO and finish, its ECO on the partition's routed views while the partition's finished views are written and signed off, and its balance and finish on the finished views. The project's checks run beside the top's sign-off, except idle power, which reads its full-load figure from that sign-off. They run with the stages' thread count (``SIGNOFF_THREADS``): the clock report and flat timing depend on the finished databases, and with another thread count every stamp changes and both levels would be built again. Two makes never build the same file at once, and ``scripts/stamp.sh`` writes each stamp through a file of its own process. It runs each step even when an earlier one fails, prints the failed steps at the end and fails if there are any. The strict antenna deck takes over half an hour on the top, so it starts on both levels side by side with its self-test (``make -j2 antenna-strict antenna-strict-selftest``) as soon as the views are written, and runs beside both sign-offs. A release runs ``make signoff SIGNOFF_FLAGS=--record``, which writes both levels' figures to ``runs/signoff.csv``, and then ``signoff run signoff/NAME.toml --release`` at each level; the command refuses ``--release`` and ``--record`` in one run.

Results
-------

The figures below are from one run of the whole partition flow on four threads (six in detailed routing), before the FIFO was held in the north band. The runs since are recorded in ``runs/``: p03 is the partition under the top of record, p04, with the band, stopped in routing, and p05 routed the band and misses setup at sign-off by 0.473 ns. Setup is reported with ideal clocks at placement and with the propagated tree after it. The routed and finished figures rest on the flow's own extraction, which then read one SPEF for every corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Cells
     - Worst setup slack, slow
     - Total negative slack, slow
     - Worst hold slack, fast
     - Overflow
     - Router DRC
   * - synthesis
     - 16 s
     - 13,533 (without buffers and ties)
     -
     -
     -
     -
     -
   * - placement
     - 46 s
     - 17,222
     - -0.136 ns
     - -0.264 ns
     - -0.235 ns (before hold repair)
     - 0 (trial)
     -
   * - clock tree
     - 63 s
     - 19,663
     - 0.033 ns
     - 0
     - 0.092 ns
     -
     -
   * - routing, at global route after repair
     - 1,519 s
     - 19,902
     - -0.015 ns
     - -0.015 ns
     - 0.073 ns
     - 0
     - 0
   * - routing, extracted
     -
     -
     - 0.363 ns
     - 0
     - -0.001 ns
     -
     -
   * - ECO
     - 1,318 s
     - 19,921
     -
     -
     -
     - 0
     - 0
   * - finish, extracted
     - 55 s
     - 19,921
     - 0.416 ns
     - 0
     - 0.051 ns
     -
     -

Global routing at first read 0.558 ns of negative setup slack, and repair brought it to one endpoint at -0.015 ns. Extraction of the routed block gave 0.363 ns, so the ECO found no setup violation. It found 39 nets over the flow's slew limit (28 cells resized, 7 buffers), 3 hold violations (3 buffers, worst -0.045 ns at the slow corner), and 4 clock nets with pins over the slew limit (4 drivers resized, 1 buffer). Each detailed route of the routing and ECO stages needed one more round of antenna diodes (10 and 6 nets). Cell counts include the tie cells, antenna diodes and clock buffers, and exclude filler cells.

Sign-off of the finished block, with its own extraction at each corner, gives 0.322 ns of setup slack at the slow corner and 0.050 ns of hold slack at the fast corner. It passes parasitics, electrical limits, routing, DRC and LVS. It fails clock slew at the typical corner, where three flops of one FIFO entry read up to 185 ps against 150 ps. Their leaf net spans about 250 by 270 um and was not over the limit before the ECO. Routing it again in the ECO, with an antenna diode at its west end, made it slower.

Known items
-----------

The partition routes its clock nets with the default rule. The rule that the tree builder gives them doubles the spacing on every layer, so the global router counts two tracks for every clock wire. Together with the partition's adjustments on Metal2 and Metal3, a crowded area near the FIFO entries then left the maze router no path during antenna repair, and it stopped with a heap underflow (GRT-0183) on a FIFO entry's clock net. A rule that doubles the spacing on Metal4 and Metal5 alone and keeps the default below routes without the error, and the top uses it (see Top level, Routing). The partition's route stage has not taken it up and still takes every rule off.

The ECO routes every wire again after any change and repairs nothing after that route, so a change it makes is judged only by the finish stage's extraction and by sign-off.
