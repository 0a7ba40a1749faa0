# Ishim-HF

Ishim-HF is the hit former below the matrix of a 128 x 128 timing pixel chip, in IHP SG13G2 at a 120 MHz core clock. It takes hits from eight 48-bit matrix lanes, converts the two TDC codes of each hit into a calibrated time with per-strobe bin tables and a tracked delay-line length (the double-strobe scheme), corrects each pixel's offset and the time walk, assigns the bunch crossing, sorts the hits by crossing and sends up to two hits per core cycle on two uplink lanes. Configuration arrives as packets on a 16-bit downlink.

The block is a top level `ishim_hf` (6,301.92 x 1,054.62 um) with four copies of one hardened partition `hit_partition` (1,182.72 x 922.32 um) and 20 SRAMs. The RTL is frozen at commit 0712915. The changes after the first freeze (5452afa) have these reasons: a BC0 at the orbit length dropped the hits in flight as late, so the reorder window now works on a crossing sequence that a BC0 does not restart (design review R23); the lanes' window and slot logic missed setup by 0.300 ns in t03, so each merge input gained a pending stage (R24); and the four-state reset simulation could not elaborate one lane statement in Icarus, which was rewritten with the same function. The specification is in `doc/`. Ports, formats and registers are given in its Interface chapter, and what the chip needs to place and connect the block in its Integration chapter.

<img src="runs/images/t08_top_final.png" alt="Routed top level of release 1.0, run t08" width="800">

## Targets and results

Release 1.0 (tag `v1.0`) comes from one `make signoff` on a clean checkout, recorded in `runs/r08_release.rst`: the partition p08 and the top t08 built on it. The run needed changes on its way, each made at its cause and recorded there: the partition's ECO margin (11de260), the top's finish stage on antennas (8f2fb93), the checks' thread count (02b781e) and the views check's rule for the shift constraints (4f950fe). The stages that a change touched were run again in the same build, and every other stage is the one of the first start. Neither level is signed off. Every figure below is from that run unless the row names another; the commit is the one whose flow made it.

| Target | Limit | Measured | Met | Run | Commit |
|---|---|---|---|---|---|
| Partition throughput, `partition_hits_per_kcycle` | at least 990 | 1,000 | yes | p08, partition bench in sign-off | 11de260 |
| Uplink throughput, `uplink_hits_per_kcycle` | at least 1,950 | 1,981 | yes | t08, top bench in sign-off | 8f2fb93 |
| Hits late at a BC0 with the lanes in order | none | 0 (BC0 at 3,564 and at 1,000) | yes | top bench, test=bc0 (RTL unchanged since) | 0712915 |
| Partition setup and hold, every mode and corner | not negative | setup -0.077 ns at 1 of 6,266 endpoints; hold +0.068 ns (fast) | no | p08, sign-off | 11de260 |
| Partition port-register skew | at most 0.5 ns | 0.422 ns (bx, slow), 0.132 ns (core); clock check 13 of 13 | yes | p08, sign-off | 11de260 |
| Top setup and hold, every mode and corner | not negative | setup -0.194 ns at 2 of 6,226 endpoints (a lane 0 window compare path, -0.194 ns, and lane 0's SRAM read path, -0.100 ns); hold +0.046 ns (fast) | no | t08, sign-off | 8f2fb93 |
| Top capacitance and slew | Liberty limits | met (electrical 19 of 19) | yes | t08, sign-off | 8f2fb93 |
| Flat timing across the hierarchy | not negative | setup -0.149 ns at 2 endpoints (slow, `func`, the top's two paths on the flow's extraction); hold +0.054 ns (fast) and +0.059 ns (slow), both modes | no | t08 with p08, `make flat-timing` | 8f2fb93 |
| Partition clock pin pairs at the top | within 0.03 ns | 0.025 ns at most (`u_part2`, slow) | yes | t08 with p08, `make flat-timing` | 8f2fb93 |
| Wake paths of all four partitions | not negative | setup +0.446 ns or more (slow); hold +2.332 ns or more (fast) | yes | t08 with p08, `make flat-timing` | 8f2fb93 |
| Gate output spread and latest gate output | 150 ps, 1.8 ns | slow: 10 ps, 0.301 ns; fast: 4 ps, 0.133 ns | yes | t08, `make clock-report` | 8f2fb93 |
| Insertion through the hierarchy | at most 5.1 ns | 4.736 ns (slow), 2.085 ns (fast) | yes | t08 with p08, `make clock-report` | 8f2fb93 |
| Skew through the hierarchy, core and bx | at most 0.7 ns | 0.461 ns and 0.581 ns (slow) | yes | t08 with p08, `make clock-report` | 8f2fb93 |
| Skew at the bx-to-core crossings | at most 0.7 ns | 0.436 ns (slow) | yes | t08 with p08, `make clock-report` | 8f2fb93 |
| Core flops behind regional gates | at least 90% | 99.92% | yes | t08 with p08, `make clock-report` | 8f2fb93 |
| Idle standard-cell power | under 15% of full load | 6.5% (7.577 mW against 116.214 mW), from the simulated idle run | yes | t08 with p08, `make idle-power` | 8f2fb93 |
| Partition utilization | 53% | 53.0% at floorplan; 63.8% at sign-off, after the tree and repair | yes | p08 | 11de260 |
| Channel between partitions | at most 40 um | 39.84 um | yes | t08 (floorplan unchanged since t04) | 8f2fb93 |
| Static IR drop, partition | 1.0% | 0.111% (VDD), 0.110% (VSS) | yes | p08, sign-off | 11de260 |
| Static IR drop, top | 1.5% | 0.91% (VDD), 0.83% (VSS), fed at the south edge | yes | t08, sign-off | 8f2fb93 |
| Static IR drop, both levels | 2.5% per rail | 1.02% (VDD), 0.94% (VSS) | yes | p08 and t08, sign-off | 8f2fb93 |
| DRC, LVS, routing | clean | partition clean (DRC 1,464 s, LVS, routing); top clean (DRC 2,721 s, LVS, routing) | yes | p08, t08, sign-off | 11de260, 8f2fb93 |
| Antennas (sign-off) | clean | partition clean; top: 2 nets over the ratio (203.83 on Metal3, 222.62 on Metal2, against 200) | no | p08, t08, sign-off | 11de260, 8f2fb93 |
| Strict antenna deck (ratio at most 220) | clean | partition: no ratio above 220 (worst 204.8); top: three gates over 220 (236.4, 224.4 and 223.3, from Metal2 up) | no | p08, t08, `scripts/antenna_strict.sh` | 11de260, 8f2fb93 |
| Scan shift through every chain | every chain shifts | 8 of 8 chains at each level (18 of 18 checks), self-test failed as it should | yes | t08 with p08, `make scan-shift` | 8f2fb93 |
| No control output unknown after reset | four-state | 16 of 16 outputs known, self-test failed as it should | yes | `make reset-x` in the release run | 8f2fb93 |

## Sign-off

Neither level is signed off.

- `hit_partition` (p08): SIGNOFF FAIL. 28 of its 29 checks pass (hold +0.068 ns, DRC in 1,464 s, LVS, antennas, equivalence, the gate-level benches, mutants, crossings, clocks with port-register skew 0.422 ns, power 19.86 mW, IR 0.111%). Setup misses by 0.077 ns at one of 6,266 endpoints, `_20686_` to `u_fifo.entry[1327]_reg/D`, where an `sg13g2_buf_2` drives 0.41 pF: the flow's finish read +0.292 ns, because the flow times every corner on the kit's nominal extraction while sign-off takes its capacitance times 1.12 at the slow corner (design review R46). The item stands in `signoff/pending`; that row was added after the run, so the run's verdict is FAIL and not OPEN. The release run (`--release`) read the same, with the record check passing.
- `ishim_hf` (t08, on p08): SIGNOFF FAIL. 27 checks pass, among them hold (+0.046 ns), capacitance and slew, DRC (2,721 s), LVS, routing, the macro check, equivalence, the gate-level benches (uplink 1,981 hits per 1,000 cycles), crossings, clocks, power (153.64 mW) and IR (0.91% VDD, 0.83% VSS). Setup, -0.194 ns at 2 endpoints, stands in `signoff/pending` (OPEN). Two checks fail: antennas, two nets over the ratio (203.83 and 222.62 against 200), and the level check, because the partition's report says FAIL. Both are listed in `signoff/pending` (the antenna row added after the run).
- p06, the partition signed off before this release (SIGNOFF PASS, setup +0.050 ns), was built by the stage scripts with the ECO's earlier margin; the release run built the partition again from the committed files and missed.

## Open items

- Partition setup (p08): -0.077 ns at one endpoint, a core-to-bx path into a FIFO entry where an `sg13g2_buf_2` drives 0.41 pF. The flow times every corner on the kit's nominal extraction and read +0.292 ns; sign-off takes the capacitance times 1.12 at the slow corner. Next: scale the flow's own extraction for each corner (OpenRCX `adjust_rc`, one SPEF a corner) at both levels' ECO and finish, so that the ECO repairs what sign-off reads (design review R46).
- Top setup (t08): -0.194 ns at two endpoints, a window compare path of lane 0 (about 7.5 ns of logic) and lane 0's SRAM read path (-0.100 ns), whose register stands behind two wire buffers with the SRAM clocked about 0.77 ns after it. The flow read -0.149 ns for the same reason as above. Moving the read register and its buffers to the SRAM pin read 0.266 ns better on placement estimates on t06's database; not in the flow.
- Top antennas (t08): two nets over the ratio at sign-off, 203.83 (Metal3) and 222.62 (Metal2) against 200. The finish stage's new pin diode mended the net that the balance stage's route had left at 238, and its detailed route then left these two.
- Flat setup: the top's two paths at the slow corner (-0.149 ns on the flow's extraction). Flat hold passes in both modes at both corners, and every clock pin pair is within 0.025 ns.
- The release run is not one uninterrupted `make signoff`: it needed the partition's ECO margin (11de260), the finish stage's antenna handling (8f2fb93) and the checks' thread count (02b781e) on its way, and the changed stages were run again in the same build (run record r08).
- `signoff run --release` ran on the partition (SIGNOFF FAIL on its setup, the record check passing); on the top it was not run.
- Surviving mutants at the top: the stuck wake term is equivalent (the argument is in the design review chapter), and three change only the cycles in which the gates open. The sign-off keeps the bench outside the design, so the gate enables cannot be asserted on from the bench.
- A BC0 at a count below about 2,100 can still make hits late, because the partitions order tags by modular compare (Interface, Crossing counter).

Every sign-off miss is listed in `signoff/pending` with its figure and cause.

## Tools

Yosys (with read_slang), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, the IHP platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command. The `signoff` command is the project's sign-off and is configured in `signoff/`. Only its SIGNOFF PASS counts as signed off.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that CI runs (`scripts/ci.sh`) |
| `make hit_partition-gds` | partition through synthesis, floorplan, power grid, placement, clock trees, routing, the post-route ECO and finish to GDS |
| `make hit_partition-abstract` | the partition's LEF and Liberty (slow, typical, fast) from its finished database |
| `make ishim_hf-gds` | top through the same stages to GDS, with a balance stage for the partition clock pins after the ECO; the floorplan to route read the partition's views from its tree, the ECO those from its routed block, and the rest the finished partition's |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty, netlists with and without supply pins, SPEF and the constraints of both modes |
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run` on both levels, then the checks below with their self-tests; a release runs `make signoff SIGNOFF_FLAGS=--record` and then `signoff run signoff/NAME.toml --release` at each level (the command refuses both flags in one run) |
| `make flat-timing`, `make clock-report`, `make idle-power` | timing across the hierarchy, the clock figures at the slow and the fast corner, and the idle-to-full power ratio, on the finished databases |
| `make check-views` | the hand-off views of both levels against their netlists and DEF: LEF pins and size, the three Liberty corners (same pins and arcs, delays ordered slow, typical, fast), the netlist with supply pins, the SDC |
| `make antenna-strict` | the kit's antenna deck made stricter (a diode protects a gate only from the layer that joins it), on both levels' GDS; not part of `make signoff` |
| `make scan-shift`, `make reset-x`, `make check-floorplan` | scan shift through every chain, the four-state reset simulation, and the floorplan and scan targets of the placed partition |

Results go to `build/`, which is not part of the repository. Each stage reruns only when the content of its inputs changes. `make signoff` builds the top beside the partition: the top's floorplan to route run while the partition routes, its ECO while the partition's ECO runs, its balance and finish while the partition is signed off; the top's sign-off follows the partition's, with the project's checks beside it. In the release run on 15 cores the partition routed in 2,744 s on twelve threads and the top in 3,676 s on six, the ECOs took 2,924 s (partition) and 2,981 s (top), the top's balance 1,256 s and finish 1,627 s, and the partition's sign-off about 23 minutes; from these stage times, a whole run from a clean checkout to both sign-offs and the checks takes about four and a half hours (see the run record for each stage).
