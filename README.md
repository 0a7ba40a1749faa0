# Ishim-HF

Ishim-HF is the hit former below the matrix of a 128 x 128 timing pixel chip, in IHP SG13G2 at a 120 MHz core clock. It takes hits from eight 48-bit matrix lanes, converts the two TDC codes of each hit into a calibrated time with per-strobe bin tables and a tracked delay-line length (the double-strobe scheme), corrects each pixel's offset and the time walk, assigns the bunch crossing, sorts the hits by crossing and sends up to two hits per core cycle on two uplink lanes. Configuration arrives as packets on a 16-bit downlink.

The block is a top level `ishim_hf` with four copies of one hardened partition `hit_partition` and 20 SRAMs. The specification is in `doc/` (start at `doc/index.rst`; ports, formats and registers are in `doc/interface.rst`).

![placed top level](runs/images/t01_top_place.png)

## Status

The trial netlist is placed at both levels at full size. Nothing is signed off yet: clock trees, routing, GDS and the whole sign-off run are the next stage of work, and every target that needs them is listed as not measured below.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Partition throughput, `partition_hits_per_kcycle` | at least 990 | 1,000 | partition bench, test=workload |
| Uplink throughput, `uplink_hits_per_kcycle` | at least 1,950 | 1,980 | top bench, test=workload (sign-off bench check) |
| Hit age at the uplink within the load limit | at most 9 crossings | at most 9 in every top bench run | top bench |
| Placed setup WNS, partition, slow corner, ideal clocks | within 5% of 8.333 ns (-0.42 ns) | -0.100 ns | runs/p01, p01c |
| Placed setup WNS, top, slow corner, ideal clocks | within 5% of 8.333 ns (-0.42 ns) | +0.010 ns | runs/t01, t01e |
| Partition utilization | 53% | 53.0% at floorplan, 56% after placement repair | runs/p01, p01c |
| Channel between partitions | at most 40 um | 39.84 um | runs/t01, t01d |
| Gate output arrivals | within 150 ps, within 1.8 ns of the pin | not measured (no clock tree yet) | |
| Insertion delay | at most 5.1 ns | not measured | |
| Skew per clock and at bx-to-core crossings | at most 0.7 ns | not measured | |
| Core flops behind regional gates | at least 90% | not measured | |
| Idle standard-cell power | under 15% of full load | not measured | |
| Static IR drop | 1.0% partition, 1.5% top | not measured | |
| Setup and hold at every corner, DRC, LVS, antennas | sign-off clean | not run | |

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
| `make ishim_hf-place` | top through placement, with the partition's abstract views |
| `make check-floorplan` | floorplan and scan targets on the placed partition |
| `make scan-shift` | shifts patterns through every scan chain of both levels in the placed netlists |
| `make reset-x` | four-state reset simulation of both levels' RTL in Icarus |

Results go to `build/`, which is not part of the repository. Each stage reruns only when the content of its inputs changes.

Required tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT`. The sign-off is the installed `signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts as signed off.

## Open items

- Clock trunk and trees, routing, GDS, the whole sign-off run and the project's own trunk, skew, power and IR scripts.
- Hold is not repaired yet (placed hold at the fast corner with ideal clocks is about -0.24 ns in the partition).
- A BC0 sent when the crossing counter is at 2,048 or more, which includes a BC0 at every orbit of 3,564 crossings, leaves tags from before it whose age looks normal. The window then steps through the unused crossings up to 4,095 at one per core cycle (about 530 cycles after an orbit), and the hits tagged after the BC0 wait at the merge meanwhile. No hit is lost, but the latency bound does not hold in those cycles. The top bench sends its BC0 below 2,048 and does not cover this case (design review R22).
