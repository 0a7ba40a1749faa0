# Ishim-HF

Ishim-HF is the hit former below the matrix of a 128 x 128 timing pixel chip, in IHP SG13G2 at a 120 MHz core clock. It takes hits from eight 48-bit matrix lanes, converts the two TDC codes of each hit into a calibrated time with per-strobe bin tables and a tracked delay-line length (the double-strobe scheme), corrects each pixel's offset and the time walk, assigns the bunch crossing, sorts the hits by crossing and sends up to two hits per core cycle on two uplink lanes. Configuration arrives as packets on a 16-bit downlink.

The block is a top level `ishim_hf` (6,301.92 x 1,054.62 um) with four copies of one hardened partition `hit_partition` (1,182.72 x 922.32 um) and 20 SRAMs. Release 1.1's RTL was frozen at commit 0712915, and the changes after the first freeze (5452afa) have these reasons: a BC0 at the orbit length dropped the hits in flight as late, so the reorder window now works on a crossing sequence that a BC0 does not restart (design review R23); the lanes' window and slot logic missed setup by 0.300 ns in t03, so each merge input gained a pending stage (R24); and the four-state reset simulation could not elaborate one lane statement in Icarus, which was rewritten with the same function. Release 1.2 is to be a change after release for a chip that has already placed the block; it is not made yet, and its RTL is not frozen. A BC0 at a count below about 2,100 made hits late in release 1.1, because each partition ordered its two lanes and reported its progress by a 12-bit modular compare of raw tags across the restart. Each partition now keeps its own copy of the top's crossing counter, which follows the top through two new pins (`bc0` and `sequence_wrap`), gives each lane tag the sequence number of its crossing at the lane port, and orders its lanes, fills its FIFO and reports `out_oldest` in sequence numbers; the top turns them back into crossing numbers at the merge (interface chapter, sections Crossing counter and Lane tag mapping; design review R62 to R84). The top alone cannot do it: a first version that mapped the tags at the top (7a327b6, runs r15 to r17) could not be routed, because the counter's 75 bits had to reach all eight lane ports along the 20 um north band. The partition keeps release 1.1's die and core, checked by its `[frozen]` table, and gains three pins on its south edge (`bc0`, `sequence_wrap` and `out_late`); the top keeps release 1.1's outline, pins and pin order, checked by its own. The RTL of release 1.2 also carries the mends of design review R86 to R92: the lane intake writes both heads whenever the order allows, words of no known count leave on the partition's new `out_late` pin and are dropped as late, either reset discards every hit inside, the merge writes the older hit first and counts a hit known at the top by the crossing after its own, a long uplink stall is met by partition settling and the merge's limit `M` (with the open review faults R93 to R96), the clock report counts the SRAM clock pins, and the reset assertion is timed to the outputs. The whole run r29 of this design (2d669fa, `runs/r29_release_1_2.rst`) gave SIGNOFF PASS for the partition (setup +0.168 ns, hold +0.045 ns), but the top's first global route did not converge. With a smaller progress tracker (proved equivalent), a placement density of 0.72 and lighter global route adjustments, the top of the whole run r31 (22b1e82, `runs/r31_release_1_2.rst`) routed with no overflow and no routing violation, at -0.085 ns after its route stage's repair; its ECO, finish and sign-off did not run before the session ended, so release 1.2 is not made. The whole run r32 of 4d8bca5 (`runs/r32_release_1_2.rst`) is the first to take the top of these repairs through its ECO: its partition p32 is SIGNOFF PASS (30 checks, setup +0.008498 ns, hold +0.044034 ns), and its top t32 is SIGNOFF FAIL on `slack` (-0.580 ns, from lane 0's merge input for `u_part1` to its progress tracker), `antenna` (one net), `electrical` (one SRAM data input's slew) and `gatesim` (two runs with seeds 2 and 3, which the RTL bench fails as well). After 4d8bca5 these repairs entered the RTL, none laid out in a whole run yet: a partition's progress takes the first entry that is not late of its FIFO and of its output buffer, not their heads, so that a hit behind late hits is never hidden; the top's reorder buffer reads the next crossing ahead while the base waits to close, which shortens the latency but does not meet the requirement's eight crossings; a word that waits at a lane port keeps its first offer and, once old, enters an empty partition alone, so that no wait loses or reorders hits (design review R93 to R96, R95 still open); and the merge input registers each held hit's progress term for t32's setup miss (open items and `runs/r33_trials.rst`). The FIFO's search for its first entry that is not late is now one first-one search over a 64-position vector built from registered pointer masks, in groups of eight (fd1cf34). It replaces both the rippled search of e01ad3a, which missed the partition's tree stage by 1.629 ns in r33, and the faster form of f07f672, which r34 laid out (its partition p34 is SIGNOFF PASS, setup +0.235564 ns) but whose from-start select stuck at 1 survived every top test. The new form has no select among the lap cases, is proved cycle-exact at its ports against the rippled form by `scripts/equiv/hit_fifo.sh` (k-induction in SymbiYosys at the depth of 32, seen to fail on a copy that reads the wrong late bit), and in a synthesis of the module alone its worst path to the progress term is 3.49 ns against 9.26 ns. The top of r34 read -0.239 ns after its ECO's resizing, on the progress tracker's close and progress registers (see its run record); the tracker now has one compare on each of those paths (5c98656), proved cycle-exact against r34's form by `scripts/equiv/progress_tracker.sh`. Two faults of the earlier RTL are mended (design review R103 and R104). Each partition now takes the crossing number for the uplink at the lane port, where the tag is that number, carries it beside s through its lane registers, FIFO, pipeline and output buffer, and sends it on a new pin group `out_crossing` (13 pins on the south edge), so that every hit leaves with its own crossing however many BC0s and crossings lie in its life; the top no longer turns s back into a crossing number and keeps only the sequence of its counter. While the core reset is asserted, the age of an old word waiting at a lane port stops at 1,984 crossings, so that a reset of any length no longer makes a word behind it late. None of this is laid out: the carried crossing numbers add about 52,000 um2 to the partition, whose placement needed a new second pass (`runs/r35_trials.rst`), and in the whole run r35 (9f576f2, with b8baa81's route settings) the partition's route stage stopped on congestion in its north band and the top's first global route did not converge (`runs/r35_release_1_2.rst` and the open items). The specification is in `doc/`. Ports, formats and registers are given in its Interface chapter, and what the chip needs to place and connect the block in its Integration chapter.

<img src="runs/images/t14_top_final.png" alt="Routed top level of the whole run r14, t14" width="800">

## Targets and results

The table gives release 1.1's figures, from the whole run r14 (`runs/r14_closure.rst`, commit f15cee3), unless a row says otherwise, because no whole run of release 1.2's design has reached SIGNOFF PASS. The whole run r24 and its second pass r24b (`runs/r24_mapping_in_partition.rst`) give the new design's figures where they were read: partition setup -0.151 ns (p24) and -0.115 ns (p24b), top setup +0.114 ns and hold +0.024 ns (t24b), partition utilization 55.0% at the floorplan. In r14 both levels are SIGNOFF PASS: the partition p14 with setup +0.134 ns and hold +0.081 ns, 29 checks passed, and the top t14 on it with setup +0.073 ns and hold +0.049 ns, 30 checks passed, DRC and LVS clean at both levels. Every project check passed, each self-test failing as it should, and `make signoff` ended with no failed step. A row names its run; the commit is the one whose flow or check made it.

| Target | Limit | Measured | Met | Run | Commit |
|---|---|---|---|---|---|
| Partition throughput, `partition_hits_per_kcycle` | at least 990 | 1,000 | yes | p14, partition bench in sign-off | f15cee3 |
| Uplink throughput, `uplink_hits_per_kcycle` | at least 1,950 | 1,981 | yes | t14, top bench in sign-off | f15cee3 |
| Hits late at a BC0 at any count, lanes in order, uplinks ready | none | 0 at counts 1,000 with a tag held in an input register (late on the 1.1 RTL: `LATE0` read 1), 2,047, 2,048, 2,049, 2,100, 3,564, 4,095, 4,096 and 1 after a wrap; BC0 pairs 2, 3 and 8 crossings apart; a held lane at counts 2 and 50; three BC0s close together | yes, RTL only (top not yet built) | top bench, test=bc0, in CI | 7885946 |
| Lane intake after an output stall, both lanes offering every bx | two words per bx edge | 200 words per 100 bx edges after each stall of 1 to 40 bx (150 on the RTL before the mend, stall of 17) | yes, RTL only | partition bench, test=output_stall, in CI | 8353d1c |
| Uplink throughput after one uplink stall of 30 to 100 cycles | at least 1,950 | 2,000 after each of 8 stall lengths (1,702 on the RTL before the mend, stall of 86) | yes, RTL only | top bench, test=uplink_stall, in CI | 8353d1c |
| Latency: every hit transferred by core edge 24 after the end of its crossing, close delay 2, uplinks ready | at the load limit 3m + 3 | not met at any tested load, 3,000 crossings each, hits after edge 24 and the latest edge: (a) one hit of a crossing per matrix lane and 3m + 2: 202 of 16,742, latest 26; (b) two per matrix lane and per partition and 3m: 7 of 14,938, latest 25; (c) the same and 3m + 3: 2,356 of 17,140, latest 28; (d) 3m counted in the crossing that a hit leaves in: 4,460 of 17,075, latest 29. On the RTL before the read-ahead (4d8bca5): (a) 288, (b) 311, (c) 5,340 with the latest at edge 29, (d) 8,042 | no (listed miss), RTL only | top bench, test=load_limit, in CI (each load prints MISS; +strict_limits fails it) | e223d0e |
| Late hits: only words of no known count | none other | the three-BC0 case and random rounds: every late hit marked (LATE1 4 in the case; 121 and 277 hits lost on the RTL before the mend) | yes, RTL only | top bench, test=last_row, in CI | 8353d1c |
| Progress behind late hits | `out_oldest_valid` at 1 and `out_oldest` the oldest held hit while a hit that is not late is held | the fault's case (one word behind two late ones) and 4,195 random samples: no miss (on the RTL before the mend, `out_oldest_valid` at 0 for one cycle in the case and 41 of 4,195 samples wrong) | yes, RTL only | partition bench, test=late_progress, in CI | e223d0e |
| Hits across a bx reset | those before it discarded, every later one sent | passes both cases of the fault (new hits lost in 9 of 12 cases and old hits sent after the reset on the RTL before the mend) | yes, RTL only | top bench, test=reset_traffic, in CI | 8353d1c |
| No hit lost under an uplink stall or a long wait at a lane port | none lost, crossing order kept | none lost and none out of order: test=long_stall (2,100 bx edges); test=long_wait, a core reset of 2,110 bx edges with words waiting at the ports (96 hits; 47 of 218 lost on the RTL before the mend), an uplink stall of 4,110 bx edges (3,549 hits; a crossing sent after a later one before), a stall of 10,000 bx edges through BC0s (18,601 hits; 3 lost before); partition test=long_wait (`out_oldest` passed the waiting word on 7 of 6,331 core edges before). R93's and R95's cases (test=settle_deadlock, test=idle_partition_stall) pass before and after the mend; R95 is not mended | yes, RTL only (R95 open) | top bench, lines gap,long_stall,long_wait,long_reset_wait,orbit_stall and uneven,settle_deadlock; partition bench, line skew,long_wait; in sign-off | 95ec3fc |
| Uplink crossing of every hit, whatever BC0s and stalls lie in its life | its own tag, or the number of the crossing before for a moved hit | every hit right in test=bc0_burst (150 restarts two or three crossings apart), test=bc0_hold (three restarts while `ul0` is held) and test=orbit_stall (`ul0` held for 10,000 bx edges with BC0s at the orbit), seeds 1 to 3; on 9d08aae 40 to 149, 43 to 44 and 89 to 92 hits per run left with another crossing (seeds 1 to 8) | yes, RTL only | top bench, lines bc0_burst,bc0_hold,bc0 and gap,long_stall,long_wait,long_reset_wait,orbit_stall, in CI | a4acc58 |
| A word waiting at a lane port through a core reset of 4,096 crossings or more | not late, and it leaves before the later hits | both cases of the fault pass (`mx1`'s word offered 4,080 or 1,500 crossings after `mx0`'s was late and lost on 9d08aae) | yes, RTL only | top bench, test=long_reset_wait, in CI | a4acc58 |
| Partition output crossing | the tag of each hit, or for crossing 0 of a count that a BC0 or the bx reset began the number of the crossing before, with bit 12 set | every hit of every partition bench run checked, seeds 1 to 3, and test=crossing_field's 21 listed words (counts of 2 to 4,096, a wrap, waits through BC0s and a bx reset, an old word through a core reset of 2,100 bx edges); a copy that drops the waiting word's value fails three of them | yes, RTL only | partition bench, line bc0,late_progress,crossing_field, in CI | d0e0aa4 |
| Partition setup and hold, every mode and corner | not negative | setup +0.134 ns (slow); hold +0.081 ns (fast) | yes | p14, sign-off (p13: +0.013 ns, +0.074 ns) | f15cee3 |
| Partition port-register skew | at most 0.5 ns | 0.130 ns (core), 0.410 ns (bx, limit 0.75 ns); clock check 13 of 13 | yes | p14, sign-off | f15cee3 |
| Top setup and hold, every mode and corner | not negative | setup +0.073 ns (slow); hold +0.049 ns (fast) | yes | t14, sign-off | f15cee3 |
| Top capacitance and slew | Liberty limits | met (electrical 19 of 19) | yes | t14, sign-off | f15cee3 |
| Flat timing across the hierarchy | not negative | setup +0.073 ns (slow, `func`); hold +0.086 ns (slow) and +0.049 ns (fast), both modes | yes | t14 with p14, `make flat-timing` | f15cee3 |
| Partition clock pin pairs at the top | within 0.03 ns | 0.027 ns at most (`u_part0`, slow) | yes | t14 with p14, `make flat-timing` | f15cee3 |
| Wake paths of all four partitions | not negative | setup +0.137 ns or more (slow); hold +2.331 ns or more | yes | t14 with p14, `make flat-timing` | f15cee3 |
| Gate output spread and latest gate output | 150 ps, 1.8 ns | slow: 12 ps, 0.300 ns; fast: 6 ps, 0.129 ns | yes | t14, `make clock-report` | f15cee3 |
| Insertion through the hierarchy | at most 5.1 ns | 4.886 ns (slow), 2.048 ns (fast) | yes | t14 with p14, `make clock-report` | f15cee3 |
| Skew through the hierarchy, core and bx | at most 0.7 ns | 0.442 ns and 0.676 ns (slow) | yes | t14 with p14, `make clock-report` | f15cee3 |
| Skew at the bx-to-core crossings | at most 0.7 ns | 0.390 ns (slow) | yes | t14 with p14, `make clock-report` | f15cee3 |
| Core flops behind regional gates | at least 90% | 99.92% | yes | t14 with p14, `make clock-report` | f15cee3 |
| Idle standard-cell power | under 15% of full load | 6.5% (7.527 mW against 116.391 mW), from the simulated idle run | yes | t14 with p14, `make idle-power` | f15cee3 |
| Partition utilization | 53% | release 1.1: 53.0% at floorplan, 63.8% at sign-off (p10); release 1.2: 67.2% at sign-off (p29), 57.8% at floorplan on 9d08aae; with the carried crossing numbers (9f576f2): 63.7% at floorplan, not routed (r35) | yes for release 1.1; no for release 1.2 (listed miss) | p10, p29 sign-off | 8628fea, 2d669fa |
| Channel between partitions | at most 40 um | 39.84 um | yes | t10 (floorplan unchanged since t04) | 8628fea |
| Static IR drop, partition | 1.0% | 0.112% (VDD), 0.110% (VSS) | yes | p14, sign-off | f15cee3 |
| Static IR drop, top | 1.5% | 0.921% (VDD), 0.829% (VSS), fed at the south edge | yes | t14, sign-off | f15cee3 |
| Static IR drop, both levels | 2.5% per rail | 1.03% (VDD), 0.94% (VSS) | yes | p14 and t14, sign-off | f15cee3 |
| DRC, LVS, routing | clean | partition clean (DRC 641 s, LVS, routing); top clean (DRC 1,215 s, LVS, routing) | yes | p14, t14, sign-off | f15cee3 |
| Antennas (sign-off) | clean | both levels clean | yes | p14, t14, sign-off | f15cee3 |
| Strict antenna deck (ratio at most 220) | clean | both levels pass (worst 203.1 in the partition, 201.8 at the top) | yes | p14, t14, `make antenna-strict` in `make signoff` | f15cee3 |
| Scan shift through every chain | every chain shifts | 8 of 8 chains at each level (18 of 18 checks), self-test failed as it should | yes | t14 with p14, `make scan-shift` | f15cee3 |
| No control output unknown after reset | four-state | 16 of 16 outputs known, self-test failed as it should | yes | `make reset-x` in r14 | f15cee3 |
| Hand-off views against their netlists | every item | every item at both levels (the top's models 270 of 270 arcs in corner order); r13 failed one arc (R61) | yes | t14 and p14, `make check-views` in `make signoff` | f15cee3 |

## Releases

Tags do not travel with the repository, so each release is named by its commit.

| Version | Commit | Run | `hit_partition` | `ishim_hf` |
|---|---|---|---|---|
| 1.0 | 30aae01 (record of r08) | r08 | SIGNOFF FAIL, setup -0.077 ns, 28 of 29 checks | SIGNOFF FAIL, antennas and levels, 27 checks passed |
| 1.1 | c9c5c57 (built from f15cee3) | r14 | SIGNOFF PASS, 30 checks with `--release` | SIGNOFF PASS, 31 checks with `--release` |
| 1.2 | not made | r15 to r17 (3502c57, 905122e, 7a327b6); r24 and r24b (78e2316, f353d01); r25 to r28 (1dc215d, 7ec69d8, ac92170, c99c07c); r29 (2d669fa); r30 and r31 (5ea802d, 22b1e82); r32 (4d8bca5); r34 (3876c0c, top from bb4dc73) | p24 SIGNOFF FAIL, setup -0.151 ns; p24b SIGNOFF FAIL, setup -0.115 ns; r25 to r28 stopped before sign-off; p29 SIGNOFF PASS, 30 checks (with `--record`, no release run); p31 30 checks, failed `record` alone; p32 SIGNOFF PASS, 30 checks (with `--record`, no release run); p34 SIGNOFF PASS, 30 checks (with `--record`, no release run; RTL not on main) | t24 SIGNOFF FAIL, electrical and gatesim; t24b SIGNOFF FAIL, gatesim (random values) and levels; r27 stopped in the tree stage, r28 in the ECO; t29 stopped in its first global route, not built; r30 stopped in its route stage (constraint fault); t31 routed, stopped in its ECO at the end of the session; t32 SIGNOFF FAIL on slack (-0.580 ns), antenna, electrical and gatesim; t34 see its run record |

## Sign-off

- `hit_partition` (p14, whole run r14 at f15cee3): SIGNOFF PASS, 29 checks passed: setup +0.133574 ns, hold +0.080546 ns, power 19.875 mW, DRC 3 of 3 (641 s), LVS 12 of 12, IR drop 0.112% (VDD) and 0.110% (VSS).
- `ishim_hf` (t14, on p14): SIGNOFF PASS, 30 checks passed, `levels` among them: setup +0.07265 ns, hold +0.049072 ns, power 153.82 mW, DRC 3 of 3 (1,215 s), LVS 12 of 12, IR drop 0.921% (VDD) and 0.829% (VSS).
- r14's `make signoff` ended with no failed step: every project check passed. `signoff run --release` on r14's build then gave SIGNOFF PASS at both levels (30 and 31 checks, the recorded figures compared); that is release 1.1.
- `hit_partition` (p17, whole run r17 at 7a327b6, the same partition RTL): SIGNOFF PASS, 30 checks passed: setup +0.119577 ns, hold +0.072045 ns, power 19.868 mW, DRC 3 of 3 (731 s), IR drop 0.109% (VDD) and 0.111% (VSS). The top of 7a327b6 has no sign-off: `make signoff` does not get past its global route.
- `hit_partition` (p24, whole run r24 at 78e2316): SIGNOFF FAIL, 29 passed, failed `slack`: setup -0.15101 ns (one endpoint, `mx1_data[9]` to `u_fifo.entry[1141]`), hold +0.029559 ns, power 20.44 mW, DRC 3 of 3 (714 s), `frozen` 1 of 1. In r24b (the ECO and later stages again, at f353d01): setup -0.11536 ns, 2 endpoints.
- `ishim_hf` (t24b, on p24b): SIGNOFF FAIL, 29 passed, failed `gatesim` (test=reset_bx from random values, seeds 2 and 3, the netlist before R85's fix) and `levels` (the partition): setup +0.1144 ns, hold +0.023735 ns, power 153.82 mW, electrical 19 of 19, DRC 3 of 3 (1,207 s), LVS 12 of 12, `frozen` 3 of 3. In r24 the top had failed `electrical` (13 slew pins, two flop outputs over 600 fF) and `gatesim` from ones as well.
- In r24b the project's checks passed except flat timing, where `u_part1`'s clock pins stood 0.036 ns apart against 0.030 ns; scan shift 8 of 8 chains at each level, reset 16 of 16, clock report (slow: core skew 0.615 ns, bx skew 0.652 ns, insertion 4.918 ns), strict antenna deck at both levels, idle power 8.1%.
- `hit_partition` (p31, whole run r31 at 22b1e82, sign-off started by hand without `--record`): 30 checks passed, failed `record` alone, which compared the figures with release 1.1's: setup +0.20837 ns, hold +0.031029 ns, power 19.786 mW, DRC 3 of 3, LVS 12 of 12, gate-level runs 24 of 24, `frozen` 1 of 1. The top of r31 routed and was in its ECO when the session ended.
- `hit_partition` (p32, whole run r32 at 4d8bca5, `make signoff SIGNOFF_FLAGS=--record`): SIGNOFF PASS, 30 checks passed: setup +0.008498 ns, hold +0.044034 ns, power 19.78 mW, DRC 3 of 3, LVS 12 of 12, gate-level runs 24 of 24, `frozen` 1 of 1. The top t32 on it is SIGNOFF FAIL: `slack` (setup -0.58003 ns, `u_lane0.g_input[1].u_merge_input.held_sequence[12]_reg/Q` to `u_lane0.g_input[1].u_progress.reached_q_reg/D`, 2 endpoints), `antenna` (net `_14407_`, Metal2 ratio 243.2) `electrical` (slew at `u_lane0.u_store_high.u_macro/A_DIN[1]`, 0.688 ns against 0.595 ns) and `gatesim` (20 of 24, two runs with seeds 2 and 3, which the RTL bench fails as well); LVS 12 of 12; its DRC and mutants had not ended when this was written.
- `hit_partition` (p34, whole run r34 at 3876c0c, with the FIFO search of f07f672, `make signoff SIGNOFF_FLAGS=--record`): SIGNOFF PASS, 30 checks passed: setup +0.235564 ns, hold +0.018599 ns, power 20.306 mW, DRC 3 of 3, LVS 12 of 12, gate-level runs 24 of 24, `frozen` 1 of 1, mutants 2 of 2.
- `hit_partition` (p29, whole run r29 at 2d669fa, with release 1.2's repairs): SIGNOFF PASS, 30 checks passed: setup +0.16831 ns, hold +0.044994 ns, power 19.788 mW, DRC 3 of 3 (1,592 s), LVS 12 of 12, gate-level runs 24 of 24, `frozen` 1 of 1, IR drop 0.117% (VDD) and 0.110% (VSS). The top of the same run stopped in its first global route, so no project check that needs the top ran.

## Open items

- Uplink stalls and long waits at a lane port: a word waiting at a lane port keeps the sequence number and late mark of its first offer, becomes old after 1,024 bx edges of waiting, and is then taken only alone into an empty partition, so the hits inside a partition stay within about 1,030 crossings; the top takes the older of two progress terms by age from `Q` (interface chapter, Lane input and hit FIFO, Progress, Wake). The three long-wait inputs pass (table). R95 (a lane stalled for 4,096 bx edges or more while its other partition is idle, so that `Q` laps the window) is not mended: the partitions see no state of the uplink lane. Its case, run as test=idle_partition_stall (in no sign-off run list), shows no loss on this RTL or the one before, so no test shows the fault. R93 (a settling partition that deadlocks) has the same kind of test, test=settle_deadlock, which passes before and after the mend.
- Latency: the requirement that a crossing's hits leave within eight crossings of its end (core edge 24) is not met at any tested load limit, including 3m (listed miss, figures in the table and in the interface chapter, section "Latency"). The reorder buffer now reads the next crossing ahead while the base waits to close, which took two core cycles out of an isolated hit's path to the pins (edge 17 at a close delay of 2) and cut the hits after edge 24 at 3m + 3 from 5,340 to 2,356 of 17,140. Most of what remains is not lost cycles: the transfers of load (c) were replayed as an uplink that sends one word in every core cycle, each hit ready 17 core edges after its acceptance and crossings kept in order (a scratch copy of the bench, not in the repository), and that uplink still sends 1,422 of the 17,140 hits after edge 24, the latest at edge 28, because moved hits are accepted three edges after the end of the crossing they leave in. It meets edge 24 only with 13 edges from acceptance to transfer, four fewer than the partition's and the merge's pipeline give (10 in the partition, 7 at the top), which is a redesign of both and not part of this release. The rest are cycles that the uplink loses after a close or a cancelled read-ahead (about 950 of the late hits of load (c)). Three further cuts were tried in simulation and not taken: the partition no longer reporting a word in the cycle it is taken (load (c) 2,279, and it breaks the progress rule that the partition bench checks) the top's report register taken out (no further gain), and the tracker comparing each partition's report with the window base as it arrives (load (c) 2,279, latest still 28, with a longer path on the tracker that missed setup in r32).
- A reset ends the uplink handshake: a stalled uplink's `ul*_valid` falls at a reset without a transfer, and a word offered at the core edge after a reset's bx edge can still be taken (R99). The interface chapter states both as the handshake rule's exception; the RTL is unchanged.
- Partition utilization and routing: the partition keeps release 1.1's core, which the chip has placed. With the carried crossing numbers its cells fill about 64% of the core at the floorplan (57.8% before) against the specification's 53%, and about 70% of its rows at placement. The FIFO's crossing numbers are kept outside the north band and the second placement pass no longer blocks the band (`runs/r35_trials.rst`), but in the whole run r35 the partition's first global route left 233 gcells over capacity in the band's east half with the layer adjustments of release 1.1, and with lighter adjustments (b8baa81) it converged but the incremental route after the route stage's repair stopped on `GRT-0232` (`runs/r35_release_1_2.rst`). The partition's SRAM halos are now 30 um instead of 40 um (ba957b2): in trial p35i the placement's second pass took 78.8% of the free area, the tree stage read -0.338 ns after repair, and the route stage's first global route and its incremental route after repair passed with no overflow; detailed routing has not run with it. No layout of this RTL exists, so release 1.2 is not laid out or signed off. The floorplan check lists the utilization as a known miss in `scripts/check_floorplan_misses.tcl` and still prints FAIL in CI.
- A BC0 sent while the core reset alone is asserted is ignored, so the counter runs on and every hit is late until the next BC0 (R67, R80). The integration chapter asks the chip not to send one then. R80 and R81 (a BC0 at count 0 after a wrap with no BC0) have no test. A partition's counter copy that went astray agrees again after one wrap and three BC0s (R78); this is argued in the interface chapter and not tested.
- The top's detailed route took some lane 0 nets round the channel between `u_part0` and `u_part1` in r24 (2.5 to 4.5 mm), because the channel beside lane 0 is full. The ECO gives every net above 0.55 pF a strong driver; the detours themselves remain.
- The partition's flow does not repeat exactly from one checkout: Yosys writes the netlist's `insbuf` buffers in a varying order, and the detailed route differs from track assignment on (flow chapter). The route stage of r28 repeated exactly on its tree database (-0.941 ns after repair, twice).
- Surviving mutants (the function checks of `make ci` on a clean clone of d0e0aa4; mutants 2 of 2 items passed at each level): the top's draw over all modules caught 26 of 30 and its control draw 15 of 20; the partition's draw caught 29 of 30 (three more proved equivalent) and 18 of 20 in control logic (mutants 2 of 2 items passed); its survivors are the lane intake's skid terms (`hit_fifo.sv:94`, in both draws) and a bit of the wait count stuck at 1 (`lane_tag_map.sv:109`, `wait_count_q[3]`), which makes a waiting word old after fewer edges. At the top the same draw had left six survivors on a4acc58, and two of them have tests now: a partition copy's `previous_q` without its reset (`crossing_copy.sv:37`, caught by test=reset_bx's case of a hit tagged 4095 on every partition after a bx reset with P away from 0) and the age stop's core reset term (`hit_partition.sv:91`, caught by test=long_reset_wait on every partition and, stuck at 1, by test=long_wait's old port word through a 2,600-edge stall). The four that remain are the tracker's far-ahead term stuck at 1 (`progress_tracker.sv:137`, which matters only for a source 2,048 or more crossings ahead of `Q` after a long stall), the divider's quotient clear (`reciprocal_divider.sv:37`, which changes no output, since a lost clear is shifted out within the same 16 steps), a gate hold term (`clock_control.sv:35`) and a merge entry's term in a lane's busy flag (`uplink_lane.sv:286`, a one-cycle gap that the gate's hold covers). The control draw's survivors are the gate hold terms (`clock_control.sv` lines 26 and 49), the late mark of a pending hit (`reorder_control.sv:337`) and the lane intake's skid and order terms (`hit_fifo.sv:85` and 95). The sequence wrap pin (`ishim_hf.sv`) is caught by the top bench's test=wrap. The partition bench produces no marked word, so `out_late` is checked only at the top (test=last_row, test=bc0).
- In one run of the CI test on a clean clone (at e33079e, with the whole run r14 loading the machine), the sign-off command's mutant check at the top could not start its bench (`prlimit: failed to execute .../mutants/bench0/test=sparse.sh: Text file busy`), so `function_ishim_hf` failed; the same test on a fresh clone right after passed. The failure is inside the command's own runner; it is listed here because it can recur.

- The top of r32 (4d8bca5) misses setup: the routed top read -1.087 ns with its extraction against -0.085 ns estimated by the route stage's repair, the ECO's resizing left two endpoints at -0.415 ns on lane 0's progress tracker for `u_part1`, and after balance and finish sign-off reads -0.580 ns there, from a merge input's held sequence number through the tracker's +1, subtraction and compares. The merge input now registers the term s + 1 (s for a rebinned hit) beside s, which takes the sum out of that path (d500493), and the ECO puts a buffer beside every SRAM input whose driver is over 200 um away, for the slew miss on lane 0's `A_DIN[1]` (22 pins on t32's layout). Neither is laid out in a whole run. The antenna net left by t32's finish (`_14407_`, 243.2 on Metal2, whose three pin diodes the router joined over Metal3) is not mended: `repair_antennas -jumper_only` on t32's finished database changed nothing, and a buffer in front of the gate pin mended that net while the route after it broke a neighbour (`_14457_`, 273.6), and a second round broke another (`_14406_`, 208.7 and 223.4), so that step was not taken into the flow (`runs/r33_trials.rst`). t32's gate-level misses were faults of the bench, which the RTL bench shared with the same seeds: the scoreboard matched a word sent at the first core edge after a bx reset against the oldest discarded hit of its 36 bits, and test=bc0's stimulus could miss its own precondition with a hit that had no strobe. Every run list of both benches now passes with random initial values and seeds 1 to 3 (top also 1 to 8 before the last merges). The scoreboard's match now takes the newest discarded hit, so an old hit sent much later with the same 36 bits as a hit discarded in the last 12.5 ns would pass it; that weakness is listed here.

Release 1.1 remains the signed-off release, and `signoff/pending` is empty: no check is waived. Release 1.2 misses its sign-off at the top, which was not built in r29; its partition p29 is SIGNOFF PASS.

## Tools

Yosys (with read_slang), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, the IHP platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command. The `signoff` command is the project's sign-off and is configured in `signoff/`. Only its SIGNOFF PASS counts as signed off.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that CI runs (`scripts/ci.sh`) |
| `make hit_partition-gds` | partition through synthesis, floorplan, power grid, placement, clock trees, routing, the post-route ECO and finish to GDS |
| `make hit_partition-abstract` | the partition's LEF and Liberty (slow, typical, fast) from its finished database |
| `make ishim_hf-gds` | top through the same stages to GDS, with a balance stage for the partition clock pins after the ECO; the floorplan to route read the partition's views from its tree, the ECO those from its routed block, and the rest the finished partition's |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty, netlists with and without supply pins, SPEF of each corner (slow and fast scaled as sign-off scales them) and the constraints of both modes |
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run` on both levels, then the checks below with their self-tests; a release runs `make signoff SIGNOFF_FLAGS=--record` and then `signoff run signoff/NAME.toml --release` at each level (the command refuses both flags in one run) |
| `make flat-timing`, `make clock-report`, `make idle-power` | timing across the hierarchy, the clock figures at the slow and the fast corner, and the idle-to-full power ratio, on the finished databases |
| `make check-views` | the hand-off views of both levels against their netlists and DEF: LEF pins and size, the three Liberty corners (same pins and arcs, delays ordered slow, typical, fast), the netlist with supply pins, the SDC |
| `make antenna-strict` | the kit's antenna deck made stricter (a diode protects a gate only from the layer that joins it), on both levels' GDS; part of `make signoff` |
| `make scan-shift`, `make reset-x`, `make check-floorplan` | scan shift through every chain, the four-state reset simulation, and the floorplan and scan targets of the placed partition |

Results go to `build/`, which is not part of the repository. Each stage reruns only when the content of its inputs changes. `make signoff` builds the top beside the partition: the top's floorplan to route run while the partition routes and runs its ECO and finish, the top's ECO while the partition's finished views are written and signed off, then its balance and finish; the top's sign-off follows the partition's, with the project's checks beside it. The top's detailed routes take twelve threads from bb4dc73. In the whole run r14, on a machine of 15 cores, the partition routed in 1,957 s on twelve threads and the top in 1,380 s on six, the ECOs took 1,446 s (partition) and 1,393 s (top), the top's balance 513 s and finish 251 s, and the sign-offs 641 s (partition) and 1,215 s (top) to their DRC; the run took 1 h 40 min with idle power (see the run record for each stage).
