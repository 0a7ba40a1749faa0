Trials r35: placing the partition with the carried crossing numbers
===================================================================

r35's trials are placement and tree stage runs of the partition, not a whole run, and no sign-off ran on them. They ran with ``THREADS=3`` or ``4`` beside bench simulations, from scratch checkouts of the RTL that carries each hit's crossing number from its lane port (13 bits more in every lane register, FIFO entry, pipeline stage and output buffer entry). Slack is the flow's own at the slow corner.

The carried crossing numbers add about 52,000 um2 to the partition's synthesized netlist (368,600 um2 against 316,700 um2 on 9d08aae), 22,000 um2 of it in the FIFO's entry registers. At the floorplan the cells and SRAMs fill 63.7% of the core against 57.8% before. With the crossing numbers inside the FIFO's entry words the north band held 8,675 cells and 207,000 um2, 65% of the band, against 6,930 cells and 52% before.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Second placement pass, movable area against free area
     - Result
   * - p35a
     - none (band blockage with its twenty south rows open)
     - 140.7%
     - stopped, ``GPL-0301``
   * - p35b
     - 45 rows open
     - 115.4%
     - stopped, ``GPL-0301``
   * - p35c
     - 62 rows open
     - 103.4%
     - stopped, ``GPL-0301``
   * - p35d
     - no blockage
     - 96.7%
     - placed (WNS -0.180 ns); tree stage stopped, ``DPL-0036`` on five FIFO entry registers of crossing bits
   * - p35e
     - SRAM halos of 30 um instead of 40, twenty, 36 and 44 rows open
     - 122.6%, 109.4%, 103.7%
     - stopped, ``GPL-0301``
   * - p35f
     - halos of 30 um, no blockage
     - 87.1%
     - placed (WNS -0.306 ns); tree stage stopped, ``DPL-0036`` on 27 FIFO entry registers
   * - p35g
     - halos of 40 um, no blockage, the FIFO's crossing numbers left out of the band
     - 86.3% (band 52.2%)
     - placed (WNS -0.366 ns), tree stage legalised
   * - p35h
     - as p35g, with the band's upper 31 rows blocked again (40 rows open), to keep the other cells out of the band's north part where r35's global route overflowed
     - 133.2%
     - stopped, ``GPL-0301``
   * - p35i
     - as p35g, with halos of 30 um (main after 2376908), and the route stage's first part with the layer adjustments of b8baa81
     - 78.8% (band 6,883 cells)
     - placed (WNS -0.265 ns), tree stage -0.338 ns (TNS -7.307 ns) after repair, first global route converged after 2 extra iterations with no overflow, incremental route after the slew and capacitance repair passed; detailed routing not run
   * - p35j
     - ``make hit_partition-route THREADS=8`` of 6035175 (halos of 30 um in the settings)
     - 78.8%
     - global route -0.825 ns before repair (TNS -83.630 ns), no gcell over capacity after repair, -0.099 ns (TNS -0.473 ns) and hold -0.152 ns (fast) after the stage's repairs; detailed routing at 5,742 violations after its fourth optimization iteration (31,987 after the first) when this was written, about 13 minutes an iteration, not ended

On 9d08aae the same pass read 94.8% with twenty rows open. The FIFO now keeps the crossing numbers in registers of their own beside the entry words, outside the band's patterns, and the second pass runs without a blockage (9f576f2). p35i then took the halos to 30 um as well, which gave the 31,000 um2 of rows that the other trials lacked; the partition's settings use it from the commit after 2376908.
