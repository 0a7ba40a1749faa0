Whole run r35: the carried crossing numbers (p35, t35)
======================================================

r35 is ``make signoff SIGNOFF_FLAGS=--record`` from a clone of 9f576f2 with an empty build folder, on a machine of 15 cores beside bench builds and simulations. Its RTL carries each hit's crossing number from the lane port to the merge, stops the age of an old port word while the core reset is asserted, and has the FIFO's single held search (fd1cf34). The partition's placement is the second pass without a blockage (``r35_trials.rst``). Neither level reached its ECO.

Partition p35
-------------

.. image:: images/p35_partition_place.png
   :alt: Placed partition of r35, p35 (make hit_partition-image)
   :width: 800

The placement fills the band (north) and the rows round the bin tables evenly; only the halos and the south gap are free.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Note
   * - placement
     - -0.213
     - -2.793
     - second pass at 85.6% of the free area
   * - clock trees, after repair
     - -1.392
     - -24.812
     - hold +0.006 ns (fast); the worst path is the pipeline's walk subtraction, ``u_memories.walk_data[1]`` to ``s4_base_q[16]``, a ripple of 24 gates
   * - first global route, layer adjustments 0.4, 0.3, 0.15, 0.15
     - not read
     - not read
     - stopped, ``GRT-0116``: 233 overflowing gcells after 50 extra iterations, in the north band's east half (x 600 to 1,000 um, y 750 to 920 um), mostly Metal5 (130) and Metal3 (42)
   * - first global route, 0.3, 0.2, 0.05, 0.05 (b8baa81)
     - -1.922
     - -124.255
     - converged after 19 extra iterations; after the route stage's setup repair -0.379 ns (50 endpoints, ``out_data[4]``)
   * - incremental global route after the slew and capacitance repair
     - not read
     - not read
     - stopped, ``GRT-0232`` ("Routing congestion too high")

The partition of the carried crossing numbers does not route with the flow as it stands. Its cells fill about 70% of the core's rows at placement (p34: 71% at its sign-off, after the repairs of every stage), and with the band's rows shared the band's east half, where the FIFO entries' read multiplexer meets the lane 1 pins and the bx tree, is over capacity. The placement trials are in ``r35_trials.rst``; none has been taken through a routed partition.

Top t35
-------

The top's first route stage stopped on ``DPL-0036``: after the partition diodes were added (1,161, 104 more than before, beside the loads of the 13 new output pins of each partition), six of lane 0's registers (merge input slot words, reorder pending words, a tracker register) had no free site within the default window. With a window of 1,500 by 300 um (b8baa81) the stage legalised them, with a largest move of 306 um, and went on to its global route.

Its first global route then ran for 85 minutes on eight threads without converging: the router printed 387 extra iteration lines, its 50 extra iterations about eight times over, and the run was stopped there, with the partition already stopped. r34's top, on the release 1.2 RTL before the carried crossing numbers, converged in its first global route. The top of this RTL differs in 104 more partition diodes and 104 more merge input registers (13 bits in each of the two slots of the four merge inputs), beside the lanes' regions that r24 already found full, and in 348 fewer count copy registers; which of these moved the congestion was not found.

Not run
-------

No ECO, finish, sign-off, clock report, flat timing, scan shift, four-state reset or idle power ran on r35, so no figure of release 1.2 with the carried crossing numbers exists beyond those above.
