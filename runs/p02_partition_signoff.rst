Partition to GDS and its first whole sign-off (p02)
===================================================

``hit_partition`` taken from RTL through the clock trees, routing, a post-route ECO and finish to GDS, with the depth-32 RTL and the divider that restarts only when L moves. The whole sign-off run on it ends in SIGNOFF FAIL with 28 of 30 checks passing: ``clocks`` (clock slew at the typical corner) and ``record`` (no row in ``runs/signoff.csv`` yet at that run).

The layout picture is ``images/p02_partition_final.png`` (die 1,182.7 x 922.3 um; SRAMs red, cells blue, fill left out).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Cells
     - WNS / TNS slow (ns)
     - Worst hold fast (ns)
   * - synthesis
     - 16 s
     - 13,533
     -
     -
   * - placement (ideal clocks)
     - 46 s
     - 17,222
     - -0.136 / -0.264
     - -0.235 (before repair)
   * - clock tree and repair
     - 63 s
     - 19,663
     - +0.033 / 0
     - +0.092
   * - route, repaired at global route
     - 1,519 s
     - 19,902
     - -0.015 / -0.015
     - +0.073
   * - route, extracted
     -
     -
     - +0.363 / 0
     - -0.001
   * - ECO
     - 1,318 s
     - 19,921
     -
     -
   * - finish, extracted
     - 55 s
     - 19,921
     - +0.416 / 0
     - +0.051

Global route showed no overflow, and every detailed route ended with no router violation. The ECO repaired 39 nets over the flow's slew limit (28 resized cells, 7 buffers), 3 hold endpoints and 4 clock drivers.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +0.322 ns
   * - hold slack, worst mode and corner
     - +0.050 ns
   * - clock latency (mean at the registers, slow)
     - 1.79 ns
   * - clock skew
     - 0.67 ns
   * - port skew
     - 0.40 ns
   * - power on the workload (typical)
     - 19.66 mW, of which clock 7.73 mW
   * - static IR drop
     - 0.10% (1.19 mV), limit 1.0%
   * - placed cells, cell area, utilization
     - 19,917, 411,811 um2, 62.3%
   * - DRC, router violations
     - 0, 0

What failed and why
-------------------

Clock slew at the typical corner reads 185.44 ps against 150 ps at three pins of one FIFO entry (``u_fifo.entry[474]``, ``[482]``, ``[485]``), in both modes::

   slew/func/typ_1p20V_25C: 185.44 ps (at most 150); 3 of 3034 pins over

The FIFO entry flops are spread over about 600 x 500 um instead of sitting in the north band, so some leaf nets are long. Splitting clock wires at 300 um instead of 400 um did not cure it. The ECO's clock-slew step (driver sizing and split loads, with 0.17 ns at the slow corner standing in for 150 ps at typical) cured the first set of pins, but the ECO has to route the whole block again, because the router cannot resume on its own wiring here (DRT-1010 at off-grid SRAM and port pins, then 208,000 false violations), and one leaf came back longer with an antenna diode at its far end. The item stands in ``signoff/pending``. The fix is to keep each FIFO entry's flops together at placement, which the floorplan's north band was meant to do.

The first whole run also showed one Metal2 minimum-area marker (M2.d at 1073.20, 568.67) from the router; it did not appear after the second ECO. ``structure`` failed there on the unread ``scan_mode`` input, which is now allowed with its reason.

Not run: the flat timing across the hierarchy, the clock and trunk figures of the top, and the idle power run; the top has not reached routing in this run.
