# Ishim-HF

Ishim-HF is the hit former below the matrix of a 128 x 128 timing pixel chip, in IHP SG13G2 at a 120 MHz core clock. It takes hits from eight 48-bit matrix lanes, converts the two TDC codes of each hit into a calibrated time with per-strobe bin tables and a tracked delay-line length (the double-strobe scheme), corrects each pixel's offset and the time walk, assigns the bunch crossing, sorts the hits by crossing and sends up to two hits per core cycle on two uplink lanes. Configuration arrives as packets on a 16-bit downlink.

The block is a top level `ishim_hf` with four copies of one hardened partition `hit_partition` and 20 SRAMs. The specification is in `doc/` (start at `doc/index.rst`; ports, formats and registers are in `doc/interface.rst`).

![placed top level](runs/images/t01_top_place.png)

## Status

Not signed off. Both levels are placed at full size within the trial's timing bound. The partition is taken to GDS, and its whole sign-off run passes 28 of its 30 checks (p02): setup and hold in both modes at every corner, DRC, LVS, routing, antennas, power, IR drop, equivalence, the benches, coverage and mutants. Its open items are clock slew at the typical corner (185 ps at three pins, listed in `signoff/pending`) and the record of its figures. The top's clock trunk and trees are built and meet every clock target before routing (t02), but the reset recovery paths into the lanes miss by 3.1 ns; its routing is in progress and its whole sign-off has not been run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Partition throughput, `partition_hits_per_kcycle` | at least 990 | 1,000 | partition bench, test=workload (sign-off bench check) |
| Uplink throughput, `uplink_hits_per_kcycle` | at least 1,950 | 1,974 to 1,980 | top bench, test=workload |
| Hit age at the uplink within the load limit | at most 9 crossings | at most 9 in every top bench run | top bench |
| Partition setup and hold, extracted, every mode and corner | not negative | setup +0.322 ns, hold +0.050 ns | runs/p02 |
| Placed setup WNS, top, slow corner, ideal clocks | within 5% of 8.333 ns (-0.42 ns) | +0.010 ns | runs/t01, t01e |
| Partition utilization | 53% | 53.0% at floorplan; 62.3% of the core after the tree, repairs and ECO | runs/p01, p02 |
| Channel between partitions | at most 40 um | 39.84 um | runs/t01, t01e |
| Static IR drop, partition | 1.0% | 0.10% (1.19 mV) | runs/p02 |
| Static IR drop, top | 1.5% | not measured | |
| Partition clock skew and latency | skew at most 0.7 ns | 0.67 ns, latency 1.79 ns | runs/p02 (sign-off figures) |
| Gate output arrivals | within 150 ps, within 1.8 ns of the pin | 13 ps spread, 0.305 ns from the pin (after the tree, before routing) | runs/t02 |
| Insertion delay through the hierarchy | at most 5.1 ns | 4.717 ns (after the tree, before routing) | runs/t02 |
| Skew through the hierarchy and at bx-to-core crossings | at most 0.7 ns | core 0.647 ns, bx 0.654 ns, crossings 0.610 ns (after the tree, before routing) | runs/t02 |
| Core flops behind regional gates | at least 90% | 99.9% | runs/t02 |
| Idle standard-cell power | under 15% of full load | not measured (partition full load 19.66 mW) | runs/p02 |
| Top setup and hold at every corner, DRC, LVS, antennas | sign-off clean | not run | |

## Size

| Level | Cells at synthesis | Setting |
|---|---|---|
| `hit_partition` | 10,859 at `HIT_FIFO_DEPTH` = 16 and 12,441 at 32 on the first RTL; 13,270 on the current RTL | `HIT_FIFO_DEPTH` = 32, nearest the estimate of 15,000 within 8 to 32 |
| `ishim_hf` (own logic) | 10,924 | four partitions and four SRAMs as macros |

Cells are counted without synthesis buffers and ties, with the flow's synthesis script.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that CI runs (`scripts/ci.sh`) |
| `make hit_partition-place` | partition through synthesis, floorplan, power grid and placement |
| `make hit_partition-gds` | partition through the clock trees, routing, the post-route ECO and finish to GDS |
| `make hit_partition-abstract` | the partition's LEF and Liberty (slow, typical, fast) from its routed database |
| `make ishim_hf-place` | top through placement, with the partition's abstract views |
| `make ishim_hf-cts`, `make clock-report` | the top's clock trunk, gates and trees, and the clock figures through the hierarchy |
| `make check-floorplan` | floorplan and scan targets on the placed partition |
| `make scan-shift` | shifts patterns through every scan chain of both levels in the placed netlists |
| `make reset-x` | four-state reset simulation of both levels' RTL in Icarus |

Results go to `build/`, which is not part of the repository. Each stage reruns only when the content of its inputs changes.

Required tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT`. The sign-off is the installed `signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts as signed off.

## Open items

- The top's routing, GDS and whole sign-off run, flat timing across the hierarchy and the idle-to-full power ratio.
- Reset recovery into the top's lanes after the tree (-3.1 ns): a reset register of its own in each lane is the planned fix.
- Partition clock slew at the typical corner (185 ps against 150 ps at three FIFO-entry pins), listed in `signoff/pending`.
- Hits still inside the block when a BC0 arrives reach the merge with tags from before the restart and are dropped as late and counted (design review R3 and R22). A BC0 at every orbit therefore costs the hits in flight at that moment.
