# Ishim-HF

Ishim-HF is the hit former below the matrix of a 128 x 128 timing pixel chip, in IHP SG13G2 at a 120 MHz core clock. It takes hits from eight 48-bit matrix lanes, converts the two TDC codes of each hit into a calibrated time with per-strobe bin tables and a tracked delay-line length (the double-strobe scheme), corrects each pixel's offset and the time walk, assigns the bunch crossing, sorts the hits by crossing and sends up to two hits per core cycle on two uplink lanes. Configuration arrives as packets on a 16-bit downlink.

The block is a top level `ishim_hf` (6,301.92 x 1,054.62 um) with four copies of one hardened partition `hit_partition` (1,182.72 x 922.32 um) and 20 SRAMs. The RTL is frozen at commit 0712915. The changes after the first freeze (5452afa) have these reasons: a BC0 at the orbit length dropped the hits in flight as late, so the reorder window now works on a crossing sequence that a BC0 does not restart (design review R23); the lanes' window and slot logic missed setup by 0.300 ns in t03, so each merge input gained a pending stage (R24); and the four-state reset simulation could not elaborate one lane statement in Icarus, which was rewritten with the same function. The specification is in `doc/`. Ports, formats and registers are given in its Interface chapter, and what the chip needs to place and connect the block in its Integration chapter.

<img src="runs/images/t09_top_final.png" alt="Routed top level of the closure run r09, t09" width="800">

## Targets and results

Both levels reach SIGNOFF PASS in the closure run r09 (`runs/r09_closure.rst`): the partition p09 and the top t09 built on it. That run started from a copy of the release run's build folder, so the stages up to routing are the release run's, and the ECO, balance and finish stages ran again after the flow's post-route timing was made to read what sign-off reads (the flow platform's cell Liberty and one SPEF a corner, 6064824; design review R46 and R49), with the top's SRAM read registers moved to their pins and one useful-skew delay cell (R50, R51). It needed two faults mended on its way (9fbe7f8, ac97594). It is not yet the whole `make signoff` from a clean checkout, and flat timing across the hierarchy fails on one partition path. Release 1.0 (tag `v1.0`, run r08) stays as released and is not signed off. Every figure below is from r09 unless the row names another run; the commit is the one whose flow or check made it.

| Target | Limit | Measured | Met | Run | Commit |
|---|---|---|---|---|---|
| Partition throughput, `partition_hits_per_kcycle` | at least 990 | 1,000 | yes | p09, partition bench in sign-off | e3f0ae1 |
| Uplink throughput, `uplink_hits_per_kcycle` | at least 1,950 | 1,981 | yes | t09, top bench in sign-off | 6093dc4 |
| Hits late at a BC0 with the lanes in order | none | 0 (BC0 at 3,564 and at 1,000) | yes | top bench, test=bc0 (RTL unchanged since) | 0712915 |
| Partition setup and hold, every mode and corner | not negative | setup +0.138 ns (slow); hold +0.082 ns (fast) | yes | p09, sign-off | 9fbe7f8 |
| Partition port-register skew | at most 0.5 ns | 0.420 ns; clock check 13 of 13 | yes | p09, sign-off | 9fbe7f8 |
| Top setup and hold, every mode and corner | not negative | setup +0.046 ns (slow); hold +0.026 ns (fast) | yes | t09, sign-off | 9fbe7f8 |
| Top capacitance and slew | Liberty limits | met (electrical 19 of 19) | yes | t09, sign-off | 9fbe7f8 |
| Flat timing across the hierarchy | not negative | setup -0.044 ns at 2 endpoints (slow, `func`), the core-to-bx enable of one FIFO entry's clock gate inside `u_part3` and `u_part1`; hold +0.086 ns (slow) and +0.026 ns (fast), both modes | no | t09 with p09, `make flat-timing` | 6064824 |
| Partition clock pin pairs at the top | within 0.03 ns | 0.019 ns at most (`u_part0`, slow) | yes | t09 with p09, `make flat-timing` | 6064824 |
| Wake paths of all four partitions | not negative | setup +0.203 ns or more (slow); hold +2.297 ns or more (fast) | yes | t09 with p09, `make flat-timing` | 6064824 |
| Gate output spread and latest gate output | 150 ps, 1.8 ns | slow: 10 ps, 0.300 ns; fast: 4 ps, 0.129 ns | yes | t09, `make clock-report` | 6064824 |
| Insertion through the hierarchy | at most 5.1 ns | 4.836 ns (slow), 2.014 ns (fast) | yes | t09 with p09, `make clock-report` | 6064824 |
| Skew through the hierarchy, core and bx | at most 0.7 ns | 0.440 ns and 0.631 ns (slow) | yes | t09 with p09, `make clock-report` | 6064824 |
| Skew at the bx-to-core crossings | at most 0.7 ns | 0.418 ns (slow) | yes | t09 with p09, `make clock-report` | 6064824 |
| Core flops behind regional gates | at least 90% | 99.92% | yes | t09 with p09, `make clock-report` | 6064824 |
| Idle standard-cell power | under 15% of full load | 6.5% (7.517 mW against 116.306 mW), from the simulated idle run | yes | t09 with p09, `make idle-power` | 9fbe7f8 |
| Partition utilization | 53% | 53.0% at floorplan; 63.8% at sign-off, after the tree and repair | yes | p09 | 9fbe7f8 |
| Channel between partitions | at most 40 um | 39.84 um | yes | t09 (floorplan unchanged since t04) | 9fbe7f8 |
| Static IR drop, partition | 1.0% | 0.112% (VDD), 0.110% (VSS) | yes | p09, sign-off | 9fbe7f8 |
| Static IR drop, top | 1.5% | 0.920% (VDD), 0.828% (VSS), fed at the south edge | yes | t09, sign-off | 9fbe7f8 |
| Static IR drop, both levels | 2.5% per rail | 1.03% (VDD), 0.94% (VSS) | yes | p09 and t09, sign-off | 9fbe7f8 |
| DRC, LVS, routing | clean | partition clean (DRC 1,785 s, LVS, routing); top clean (DRC 3,097 s, LVS, routing) | yes | p09, t09, sign-off | 9fbe7f8 |
| Antennas (sign-off) | clean | both levels clean | yes | p09, t09, sign-off | 9fbe7f8 |
| Strict antenna deck (ratio at most 220) | clean | partition: no ratio above 220 (worst 203.2); top: two cells over 220 (236.4 and 223.4 from Metal2 up, on two gate shapes each) | no | p09, t09, `make antenna-strict` | 9fbe7f8 |
| Scan shift through every chain | every chain shifts | 8 of 8 chains at each level (18 of 18 checks), self-test failed as it should | yes | t09 with p09, `make scan-shift` | 9fbe7f8 |
| No control output unknown after reset | four-state | 16 of 16 outputs known, self-test failed as it should | yes | `make reset-x` in r09 | 9fbe7f8 |

## Sign-off

- `hit_partition` (p09): SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and record not applicable). Setup +0.138 ns and hold +0.082 ns; the flow's finish read the same figures to the picosecond.
- `ishim_hf` (t09, on p09): SIGNOFF PASS, 30 checks passed, the level check on p09's report among them. Setup +0.046 ns and hold +0.026 ns, as the flow's finish read; power 153.73 mW.
- These come from the closure run r09, which reused the release run's stages up to routing and is not yet the whole `make signoff` from a clean checkout that closes the closure work. Release 1.0 (r08, tag `v1.0`) is not signed off: p08 failed setup by 0.077 ns and t08 failed its antennas and level check with setup open at -0.194 ns (`runs/r08_release.rst`).

## Open items

- Flat timing (t09 with p09): setup -0.044 ns at two endpoints, the core-to-bx enable of `u_fifo.g_entry[12]`'s clock gate inside `u_part3` (-0.044 ns) and `u_part1` (-0.012 ns). The partition alone meets it (+0.138 ns worst) with its clock pins ideal and equal; at the top `clk_core` and `clk_bx` reach each partition over branches of their own with no common path, so their 5% derates stand. Next: a setup margin between the partition's two clocks in its constraints, derived from the top's branches as the hold margin was, which reruns every partition stage.
- A whole `make signoff` from a clean checkout of the present flow has not been run; r09 reused the release run's stages up to routing. Its faults met on the way are mended (design review R52).
- Strict antenna deck (t09): two cells of the top over the ratio of 220 that the kit's stricter deck allows (236.4 and 223.4 from Metal2 up), where sign-off's antenna check reads none over 200; t08 had three gates at 236.4, 224.4 and 223.3. The partition passes (worst 203.2). Next: a diode beside each such gate, found by the strict deck, as the finish stage does for sign-off's nets.
- Surviving mutants at the top: the stuck wake term is equivalent (the argument is in the design review chapter), and three change only the cycles in which the gates open. The sign-off keeps the bench outside the design, so the gate enables cannot be asserted on from the bench.
- A BC0 at a count below about 2,100 can still make hits late, because the partitions order tags by modular compare (Interface, Crossing counter).

Every miss of the project's own checks is listed in `signoff/pending` with its figure and cause.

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

Results go to `build/`, which is not part of the repository. Each stage reruns only when the content of its inputs changes. `make signoff` builds the top beside the partition: the top's floorplan to route run while the partition routes, its ECO while the partition's ECO runs, its balance and finish while the partition is signed off; the top's sign-off follows the partition's, with the project's checks beside it. In the release run on 15 cores the partition routed in 2,744 s on twelve threads and the top in 3,676 s on six, the ECOs took 2,924 s (partition) and 2,981 s (top), the top's balance 1,256 s and finish 1,627 s, and the partition's sign-off about 23 minutes; from these stage times, a whole run from a clean checkout to both sign-offs and the checks takes about four and a half hours (see the run record for each stage).
