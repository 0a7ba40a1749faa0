Partition trial placement (p01)
===============================

The first placed runs of ``hit_partition`` at full size, with scan flops, the FIFO entry clock gates, 5% derates and 3% setup uncertainty, timed at the slow corner with ideal clocks. They set the FIFO depth and showed the partition's longest paths.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells (synthesis)
     - Die (um)
     - Utilization
     - WNS / TNS (ns)
     - Hold, fast (ns)
   * - p01a
     - ``HIT_FIFO_DEPTH`` 16
     - 10,859
     - 1171.2 x 816.5
     - 52.9% (floorplan)
     - -0.048 / -0.098
     - -0.235
   * - p01b
     - ``HIT_FIFO_DEPTH`` 32, lane order with port words
     - 12,809
     - 1186.1 x 926.1
     - 53.0% (floorplan), 55% after repair
     - -0.126 / -0.991
     - -0.241
   * - p01c
     - equal-tag order with skid words, offset and time-sum paths restructured
     - 13,270
     - 1186.1 x 926.1
     - 53.0% (floorplan)
     - -0.100 / -1.347
     - -0.243

All three meet the trial's bound of 5% of the period (-0.42 ns). Hold is not repaired before the clock tree. Global placement and the trial global route showed no overflow.

Depth
-----

The synthesis count at depth 16 was 10,859 cells against the estimate of 15,000. Counts at 24 and 32 (11,762 and 12,441 in a scratch build) gave about 80 cells per entry, so depth 32 is the setting nearest the estimate within the allowed 8 to 32. The final count at depth 32 includes the lane order logic that compares the other lane's port word (12,809).

Longest paths (p01b)
--------------------

The worst path is the offset byte select (a mux4 and a mux2 behind fanout buffers) followed by a 16-bit subtraction into ``u_pipeline.s4_base_q``::

   Startpoint: u_pipeline.s3_fields_q[10]_reg
   Endpoint: u_pipeline.s4_base_q[15]_reg
     1.427 ^ fanout1351/X (sg13g2_buf_1)
     2.018 v _10224_/X (sg13g2_mux4_1)
     2.617 v _10225_/X (sg13g2_mux2_2)
     ...
     7.838 v u_pipeline.s4_base_q[15]_reg/D (sg13g2_sdfrbpq_1)
     7.712   data required time
    -0.126   slack (VIOLATED)

The next group is the FIFO read index fanning out to the 32-entry read multiplexer. For p01c the offset is subtracted a stage later, half the strobe spacing is folded into the phase, the FIFO room flags and a one-hot read select are precomputed, and the tracker's shifters use kept copies of the shift amount. The byte-select path then has 0.87 ns of slack, and the worst endpoints of p01c are the output buffer entries (-0.100 ns), the tracker's upper bits (-0.076 ns) and ``out_data`` (-0.056 ns). Several endpoint groups sit within 0.1 ns of zero and move by that much between placements.

Checks
------

``make ci-flow`` passed: ``check_setup`` clean in both modes, power grid clean on VDD and VSS, every macro legal, and the floorplan check (29 items, 2,991 scan flops on eight chains, six core and two bx). The layout picture of p01c is ``images/p01_partition_place.png`` (SRAMs red, cells blue). The cells keep out of a band along the north edge that the lane registers and FIFO are meant to fill, which the next floorplan is to correct.

Not run: clock tree, routing, extraction and every sign-off check after placement.
