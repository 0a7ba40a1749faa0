Top constraints
===============

The top level ``ishim_hf`` is constrained in the modes ``func`` (``constraints/ishim_hf.func.sdc``) and ``shift`` (``constraints/ishim_hf.shift.sdc``). The flow reads ``func`` at every stage after synthesis, and sign-off reads both. Each file is arranged by clock and then by interface. The four partitions are timed through their own views, whose generation is described at the end of this chapter.

Clocks
------

The clocks, uncertainties and derates are those of the partition (see Partition constraints, Clocks), without the partition's margin of 0.30 ns between ``bx`` and ``core`` (hold uncertainty 0.35 ns, setup uncertainty 1.05 and 0.55 ns). That margin stands in for the top's separate branches, which the top times as built. ``core`` runs at 8.333 ns and ``bx`` at 24.999 ns, three core periods exactly with rising edges aligned, so every path between them is a single-cycle core path with no exception. In ``shift`` one test clock ``scan`` of 40 ns drives both clock ports. Setup uncertainty is 3% of the period (0.25, 0.75 and 1.2 ns), hold uncertainty 0.05 ns, and cell and net delays are derated by 5% early and late. Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF.

Port budgets
------------

Budgets count from the mean clock arrival at the top's registers (``at_mean_arrival``), so they hold before and after the clock tree. Minimum delays are 0 ns throughout. The budgets of the lanes, the downlink and the uplink are the specification's and are locked.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Source
   * - ``mx*_data``, ``mx*_valid``
     - bx
     - 9.0 ns
     -
     - specification
   * - ``mx*_ready``
     - bx
     -
     - 10.0 ns
     - specification
   * - ``dl_data``
     - bx
     - 12.5 ns
     -
     - specification
   * - ``st_data``, ``st_valid``
     - bx
     -
     - 10.0 ns
     - the lanes' ready budget
   * - ``ul*_data``, ``ul*_valid``
     - core
     -
     - 4.2 ns
     - specification
   * - ``ul*_ready``
     - core
     - 3.8 ns
     -
     - specification
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - core
     - 2.0 ns
     - 2.0 ns
     - a quarter of the core period
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - bx
     - 2.0 ns
     - 2.0 ns
     - as for the core chains
   * - ``rst_core_n``, ``rst_bx_n``
     - core, bx
     - 0 ns
     -
     - asynchronous, see Exceptions

The lane pins lie straight above the partition pins that they serve, across the 20 um north band. The partition takes its lane inputs at 10.0 ns and gives its ready at 11.0 ns before its own pins, so the top's port buffer and the wire across the band have 1.0 ns in each direction.

The tag bits too go straight to the partition, which maps them to sequence numbers inside its own lane budget (interface chapter, Lane tag mapping). The partition's ``bc0`` and ``sequence_wrap`` pins take 3.5 ns, as its other south inputs from the top's registers at the south centre.

The specification gives the register reply no budget. ``st_data`` and ``st_valid`` leave a register of the status reply at the south centre, beside their pins, and take the lanes' ready budget of 10.0 ns, which leaves 24.999 - 0.75 - 10.0 = 14.2 ns for the register and the port buffer.

The uplink registers sit at the south pins under their lane's 512x16. An output budget of 4.2 ns leaves 8.333 - 0.25 - 4.2 = 3.88 ns for the clock to output, the port buffer and less than 100 um of wire. The ready input of 3.8 ns reaches only the registers of the three-entry output queue at the same pins. The downlink input of 12.5 ns leaves 11.75 ns to the downlink's input register at the south centre.

The scan chains carry no data in ``func``. Their ports get a quarter of the core period on the chain's clock, as they get a quarter of the test clock in ``shift``.

In ``shift`` the scan ports have 10 ns in and out against ``scan``, and every functional port keeps its ``func`` budget against ``scan``, so that no path is left untimed while the chains shift.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraint
     - Reason
   * - func
     - ``scan_en`` at 0
     - the scan muxes take their functional inputs and the regional gates follow their enables
   * - func
     - ``scan_mode`` at 0
     - the reset synchronizers are in the reset paths
   * - func
     - ``set_max_delay 2.0 -ignore_clock_latency`` from ``rst_core_n`` and ``rst_bx_n``
     - the reset pins are asynchronous and reach only the first two stages of their synchronizers, which sit beside the pins at the south centre, so recovery is replaced by a bound on the route
   * - func
     - ``set_false_path -hold`` from ``rst_core_n`` and ``rst_bx_n``
     - a reset may end at any time, and the second synchronizer stage resolves a late removal
   * - func
     - ``sta_preset_clear_arcs_enabled`` at 1
     - the internal resets clear ``mx*_ready`` and ``st_valid`` through clear pins while the matrix and the readout are not reset with them, so the assertion is timed to those ports against their output delays
   * - func
     - ``set_max_delay 24.999 -ignore_clock_latency`` and ``set_false_path -hold`` through every ``RESET_B`` pin but those of the lane reset registers, and through the partitions' reset pins, to the register inputs other than ``RESET_B`` and to ``scan_out``
     - the registers that such a path reaches are cleared by the same reset or hold data that a cleared valid marks empty, and ``scan_out`` carries nothing in ``func``, so the path needs only to settle before the reset can end, one bx cycle after it asserts
   * - func
     - the same bound from ``rst_core_n`` and ``rst_bx_n`` through those clear pins, in place of the bound of 2.0 ns
     - the raw reset's assertion passes the synchronizers' clear pins at any time, and the registers beyond them sample it as an asynchronous input
   * - func
     - the same bound through the clear pins of the gate enable terms and the partitions' reset pins to the ``GATE`` pins of the regional gates
     - the reset-in-progress term holds every gate open from the bx edge at which either reset asserts, so the fall of the other terms at that reset cannot close a gate. The reset term keeps its gating check
   * - func
     - ``set_false_path -setup`` through ``u_part*/scan_in[*]``
     - the hop from one partition's lockup latch to the next partition's first flop is a half-cycle path, and no data crosses it while ``scan_en`` is 0
   * - shift
     - ``scan_en`` at 1
     - every scan flop takes its scan input and every regional gate is forced open
   * - shift
     - ``scan_mode`` at 1
     - the reset synchronizers are bypassed, so no flop is reset while the chains shift
   * - shift
     - ``rst_core_n``, ``rst_bx_n`` at 1
     - the tester holds both reset pins inactive, because they still clear the first synchronizer stages

Each partition chain leaves through a lockup latch that launches on the falling clock edge, so the path to the next partition's first flop across the south channel has half a cycle and was 0.17 ns short in flat timing. In ``func`` case analysis holds ``scan_en`` at 0 and every scan flop takes its functional input, so nothing on a ``scan_in`` pin reaches a register. The sign-off equivalence check shows this, because it holds ``scan_en`` at 0 and finds the netlist equal to the RTL, in which ``scan_in`` drives no register. The exception also covers the paths from the top's ``scan_in`` ports into ``u_part0``. Hold through these pins stays timed, and ``shift`` times the paths in full.

The reset pins' input delay counts from the clock edge at the pin, not from the mean register arrival like the other ports, because the bound of 2.0 ns on their route to the synchronizers' clear pins is taken without clock latency. The bound names those pins: with the clear arcs on, a bound from the pins alone also held every path through the synchronizers' clear pins, and in r30's route stage it failed four antenna diodes on the reset logic by 1.855 ns. The synchronized resets leave the south centre as timed signals to the partitions and the top's own registers. Their recovery and removal are checked against their own clock, with the partitions' reset budget of 3.5 ns at the partition pins. Each uplink lane registers the core reset once in its own region, so the release that reaches about 1,500 lane registers leaves a flop beside them and not the ungated leg at the south centre. The lane's reset asserts at once through that register's own reset and ends one lane clock later, while the lane's gate is still held open for the reset.

The assertion of an internal reset is timed with the timer's clear and preset arcs on. It reaches ``mx*_ready`` through the clear pins of the partitions' ready registers and ``st_valid`` through those of the status reply, each against its port's output delay. The uplink output queues take the lane reset synchronously, so no clear arc reaches ``ul*_valid`` or ``ul*_data``, and their clear is a bx-to-core path of one core cycle from the retiming register through the clear pin of the lane reset register. On the clock-tree database of commit aceb941, in which the queue still took its reset through its clear pins, the assertion reached ``ul1_valid`` 1.656 ns later than the output delay allows at the slow corner, after the top's reset net and the lane's reset tree.

Partition views
---------------

The top reads each partition as an abstract LEF and one Liberty model per corner, written into ``build/hit_partition/abstract/`` from the partition's placed database (later from its routed one) by ``make hit_partition-abstract``. The LEF obstructs every layer up to TopMetal1 over the whole partition, so no top-level wire below TopMetal2 crosses a partition, and it carries the partition's TopMetal1 supply pins.

Each corner is written in an OpenROAD session of its own. With several corners loaded, the fast view takes the slow corner's clock to output and hides hold misses at the top. The models are written from a copy of the partition's ``func`` constraints without ``set_driving_cell``, because ``write_timing_model`` adds the input driver's delay to every arc, the clock pins included. The arcs therefore leave out the partition's clock tree until the views are written from a database that has one. With the clear and preset arcs on in that copy, each model carries arcs from ``rst_core_n`` and ``rst_bx_n`` to ``mx0_ready`` and ``mx1_ready``.
