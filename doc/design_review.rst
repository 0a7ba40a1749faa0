Design review
=============

The plan was reviewed against the requirements before design work, and again after the changes to its closing rule and resets (R1 to R11, then R12 to R17). Rows R18 to R21 were found while this specification was written, R22 while its tests were written, R23 to R32 in the review of run t03, the first whole sign-off of the top, R33 to R35 in runs t04, p04 and p05, R36 to R38 in run p05 and the first attempt of p06, R39 in p06's first sign-off, R40 and R41 in run t06, R42 and R43 in the attempts of the release run, R44 to R48 in the release run, R49 to R53 in the closure run r09 and the trials on the release run's databases before it, R54 in the strict antenna deck's report of r09, R55 to R57 in the whole run r10, R58 and R59 in the whole run r11, R60 in the whole run r12, and R61 in the whole run r13; the whole run r14 is the first with both levels SIGNOFF PASS and every project check passing. R62 is the limit that release 1.1 stated for a BC0 at a low count, R63 to R72 were found in a review of the lane tag mapping that removes it, by a reviewer who read only the requirements and the changed interface chapter and worked BC0 cases through it (counts 0 to 4,096, a BC0 during and after a bx reset, while a lane is held, and two or three close together), R73 in the top's placement trials for it, R74 and R76 in the tests written for the review's findings, and R75 and R77 in the whole runs r15 and r17. R78 to R84 were found in a second review by a reviewer who read only the requirements and the interface chapter after the mapping moved into the partition, with the same cases, and R85 in the sign-off of the whole run r24. R86 to R92 were seen at the ports of the RTL of release 1.2 before its layout, against the requirements and the specification, and R93 to R101 in a review of the changes that mend them, by a reviewer who read only the requirements and the changed chapters and worked lane intake, late words, resets, the latency limits, long stalls and BC0 cases through them. R102 was seen at the ports of the RTL after those mends. Each row gives a failing case as it was shown, its severity, the fix taken into the specification or the reason for none, and the test or run that covers it. Bench runs are named by their run name, top bench and partition bench separately.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All eight lanes offer a hit every bx with the uplink ready. Each partition drains at 0.5 hit per cycle, so about 26 hits queue in each and reach the merge about 20 crossings after their crossing. Closing by the crossing counter loses them, and closing by data deadlocks when a hit of c+8 waits for slot c while a hit of c sits behind it. A burst of 40 bx on four lanes does the same without backpressure.
     - serious
     - Crossings close on per-partition progress. An empty partition counts as at the counter, a blocked hit counts as progress, and the merge holds only the blocked input. The latency bound is stated only within a load limit.
     - top test=workload, test=uneven, test=burst, test=backpressure (no loss, order within each crossing, hit age)
   * - R2
     - Depth 16, write pointer 12, read pointer 9. ``rst_bx_n`` alone clears the write pointer, and the core side sees 23 entries and sends 20 stale words. ``rst_core_n`` alone clears the read pointer, and entries 0 to 8 are sent again. ``mx*_ready`` meanwhile keeps accepting hits.
     - serious
     - Either reset clears both pointers and discards the contents, and ``mx*_ready`` stays low until both resets have ended.
     - partition and top test=reset_core, test=reset_bx (three entries queued, hits flowing, a hit offered at the first bx edge after the reset ends)
   * - R3
     - The counter is at 1000 and lane 0 holds crossings 995 to 1000 when BC0 sets the counter to 0. Crossing 0 needs slot 0, still held by 1000, and by modular compare 995 is far ahead, so nothing closes for about 25 us. Hits tagged 996 to 1001 still in the partitions land in slots that new crossings own.
     - serious
     - BC0 closes every open crossing at once. They are read out in order, the merge holds both inputs meanwhile, and a hit whose tag then lies outside the window is late.
     - top test=bc0 (order, late count, traffic resumes)
   * - R4
     - One hit on ``mx0`` in crossing c. ``u_part0`` is empty about 16 cycles later, but c closes at least one crossing after its end. A gate 4 that follows only the partitions' ``wake`` closes with the hit in the reorder buffer, where it stays until the next hit.
     - serious
     - Gates 4 and 5 also take the lane's own occupancy.
     - top test=sparse (each isolated hit leaves within the latency bound)
   * - R5
     - The first hit lands in the lane 0 input register of ``u_part3`` at its north-west corner. The route is 1.8 mm inside the partition and 2.9 mm at the top. With a 4.5 ns bx leaf, the gate clock pin at 0.7 ns and 0.35 ns enable setup, the slack is about -0.15 ns.
     - serious
     - A copy of each lane's valid register beside the wake pin launches the path. The budget is taken from ``u_part3`` (slack about 0.7 ns).
     - flat timing across the hierarchy (wake paths of all four partitions, setup slow, hold fast)
   * - R6
     - The reset synchronizers, crossing counter and configuration registers take the clock near the pin at 0.7 to 1.0 ns, while partition leaves arrive at 3.9 to 4.5 ns. Resets and configuration writes into the partitions see over 3 ns of skew, and removal at the fast corner needs about 1.5 ns of delay on a net of about 10,000 flops.
     - serious
     - A seventh, ungated leg of each clock, padded to the same leaf latency, clocks that logic. Only the six gate enables stay on the trunk.
     - skew and insertion script (both clocks, through the hierarchy), flat timing across the hierarchy (recovery and removal)
   * - R7
     - Lane 0 reads its 512x32 at the north edge. Output at 6.6 ns (6.9 with OCV), 0.85 ns of wire to the south pins, the skid multiplexer, setup and uncertainty give 8.38 ns against 8.333 ns.
     - minor
     - The read data of every SRAM is registered at its pins.
     - placed timing of the top at the slow corner
   * - R8
     - Four 1,200 um partitions, two 40 um channels and a 1,450 um centre give 6,330 um against 6,300 um, and the centre's two 685 um macros leave 79 um for three gaps.
     - minor
     - Centre about 1,490 um, die about 6,400 x 1,060 um.
     - top floorplan and its global route
   * - R9
     - The gap between the offset and walk SRAMs is about 100 to 140 um wide and holds about 15,000 um2 of cells at 53%. The output buffer, first sized at 12 entries of 48 scan flops, needs about 37,000 um2.
     - minor
     - The output buffer is placed north of the SRAM row, with only pins, their buffers and the wake register copies in the gap.
     - partition floorplan and placement density
   * - R10
     - Two lanes supply at most 667 hits per 1,000 cycles and a backlog drains in under 100 cycles, so a contiguous window of 1,000 cycles reads about 695 against the goal of 990.
     - minor
     - Only cycles with a backlog and ``out_ready`` at 1 are counted, over repeated fill and drain rounds.
     - partition test=workload (figure line)
   * - R11
     - The wake budget left out the gate's clock to output (0.26 to 0.33 ns), its enable setup (0.25 to 0.45 ns at the slews of a long route) and the OR with the configuration and reset terms.
     - minor
     - All three are in the budget, and the OR sits inside the gate wrapper.
     - as R5
   * - R12
     - The uplink stalls for 40 crossings. In one partition lane 0 queues one hit per crossing and lane 1 one per four crossings. After release the stream is c, c, c+1, c+4, c+2, c+8, c+3, c+12, and so on. The hit of c+12 waits for slot c+4 and counts as progress to c+12, so with a close delay of 2 everything up to c+10 closes, and the hits of c+4 to c+10 behind it are late.
     - serious
     - The two lane input registers are written to the FIFO in tag order, and the lane with the newer hit is held.
     - partition test=skew, top test=backpressure (the stall and lane pattern of this case, no late hit)
   * - R13
     - A lane drains, gate 4 closes and the reorder window stops at c while the counter runs on. After 3,000 idle crossings a new hit's tag is 1,096 behind the window and is taken as late. A BC0 during the idle time is missed, because it is not an enable term of gates 4 and 5.
     - serious
     - While the lane holds no hit, the window follows the progress. Gates 4 and 5 also open for a BC0 and a reset in progress.
     - top test=gap (3,000 idle crossings with a BC0 during the idle time)
   * - R14
     - Eight crossings are 24 core cycles. Reading a crossing only after it closes, 24 hits of one crossing spread over four matrix lanes need 18 cycles to enter, at least 10 more in the pipeline and 24 to be read, which is over 50 cycles.
     - serious
     - The hits of the oldest crossing are read as they are written, and closing only advances the read to the next crossing. The load limit is derived from a cycle budget (see R19).
     - top test=sparse, test=uneven, test=burst (hit age)
   * - R15
     - ``u_part0`` and ``u_part1`` each hold a last hit of crossing c, the counter is at c+7 and the close delay 2. Both hits enter the top's skid buffers on one edge, both partitions are empty and count as at c+7, and c closes. The merge writes one hit per cycle, so the second arrives after c has closed and is late.
     - serious
     - The tags in the top's skid buffers and merge registers count in each partition's progress, and a partition is empty only when these are empty too.
     - top test=sparse (single hits in each partition, ages checked)
   * - R16
     - With a close delay of 1, a hit of c+1 still in a partition lets c close, and when it rebins to c it is late. With a delay of 9, a hit of t waits for slot t-8, counts as progress t, and t-8 needs progress t+1 to close, so the lane hangs.
     - serious
     - The close delay is ``CLOSE`` clamped to 2 to 8 in hardware, and a crossing closes at progress >= crossing + delay.
     - top test=close (settings 12 and 0, acting as 8 and 2, with rebinned and waiting hits)
   * - R17
     - The core reset is synchronized to core alone and can assert 8.333 ns before a bx edge while ``mx*_ready`` is 1. Cleared synchronously it stays 1 through that edge, and cleared asynchronously it misses the 10 ns output delay. Either way the matrix counts a hit as taken while the FIFO is in reset.
     - serious
     - The synchronized core reset is retimed to bx edges and ``mx*_ready`` is cleared at the edge at which it asserts, so no transfer occurs at the next bx edge.
     - partition and top test=reset_core (ready low during the reset in mid-traffic, a hit offered at the first edge after it)
   * - R18
     - ``rst_bx_n`` alone falls 5 ns before a bx edge while ``mx0_valid`` is 1. The synchronized bx reset asserts at once and clears ``mx0_ready`` 5 ns before the edge, against the 10 ns output delay, so the matrix can still see 1 and count the hit as sent while the input register is in reset.
     - serious
     - Both internal resets are retimed by a bx register after their synchronizers, so each asserts and ends only at a bx edge and ``mx*_ready`` is cleared right after it.
     - partition and top test=reset_bx (ready low during the reset, a hit offered at the first edge after it)
   * - R19
     - The plan bounds the latency for about 24 hits of one crossing in one lane, and the interface chapter for bursts within the FIFO depth. A burst of 16 hits of crossing c into ``u_part0``, eight per lane, needs eight bx edges to enter, so its last hit is issued 26 cycles after the end of c and written into the reorder buffer at cycle 35. The 16 hits are read only after that, and the last leaves at cycle 54 with an age of 19. Even with read-as-written, the hits of c cannot be read until every hit tagged c has passed the merge, because each may still rebin into c-1.
     - serious
     - The load limit is derived from a cycle budget in the plan, section "Latency bound and load limit": at most five hits of one crossing per uplink lane, at most two on one matrix lane, and at most 3m + 3 hits in any m consecutive crossings. The interface chapter's section "Latency" must take this limit.
     - top test=sparse and test=burst (crossings at the load limit, hit age checked)
   * - R20
     - The idle block receives a ``REG_WRITE`` to ``LATE0``. The counter is core logic behind gate 4, which is closed, so the clear is lost and ``LATE0`` keeps its count.
     - minor
     - A pending write to a lane's ``LATE`` or ``FULL`` register is an enable term of that lane's gate.
     - top test=config (counters cleared while idle)
   * - R21
     - The constraints give ``core`` 8.333 ns and ``bx`` 25 ns. The tool finds no common period and times a core-to-bx path against the 1 ps between the core edge at 24.999 ns and the bx edge at 25 ns, so every such path fails.
     - minor
     - The periods are entered with a ratio of exactly 3 (``core`` at 8.333 ns with ``bx`` at 24.999 ns, within the specification's 25 ns).
     - flat timing across the hierarchy, placed timing of the top at the slow corner
   * - R22
     - The counter reaches 3,564 at the end of an orbit and BC0 sets it to 0 while lane 0 holds crossings 3,558 to 3,563. Their age after the BC0 is about 540, so they are not recognized as older than the counter. The window reads them out and then steps through crossings 3,564 to 4,095, which hold nothing, at one per core cycle (about 530 cycles, or 177 crossings), while the hits tagged after the BC0 wait at the merge. Nothing is lost, but the latency bound fails after every orbit.
     - serious
     - A restart flag, set by a BC0 or bx reset and cleared when the counter passes 4,095, marks a tag numerically above the counter as from before the restart, beside the age rule. Such hits are late, and the window restarts from the progress without stepping through the gap.
     - top test=bc0 (the counter runs to 3,564 before its BC0; hits from before it are late, ages recover within three crossings)
   * - R23
     - The counter reaches 3,564 at the end of an orbit and a BC0 restarts it while hits of crossings 3,558 to 3,563 are in the partitions, the skid buffers and the merge. They reach the merge with tags from before the restart and are dropped as late. A BC0 comes every orbit, so the block loses the hits in flight at every orbit, with no backpressure and the matrix lanes in crossing order.
     - serious
     - The top keeps a crossing sequence beside the counter, which a BC0 does not restart, with the sequence numbers of crossing 0 of the current and the previous count. Tags are mapped to sequence numbers and the reorder window works on them, so a BC0 closes nothing, holds no input and flushes nothing, and a hit tagged before it keeps its tag and leaves ahead of later ones. Only a bx reset still discards hits. This replaces the fixes of R3 and R22. Because the partitions order tags by modular compare, a BC0 at a count below about 2,100 can still make hits late, which the interface chapter states as a limit of the partition.
     - top test=bc0 (hits on every lane across a BC0 at 3,564 with LATE at 0, ages and order checked; two orbits of workload across the BC0; a BC0 at count 1,000 checked as the interface states)
   * - R24
     - Top setup at the slow corner is -0.300 ns on 104 endpoints of the lanes' window and slot logic in run t03, about 8 ns of logic from the merge registers through the window compare and slot selection to the slot counts and the SRAM write data.
     - serious
     - Each lane's merge gains a pending register whose window class is taken one cycle ahead, which adds one core cycle to the latency table in the plan, and the latency bound holds as stated. The window classes come from four precomputed offsets, the close and the base to follow are registered, and the slot counts are carried by the pending registers and formed per input ahead of the grant. The top's clock tree stage repairs setup with 0.4 ns to spare, and repair uses no ``sg13g2_buf_1``.
     - top sign-off, setup at the slow corner; top test=sparse, test=uneven, test=burst (hit age)
   * - R25
     - The partition's port-register skew is 0.568 ns against 0.5 ns at five stage-1 word registers in run p03. Among the FIFO entries the core tree is sparse and hangs their two leaves on a branch 750 um away.
     - minor
     - The lane pin buffers, lane input registers, FIFO entries with their gates, read-select registers, read multiplexer and write selection are fenced in a north band 270 um deep for a first placement pass at a density of 0.55. They are then fixed while the other cells are placed again, so the core tree serves the port registers from leaves nearby. Five buffers at the root of the bx register tree and four at the root of the core register tree bring both clocks' ungated registers up to the FIFO entries.
     - partition sign-off, port-register skew (p05: met, clock check 13 of 13; setup then missed by 0.473 ns, see the run record of p05)
   * - R26
     - Skew through the hierarchy is 0.99 ns (core), 1.03 ns (bx) and 0.72 ns at the crossings against 0.7 ns, and the insertion delay 5.092 ns against 5.1 ns, in run t03. The clock nets were routed without the tree's non-default rules.
     - minor
     - The top routes its trunk, branches and upper tree levels with a rule of double spacing on Metal4 and Metal5, and its leaf nets and the partition's clock nets keep the default rule. The regional gates are locked and kept from repair at the route stage. The top's registers are padded into a window 1.92 to 2.07 ns after the partition pins, and a balance stage after the ECO holds the four pins of each clock within 0.1 ns and the two pins of each partition within 0.03 ns on extracted parasitics. The plan divides the 0.7 ns among the partition's own tree, the partition pins and the top's leaves (section "Skew through the hierarchy").
     - clock report of the top (skew and insertion through the hierarchy)
   * - R27
     - Flat timing shows hold at -0.275 ns (slow) and -0.080 ns (fast) on the partitions' paths from bx command registers into their offset SRAM. The partition is signed off with its two clock pins ideal and equal, while at the top the core and bx branches are separate and their pins differ by up to 0.13 ns.
     - serious
     - The partition's ``func`` constraints carry 0.35 ns of hold uncertainty between bx and core in both directions, derived in the plan, section "Hold and setup between the partition's clocks". The top's balance stage holds the two clock pins of each partition within 0.03 ns, which the margin assumes.
     - flat timing across the hierarchy (hold, slow and fast, and each partition's clock pin pair within 0.03 ns); partition sign-off (hold). With p05 under t05's top, flat hold passes in both modes at both corners; two pin pairs stay over 0.03 ns
   * - R28
     - The lockup-latch paths from one partition's ``scan_out`` to the next partition's first flop are timed in ``func`` and fail setup by 0.171 ns. They are half-cycle paths by design and carry no data while ``scan_en`` is 0.
     - minor
     - Setup through the partitions' ``scan_in`` pins is not timed in the top's ``func`` constraints. The constraint's comment gives the reason and the proof. ``scan_en`` is 0 by case analysis, and the sign-off equivalence check, which holds it at 0, finds the netlist equal to the RTL, in which ``scan_in`` drives no register. Hold stays timed, and ``shift`` times these paths in full.
     - flat timing across the hierarchy (setup); top sign-off (equivalence, ``shift`` timing)
   * - R29
     - Top IR drop is 2.71% (VDD) and 2.59% (VSS) against 1.5% at the partitions' centres, with the grid fed at the south edge. The top's TopMetal1 stripes stop at the partitions, so their current reaches them only over the horizontal TopMetal2 straps.
     - serious
     - Every TopMetal1 supply strap of a partition is continued down the south channel on TopMetal1 to the die's south edge, where the chip's feed meets it.
     - top sign-off, static IR drop
   * - R30
     - The idle power ratio of 6.9% was computed with every clock running, no data net toggling and the cells behind closed gates at leakage alone, not measured from the activity of an idle run.
     - minor
     - Idle power is measured from the activity of the top bench's idle run on both levels' final netlists in Verilator, read by OpenSTA with the extracted parasitics at the typical corner.
     - idle power check (``make idle-power``) and its self-test with every clock gate held open
   * - R31
     - The top's mutant run leaves five survivors. One sticks a wake term of a partition's progress monitor that other terms cover. Three change the hold of the configuration term of gates 0 to 3, or the reset hold of all six gates, so that only the times at which the gates open change. One keeps ``st_data`` through a bx reset while ``st_valid`` is 0, which the interface did not fix.
     - minor
     - ``st_data`` is 0 while ``st_valid`` is 0, and the bench checks this at every core edge, with a bx reset that takes effect at the edge of a reply. The stuck wake term is equivalent, as shown below the table. The three gate-hold survivors change only the cycles in which the gates open, which no run shows at the ports, and the sign-off keeps the bench outside the design, so they are not proved equivalent and stay within the mutant bars.
     - top mutant run; top test=reset_bx (a reply cut by a bx reset)
   * - R32
     - Antenna checks at both levels were run with the default deck only. The strict antenna deck had not been run.
     - minor
     - A stricter copy of the kit's antenna deck, in which a diode protects a gate only from the layer that joins it to the gate's net, runs on each level's GDS. It is run apart from ``make signoff``.
     - strict antenna check at both levels (``make antenna-strict``) and its self-test
   * - R33
     - Sign-off reads 68.61 fF against 64 fF on ``u_lane0.u_store_high.u_macro/B_DOUT[1]`` in run t04. The 512x16's pins face north at y = 329 um, and the read data register was placed at y = 28 um beside the uplink pins, so the net runs round the macro.
     - minor
     - The top's ECO puts a buffer beside every SRAM output whose farthest load lies more than 150 um from the pin (nine read pins in t04's database), and the buffer drives the wire.
     - top sign-off, capacitance (run t05: largest read pin load 46.10 fF)
   * - R34
     - The partition's route stage stops in the north band in run p04: hold repair at global route puts delay cells on 105 scan inputs of FIFO entries, the incremental global router then searches for 30 minutes without an end, and a whole global route leaves 34 gcells over capacity. Ordering each chain through one FIFO entry at a time (p05, first attempt) made it worse, because each entry's flops lie across the whole band: 369 edges overflowed on every layer.
     - serious
     - The chains stay in location order. Global routing leaves 60% of Metal2 and 70% of Metal3 to the router (adjustments 0.4 and 0.3, from 0.6 and 0.45), the route after repair is a whole one, and its overflow is counted in the stage summary.
     - partition route stage (run p05: first global route without overflow, 14 hold buffers at global route, whole route after repair clean)
   * - R35
     - The strict antenna deck reads 220.2 against 220 inside the partition, on the tie of ``A_BIST_MEN`` of one bin table SRAM, whose tie cell stood 234 um from the pin and reached it only over Metal5.
     - minor
     - Each tie cell that holds an SRAM pin is moved to the pin after global placement, and detailed placement puts it on the nearest legal site outside the halo.
     - strict antenna check of the partition (``make antenna-strict``)
   * - R36
     - The partition misses setup by 0.473 ns at 12 endpoints in run p05, the lane tags that ``core`` captures from the bx skid registers. The path runs through a chain of ``sg13g2_buf_1`` fanout buffers (one drives 0.137 pF at 0.861 ns of slew). The ECO read +0.094 ns, then buffered 13 nets for the flow's own slew limit with buffers sized for no wire, and routed every wire again; the finish read -0.308 ns and sign-off 0.165 ns less.
     - serious
     - Repair in the partition uses no ``sg13g2_buf_1``. Setup and hold are repaired at global route with 0.15 ns to spare, so that the extracted block meets the ECO's margins without a change and keeps its wires. The ECO repairs setup by sizing alone, with 0.2 ns to spare.
     - partition sign-off, setup (run p06)
   * - R37
     - The wake paths of all four partitions miss setup by 0.156 ns at the top of t05 read with p05's views, and the partition's own wake pin misses by 0.106 ns after the tree of p06's first attempt. Hold repair had put a 0.74 ns delay cell between the bx wake copies and the pin, because the hold margin of 0.35 ns between the clocks applied to the pin with an earliest budget of 0.
     - serious
     - The earliest budget of ``wake`` counts from the mean arrival of ``bx``, the clock of the wake copies, so the margin between the clocks no longer applies to the copies' paths. The top captures wake on the trunk 3.8 ns ahead of the partition's registers, so its hold on these paths has those 3.8 ns in hand (+2.277 ns at the fast corner in t05). The constraints chapter gives the budget and its reason.
     - partition sign-off (setup on ``wake``); top sign-off and flat timing (wake paths, setup and hold)
   * - R38
     - The top's sign-off on t05's database with p05's views fails the macro check on six differences in the partition's LEF. ``write_abstract_lef -bloat_occupied_layers`` covers each layer with the bounding box of the routed shapes, which moves with each partition route.
     - minor
     - The partition's LEF writes each obstruction as the die outline, which the floorplan alone sets.
     - top sign-off, macros (run t06)
   * - R39
     - The partition's sign-off fails its port buffer check on ``scan_in[2]`` in the first sign-off of p06: repair before routing had taken out the pin's buffer, and the net ran from the pin straight to a scan input.
     - minor
     - The partition's ECO puts a buffer at each input pin whose net reaches a cell other than a buffer or a hold delay cell, antenna diodes aside (one pin in p06).
     - partition sign-off, electrical (run p06)
   * - R40
     - The top's sign-off of t06 misses setup by 0.327 ns at four endpoints. ``u_part3/wake`` reaches the enables of gates 5 and 3 through the partition's ``sg13g2_buf_1`` port buffer (the partition's arc from its clock pin to ``wake`` is about 3.07 ns), about 1.25 ns of wire across the top and 0.95 ns of logic; lane 0's 512x32 read pin ``B_DOUT[0]`` is clocked 0.77 ns after its read register.
     - serious
     - The top's ECO puts a buffer of its own (``sg13g2_buf_8``) beside each partition's ``wake`` pin, which then drives the wire. A stronger port buffer in the partition (``sg13g2_buf_4``, tried) gains nothing, because the partition's Liberty model gives every output the same load slope (about 4.4 ns/pF at the slow corner) whatever drives it. On t06's routed database with p06's views the ECO with the wake pin buffers read the wake paths to gates 3 and 5 at +0.387 ns and +0.270 ns on its own extraction. The read register's clock leaf is not changed.
     - top sign-off, setup; flat timing (wake paths); the ECO on t06's routed database; not yet run through a whole top
   * - R41
     - Gate 0 of the top stands 215 um north of its branch buffer after the route stage of t06, although the stage locks the six gates and keeps them from repair; its output is 0.466 ns late against 0.31 ns for the others, and the gate output spread is 159 ps against 150 ps.
     - minor
     - Cause: the router's antenna repair after detailed routing put a diode on gate 0's pin. The diode belonged to no group and could not stand in the fence of the ungated registers (0 to 220 um from the south edge), where the gates stand, and the legalizer moved the locked gate to the fence's edge instead. A diode now goes beside each gate input in the fence's group before the first legalization, and every cell that repair puts inside the fence joins its group before each legalization. The route summary lists each gate's place.
     - clock report of the top at both corners (gate output spread); the route stage of the release run's fifth attempt left all six gates locked in the bank

   * - R42
     - The partition's ECO stops with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position`` in the fifth attempt of the release run, right after it removed one hold delay cell (``remove_buffers``), while the incremental global router was open.
     - serious
     - A hold delay cell that setup no longer affords is replaced by ``sg13g2_buf_2`` instead of removed, so its two nets stay apart. On the same routed block the ECO then ran through repair (9 cells replaced, 22 changes).
     - partition ECO on the fifth attempt's routed block
   * - R43
     - Hold repair on global route parasitics at the top legalizes the whole top (28,807 cells, about 2.5 minutes each time) again and again: 17 times in 40 minutes, and five times in 35 minutes with one pass allowed, with the partition's early views.
     - serious (run time)
     - The top's route stage repairs setup only; the ECO repairs hold on the extracted SPEF, where its hold repair legalized once in t06.
     - top route stage of the release run's fifth attempt (3,099 s)
   * - R44
     - The partition built in the release run finishes at setup +0.096 ns on the flow's own extraction and fails sign-off at -0.148 ns (the core-to-bx enable of ``u_fifo.g_entry[12]``'s gate). Sign-off's extraction reads about 8% more capacitance on the path's wires; p06 showed the same gap (+0.327 ns in the flow, +0.050 ns at sign-off). The ECO's one sizing pass had stopped at +0.042 ns against its margin of 0.2 ns.
     - serious
     - The partition's ECO keeps 0.30 ns of setup in hand and runs a sizing pass of its own ahead of the common one; on the release run's routed block the two passes reached +0.251 and +0.324 ns.
     - partition sign-off of the release run (p08)
   * - R45
     - ``make signoff SIGNOFF_FLAGS="--release --record"`` stops both sign-off runs at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``.
     - minor
     - A release records its figures with ``make signoff SIGNOFF_FLAGS=--record`` and then runs ``signoff run signoff/NAME.toml --release`` at each level.
     - release run (r08)
   * - R46
     - With the ECO's margin of 0.30 ns and its two sizing passes, the release run's partition finishes at +0.292 ns on the flow's own extraction and fails sign-off at -0.077 ns on one endpoint, ``_20686_`` to ``u_fifo.entry[1327]_reg/D`` (core to bx). On that path an ``sg13g2_buf_2`` fanout buffer drives 0.41 pF at 1.29 ns of slew, an ``sg13g2_nand2_1`` 0.12 pF and an ``sg13g2_o21ai_1`` 0.06 pF, and the slow data edge raises the flop's setup time to 0.54 ns. Sign-off's corners take the kit's nominal extraction rules with the capacitance times 1.12 at the slow corner and 0.88 at the fast corner, while the flow times all three corners on the nominal extraction, so a weak driver on a long wire reads much later at sign-off than in the flow.
     - serious
     - Sign-off scales the capacitance by the ``C_UNIT`` line of each corner's SPEF (``*C_UNIT 1.12 PF`` in its slow file). The flow now writes its SPEF the same way, one file a corner read with ``read_spef -corner``, at both levels' ECO and finish, in the balance stage, the routed and finished partition views, flat timing and the clock report (``flow/common/timing_corners.tcl``); its scaled files of p08 equal sign-off's but for the date line. The partition's ECO margin is 0.15 ns again.
     - closure run r09 (see its record)
   * - R47
     - The top's finish stage stops with ``antenna violations remain`` in the release run: after the balance stage, ``sram_pin_net_108807`` reads 238 against 200 on Metal2 at ``u_lane1.u_uplink_buffer.read_data_q[32]_reg/D``, and both rounds of ``repair_antennas`` put in diodes that the router joined over Metal3, above the Metal2 piece on the gate.
     - serious (run stops)
     - A violation left after the two rounds gets a diode beside the gate's own cell, and its net is routed again. In the release run the route after that left two other nets over the ratio (203.8 and 222.6), so the step is repeated, up to three rounds.
     - top finish stage of the release run (t08); closure run r09
   * - R48
     - ``make signoff`` ran the project's checks with ``THREADS=4`` while the stages had been built with eight threads. Each stage's stamp holds its thread count, so the clock report's prerequisites started to build both levels again from synthesis while the top's sign-off ran; the partition's synthesis with four threads gave a netlist that differs from the one with eight.
     - serious
     - The checks run with the stages' thread count (``SIGNOFF_THREADS``). In the release run the rebuild was stopped within a minute, before placement ended, and the partition's synthesis, floorplan and grid files that it had written were put back from a copy of the run's own first step (the top's synthesis netlist it wrote was byte for byte the same).
     - release run (r08)
   * - R49
     - With the scaled SPEF, the flow still read p08's worst path 0.13 ns worse than sign-off (-0.207 against -0.077 ns). Sign-off reads the cell Liberty of the flow platform, an earlier revision of the kit's copy that the flow reads. The delay tables agree to about four digits, but the kit's copy gives each input pin a capacitance range, whose upper end the timer takes for setup; on t08's routed top the kit's copy read -0.282 ns where the platform's read -0.117 ns.
     - serious
     - From the ECO on, the stages and the project's timing scripts read the platform's copy (``flow/common/timing_corners.tcl``); the same session then read p08 at -0.077 ns, sign-off's figure. The stages up to routing and the partition's early views keep the kit's copy, which reads setup a little worse.
     - p08's databases; closure run r09
   * - R50
     - The top's last window compare path (t08, -0.194 ns at sign-off into ``u_lane0.g_input[0].u_progress.reached_q``) has about 8 ns of logic and a capture clock 0.40 ns earlier than its launch clock; sizing leaves it at -0.076 ns on sign-off's Liberty and extraction. Repair with buffering on the routed top fails in this OpenROAD: a segmentation fault in the unbuffering move, RSZ-0074 with ``-sequence sizeup,buffer``, and EST-0104 when placement estimates are mixed with the SPEF.
     - serious
     - The top's ECO puts a delay cell on the clock pin of a register that still misses after sizing, within the room that its launched paths, its hold slack and the latest register of its clock leave (``flow/ishim_hf/eco.tcl``): on t08's routed database one ``sg13g2_dlygate4sd1_1`` added 0.207 ns and the path read +0.111 ns. The window logic itself is not changed.
     - trial on t08's routed database; closure run r09
   * - R51
     - Lane 0's SRAM read path (t08, -0.100 ns at sign-off) reaches ``read_data_q[0]`` over two wire buffers placed along a long wire, and the SRAM's clock arrives about 0.77 ns after the register's.
     - serious
     - The top's ECO moves the read register of each SRAM read path below the setup margin to its pin, with the buffers between them; on placement estimates ``read_data_q[0]`` went from +0.127 to +0.394 ns and ``read_data_q[41]`` from +0.042 to +0.524 ns, while the paths that they launch kept over 5 ns.
     - trial on t08's routed database; closure run r09
   * - R52
     - Two faults of ``make signoff`` met in the closure run r09. Its recipe runs under ``bash -e``, so when the partition's sign-off that it waits for ended with an error status (here stopped by hand, to be run again without a stale pending row), the ``wait`` ended the recipe before the top's sign-off and the checks. And the partition views' rule had the stamp of its inputs as a prerequisite while ``abstract.tcl`` keeps an unchanged view's date, so the rule ran again at every make; the routed slow view came out different at its second run, and the clock report's prerequisites started the top's ECO again (stopped before it wrote anything).
     - serious
     - The recipe's waits take any status (``|| true``); each result is judged from its log as before. Each view session is marked done by a file of its own, and the view files have empty rules, so a view that keeps its content keeps the stages that read it from running again (a toy makefile with GNU make 4.4.1 showed the behaviour). In r09 the rest of the recipe was run by hand with the recipe's command lines, the finished databases held with ``make -o``.
     - closure run r09
   * - R53
     - Flat timing of t09 with p09 misses setup by 0.044 ns at the slow corner on the core-to-bx enable of ``u_fifo.g_entry[12]``'s clock gate inside ``u_part3`` (and by 0.012 ns inside ``u_part1``), which the partition alone meets. The partition is signed off with its two clock pins ideal and equal, while the top feeds ``clk_core`` and ``clk_bx`` to each partition over branches of their own from two ports, so the 5% derates of about 2.5 ns of branch are not taken back by any common path. The hold side of this was met by a hold margin between the partition's clocks (R27); setup has no such margin.
     - serious
     - The partition's ``func`` constraints carry 0.30 ns of setup uncertainty between the clocks on top of the capturing clock's own (1.05 ns from core to bx, 0.55 ns from bx to core), derived in the plan, section "Hold and setup between the partition's clocks", like the hold margin. It changes the partition's constraints and so runs every partition stage again.
     - found in the closure run r09; ``make flat-timing`` on the whole run after the change
   * - R54
     - The strict antenna deck reads 236.4 and 223.4 on the top of t09, against 220, at the gates of ``A_ADDR[4]`` of ``u_lane0.u_store_low`` and ``A_ADDR[8]`` of ``u_lane0.u_store_high``, inside the SRAMs, where ``check_antennas`` reads 161.8 and 150.3 against 200 on the same nets. The SRAM's LEF gives each input 0.20 um2 of gate and 3.9 um2 of Metal2 inside the macro, and the deck finds about 15 um2 more on those nets in its layout, 73 to 75 of ratio that the flow's check does not see.
     - minor
     - Both finish stages put a diode in line with each SRAM input whose unprotected ratio in ``check_antennas`` is over 100 (``macro_pin_diodes`` in the flow's pin diode script), on the nearest free site outside the SRAM's halo, and route its net again. On the databases of r09 that gave 6 diodes in the partition (worst 165.2) and 17 at the top. A first trial left the diodes to detailed placement: on r09's top the strict deck then passed the 236.4 net, whose diode stood in line with its pin, and read 223.4 again on the other, whose diode had landed 26 um aside and was joined over Metal3. ``make signoff`` now runs the strict deck with its self-test.
     - the whole run after the change, ``make antenna-strict``
   * - R55
     - The top of the whole run r10 misses setup at sign-off by 0.068 ns at one endpoint, ``u_lane0.g_input[0].u_progress.reached_q`` (window compare logic ending in an ``sg13g2_o21ai_1`` at 0.58 ns of slew). The ECO's session read it at +0.050 ns, so its useful skew step, which took only failing registers, left it; the ECO then routes every wire again, and the balance stage's first measurement read -0.070 ns.
     - serious
     - The useful skew step takes every register below 0.20 ns of setup slack in the ECO's session, up to 20, with the same guards on launched paths, hold and clock room; 0.20 ns clears the 0.12 ns that the ECO's route took from this path. The candidates are read before any change. A trial of the ECO with the change on r10's routed top gave the register an ``sg13g2_dlygate4sd1_1`` (+0.207 ns) in the session.
     - trial of the ECO, balance and finish on r10's routed top, sign-off's slack check alone on it (+0.073 ns; see the run record); the next whole run
   * - R56
     - Flat timing of r10 reads the ``clk_core`` and ``clk_bx`` pins of ``u_part0`` and ``u_part2`` 0.032 and 0.034 ns apart against its bound of 0.03 ns, which the partition's margin between its clocks counts on. The balance stage had kept them at 0.028 and 0.030 ns, measured at the partition pin, with no room for the finish stage's routes and the first cells inside the partition, where flat timing reads them.
     - minor
     - The balance stage holds each pair within 0.020 ns, leaving 10 ps.
     - the next whole run, ``make flat-timing``
   * - R57
     - ``make signoff`` of r10 ended right after the top's sign-off failed, without waiting for the checks, the strict antenna deck or running idle power: the recipe runs under ``bash -e -o pipefail``, and the top's sign-off is piped through ``tee``, whose pipeline then returned the sign-off's status. The checks and the strict deck, started earlier in the background, ran to their end; idle power was run by hand.
     - minor
     - The pipeline takes any status (``|| true``); the result is judged from its log as before.
     - found in r10
   * - R58
     - The partition's finish in the whole run r11 left ``net540`` open: the detailed placement that legalises the SRAM input diodes moved ``ANTENNA_122``, a diode of the ECO route's antenna repair, by 75.4 um, and only the new diodes' nets were routed again. Sign-off failed the partition's routing, LVS and parasitics checks on that net.
     - major
     - Every placed cell that this placement moves has its nets routed again with the diodes' nets, and is listed in the finish log.
     - r11's second pass: the finish log lists ``ANTENNA_122`` moved and seven nets routed again (see the run record)
   * - R59
     - The partition of r11 misses setup by 0.708 ns at ``u_pipeline.s1_word_q[32]``, from ``u_fifo.read_select_q[19]``. The ECO's sizing pass read +0.155 ns; its detailed placement then moved the resized cells, which every other cell is locked against, by up to 131.8 um (``hold4586``, ``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd1_1``, a narrower cell that fitted where it stood, from (389.76, 861.84) to (269.28, 873.18) um), and ``hold4585``, ``fanout750``, ``fanout687`` and eight more by 26 to 125 um. The path crosses the partition three times through those cells. The ECO judges its changes before they are placed and does not look again. In r10 the same stage moved no cell on a critical path. Why the placement moved a narrower cell that fitted in place was not found in this run.
     - major
     - The placement moved legal cells because only unchanged cells were locked: ``wire3726``, sized up to ``sg13g2_buf_16``, was placed on the sites of ``hold4585`` and ``hold4586``, which then went 26 and 132 um away. The ECO now locks every resized cell that still fits where it stands (on the site grid, over no other cell), and after the placement puts each resized cell that moved back on the free site nearest its own within four rows and 40 um when that is nearer, listing every move in ``eco_moves.txt``. Open until a whole run passes.
     - trial of the ECO and finish on r11's routed partition: 3 of 17 resized cells kept in place (the two delay cells among them), none returned (no free site in the window; ``wire3726`` then went 149.8 um), finish setup +0.047 ns and hold +0.077 ns against -0.708 ns, and sign-off on the trial failing only the pending row and the recorded figure (see the run record); the top's ECO, which shares the step, was not run with it; the whole runs r12 and r13: p12 and p13 SIGNOFF PASS (setup +0.029 and +0.013 ns)
   * - R60
     - The top's ECO in the whole run r12 stopped in its placement checks (DPL-0004, "Placed in rows check failed" on ``wire3213``). The ECO's new test of whether a resized cell fits where it stands (R59) read the site grid and the row's other cells but not the row's extent: ``wire3213``, sized up to ``sg13g2_buf_16`` at the east end of a row beside an SRAM halo, reached 5.76 um past the row's end and was locked there. The test also read region membership from the instance alone, while both levels hold their region cells through a group.
     - major
     - A resized cell is locked in place only inside one row, inside its own region if it has one and outside every other; membership is read through the group too (commit 4ab8221).
     - a probe on r12's top ECO database: the new test leaves ``wire3213`` free and fits every other placed cell but the fixed clock gate bank (see the run record of r12); the whole run r13: the top's ECO passed its placement checks and t13 is SIGNOFF PASS
   * - R61
     - The project's views check failed in the whole run r13 on the top's Liberty models: the ``max_clock_tree_path`` arc of ``clk_bx`` read 4.494, 1.480 and 1.894 ns falling (slow, typical, fast), so the fast model was later than the typical one. ``write_timing_model`` stopped some of the clock pins' tree path values at the partitions' pins and ran others through the partitions' own trees; at the typical corner the latest bx register sat at 2.831 ns rising, which neither the 1.418 ns of the model's rising value nor its other values gave. An integrator balancing the chip's clocks on these models would have been given the insertion delay to the partitions' pins instead of their registers.
     - moderate
     - The top's abstract stage sets each clock pin's min and max clock tree paths, rising and falling, from ``report_clock_latency -include_internal_latency`` at the model's corner, and stops if the report or the model does not read as expected (commit f15cee3).
     - ``scripts/check_views.py`` on r13's views with the three changed models: every item passes, 270 of 270 arcs in corner order (run by hand, see the run record of r13); the whole run r14: the views check passes every item at both levels
   * - R62
     - Release 1.1. A BC0 comes at count 1,000 with every lane sending in crossing order. Lane 1 of ``u_part0`` holds a hit tagged 998 in its input register while lane 0 offers a hit tagged 1 after the restart. The partition orders its lanes by 12-bit modular compare, (998 - 1) mod 4096 = 997 < 2,048, so tag 1 counts as older, is written first and is reported as ``out_oldest``. The top maps 1 to ``B`` + 1, sees progress past the sequence number of 998, closes that crossing, and the hit tagged 998 arrives late. The first BC0 after a bx reset and the BC0 after a resynchronization come at any count, so the block lost hits in a normal operating sequence. The top bench's low-count case accepted late and old hits around the BC0, so it passed on this fault.
     - serious
     - The top maps each lane tag to the sequence number of its crossing at the lane port, before the partition, and back to a crossing number at the merge (interface chapter, Lane tag mapping). The partition is unchanged and orders sequence numbers, which lie within 2,047 of one another. The top alone can do this because the partition uses the tag only to order its lanes, to report ``out_oldest`` and to pass it to its output word.
     - top test=bc0, held tag case (fails on the 1.1 RTL: "held tag: 1 hits tagged before the BC0 did not leave within 40 crossings", ``LATE0`` reads 1); the low-count case now requires ``LATE`` at 0, order and the age bound; a sweep of counts 2,047, 2,048, 2,049, 2,100, 3,564, 4,095 and 1 after a wrap with hits of every lane inside; BC0 pairs 2, 3 and 8 crossings apart
   * - R63
     - A bx reset and no BC0. A hit tagged 4095 is accepted at age 0 and enters the merge after ``C`` and ``Q`` wrap to 0. The first version of the mapping kept a reset flag (``X``) until a BC0, so the hit counted as from before the reset and was late, and the partition's report of it counted as 0 and closed crossing 4094 while its hits were inside.
     - serious
     - The flag that marks hits from before a bx reset (``Z``) ends when ``Q`` passes from 4095 to 0, and the mapping no longer uses it.
     - top test=reset_bx (a bx reset two edges after the sequence wraps; traffic across the first wrap after a bx reset)
   * - R64
     - A BC0 at count 3,564 and the next one exactly 4,096 crossings later, or a BC0 two crossings after a wrap. The 12-bit length ``R`` read 0 for a count of 4,096 and the count before a wrap was taken as short, so a hit tagged 4,090 left with crossing 3,558, and a rebinned crossing 0 with 3,563 instead of 4,095.
     - major
     - The lengths ``N`` and ``N2`` have 13 bits, and a count that passed 4095 before its BC0 has the length 4,096, so every tag of it stays known.
     - top test=bc0 (count 1 after a wrap, rebinned hits; a BC0 4,096 crossings after the last and two crossings after a wrap)
   * - R65
     - A hit of crossing 0 with a negative time right after a bx reset is rebinned to sequence number 4095. The first version tested the rebinned number for ``X`` and found it above ``Q``, so the hit was late; with a BC0 early after the reset it left as crossing 4,092.
     - major
     - The late test for hits from before a bx reset reads the sequence number as the partition sent it, before rebinning. A bx reset loads the registers as a BC0 that ends a full count of 4,096 crossings from 0, so crossing 0 rebins to 4095 before and after the first BC0.
     - top test=reset_bx (crossing 0 with negative time after a bx reset, with and without an early BC0)
   * - R66
     - A bx reset with about 40 hits open, and a BC0 five edges later. The merge holds both inputs while the flush reads the open crossings, so hits from before the reset still wait in the partitions' output buffers. The BC0 cleared ``X``, a waiting hit of sequence number 3,000 then counted as progress, the window stepped back to 2,999 and needed about 1,100 closes, and hits after the reset waited far beyond the latency bound.
     - major
     - ``Z`` is independent of the BC0: it lasts until 16 bx edges after both lanes' flush has ended, far longer than the partitions need to send what their pipelines held, or until ``Q`` wraps.
     - top test=reset_bx (a bx reset in mid-traffic with an early BC0; no hit from before the reset leaves, no post-reset hit older than 9). The mutant that ends ``Z`` right after the reset survives (see Open items in the README)
   * - R67
     - ``rst_core_n`` alone is held across a BC0 at count 3,564. The downlink ignores packets during a core reset, so ``C`` keeps counting, and every hit after the reset is sorted against the wrong count until the next BC0, about 89 us later.
     - moderate
     - None in the design. The interface chapter states that a BC0 sent during a core reset alone is ignored, and that the chip must not send one then.
     - not covered by a test
   * - R68
     - BC0 packets back to back give a count of 2. A hit of crossing 1 of the short count is offered at age 1 while its lane's ``ready`` is low at the next edge, and is accepted one edge later. Mapped at acceptance, its tag then belonged to the new count's crossing 1, so it left among the hits of that crossing, after hits tagged 0 after the BC0.
     - moderate
     - A word is mapped at the first bx edge at which it is offered, and the top holds per lane which of ``B``, ``P`` and ``P2`` holds its count's base until it is accepted, moving it on at each BC0. A first version held the whole sequence number, 13 registers per lane at the south centre whose 25 nets per lane to the north band crowded it with repair buffers (R75).
     - top test=bc0 (a BC0 while mx1 is held at counts 2,100 and 50; a BC0 at count 2 with a held lane)
   * - R69
     - BC0s at counts 1,000, 2 and 2, with ``CLOSE`` at 8. A hit of the first count first offered at age 5 to 8 is three counts back, falls to the mapping's last row and is late, although the chapter said that only a lane out of order reaches that row.
     - minor
     - The chapter states that a hit first offered after a third BC0 since its crossing is late, and that a third BC0 within a hit's life can give it a wrong crossing.
     - top test=bc0 (three BC0s close together)
   * - R70
     - ``R`` named both the reciprocal of the delay-line length and the count length, and the partition's sections still said that a BC0 can disorder a lane.
     - minor
     - The count lengths are ``N`` and ``N2``. The partition's lane input section says that inside the top its tags are sequence numbers.
     - none needed (text)
   * - R71
     - The chapter did not say what a BC0 packet does when a bx reset asserts during it, nor the shortest count between two BC0s.
     - minor
     - A packet cut by a reset is discarded (downlink rule), and the reset restarts ``C`` itself. The shortest count between two BC0s is 2, because a packet is a sync word and a header; a count of 1 occurs only after a wrap and is 4,096 long.
     - top test=bc0 (BC0 pairs 2 apart; a BC0 header one or two edges before a bx reset)
   * - R72
     - The mapping is combinational between the lane pins and the partition's tag pins, whose setup inside the partition is about 7.8 ns. The chapter gave it no timing budget and no place, and the counter's registers that it reads sit at the south centre, far from the north pins.
     - major
     - The mapping's cells are fenced into the north band above their partition for global placement (R73). The constraints chapter states the path's budget.
     - the top's sign-off and flat timing in the whole run r15
   * - R73
     - The first placement trial of the top with the mapping missed setup by 3.503 ns (slow corner, ideal clocks) on ``mx0_data[0]`` to ``u_part0``: global placement put the mapping near the counter's registers at the south centre, so the tag bits crossed the die twice (1.16 and 1.64 ns of wire) and the mapping spread over about 20 gates. Fences per lane of about 300 um failed to legalize port and repair buffers that the fences kept out, and mapping each copy on its own gave shallower logic but 35% more area, at which global placement diverged.
     - major
     - One fence per partition over the north band above it holds the mapping during global placement only; legalization and the repairs after it see no fence. Trial: -0.575 ns at placement.
     - the whole run r15
   * - R74
     - BC0 packets back to back give a count of 2 while ``u_part0``'s lanes carry three hits of crossing 99 (mx1 is held across the second BC0). The partition holds mx1 for two bx edges behind mx0's hits of that crossing, and four hits leave uplink 0 with an age of 10 against the bound of 9. The same stimulus without the BC0 gives the same ages, so the cause is the load and the partition's lane order, not the BC0. The load was within the stated limit (3, 4, 3 and 3 hits per crossing on uplink 0). The plan's derivation takes each lane's hits as accepted one per bx edge.
     - moderate
     - The load limit gains a term: at most two hits of one crossing on the two lanes of one partition together. The partition and its lane order are unchanged. The term is argued from the derivation's table, not proved.
     - top test=bc0, the held case at a count of 2 (its burst is outside the corrected limit, so its ages are not checked; crossing, order and ``LATE`` are); the workload and the other bc0 cases check the bound within the limit
   * - R75
     - The whole run r15 stopped in the top's tree stage: ``[ERROR DPL-0036] Detailed placement failed`` on 198 cells, 173 of them ``wire`` buffers of ``sg13g2_buf_16`` in the north band above ``u_part1`` and ``u_part2``. Each lane held its waiting word's whole sequence number in 13 registers at the south centre, so 25 nets per lane ran between the centre and the band, and the tree stage's repair added about 1,200 more buffers than in r14 (2,948 against 1,765). Letting legalization move cells 1,000 um along the band placed them, but moved mapping cells up to 770 um, and setup fell to -13.8 ns.
     - major
     - Each lane holds only which of ``B``, ``P`` and ``P2`` holds its waiting word's base (3 registers), which gives the same sequence number (interface chapter, Lane tag mapping). The tree and routing stages legalize with the mapping's cells held in place, other cells allowed 1,000 um along the band, and then place the mapping's grown cells.
     - trial of the floorplan to tree stages on r15's partition: the tree stage completed, setup -1.03 ns before the router's repair; the whole run r17
   * - R76
     - After BC0s 100 crossings apart and then 2 apart, every lane offers one hit tagged C + N + N2, which fits no known count, so the mapping's last row puts its sequence number at least 64 crossings ahead of ``Q``. A partition that then holds only such a hit reports it as ``out_oldest``. ``E(p)`` takes it, because the progress rule does not treat a sequence number ahead of ``Q`` as it treats one from before a bx reset, and the empty lane's window follows it ahead of ``Q``. Four normal hits per uplink lane were then dropped as late.
     - moderate
     - None yet. Only a tag outside every known count (a lane out of crossing order, or a hit first offered after a third BC0 since its crossing) gives such a sequence number. A fix would count a sequence number ahead of ``Q`` as ``Q`` in ``E(p)``, as the merge register already does.
     - top test=bc0, the case of tags in no known count, which offers them on the two partitions of each uplink lane in turn so that the other partition holds the window; the fault itself has no passing test and is listed in the README
   * - R77
     - The whole run r17 could not route the top: the global route did not remove its overflow in 164 extra iterations. A global route with three iterations and the congestion allowed lists 26,346 of its 27,641 gcell overflows over the four partitions, where the top has no capacity on any signal layer. The nets from the crossing counter's registers at the south centre to the mapping in the north band, 74 bits to eight copies, were routed straight across the partitions; round them there are only the two 40 um channels and the centre region.
     - serious
     - None yet. The top alone cannot hold the mapping in the band with the counter's registers at the south centre. Fewer counter bits to the band (``C``, ``B``, ``P`` and ``F`` for words offered in their own crossing) would lower the demand; the mapping inside the partition, beside its lane inputs and on its own bx tree, would remove the nets, at the cost of a partition change.
     - the whole run r17 and the congestion report of its tree database (``runs/r17_lane_tags.rst``)
   * - R78
     - Each partition kept a full copy of the crossing counter, ``Q`` and ``B`` included. After a power-up with a core reset alone, or an upset in one copy's ``Q``, the copy disagrees with the top's for good, because ``Q`` never restarts and a BC0 loads ``B`` from ``Q``. With the top at ``Q`` = 100 and partition 2 at 1,100, a hit tagged 5 after a BC0 gets s = 1,106 in the partition, reaches the merge at an age of 3,099 and is late, as is every hit of that partition until a bx reset.
     - serious
     - The top drives a ``sequence_wrap`` pin, 1 while its ``Q`` is 4095, and the copy's ``Q`` is set to 0 at that edge, so a copy that went astray agrees again once ``Q`` has wrapped and three BC0s have followed. A 12-bit ``base`` bus from the top's ``B`` was tried first and left the top's global route with overflow (r22). The integration chapter asks for a bx reset after power-up and scan test.
     - partition test=bc0 (``sequence_wrap`` from the bench's model of the top's counter) and every top bench run; the recovery is argued and not tested
   * - R79
     - The partition's ``rst_bx_next_n`` pin had no behaviour of its own in the chapter, falls asynchronously with the port up to one bx period before ``rst_bx_n``, and was read as data by bx registers, with nothing said about it in ``scan_mode``.
     - serious
     - The pin is removed. A partition's copy is cleared by ``rst_bx_n`` alone. The top's counter takes its reset values at the edge at which the bx reset asserts, and the copy takes them from the reset right after that edge, so the two agree after every edge.
     - partition and top test=reset_bx, ``make reset-x``
   * - R80
     - A BC0 during a core reset alone at ``C`` = 3,000, with no BC0 since the bx reset: the BC0 is ignored (R67), and after the core reset a hit tagged 0 offered at ``C`` = 3,010 gets s = 0 and is late at an age of 3,010. Every hit is late until the next BC0, not only sorted against the wrong count as the chapter said.
     - serious
     - None in the design, as for R67. The interface and integration chapters now say that the hits are late until the next BC0.
     - not covered by a test
   * - R81
     - After a wrap with no BC0, a BC0 at ``C`` = 0 (``F`` clear, so ``N`` = 4,096): a hit of the old crossing 0 first offered one edge later gets the new crossing 0, although the chapter promised its own crossing for any age below ``N``.
     - minor
     - The limit is stated as first offered no later than edge E + x for a hit of crossing x whose count a BC0 ends at edge E, in the interface and integration chapters. A 12-bit tag cannot tell the two crossings apart.
     - not covered by a test
   * - R82
     - After the first BC0 at count 2,047, a hit tagged 0 leaves its partition with ``crossing`` = 2,048 and ``out_oldest`` = 2,048, while the output word table and the port table still called them the ``bx_tag``.
     - minor
     - The output word's ``crossing``, ``out_oldest``, progress and the age at the uplink are defined on the sequence number s.
     - partition test=bc0 (the ``crossing`` field against the bench's s)
   * - R83
     - A word first offered at the edge at which a BC0 acts, with ready low: the chapter did not say whether the held choice of register moves at that edge, nor what a reset does to it. Without the move, a word tagged 2,047 at a BC0 at count 2,047 maps to 4,095 one edge later and is late.
     - minor
     - The held choice moves at every BC0 while the word waits, one at the first edge included, and only the bx reset clears it.
     - partition test=bc0 and top test=bc0 (a held lane at counts 2 and 50)
   * - R84
     - The chapter gave no contract for the partition's ``bc0`` pin (its cycle, its spacing, its value in a reset) nor the bx cycle that the matrix tags 0 after a BC0. A matrix that restarts one edge early offers its crossing 0 at edge n+2, where it maps to the old count and is late.
     - minor
     - The chapter gives the ``bc0`` cycle (edge n+1 to n+2), its spacing and its value in a reset, and states that crossing 0 of the new count starts at edge n+2. The Resets table lists the copies.
     - top test=bc0 (the matrix model restarts at edge n+2)
   * - R85
     - Sign-off's gate-level run of the top bench's test=reset_bx from random register and memory values (seeds 2 and 3) failed in the whole run r24; the RTL bench from the same values fails alike. After a bx reset, hits of the old count that the partition's output buffer held still led its stream while a hit of crossing 0 of the new count, whose time was negative, stood in a pipeline stage behind them. ``out_oldest`` took the first valid stage of the stream, an old hit, and the input registers' newer hits, so it read 1 and then 2 while that hit was inside; crossing 4095 closed, and the hit, rebinned into crossing 4095, was late. The bench's model, which counted the lost hits as unread, then judged nine later hits as outside the window at the next bx reset (seed 2).
     - serious
     - ``out_oldest`` takes the oldest of the stream's stages (output register, output buffer head, pipeline stages, FIFO head) by modular compare rather than the first valid one (``progress_monitor``). In crossing order the two are the same. A first version compared the stages in the cycle in which they are read, and the tree stage of the whole run r25 read -0.982 ns behind the FIFO's read multiplexer; with the FIFO head registered apart (r26), the route stage read -0.235 ns behind the output buffer's head select. With the stages' tags registered as they stand and four compares in the second register stage, r27's tree stage read -0.582 ns and its route stage -1.933 ns. A third register stage passed the top bench, but makes the lag three cycles, which the partition bench's check and this chapter's lag limit do not allow; it is not taken. The compares are now split over the two stages: the first reduces the pipeline stages, which come straight from registers, and the output register with the first pipeline stage, by at most two compares, and registers the output buffer's head and the FIFO head as they stand; the second reduces the four results by two compares and then takes the lanes, so the lag stays at two core cycles. A hit of the new count behind an old one inside the output buffer is still not seen; with the output buffer full at the reset and the stream moving, such a hit of crossing 0 with a negative time can still be late (listed in the README).
     - top test=reset_bx from random values (seeds 1 to 3) and from ones, and the partition bench's twelve runs from zero, ones and random values, run by hand on the RTL; sign-off's gate-level runs of the top bench
   * - R86
     - Both lanes of a partition offer a word at every bx edge in crossing order, and ``out_ready`` is held at 0 for 1 to 40 bx cycles. From then on the partition takes one word per bx edge, alternating lanes, because both heads were written at one edge only on equal tags and a held lane lowered its ``ready`` for an edge, so the heads never carried equal tags again. The top carried 1,418 to 1,483 hits per 1,000 cycles after one uplink stall of 30 to 100 cycles.
     - serious
     - Both heads are written at one bx edge, the leading or older first, whenever the FIFO has room for two and neither lane's next hit must go between them (interface chapter, Lane input and hit FIFO).
     - partition test=output_stall, top test=uplink_stall
   * - R87
     - ``CLOSE`` at 2, uplinks ready, each uplink lane at the load limit of 3m + 3. Hits left at ages up to 14, because the lane intake of R86 queued hits at the ports and the read of crossing x + 3 waited for the last write of x + 4, whose hit in the merge register held the progress at x + 4.
     - serious
     - A hit whose time is known at the top counts as progress by the crossing after the one it is written into, and the merge writes the older of its two pending hits first. The bound of age 9 then holds at two stated limits, 3m + 2 with one hit of a crossing per matrix lane and 3m with two; the former 3m + 3 is not met (about one hit in 30 at age 10 with two hits per lane) and is listed as a miss.
     - top test=load_limit (both limits, 1,500 random crossings each)
   * - R88
     - Uplink 1 stalled, BC0s at E, E + 6 and E + 8: lane 4's word tagged 48, accepted 22 bx edges after E, falls to the last row of the lane tag mapping with s 37 ahead of ``Q``. It was written ahead of older hits, counted as progress once ``Q`` had passed it, and the window closed every crossing up to its s - 2 while 24 older hits of ``u_part2`` queued behind it (R76).
     - serious
     - Such a word is marked at the lane port, leaves on ``out_late``, takes no part in the lane order or ``out_oldest``, and is dropped at the merge and counted in ``LATEn`` without waiting.
     - top test=last_row, top test=bc0 (tag in no known count), partition bench (``out_late`` against the bench's mapping)
   * - R89
     - Bx reset A, traffic, bx reset B 60 bx edges later with ``ul0_ready`` low from 30 edges before B to 40 after it. Hits from before B with crossings 18 to 27 of A's count left as hits of the new count, and 75 of 113 new hits were dropped as late (R85 has the same cause).
     - serious
     - Either reset discards every hit in the partitions and the top; the reset flag ``Z``, the lane flush and every test of a sequence number numerically above ``Q`` are removed.
     - top test=reset_traffic, top and partition test=reset_bx and test=reset_core
   * - R90
     - ``ul0_ready`` low for 2,100 bx edges with traffic on lanes 0 to 7: 660 of 669 hits of uplink 0 were dropped, because every compare assumed all sequence numbers inside within 2,047 of ``Q``.
     - serious
     - A partition settles once its oldest hit is 1,024 crossings old, and the merge measures sequence numbers from ``W`` against the limit ``M``, with the held-back rules of the interface chapter. R93 to R96 show faults in this mend.
     - top test=long_stall (2,100 bx edges)
   * - R91
     - The clock report took only standard cells as leaves, so the 24 SRAM clock pins entered neither the insertion, nor the skew through the hierarchy, nor the crossings. Counted, they gave a core skew of 1.078 ns and a crossing skew of 0.978 ns on the tree databases of aceb941, because the partition's SRAM pins arrived 0.3 to 0.6 ns ahead of its registers.
     - serious
     - The report counts every register and SRAM clock pin. The partition's tree stage delays the SRAMs' own tree and the bin tables' leaves.
     - ``make clock-report`` and its self-test with one SRAM pin made 3 ns late
   * - R92
     - No run timed the assertion of an internal reset to ``mx*_ready`` and ``ul*_valid``, because the timer's clear and preset arcs were off. On the top's tree database the path to ``ul*_valid`` read -1.656 ns against the uplink output delay.
     - serious
     - The func constraints turn the arcs on at both levels. The uplink queue clears synchronously, so ``ul*_valid`` falls at the first core edge after a reset asserts on a timed path.
     - sign-off timing, ``make flat-timing`` (reset assertion lines) and its self-test with the arcs off
   * - R93
     - ``ul0_ready`` low from crossing 0. In ``u_part0`` lane 0's head holds 45, its skid entry 46, and 47 waits at the port; lane 1's first hit, 60, enters its head. The partition settles near crossing 1,024 with lane 0 taking no word at that edge. After the stall 45 and 46 leave, port word 47 holds 60 by the lane order, ``out_oldest_valid`` stays 1, settling never ends and ``W`` never passes 60 (a deadlock as the chapter reads).
     - serious
     - A word that is not kept takes no part in the lane order, so port word 47 no longer holds 60. The partition ends settling once it holds no hit that is not late, keeps no word and has no old port word, judged on its input registers and skid entries as well as on its progress (interface chapter, Lane input and hit FIFO).
     - top test=settle_deadlock runs the case and passes; it also passes on the RTL before this mend, which kept every word offered at the settle edge, so no test shows the deadlock
   * - R94
     - A word waiting at a lane port keeps its s however long it waits. ``ul0_ready`` low for 2,100 bx edges, lane 0's word of crossing 30 waits at its port, lane 1 first offers crossing 2,090 while the partition settles. The 12-bit compare takes 2,090 as older, it is written first, and ``E`` of ``u_part0`` becomes 2,091, so ``W`` closes crossings 30 to 2,089 while hit 30 is inside. A core reset alone of 2,100 bx edges does the same.
     - serious
     - Each lane counts the bx edges that its port word has waited since its first offer, and the word is old at 1,024. An old word is taken only into an empty partition and alone, the older of two first, so the hits inside stay within about 1,030 crossings. While the partition settles, a waiting port word is a term of ``out_oldest`` while no input register or skid entry holds a hit, and holds ``wake`` at 1. The progress tracker and the reorder control take the older of two progress terms by age from ``Q``.
     - top test=long_wait (the core reset of 2,110 bx edges and the stall of 4,110 bx edges)
   * - R95
     - ``u_part0`` settles holding w0 to about w0 + 1,024, ``u_part1`` is idle, and ``ul0_ready`` is low for 4,110 bx edges. After the stall ``W`` reaches ``Q`` - 1 within a few edges through the idle partition, and new hits with s near ``W`` are written into slots that hold the held hits of the same sequence number one pass earlier, ahead of held crossings w0 + 101 to w0 + 1,024. A stall of 4,097 edges lets ``W`` jump past a held hit.
     - serious
     - not fixed; a partition sees no state of the uplink lane, so stopping the idle partition needs a signal from the reorder control that the partitions do not have
     - top test=idle_partition_stall runs the case (``u_part0`` at 0.02 hit per bx and lane, ``u_part1`` idle, stalls of 4,110 and 4,097 bx edges, then traffic on ``u_part1``) and loses no hit and none out of order, on this RTL and the one before; no test shows the fault, and the test is in no sign-off run list
   * - R96
     - BC0 every 3,564 crossings, ``ul0_ready`` low from crossing 3,000 for 10,000 bx edges, a word of crossing 3,050 waiting at its port: the third BC0 marks it late and it is dropped, against "backpressure loses none".
     - serious
     - Each lane holds the s and the late mark of its waiting word's first offer in bx registers, so BC0s no longer move it, and only a word in no known count at its first offer is late.
     - top test=long_wait (the stall of 10,000 bx edges through BC0s)
   * - R97
     - The plan's latency table gives the top skid buffer at 3k + 7, one core edge early: the output buffer is loaded at edge 6 after issue and the hit leaves at edge 7, so it reaches the skid buffer at 3k + 8. An isolated hit is then transferred at edge 17 + D, and a run fits 3m + 4 hits within edge 26, not 3m + 5.
     - serious
     - None needed. Simulation of the RTL at D = 2 gives the table's edges at every step: the output register is loaded five core edges after issue, at 3k + 6, and the skid buffer at 3k + 7. An isolated hit was transferred at edge 18, which is 16 + D at every D from 2 to 8, the hits of k = 1 and n = 4 at edges 19 to 22, and those of k = 2 and n = 4 at 21 to 24. Since the reorder buffer reads ahead (R98), an isolated hit is transferred at edge 17 at D = 2 and still at 16 + D at D = 3 to 8.
     - top test=latency (the last transfer of an isolated hit on mx0 and on mx3, of one hit on each lane and of two hits on mx0, alone or with two on mx2, at D = 2, and of an isolated hit at D = 3 to 8); the other steps were read from the RTL's registers in the same cases
   * - R98
     - With ``Q`` read after the transfer edge, age 9 covers transfers at core edges 24, 25 and 26 after the crossing's end, and edges 25 and 26 lie beyond "within eight crossings of its end" of the requirements.
     - serious
     - The interface chapter states the bound as the requirements give it, a transfer by core edge 24 after the crossing's end. The reorder buffer reads the next crossing ahead into the uplink buffer while the base waits to close, and those words leave when it advances, so the read and the pin register no longer follow the close. An isolated hit is transferred at edge 17 instead of 18, one hit on each lane of uplink 0 at 20 instead of 22, and two on one matrix lane at 22 instead of 24. The bound is missed in all four loads of test=load_limit: 202 of 16,742, 7 of 14,938, 2,356 of 17,140 and 4,460 of 17,075 hits are transferred after edge 24, the latest at edges 26, 25, 28 and 29, the last at 3m hits counted in the crossing left in, and this is listed as a miss.
     - top test=load_limit (loads (a) to (d), 3,000 random crossings each, every transfer against core edge 24, all four missing it) and test=latency (the last transfer of one crossing's hits in an idle block)
   * - R99
     - ``ul0_valid`` at 1 and ``ul0_ready`` at 0 when a bx reset asserts: the queue empties at the next core edge and ``ul0_valid`` falls without a transfer, against the handshake rule; with ``ul0_ready`` at 1 at that edge a hit from before the reset leaves while the reset acts.
     - minor
     - The handshake rule of the interface chapter states the reset as its one exception, and the chapter's reset paragraph says that a word offered in the core cycle before the first core edge after the reset's bx edge may still be taken at that edge. The RTL is unchanged.
     - top test=reset_core and test=reset_bx (the bench judges ``ul*_valid`` from the second core edge after the reset's bx edge and accepts the head word taken at the first)
   * - R100
     - The plan's table of top units gives the uplink queue two entries, the interface chapter three. With two a lane reads at most two words in three cycles.
     - minor
     - The plan's table gives three entries, as the RTL and the interface chapter do.
     - top test=workload (2,000 hits per 1,000 cycles)
   * - R101
     - Two close inequalities in the plan are off by one ("holds ``W`` open while ``W`` >= s - D" should read ``W`` >= s - D + 1, and "while ``W`` >= f - D + 1" should read ``W`` >= f - D + 2). The conclusions hold for D >= 2.
     - minor
     - Both inequalities are corrected in the plan.
     - not covered by a test
   * - R102
     - Partition with ``B`` = 2714, ``P`` = 2710 and ``P2`` = 2704, ``C`` at 3 and then 4: ``mx1``'s word tagged 29 and ``mx0``'s word tagged 30 are late, and ``mx1``'s word tagged 1 (s 2715) is written to the FIFO behind them. ``out_oldest_valid`` falls for a cycle while that hit is in the FIFO, because the progress monitor took the FIFO and the output buffer only at their heads and left a late head out of every term.
     - serious
     - The FIFO and the output buffer each give the progress monitor their first entry that is not late, searched from the read index by the entries' late bits, with a select of its own beside the read multiplexer. The lag of ``out_oldest`` stays at two core cycles.
     - partition bench test=late_progress, the case and random traffic with a late word in four (fails on the RTL before the mend)
   * - R103
     - Core reset from bx edge 0 to 4,310, ``CLOSE`` at 2: ``mx0`` offers a word of crossing c at edge 30 and ``mx1`` one of c + 4,080 at edge 4,110, both waiting; 300 crossings of traffic on ``mx0`` to ``mx3`` follow. ``mx0``'s word is old and enters first, and ``W`` follows it. ``mx1``'s word then has an age of 209 crossings from ``Q`` against 193 for ``mx0``'s (4,289 mod 4096), lies behind ``W`` and is dropped as late. The same with ``mx1``'s word offered 1,500 crossings before the reset ends.
     - serious
     - While the core reset is asserted, an old word's age stops at 1,984 crossings: its s then follows ``Q`` - 1,984, so every sequence number stays within 2,048 crossings of ``Q`` when the block starts again, however long the reset. Under an uplink stall the ages run on, as the held hits' do. Its crossing number travels beside s and is not changed. Two such words of different partitions of one uplink lane carry the same s and leave in either order between them.
     - top test=long_reset_wait (both cases, fails on the RTL before the mend)
   * - R104
     - A hit with three BC0s, or one BC0 and 4,096 crossings, in its life: 150 BC0 packets in a row with every lane at 30% to 90% load give 5 to 82 hits per run with a crossing other than their tag; a hold of ``ul0`` through three BC0s two crossings apart sends 44 hits with crossings 4042 to 4085 instead of 2629 to 2672; BC0s at the orbit with ``ul0`` held for 10,000 bx edges give 91 to 94 wrong crossings. The merge turned s back into a crossing number by the last three count bases only.
     - serious
     - The partition takes the crossing number for the uplink at the lane port, where the tag is the crossing number, keeps it with a waiting word and carries it through its FIFO, pipeline and output buffer to a new pin group ``out_crossing``. Crossing 0 of a count that a BC0 began carries the number of the crossing before it, ``L``, which each partition's copy of the counter keeps. The merge takes the uplink crossing from it, and the top's counter keeps only ``Q``.
     - top test=bc0_burst, test=bc0_hold and test=orbit_stall (fail on the RTL before the mend); partition bench checks ``out_crossing`` of every hit

Equivalent mutant
-----------------

The surviving mutant that sticks ``head_valid`` at 0 in ``busy_q`` of the partition's progress monitor changes no port. ``head_valid`` is the OR of the FIFO's non-empty flag, the five pipeline stages, the output buffer and the output register. A hit passes from each of these to the next at one edge, so one of them holds it while it is inside. ``head_valid`` can therefore rise only at a bx edge w that writes a lane input register into the FIFO, and ``lanes_valid`` was 1 before w. That register was loaded at an earlier bx edge a, which also sets a wake copy, so the gate passes the core edge after a, and ``busy_q`` takes ``lanes_valid`` there. From then on ``busy_q`` keeps the gate open while ``lanes_valid`` is 1. Edge w is therefore clocked and loads ``lanes_valid_q`` with 1, and the next edge loads ``head_valid_q`` with 1, which then holds as long as ``head_valid`` does. At every clocked edge with ``head_valid`` at 1, one of ``lanes_valid``, ``lanes_valid_q`` or ``head_valid_q`` is 1, so ``busy_q`` takes the same value with or without the term. A core reset clears the progress registers together with the FIFO, the pipeline and the lane registers. A bx reset alone empties only the FIFO and the lane registers while the progress registers keep running, which only removes hits. ``scan_en`` only adds clocked edges. The argument is written by hand and has not been checked by a tool.

A mutant that takes the reset away from the sequence register of the top's crossing counter, ``sequence_number_q``, also changes no port. The bx reset reaches that register from the retiming register after the top's synchronizer, which falls right after a bx edge k. Its D input is its reset value whenever ``resetting`` is 1, and ``resetting`` is 1 whenever ``rst_bx_next_n`` is 0, which fell before edge k because the synchronizer's output feeds the retiming register. At edge k the register without its reset therefore takes its reset value and keeps it through every edge of the reset, and ``resetting`` stays 1 through the edge at which the bx reset ends, so it is released as if it had one. Before the first bx reset the register holds any value in both cases, and with ``scan_mode`` at 1 the reset is inactive in both. The argument is written by hand and has not been checked by a tool. It does not hold for a partition's copy, which has no ``resetting`` term.
