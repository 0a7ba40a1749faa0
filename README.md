# Ishim-HF

Ishim-HF is the hit former below the matrix of a 128 x 128 timing pixel chip, in IHP SG13G2 at a 120 MHz core clock. It takes hits from eight 48-bit matrix lanes, converts the two TDC codes of each hit into a calibrated time with per-strobe bin tables and a tracked delay-line length (the double-strobe scheme), corrects each pixel's offset and the time walk, assigns the bunch crossing, sorts the hits by crossing and sends up to two hits per core cycle on two uplink lanes. Configuration arrives as packets on a 16-bit downlink.

The block is a top level `ishim_hf` (6,301.92 x 1,054.62 um) with four copies of one hardened partition `hit_partition` (1,182.72 x 922.32 um) and 20 SRAMs. The RTL is frozen at commit 0712915. The changes after the first freeze (5452afa) have these reasons: a BC0 at the orbit length dropped the hits in flight as late, so the reorder window now works on a crossing sequence that a BC0 does not restart (design review R23); the lanes' window and slot logic missed setup by 0.300 ns in t03, so each merge input gained a pending stage (R24); and the four-state reset simulation could not elaborate one lane statement in Icarus, which was rewritten with the same function. The specification is in `doc/`. Ports, formats and registers are given in its Interface chapter, and what the chip needs to place and connect the block in its Integration chapter.

<img src="runs/images/t06_top_final.png" alt="Routed top level, run t06" width="800">

## Targets and results

Runs are recorded in `runs/`. p06 is the partition that the flow now builds, and it is signed off. t06 is the top built on it from synthesis; it misses setup at four endpoints. Both were built by this repository's stage scripts (t06 in a build folder of its own, see its record), not by one `make signoff` from a clean checkout. The commit is the one that recorded the run.

| Target | Limit | Measured | Met | Run | Commit |
|---|---|---|---|---|---|
| Partition throughput, `partition_hits_per_kcycle` | at least 990 | 1,000 | yes | p06, partition bench in sign-off | cc5b169 |
| Uplink throughput, `uplink_hits_per_kcycle` | at least 1,950 | 1,981 | yes | t04, top bench | b660f72 |
| Hits late at a BC0 with the lanes in order | none | 0 (BC0 at 3,564 and at 1,000) | yes | top bench, test=bc0 | 0712915 |
| Partition setup and hold, every mode and corner | not negative | setup +0.050 ns, hold +0.070 ns | yes | p06, sign-off | cc5b169 |
| Partition port-register skew | at most 0.5 ns | met (clock check 13 of 13) | yes | p06, sign-off | cc5b169 |
| Top setup and hold, every mode and corner | not negative | setup -0.327 ns at 4 of 6,225 endpoints (`u_part3/wake` to the enables of gates 5 and 3, one SRAM read path, one merge input); hold +0.061 ns (fast) | no | t06, sign-off | 0019c5d |
| Top capacitance and slew | Liberty limits | met (electrical 19 of 19) | yes | t06, sign-off | 0019c5d |
| Flat timing across the hierarchy | not negative | setup -0.143 ns at 2 endpoints (slow, `func`); hold +0.056 ns (fast) and +0.093 ns (slow) in both modes | no | t06 with p06, `make flat-timing` | 0019c5d |
| Partition clock pin pairs at the top | within 0.03 ns | 0.012 ns at most (`u_part2`, slow) | yes | t06 with p06, `make flat-timing` | 0019c5d |
| Wake paths of all four partitions | not negative | setup -0.122 ns (`u_part3` to gate 5, slow), the others +0.325 ns or more; hold +2.294 ns or more (fast) | no | t06 with p06, `make flat-timing` | 0019c5d |
| Gate output spread and latest gate output | 150 ps, 1.8 ns | slow: 159 ps (gate 0 at 0.466 ns, the others 0.307 to 0.316 ns), 0.466 ns; fast: 68 ps, 0.201 ns | no | t06, `make clock-report` (fast corner with the script of 5b5e5c0) | 0019c5d |
| Insertion through the hierarchy | at most 5.1 ns | 4.879 ns | yes | t06 with p06, `make clock-report` | 0019c5d |
| Skew through the hierarchy, core and bx | at most 0.7 ns | 0.522 ns and 0.608 ns | yes | t06 with p06, `make clock-report` | 0019c5d |
| Skew at the bx-to-core crossings | at most 0.7 ns | 0.478 ns | yes | t06 with p06, `make clock-report` | 0019c5d |
| Core flops behind regional gates | at least 90% | 99.92% | yes | t06 with p06, `make clock-report` | 0019c5d |
| Idle standard-cell power | under 15% of full load | 6.5% (7.597 mW against 116.276 mW), from the simulated idle run | yes | t06 with p06, `make idle-power` | 5f1f919 |
| Partition utilization | 53% | 53.0% at floorplan | yes | p06 | cc5b169 |
| Channel between partitions | at most 40 um | 39.84 um | yes | t06 (floorplan unchanged since t04) | 0019c5d |
| Static IR drop, partition | 1.0% | 0.111% (VDD), 0.110% (VSS) | yes | p06, sign-off | cc5b169 |
| Static IR drop, top | 1.5% | 0.91% (VDD), 0.83% (VSS), fed at the south edge | yes | t06, sign-off | 0019c5d |
| Static IR drop, both levels | 2.5% per rail | 1.02% (VDD), 0.94% (VSS) | yes | p06 and t06, sign-off | 0019c5d |
| DRC, LVS, antennas, routing | clean | partition clean (DRC 1,742 s); top clean (DRC 2,959 s, LVS, antennas, routing) | yes | p06, t06, sign-off | cc5b169, 0019c5d |
| Strict antenna deck (ratio at most 220) | clean | partition: no ratio above 220 (worst 204.8); top: no marker (1,617 s) | yes | p06, t06, `make antenna-strict` | 0019c5d |
| Scan shift through every chain | every chain shifts | 8 of 8 chains at each level (18 of 18 checks) | yes | t06 with p06, `make scan-shift` | 0019c5d |
| No control output unknown after reset | four-state | 16 of 16 outputs known | yes | `make reset-x` on the frozen RTL | 0019c5d |

## Sign-off

`hit_partition` is signed off: p06 ends in SIGNOFF PASS with 29 checks passing (setup +0.050 ns, hold +0.070 ns, DRC, LVS, antennas, equivalence, the gate-level benches, crossings, clocks, power and IR). `ishim_hf` is not signed off.

- `hit_partition` (p06): SIGNOFF PASS. Its figures are in `runs/signoff.csv`, written by `signoff run --record`.
- `ishim_hf` (t06, on p06): SIGNOFF OPEN: 29 checks pass, among them hold (+0.061 ns), capacitance, DRC (2,959 s), LVS, antennas, the macro check with the partition's LEF as the top was made with, equivalence, the gate-level benches, crossings, clocks, power (153.70 mW), IR and the level check on p06's report. Setup, -0.327 ns at 4 endpoints, stands in `signoff/pending`, so the level is not signed off.
- `make signoff` has not yet run to its end from a clean checkout, and release 1.0 is not made. Five attempts stopped in the top's route stage or the partition's ECO, each on a flow fault that was then fixed (run record `runs/r07_make_signoff_attempts.rst`, design review R42 and R43).

## Open items

- Top setup (t06): -0.327 ns at 4 endpoints. `u_part3/wake` reaches the enables of gates 5 and 3 with about 3.07 ns from the partition's clock pin, about 1.25 ns of wire across the top and 0.95 ns of logic. The partition's Liberty model gives every output the same load slope (about 4.4 ns/pF at the slow corner) whatever its port buffer, so the 83 fF of wire on the pin cost about 0.36 ns; the top's ECO now puts its own buffer beside each partition's `wake` pin, and on t06's routed database that ECO read the wake paths to gates 3 and 5 at +0.387 ns and +0.270 ns on its own extraction (run record r07). Lane 0's 512x32 read pin `B_DOUT[0]` is clocked 0.77 ns after its read register (-0.094 ns at sign-off, -0.142 ns on the flow's extraction after that ECO), and one merge input of lane 1 misses by 0.020 ns; neither is changed yet.
- Partition closure with the changed ECO: in the attempts at `make signoff`, with stronger output port buffers that moved its placement, the partition's finish read -0.267 ns (an `sg13g2_o21ai_1`, which has no larger size, driving 0.103 pF into a FIFO entry). The port buffers and p06's route threads are back to p06's, so that its placement is kept; the partition with the ECO's hold cell replacement has not yet been signed off.
- Flat setup: the same two paths at the slow corner (-0.143 ns and -0.122 ns). Flat hold passes in both modes at both corners, and every clock pin pair is within 0.012 ns.
- Gate output spread (t06): 159 ps against 150 ps at the slow corner, 68 ps at the fast corner. Gate 0 had been moved 215 um by the legalizer when the router's antenna repair put a diode on its pin after detailed routing, outside the group of the ungated fence. The route stage now puts the gate diodes in before routing, in that group; in the fifth attempt at `make signoff` all six gates stayed in their bank through routing. No top has yet been finished with the change.
- Surviving mutants at the top: the stuck wake term is equivalent (the argument is in the design review chapter), and three change only the cycles in which the gates open. The sign-off keeps the bench outside the design, so the gate enables cannot be asserted on from the bench.
- A BC0 at a count below about 2,100 can still make hits late, because the partitions order tags by modular compare (Interface, Crossing counter).
- Not run: `make signoff` to its end from a clean checkout, release 1.0, the idle power self-test on t06, and `make check-views` on a top (it passed on p06's partition LEF, Liberty and netlist with supply pins).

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
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run` on both levels, then the checks below with their self-tests; a release adds `SIGNOFF_FLAGS="--release --record"` |
| `make flat-timing`, `make clock-report`, `make idle-power` | timing across the hierarchy, the clock figures at the slow and the fast corner, and the idle-to-full power ratio, on the finished databases |
| `make check-views` | the hand-off views of both levels against their netlists and DEF: LEF pins and size, the three Liberty corners (same pins and arcs, delays ordered slow, typical, fast), the netlist with supply pins, the SDC |
| `make antenna-strict` | the kit's antenna deck made stricter (a diode protects a gate only from the layer that joins it), on both levels' GDS; not part of `make signoff` |
| `make scan-shift`, `make reset-x`, `make check-floorplan` | scan shift through every chain, the four-state reset simulation, and the floorplan and scan targets of the placed partition |

Results go to `build/`, which is not part of the repository. Each stage reruns only when the content of its inputs changes. `make signoff` builds the top beside the partition: the top's floorplan to route run while the partition routes, its ECO while the partition's ECO runs, its balance and finish while the partition is signed off; the top's sign-off follows the partition's, with the project's checks beside it. In its attempts the partition routed in 3,055 to 3,297 s on nine threads and the top in 3,099 s on six; p06 took about 2.3 hours to GDS alone and t06 about 2.5 hours from synthesis to balance, and each level's sign-off run takes under an hour, so the whole run is expected to take about four and a quarter hours.
