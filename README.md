# Ishim-HF

Ishim-HF is the hit former below the matrix of a 128 x 128 timing pixel chip, in IHP SG13G2 at a 120 MHz core clock. It takes hits from eight 48-bit matrix lanes, converts the two TDC codes of each hit into a calibrated time with per-strobe bin tables and a tracked delay-line length (the double-strobe scheme), corrects each pixel's offset and the time walk, assigns the bunch crossing, sorts the hits by crossing and sends up to two hits per core cycle on two uplink lanes. Configuration arrives as packets on a 16-bit downlink.

The block is a top level `ishim_hf` with four copies of one hardened partition `hit_partition` and 20 SRAMs. The specification is in `doc/` (start at `doc/index.rst`; ports, formats and registers are in `doc/interface.rst`).

![routed top level](runs/images/t03_top_final.png)

## Status

Not signed off. Both levels are routed to GDS by make from the committed files, and each has a whole sign-off report. `hit_partition` ends in SIGNOFF OPEN: 28 checks pass and its one open item is the skew of five port registers (p03). `ishim_hf` ends in SIGNOFF FAIL (t03): 27 checks pass, setup and the partition level are open, and IR drop fails. Its IR rows were added to `signoff/pending` while that run was in progress, so that run counted the drop as a failure and not as open. Every miss is listed in `signoff/pending` with its figure and cause.

RTL freeze: the RTL is frozen at commit 5452afa (the lane reset register and the uplink output queue were its last changes). The measured die outlines at the partitions' 53% floorplan utilization are 1,182.72 x 922.32 um for `hit_partition` and 6,301.92 x 1,054.62 um for `ishim_hf`. Later changes are made in the flow, the constraints and the ECO stages.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Partition throughput, `partition_hits_per_kcycle` | at least 990 | 1,000 | partition bench, test=workload |
| Uplink throughput, `uplink_hits_per_kcycle` | at least 1,950 | 1,980 | top bench, test=workload |
| Partition setup and hold, every mode and corner, extracted | not negative | setup +0.197 ns, hold +0.067 ns | p03, whole sign-off |
| Top setup and hold, every mode and corner, partitions as views | not negative | setup -0.300 ns (104 of 4,226 endpoints), hold +0.033 ns | t03, whole sign-off |
| Flat timing across the hierarchy | not negative | setup -0.171 ns (lockup-latch paths in func), hold -0.275 ns (inside the partitions, bx to core) | t03, `make flat-timing` |
| Wake paths of all four partitions | one core cycle, hold at fast | setup +0.410 ns at worst, hold +2.461 ns | t03, `make flat-timing` |
| Gate output arrivals | within 150 ps, within 1.8 ns of the pin | 125 ps spread, 0.429 ns from the pin | t03, `make clock-report` |
| Insertion delay through the hierarchy | at most 5.1 ns | 5.092 ns | t03, `make clock-report` |
| Skew through the hierarchy, core and bx | at most 0.7 ns | 0.991 ns and 1.028 ns | t03, `make clock-report` |
| Skew at the bx-to-core crossings | at most 0.7 ns | 0.722 ns | t03, `make clock-report` |
| Core flops behind regional gates | at least 90% | 99.9% | t03, `make clock-report` |
| Idle standard-cell power | under 15% of full load | 6.9% (6.92 mW against 100.79 mW) | t03, `make idle-power` |
| Partition utilization | 53% | 53.0% at floorplan, 62.5% of the core at sign-off | p03 |
| Channel between partitions | at most 40 um | 39.84 um | t01 |
| Static IR drop, partition | 1.0% | 0.13% | p03 |
| Static IR drop, top | 1.5% | 2.71% (VDD) and 2.59% (VSS) at the partitions' centres, fed at the south edge | t03, whole sign-off |
| DRC, LVS, antennas, routing | clean | clean at both levels | p03, t03 |
| Scan shift through every chain | every chain shifts | 8 of 8 chains at each level | t03, `make scan-shift` |
| No control output unknown after reset | Icarus, four-state | 16 outputs known | `make reset-x` |

## Size

| Level | Cells at synthesis | Setting |
|---|---|---|
| `hit_partition` | 10,859 at `HIT_FIFO_DEPTH` = 16 and 12,441 at 32 on the first RTL; 13,586 on the frozen RTL | `HIT_FIFO_DEPTH` = 32, nearest the estimate of 15,000 within 8 to 32 |
| `ishim_hf` (own logic) | 11,088 | four partitions and four SRAMs as macros |

Cells are counted without synthesis buffers and ties, with the flow's synthesis script. The routed top holds 98,467 standard cells with its four partitions.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that CI runs (`scripts/ci.sh`) |
| `make hit_partition-gds` | partition through synthesis, floorplan, power grid, placement, clock trees, routing, the post-route ECO and finish to GDS |
| `make hit_partition-abstract` | the partition's LEF and Liberty (slow, typical, fast) from its routed database |
| `make ishim_hf-gds` | top through the same stages to GDS, with the partition's views |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty, netlist, SPEF and the constraints of both modes |
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run` on both levels, then every check below with its self-test |
| `make flat-timing`, `make clock-report`, `make idle-power` | timing across the hierarchy, the clock figures and the idle-to-full power ratio, on the finished databases |
| `make scan-shift`, `make reset-x`, `make check-floorplan` | scan shift through every chain, the four-state reset simulation, and the floorplan and scan targets of the placed partition |

Results go to `build/`, which is not part of the repository. Each stage reruns only when the content of its inputs changes. A whole build to GDS takes about 1.5 hours for the partition and 1.3 hours for the top on eight threads, and the top's sign-off run about an hour.

Required tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT`. The sign-off is the installed `signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts as signed off.

## Open items

- Top setup at the slow corner on the lanes' window and slot logic (`signoff/pending`).
- Hold inside the partitions on their bx-to-core paths in flat timing: the partition needs a hold margin on those paths for the separate top branches of its two clocks. The lockup-latch paths between partitions are timed in `func` and have no exception yet.
- Clock skew through the hierarchy: the partition's core tree hangs two leaves 0.57 ns late (its port-skew row), and the routed top branches spread by 0.3 ns.
- Surviving mutants at the top: three change nothing at any port (a redundant wake term, and the hold times of the regional gates after configuration and reset, which only idle power would show), and one changes `st_data` while `st_valid` is 0, which the interface does not yet fix.
- Hits still inside the block when a BC0 arrives reach the merge with tags from before the restart and are dropped as late and counted (design review R3 and R22).
- Top IR drop at the partitions' centres with the grid fed at the south edge: the top's TopMetal1 stripes stop at the partitions, so their current comes over the horizontal TopMetal2 straps alone.
- Not run: `make signoff` as a whole (each of its steps was run on its own), and the strict antenna deck.
