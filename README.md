# Ishim-HF

Ishim-HF is the hit former below the matrix of a 128 x 128 timing pixel chip, in IHP SG13G2 at a 120 MHz core clock. It takes hits from eight 48-bit matrix lanes, converts the two TDC codes of each hit into a calibrated time with per-strobe bin tables and a tracked delay-line length (the double-strobe scheme), corrects each pixel's offset and the time walk, assigns the bunch crossing, sorts the hits by crossing and sends up to two hits per core cycle on two uplink lanes. Configuration arrives as packets on a 16-bit downlink.

The block is a top level `ishim_hf` (6,301.92 x 1,054.62 um) with four copies of one hardened partition `hit_partition` (1,182.72 x 922.32 um) and 20 SRAMs. The RTL is frozen at commit 0712915. The changes after the first freeze (5452afa) have these reasons: a BC0 at the orbit length dropped the hits in flight as late, so the reorder window now works on a crossing sequence that a BC0 does not restart (design review R23); the lanes' window and slot logic missed setup by 0.300 ns in t03, so each merge input gained a pending stage (R24); and the four-state reset simulation could not elaborate one lane statement in Icarus, which was rewritten with the same function. The specification is in `doc/`. Ports, formats and registers are given in its Interface chapter, and what the chip needs to place and connect the block in its Integration chapter.

<img src="runs/images/t10_top_final.png" alt="Routed top level of the whole run r10, t10" width="800">

## Targets and results

The last whole `make signoff` from a clean checkout is the run r10 (`runs/r10_closure.rst`, commit 8628fea): the partition p10 is SIGNOFF PASS, and the top t10 built on it is SIGNOFF FAIL on one check, setup at the slow corner, by 0.068 ns at one endpoint; its other 29 checks pass. The project's own checks pass except flat timing, which fails on that endpoint and on two partition clock pin pairs by 2 and 4 ps. The fixes for both are committed (design review R55, R56) and wait for the next whole run. The closure run r09 (`runs/r09_closure.rst`), which redid only the post-route stages on the release run's routed databases, reached SIGNOFF PASS at both levels. Release 1.0 (tag `v1.0`, run r08) stays as released and is not signed off. Every figure below is from r10 unless the row names another run; the commit is the one whose flow or check made it.

| Target | Limit | Measured | Met | Run | Commit |
|---|---|---|---|---|---|
| Partition throughput, `partition_hits_per_kcycle` | at least 990 | 1,000 | yes | p10, partition bench in sign-off | 8628fea |
| Uplink throughput, `uplink_hits_per_kcycle` | at least 1,950 | 1,981 | yes | t10, top bench in sign-off | 8628fea |
| Hits late at a BC0 with the lanes in order | none | 0 (BC0 at 3,564 and at 1,000) | yes | top bench, test=bc0 (RTL unchanged since) | 0712915 |
| Partition setup and hold, every mode and corner | not negative | setup +0.067 ns (slow); hold +0.075 ns (fast) | yes | p10, sign-off | 8628fea |
| Partition port-register skew | at most 0.5 ns | 0.129 ns (core), 0.409 ns (bx, limit 0.75 ns); clock check 13 of 13 | yes | p10, sign-off | 8628fea |
| Top setup and hold, every mode and corner | not negative | setup -0.068 ns at 1 of 6,226 endpoints (slow, `func`); hold +0.046 ns (fast) | no | t10, sign-off | 8628fea |
| Top capacitance and slew | Liberty limits | met (electrical 19 of 19) | yes | t10, sign-off | 8628fea |
| Flat timing across the hierarchy | not negative | setup -0.068 ns at 1 endpoint (slow, `func`), the top's own; hold +0.047 ns (slow) and +0.046 ns (fast), both modes | no | t10 with p10, `make flat-timing` | 8628fea |
| Partition clock pin pairs at the top | within 0.03 ns | 0.034 ns (`u_part2`) and 0.032 ns (`u_part0`), slow | no | t10 with p10, `make flat-timing` | 8628fea |
| Wake paths of all four partitions | not negative | setup +0.180 ns or more (slow); hold +2.335 ns or more | yes | t10 with p10, `make flat-timing` | 8628fea |
| Gate output spread and latest gate output | 150 ps, 1.8 ns | slow: 12 ps, 0.300 ns; fast: 6 ps, 0.129 ns | yes | t10, `make clock-report` | 8628fea |
| Insertion through the hierarchy | at most 5.1 ns | 4.856 ns (slow), 2.039 ns (fast) | yes | t10 with p10, `make clock-report` | 8628fea |
| Skew through the hierarchy, core and bx | at most 0.7 ns | 0.458 ns and 0.648 ns (slow) | yes | t10 with p10, `make clock-report` | 8628fea |
| Skew at the bx-to-core crossings | at most 0.7 ns | 0.386 ns (slow) | yes | t10 with p10, `make clock-report` | 8628fea |
| Core flops behind regional gates | at least 90% | 99.92% | yes | t10 with p10, `make clock-report` | 8628fea |
| Idle standard-cell power | under 15% of full load | 6.5% (7.517 mW against 116.317 mW), from the simulated idle run | yes | t10 with p10, `make idle-power` | 8628fea |
| Partition utilization | 53% | 53.0% at floorplan; 63.8% at sign-off, after the tree and repair | yes | p10 | 8628fea |
| Channel between partitions | at most 40 um | 39.84 um | yes | t10 (floorplan unchanged since t04) | 8628fea |
| Static IR drop, partition | 1.0% | 0.111% (VDD), 0.110% (VSS) | yes | p10, sign-off | 8628fea |
| Static IR drop, top | 1.5% | 0.920% (VDD), 0.829% (VSS), fed at the south edge | yes | t10, sign-off | 8628fea |
| Static IR drop, both levels | 2.5% per rail | 1.03% (VDD), 0.94% (VSS) | yes | p10 and t10, sign-off | 8628fea |
| DRC, LVS, routing | clean | partition clean (DRC 1,701 s, LVS, routing); top clean (DRC 2,638 s, LVS, routing) | yes | p10, t10, sign-off | 8628fea |
| Antennas (sign-off) | clean | both levels clean | yes | p10, t10, sign-off | 8628fea |
| Strict antenna deck (ratio at most 220) | clean | both levels pass (worst 203.1 in the partition, 201.8 at the top) | yes | p10, t10, `make antenna-strict` in `make signoff` | 8628fea |
| Scan shift through every chain | every chain shifts | 8 of 8 chains at each level (18 of 18 checks), self-test failed as it should | yes | t10 with p10, `make scan-shift` | 8628fea |
| No control output unknown after reset | four-state | 16 of 16 outputs known, self-test failed as it should | yes | `make reset-x` in r10 | 8628fea |

## Sign-off

- `hit_partition` (p10, run r10): SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and record not applicable). Setup +0.067 ns and hold +0.075 ns; the flow's finish read the same figures to the picosecond.
- `ishim_hf` (t10, on p10, run r10): SIGNOFF FAIL, 29 checks passed and `slack` failed: setup -0.068 ns at one endpoint, `u_lane0.g_input[0].u_progress.reached_q`, which the flow's finish read the same. Hold +0.046 ns; power 153.74 mW. Its row in `signoff/pending` and that of flat timing are removed for the next whole run, which the trial below expects to pass; both figures stand here until that run is recorded.
- The closure run r09 reached SIGNOFF PASS at both levels (p09 +0.138 ns, t09 +0.046 ns) from the release run's routed databases, with the post-route stages run again; it was not a whole run. Release 1.0 (r08, tag `v1.0`) is not signed off.

## Open items

- Top setup (t10): -0.068 ns at one endpoint, the window compare path into `u_lane0.g_input[0].u_progress.reached_q`. The ECO's session read it at +0.050 ns and its useful skew step took failing registers only; the ECO's route of every wire then took 0.12 ns. The step now takes every register below 0.20 ns (R55). A trial of the ECO, balance and finish stages on t10's routed database gave that register a delay cell of +0.207 ns, and sign-off's slack check alone then read setup +0.073 ns and hold +0.049 ns on the trial top. Not yet run as a whole.
- Flat timing (t10 with p10): the top's endpoint above, and the clock pins of `u_part0` and `u_part2` 0.032 and 0.034 ns apart against 0.03 ns. The balance stage now holds each pair within 0.020 ns (R56); in the trial it kept them at 0.024 ns or less, with the four bx pins spread over 0.128 ns, which adds to the bx skew through the hierarchy (0.648 ns against 0.7 ns in r10).
- A whole `make signoff` with both levels SIGNOFF PASS and every own check passing has not been reached. Before a run that is expected to pass, the rows of `signoff/pending` that nothing fails under must be removed, since the sign-off command fails a row with nothing under it.
- Surviving mutants at the top: the stuck wake term is equivalent (the argument is in the design review chapter), and three change only the cycles in which the gates open. The sign-off keeps the bench outside the design, so the gate enables cannot be asserted on from the bench.
- A BC0 at a count below about 2,100 can still make hits late, because the partitions order tags by modular compare (Interface, Crossing counter).

Every miss of the project's own checks is listed here and, while a run is not under way, in `signoff/pending` with its figure and cause.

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

Results go to `build/`, which is not part of the repository. Each stage reruns only when the content of its inputs changes. `make signoff` builds the top beside the partition: the top's floorplan to route run while the partition routes, its ECO while the partition's ECO runs, its balance and finish while the partition is signed off; the top's sign-off follows the partition's, with the project's checks beside it. In the whole run r10 on 15 cores the partition routed in 3,537 s on twelve threads (beside trial sessions) and the top in 3,596 s on six, the ECOs took 2,683 s (partition) and 3,109 s (top), the top's balance 1,579 s and finish 550 s, and the sign-offs 1,701 s (partition) and 2,638 s (top); the run took 3 h 38 min to the end of the top's sign-off, and idle power adds about ten minutes (see the run record for each stage).
