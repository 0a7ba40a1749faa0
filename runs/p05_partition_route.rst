Partition routed with the FIFO in the north band (p05)
=====================================================

Run p04 placed the FIFO entries, their gates and read multiplexer in a north band and built a core tree without far leaves, but its route stage stopped in the band (``runs/p04_partition_band.rst``). This run finds why and routes the band. Eight threads; detailed routing on six threads in the first attempt that routed, then eight.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change against p04
     - Result
   * - 1
     - each scan chain taken through the flops of one FIFO entry gate at a time (32 groups kept together), the rest by location; ties beside their SRAM pins
     - first global route: 369 edges over capacity after 50 extra iterations (Metal2 28, Metal3 66, Metal4 90, Metal5 185), all in the band (y = 600 to 900 um); stopped
   * - 2
     - band 330 um deep at a first-pass density of 0.50, chains by location
     - second placement pass: ``[ERROR GPL-0301] Utilization 139.996 % exceeds 100%``; the die is at its area goal and the rest of the logic does not fit beside a deeper band; stopped
   * - 3
     - band 270 um at 0.55 as in p04, chains by location, ties beside their SRAM pins, global route with 0.4 on Metal2 and 0.3 on Metal3 (from 0.6 and 0.45)
     - routed; the first run of this attempt lost its database after detailed routing (below) and was repeated unchanged but for eight routing threads

Attempt 1 rested on the idea in p04's record that a chain through one entry at a time would leave no scan input beside a flop of another entry gate. Read after the tree, the 49 flops of an entry do not sit together: the placer lines up each bit position across the 32 entries for the read multiplexer, so each entry spans the whole band. A chain through one entry at a time crosses the band 32 times, and the first global route overflowed on every layer. The congestion report names the entries' data and clock nets in each overflowing gcell::

   violation type: Horizontal congestion
   	srcs: net:_00195_ ... net:u_fifo.entry\[1183\] net:u_fifo.entry\[1425\] ... net:clknet_3_5_0_u_fifo.g_entry\[31\].entry_clock ...
   	comment: capacity:20 usage:21 overflow:1

In the same attempt the tree placed the entry leaves at 1.83 to 2.21 ns, with up to 0.32 ns inside one entry (``g_entry[11]``: 1.897 to 2.212 ns), so ordering by entry would not have removed the skew between neighbours either.

Attempt 3 keeps the chains in location order and gives the router the room it lacked. The band's demand is the FIFO's own: 32 entries of 49 bits, their write data and read multiplexer, and 32 gated clock subtrees across its width. Taking less of Metal2 and Metal3 away in global routing serves it without moving a cell.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Step
     - p04
     - p05 (attempt 3)
   * - first global route
     - no overflow after 28 extra iterations
     - no overflow after 5 extra iterations (Metal2 49.8%, Metal3 49.7% used)
   * - setup at global route, before repair
     - -0.546 ns
     - -0.628 ns
   * - hold repair at global route
     - delay cells on 105 scan inputs of FIFO entries
     - 14 hold buffers (72 endpoints, worst +0.049 ns before repair at the fast corner)
   * - route after repair
     - incremental: searched 30 minutes; whole: 34 gcells over capacity
     - whole: no overflow (no GRT-0115 warning)
   * - antenna repair at global route
     - searched over 20 minutes, stopped
     - 117 + 2 diodes, 57 jumpers, 0 violations left
   * - setup and hold after repair, global route parasitics
     - not reached
     - -0.049 ns (TNS -0.202 ns), hold +0.069 ns (fast)

Detailed routing in the first run of attempt 3 took about 55 minutes on six threads (violations 12,210, 5,476, 5,152, 1,154, 399, 162, 90, 89, 89, then 0). The stage then stopped before writing its database, because its script was edited while it ran: OpenROAD reads a stage script command by command, and the edit cut a command in two (``[ERROR STA-0341] incomplete command at end of file``). The edit was only the summary's overflow count, which had read an old report of p04 (the router writes no report when nothing overflows). The stage was run again unchanged but for eight routing threads.
