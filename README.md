# Ishim-HF

Ishim-HF is the hit former below the matrix of a 128 x 128 timing pixel chip, in IHP SG13G2 at a 120 MHz core clock. It takes hits from eight 48-bit matrix lanes, converts the two TDC codes of each hit into a calibrated time with per-strobe bin tables and a tracked delay-line length (the double-strobe scheme), corrects each pixel's offset and the time walk, assigns the bunch crossing, sorts the hits by crossing and sends up to two hits per core cycle on two uplink lanes. Configuration arrives as packets on a 16-bit downlink.

The block is a top level `ishim_hf` (6,301.92 x 1,054.62 um) with four copies of one hardened partition `hit_partition` (1,182.72 x 922.32 um) and 20 SRAMs. The RTL is frozen at commit 0712915. The changes after the first freeze (5452afa) have these reasons: a BC0 at the orbit length dropped the hits in flight as late, so the reorder window now works on a crossing sequence that a BC0 does not restart (design review R23); the lanes' window and slot logic missed setup by 0.300 ns in t03, so each merge input gained a pending stage (R24); and the four-state reset simulation could not elaborate one lane statement in Icarus, which was rewritten with the same function. The specification is in `doc/`. Ports, formats and registers are given in its Interface chapter, and what the chip needs to place and connect the block in its Integration chapter.

<img src="runs/images/t05_top_final.png" alt="Routed top level, run t05" width="800">

## Targets and results

Runs are recorded in `runs/`. p05 is the partition that the flow now builds: the FIFO in the north band and a hold margin between its two clocks, which meet the port-register skew and flat hold that p03 missed, but setup misses by 0.473 ns. t05 is the top of record, built on p03's views and GDS; it repeats t04's ECO with SRAM read pin buffers. The checks across the hierarchy were also run on t05's top with p05's views and GDS ("t05 with p05"). The commit is the one that recorded the run.

| Target | Limit | Measured | Met | Run | Commit |
|---|---|---|---|---|---|
| Partition throughput, `partition_hits_per_kcycle` | at least 990 | 1,000 | yes | p03, partition bench | ae77141 |
| Uplink throughput, `uplink_hits_per_kcycle` | at least 1,950 | 1,981 | yes | t04, top bench | b660f72 |
| Hits late at a BC0 with the lanes in order | none | 0 (BC0 at 3,564 and at 1,000) | yes | top bench, test=bc0 | 0712915 |
| Partition setup and hold, every mode and corner | not negative | setup -0.473 ns (12 of 6,266 endpoints, bx to core), hold met; p03: setup +0.197 ns, hold +0.067 ns | no | p05, sign-off | 4f477cc |
| Partition port-register skew | at most 0.5 ns | met (clock check 13 of 13); p03: 0.568 ns | yes | p05, sign-off | 4f477cc |
| Top setup and hold, every mode and corner | not negative | setup +0.048 ns, hold +0.056 ns (fast) | yes | t05, sign-off | 385afda |
| Top capacitance | Liberty limits | largest SRAM read pin 46.10 fF against 64 fF | yes | t05, sign-off | 385afda |
| Flat timing across the hierarchy | not negative | hold +0.074 ns (slow), +0.033 ns (fast), +0.028 ns (fast, shift); setup -0.643 ns on 48 endpoints inside the partitions (with p03: setup +0.055 ns, hold -0.091 ns) | no | t05 with p05, `make flat-timing` | 4f477cc |
| Partition clock pin pairs at the top | within 0.03 ns | 0.062 ns (`u_part1`), 0.031 ns (`u_part3`), the others 0.030 ns or less | no | t05 with p05, `make flat-timing` | 4f477cc |
| Wake paths of all four partitions | not negative | setup +0.866 ns, hold +2.277 ns (fast) | yes | t05, `make flat-timing` | 385afda |
| Gate output spread and latest gate output | 150 ps, 1.8 ns | 13 ps, 0.301 ns (slow corner only) | yes | t05, `make clock-report` | 385afda |
| Insertion through the hierarchy | at most 5.1 ns | 4.859 ns (with p03: 4.809 ns) | yes | t05 with p05, `make clock-report` | 4f477cc |
| Skew through the hierarchy, core and bx | at most 0.7 ns | 0.508 ns and 0.683 ns (with p03: 0.824 ns and 0.845 ns) | yes | t05 with p05, `make clock-report` | 4f477cc |
| Skew at the bx-to-core crossings | at most 0.7 ns | 0.376 ns (with p03: 0.705 ns) | yes | t05 with p05, `make clock-report` | 4f477cc |
| Core flops behind regional gates | at least 90% | 99.9% | yes | t05, `make clock-report` | 385afda |
| Idle standard-cell power | under 15% of full load | 6.8% (7.787 mW against 114.539 mW), from the simulated idle run | yes | t04 with p03, `make idle-power` | b660f72 |
| Partition utilization | 53% | 53.0% at floorplan | yes | p03 | ae77141 |
| Channel between partitions | at most 40 um | 39.84 um | yes | t04 | b660f72 |
| Static IR drop, partition | 1.0% | 0.09% (VDD), 0.13% (VSS) | yes | p03, sign-off | ae77141 |
| Static IR drop, top | 1.5% | 0.91% (VDD), 0.82% (VSS), fed at the south edge | yes | t04, sign-off | b660f72 |
| Static IR drop, both levels | 2.5% per rail | 1.00% (VDD), 0.95% (VSS) | yes | p03 and t04, sign-off | b660f72 |
| DRC, LVS, antennas, routing | clean | clean at both levels (top DRC 2,839 s) | yes | p03, t04, sign-off | ae77141, b660f72 |
| Strict antenna deck (ratio at most 220) | clean | p05: no marker; p03: 220.2 on one net inside the partition, the top's own nets within 220 | no (under the top of record) | p05, p03, t04, `make antenna-strict` | d28413f |
| Scan shift through every chain | every chain shifts | 8 of 8 chains at each level (18 of 18 checks) | yes | t05 with p05, `make scan-shift` | c2b678d |
| No control output unknown after reset | four-state | 16 of 16 outputs known | yes | `make reset-x` on the frozen RTL | 0712915 |

## Sign-off

No level is signed off.

- `hit_partition`, as the flow now builds it (p05), ends in SIGNOFF FAIL on setup alone: -0.473 ns at 12 of 6,266 endpoints, the lane tags that `core` captures from the bx skid registers, behind a chain of `sg13g2_buf_1` fanout buffers and a 0.736 ns hold delay cell. The clock check, with the port-register skew that p03 missed, passes. The row is now in `signoff/pending`, so the same figures read SIGNOFF OPEN.
- `ishim_hf` of record (t05, on p03) ends in SIGNOFF FAIL: 28 checks pass, among them setup (+0.048 ns), hold (+0.056 ns), capacitance, DRC (2,837 s), LVS, antennas, equivalence, the gate-level benches, crossings, clocks, power, IR and the die area goal. The level check is open because p03 is, and slack and electrical failed only on three pending rows under which nothing failed any more; those rows are removed.
- t05's top cannot be signed off with p05's views: the partition's LEF is written with the obstructions of its routed layers, which change with every partition route, and sign-off finds six differences from the LEF that the top was made with. The top has to be built again on each new partition.
- `make signoff` has not been run as a whole from a clean checkout. Each of its steps was run on its own, and the tops of t04 and t05 were built by their stage scripts in separate build folders (see their run records).

## Open items

- Partition setup (p05): -0.473 ns at 12 bx-to-core endpoints. The ECO read +0.094 ns before it routed every wire again, and repairs nothing after that. Next: a sizing-only repair on the rerouted database and no `sg13g2_buf_1` in the partition's repair.
- Partition LEF: its obstructions follow the routed layout, so a new partition route changes the top's view. Next: obstructions that depend on the floorplan alone.
- Flat setup with p05: -0.643 ns on 48 endpoints inside the partitions, the same lane tag paths. Flat hold passes with p05 in both modes; with p03 it read -0.091 ns (slow) and -0.018 ns (fast).
- Wake setup with p05: the top's sign-off run with p05's views reads -0.156 ns on `u_part3/wake` to gate 3 (flat timing +0.015 ns; +0.866 ns with p03), because p05's register trees start about 0.4 ns later and the wake budget between the levels assumed the earlier tree.
- Clock pin pairs: `u_part1` 0.062 ns and `u_part3` 0.031 ns apart against 0.03 ns after the balance stage of t05, which kept its first round.
- Clock skew of the top of record (t05 with p03): core 0.824 ns, bx 0.845 ns and crossings 0.705 ns against 0.7 ns; with p05 they read 0.508 ns, 0.683 ns and 0.376 ns.
- Strict antenna deck: 220.2 against 220 on one tie net inside p03 (an SRAM input tied low from 234 um away), in every copy under the top of record. The top's own nets pass. p05, whose ties sit beside their SRAM pins, passes with no marker.
- Gate output arrivals at the fast corner are not measured, because the clock report reads the slow corner only.
- Surviving mutants at the top: the stuck wake term is equivalent (the argument is in the design review chapter), and three change only the cycles in which the gates open. The sign-off keeps the bench outside the design, so the gate enables cannot be asserted on from the bench.
- A BC0 at a count below about 2,100 can still make hits late, because the partitions order tags by modular compare (Interface, Crossing counter).
- Not run: `make signoff` as a whole, release 1.0, and any check on the top's LEF and Liberty or on the netlists with supply pins.

Every sign-off miss is listed in `signoff/pending` with its figure and cause.

## Tools

Yosys (with read_slang), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, the IHP platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command. The `signoff` command is the project's sign-off and is configured in `signoff/`. Only its SIGNOFF PASS counts as signed off.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that CI runs (`scripts/ci.sh`) |
| `make hit_partition-gds` | partition through synthesis, floorplan, power grid, placement, clock trees, routing, the post-route ECO and finish to GDS |
| `make hit_partition-abstract` | the partition's LEF and Liberty (slow, typical, fast) from its finished database |
| `make ishim_hf-gds` | top through the same stages to GDS, with the partition's views, and a balance stage for the partition clock pins after the ECO |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty, netlists with and without supply pins, SPEF and the constraints of both modes |
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run` on both levels, then the checks below with their self-tests |
| `make flat-timing`, `make clock-report`, `make idle-power` | timing across the hierarchy, the clock figures and the idle-to-full power ratio, on the finished databases |
| `make antenna-strict` | the kit's antenna deck made stricter (a diode protects a gate only from the layer that joins it), on both levels' GDS; not part of `make signoff` |
| `make scan-shift`, `make reset-x`, `make check-floorplan` | scan shift through every chain, the four-state reset simulation, and the floorplan and scan targets of the placed partition |

Results go to `build/`, which is not part of the repository. Each stage reruns only when the content of its inputs changes. A whole build to GDS takes about 2.6 hours for the partition (p05: routing 66 minutes, ECO 81 minutes) and 2.5 hours for the top on eight threads, and each level's sign-off run under an hour.
