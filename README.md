# Ishim-HF

Ishim-HF is the hit former below the matrix of a 128 x 128 timing pixel chip, in IHP SG13G2 at a 120 MHz core clock. It takes hits from eight 48-bit matrix lanes, converts the two TDC codes of each hit into a calibrated time with per-strobe bin tables and a tracked delay-line length (the double-strobe scheme), corrects each pixel's offset and the time walk, assigns the bunch crossing, sorts the hits by crossing and sends up to two hits per core cycle on two uplink lanes. Configuration arrives as packets on a 16-bit downlink.

The block is a top level `ishim_hf` (6,301.92 x 1,054.62 um) with four copies of one hardened partition `hit_partition` (1,182.72 x 922.32 um) and 20 SRAMs. The RTL is frozen at commit 0712915. The changes after the first freeze (5452afa) have these reasons: a BC0 at the orbit length dropped the hits in flight as late, so the reorder window now works on a crossing sequence that a BC0 does not restart (design review R23); the lanes' window and slot logic missed setup by 0.300 ns in t03, so each merge input gained a pending stage (R24); and the four-state reset simulation could not elaborate one lane statement in Icarus, which was rewritten with the same function. The specification is in `doc/`. Ports, formats and registers are given in its Interface chapter, and what the chip needs to place and connect the block in its Integration chapter.

<img src="runs/images/t10_top_final.png" alt="Routed top level of the whole run r10, t10" width="800">

## Targets and results

The last whole `make signoff` from a clean checkout is the run r11 (`runs/r11_closure.rst`), on a new machine. Its first pass (commit f6674fd) gave the top t11 SIGNOFF FAIL only behind its partition: its own checks passed, setup +0.073 ns included, and `levels`, `lvs` and `drc` failed because the partition p11 was not signed off. The partition failed on an open net that its finish stage left (design review R58, fixed in 3df144f) and on setup, -0.708 ns at one endpoint, after the ECO's placement moved resized cells by up to 132 um (R59, open). The second pass, in the same build folder at 3df144f, ran again the stages that the fix touches: the partition is then SIGNOFF FAIL on setup alone (-0.708 ns; 28 checks passed), and the top t11 on it SIGNOFF FAIL on `levels` alone (29 checks passed, DRC and LVS clean, setup +0.073 ns). The partition p10 of r10 was SIGNOFF PASS at +0.067 ns; the detailed routes of r11 did not repeat r10's. The closure run r09 (`runs/r09_closure.rst`), which redid only the post-route stages on the release run's routed databases, reached SIGNOFF PASS at both levels. Release 1.0 (tag `v1.0`, run r08) stays as released and is not signed off. A row names its run; the commit is the one whose flow or check made it.

| Target | Limit | Measured | Met | Run | Commit |
|---|---|---|---|---|---|
| Partition throughput, `partition_hits_per_kcycle` | at least 990 | 1,000 | yes | p10, partition bench in sign-off | 8628fea |
| Uplink throughput, `uplink_hits_per_kcycle` | at least 1,950 | 1,981 | yes | t10, top bench in sign-off | 8628fea |
| Hits late at a BC0 with the lanes in order | none | 0 (BC0 at 3,564 and at 1,000) | yes | top bench, test=bc0 (RTL unchanged since) | 0712915 |
| Partition setup and hold, every mode and corner | not negative | setup -0.708 ns at 1 of 6,266 endpoints (slow, `func`); hold +0.070 ns (fast) | no | p11 second pass, sign-off (p10: +0.067 ns, +0.075 ns) | 3df144f |
| Partition port-register skew | at most 0.5 ns | 0.129 ns (core), 0.409 ns (bx, limit 0.75 ns); clock check 13 of 13 | yes | p10, sign-off | 8628fea |
| Top setup and hold, every mode and corner | not negative | setup +0.073 ns (slow); hold +0.049 ns (fast) | yes | t11 first pass, sign-off | f6674fd |
| Top capacitance and slew | Liberty limits | met (electrical 19 of 19) | yes | t10, sign-off | 8628fea |
| Flat timing across the hierarchy | not negative | setup -0.708 ns at 4 endpoints (slow, `func`), the partition's path of p11; hold +0.086 ns (slow) and +0.049 ns (fast), both modes | no | t11 with p11, both passes, `make flat-timing` | 3df144f |
| Partition clock pin pairs at the top | within 0.03 ns | 0.026 ns at most (`u_part0`, slow) | yes | t11 with p11, first pass, `make flat-timing` | f6674fd |
| Wake paths of all four partitions | not negative | setup +0.182 ns or more (slow); hold +2.331 ns or more | yes | t11 with p11, first pass, `make flat-timing` | f6674fd |
| Gate output spread and latest gate output | 150 ps, 1.8 ns | slow: 12 ps, 0.300 ns; fast: 6 ps, 0.129 ns | yes | t10, `make clock-report` | 8628fea |
| Insertion through the hierarchy | at most 5.1 ns | 4.899 ns (slow), 2.053 ns (fast) | yes | t11 with p11, first pass, `make clock-report` | f6674fd |
| Skew through the hierarchy, core and bx | at most 0.7 ns | 0.442 ns and 0.667 ns (slow) | yes | t11 with p11, first pass, `make clock-report` | f6674fd |
| Skew at the bx-to-core crossings | at most 0.7 ns | 0.390 ns (slow) | yes | t11 with p11, first pass, `make clock-report` | f6674fd |
| Core flops behind regional gates | at least 90% | 99.92% | yes | t10 with p10, `make clock-report` | 8628fea |
| Idle standard-cell power | under 15% of full load | 6.5% (7.517 mW against 116.403 mW), from the simulated idle run | yes | t11 with p11, first pass, `make idle-power` | f6674fd |
| Partition utilization | 53% | 53.0% at floorplan; 63.8% at sign-off, after the tree and repair | yes | p10 | 8628fea |
| Channel between partitions | at most 40 um | 39.84 um | yes | t10 (floorplan unchanged since t04) | 8628fea |
| Static IR drop, partition | 1.0% | 0.111% (VDD), 0.110% (VSS) | yes | p10, sign-off | 8628fea |
| Static IR drop, top | 1.5% | 0.921% (VDD), 0.829% (VSS), fed at the south edge | yes | t11 first pass, sign-off | f6674fd |
| Static IR drop, both levels | 2.5% per rail | 1.03% (VDD), 0.94% (VSS) | yes | p10 and t10, sign-off | 8628fea |
| DRC, LVS, routing | clean | partition clean (DRC 660 s, LVS, routing); top clean (DRC 1,163 s, LVS, routing) | yes | p11, t11 second pass, sign-off | 3df144f |
| Antennas (sign-off) | clean | both levels clean | yes | p10, t10, sign-off | 8628fea |
| Strict antenna deck (ratio at most 220) | clean | both levels pass (worst 205.1 in the partition, 201.8 at the top) | yes | p11, t11 first pass, `make antenna-strict` in `make signoff` | f6674fd |
| Scan shift through every chain | every chain shifts | 8 of 8 chains at each level (18 of 18 checks), self-test failed as it should | yes | t11 with p11, first pass, `make scan-shift` | f6674fd |
| No control output unknown after reset | four-state | 16 of 16 outputs known, self-test failed as it should | yes | `make reset-x` in r11, first pass | f6674fd |

## Sign-off

- `hit_partition` (p11, run r11): first pass (f6674fd) SIGNOFF FAIL on `routing`, `lvs`, `parasitics` (one open net, R58) and `slack`; second pass (3df144f, the finish stage and what follows run again) SIGNOFF FAIL on `slack` alone, 28 checks passed: setup -0.708 ns at `u_pipeline.s1_word_q[32]`, from `u_fifo.read_select_q[19]`, hold +0.070 ns, DRC 3 of 3 (660 s), LVS and routing clean. The flow's finish read the same setup.
- `ishim_hf` (t11, run r11, first pass on the first pass's p11): SIGNOFF FAIL on `levels` (p11 not signed off), `lvs` (nothing showed the partition clean) and `drc`, which checked inside the partition's SRAMs because the partition was not signed off and found 7,168 off-grid `metal1_pin` markers in the kit's SRAM cell `RM_IHPSG13_1P_BLDRV`. Its own checks passed: setup +0.073 ns, hold +0.049 ns, power 153.83 mW, IR drop 0.921% (VDD) and 0.829% (VSS), routing, parasitics, clocks and electrical. Second pass (3df144f, on the second pass's p11): SIGNOFF FAIL on `levels` alone, 29 checks passed, DRC (1,163 s) and LVS clean with the partition as a black box that its own report passes on DRC and LVS, and the same setup, hold, power and IR drop.
- `hit_partition` p10 of the whole run r10 was SIGNOFF PASS (setup +0.067 ns, hold +0.075 ns), and the closure run r09 reached SIGNOFF PASS at both levels from the release run's routed databases (not a whole run). Release 1.0 (r08, tag `v1.0`) is not signed off.

## Open items

- Partition setup (p11): -0.708 ns at one endpoint. The ECO's sizing pass read +0.155 ns; its detailed placement then moved the resized cells, with every other cell locked, by up to 131.8 um (`hold4586`, resized to a narrower delay cell that fitted where it stood), and the path now crosses the partition three times through them. The ECO judges its changes before they are placed (design review R59). The placement moved legal cells because only unchanged cells were locked: a buffer sized up to `sg13g2_buf_16` took the sites of the two delay cells. The ECO now also locks every resized cell that still fits where it stands; a trial of the ECO and finish on r11's routed partition read setup +0.047 ns and hold +0.077 ns at the finish. The top's ECO shares the change and was not run with it. Not yet in a whole run.
- Top `levels` (t11) fails behind the partition. In the first pass `lvs` and `drc` failed too, while p11 failed LVS; the off-grid pin markers were inside the kit's SRAM layout. Both passed in the second pass.
- Flat timing (t11 with p11): the partition's path above, four endpoints of one cone; every other figure passes.
- A whole `make signoff` with both levels SIGNOFF PASS and every own check passing has not been reached. The top's own setup, which missed by 0.068 ns in r10, passed in r11 (+0.073 ns) with the ECO's wider useful skew step (R55), and the clock pin pairs passed flat timing with the balance stage's tighter bound (R56).
- Surviving mutants at the top: the stuck wake term is equivalent (the argument is in the design review chapter), and three change only the cycles in which the gates open. The sign-off keeps the bench outside the design, so the gate enables cannot be asserted on from the bench.
- A BC0 at a count below about 2,100 can still make hits late, because the partitions order tags by modular compare (Interface, Crossing counter).

Every miss is listed here with its figure and cause. The rows of `signoff/pending` for the partition's setup, the top's levels and flat timing were removed before the whole run r12, which the trial of the ECO change expects to pass (a row with nothing failing under it fails sign-off); the r11 figures above stand until r12 is recorded.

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

Results go to `build/`, which is not part of the repository. Each stage reruns only when the content of its inputs changes. `make signoff` builds the top beside the partition: the top's floorplan to route run while the partition routes, its ECO while the partition's ECO runs, its balance and finish while the partition is signed off; the top's sign-off follows the partition's, with the project's checks beside it. In the first pass of the whole run r11, on a new machine of 15 cores, the partition routed in 1,153 s on twelve threads and the top in 1,205 s on six, the ECOs took 992 s (partition) and 1,207 s (top), the top's balance 467 s and finish 226 s, and the sign-offs 572 s (partition) and 5,831 s (top, whose DRC checked inside the partition's SRAMs); the pass took 2 h 42 min with idle power (see the run record for each stage).
