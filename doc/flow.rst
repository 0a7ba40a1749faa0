Implementation flow
===================

The partition ``hit_partition`` is implemented by its own Yosys and OpenROAD scripts, one script a stage, driven by make from the repository root. Each stage starts from the checkpoint of the stage before and writes its own. Kit files are read where the PDK installs them: the standard cells and SRAMs from ``$PDK_ROOT/ihp-sg13g2/libs.ref`` and the layer RC values from the IHP platform of OpenROAD-flow-scripts (``setRC.tcl``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Tool
     - Checkpoint
   * - ``hit_partition-synth``
     - ``flow/hit_partition/synth.tcl``
     - Yosys
     - ``1_synth.v``
   * - ``hit_partition-floorplan``
     - ``flow/hit_partition/floorplan.tcl``
     - OpenROAD
     - ``2_floorplan.odb``
   * - ``hit_partition-pdn``
     - ``flow/hit_partition/pdn.tcl``
     - OpenROAD
     - ``3_pdn.odb``
   * - ``hit_partition-place``
     - ``flow/hit_partition/place.tcl``
     - OpenROAD
     - ``4_place.odb``, ``4_place.def``
   * - ``hit_partition-constraints``
     - ``flow/hit_partition/constraints.tcl``
     - OpenROAD
     - ``reports/constraints_func.txt``, ``reports/constraints_shift.txt``
   * - ``hit_partition-image``
     - ``scripts/layout_image.py``
     - KLayout
     - ``reports/4_place.png``

Checkpoints, logs (``logs/``) and reports (``reports/``) are written under ``build/hit_partition/``. The clock tree, routing and ECO stages will follow as ``5_cts``, ``6_route`` and ``7_eco`` in the same folder and with the same scheme.

A stage reruns when the content of its inputs changes, not their dates. Before each stage, ``scripts/stamp.sh`` writes the md5 sums of the stage's scripts, settings, constraints and (for synthesis) every RTL file in ``rtl/partition/files.f`` to ``build/hit_partition/STAGE.inputs``, and rewrites that file only when a sum changes. A fresh checkout therefore does not rebuild a stage whose inputs are unchanged. The thread count is a make variable (``THREADS``, 4 by default) and is part of every stamp, so that a run repeats exactly.

Settings for the partition are kept in ``flow/hit_partition/settings.tcl``, grouped by stage. Shared procedures (reading the kit, the corners and the constraints) are in ``flow/common/kit.tcl``, and scan stitching is in ``flow/common/scan_stitch.tcl``. Both levels use them.

Synthesis
---------

The RTL is read with ``read_slang`` and flattened. SRAMs and the clock gate cell are black boxes from their Liberty views. Registers marked ``keep`` (the wake copies of the lane valid registers) are moved into a module of their own until the cells are mapped, because opt_merge would otherwise fold each copy into the equal lane register. Flops are mapped with ``dfflibmap`` and logic with ABC against the slow Liberty, using a delay-oriented script (``flow/common/abc.script``) with an 8.333 ns target. Multipliers use Booth encoding and adders a Kogge-Stone carry tree.

Every flop is named after the register bit that it drives (``u_fifo.read_index_q[0]_reg``), so that the netlist can be compared with the RTL register by register. ``reports/synth_stat.txt`` first counts cells and area without the netlist buffers and ties, then with them.

Floorplan
---------

The floorplan follows the data flow. Lane words enter at the north edge and the results leave at the south edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - lane pins
     - north edge, ``mx0`` over the west half and ``mx1`` over the east half, in the order ``data[0]`` to ``data[47]``, ``valid``, ``ready``, west to east
   * - input registers and hit FIFO
     - north band, 180 um deep
   * - bin tables (two 256x16)
     - side by side below the north band, centred, pins facing south (R0)
   * - scaling datapath
     - middle
   * - offset SRAM (512x64)
     - south-west corner, pins facing north (MX)
   * - walk SRAM (512x16)
     - south-east corner, pins facing north (MX)
   * - output buffer
     - north of the south SRAM row
   * - other pins
     - south edge, in the gap between the two south SRAMs, east of the middle
   * - south pin buffers, wake copies and their gates
     - gap between the south SRAMs, an exclusive region that no other cell may use

The core is sized from the cell area after scan replacement and the SRAM area at 53% utilization, with the aspect ratio of the planned 1,200 x 930 um. Its width may not fall below what the south row needs: both SRAMs (784.48 and 236.80 um), and a gap that clears both 40 um halos by 60 um and holds the 119 south pins at 0.96 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area after scan replacement
     - 240,544 um2
   * - SRAM area
     - 251,666 um2
   * - core area at 53%
     - 928,700 um2
   * - width from the aspect ratio
     - 1,094.7 um
   * - south row minimum
     - 784.48 + 236.80 + 140.00 = 1,161.28 um
   * - core
     - 1,161.60 x 801.36 um (212 rows)
   * - die
     - 1,171.20 x 816.48 um

The south row therefore sets the width, and the area sets the height. The core is smaller than the planned 1,200 x 930 um because the synthesized partition is smaller than the plan's estimate.

Every SRAM has a 40 um halo in which no cell is placed. Rows are cut round the halos, since IHP needs no tap cells. A 40 um halo lets global routing pass the SRAM channels, where 20 um has failed on this kit. The channel between the two bin tables is exactly two halos wide, so it holds no cells.

Routing tracks on Metal1 to Metal5 are made at 0.48 um in x and 0.42 um in y, which matches the cell grid better than the kit's own tracks.

Power grid
----------

There is one supply pair, ``VDD`` and ``VSS``. SRAM ``VDD!`` and ``VDDARRAY!`` are connected to ``VDD`` and ``VSS!`` to ``VSS``. Metal1 followpins run along every row. TopMetal1 straps (2.2 um wide at a 75.6 um pitch) carry the grid and are the partition's supply pins, where the top joins them from TopMetal2. The SRAM supply pins run upright on Metal4, so each SRAM has a macro grid of Metal5 straps (2 um at a 20 um pitch) that crosses them and is joined to TopMetal1 above. The stage ends with ``check_power_grid`` on both nets.

Placement
---------

Tie cells and port buffers are inserted first. The south pin buffers, the wake copy registers and the gates between them and the wake pin are put in the south gap region. Global placement is wirelength-driven at a target density of 0.62, because its timing-driven and routability-driven options leave the result unchanged in the installed OpenROAD. Scan chains are then stitched by location (six core chains and two bx chains, each clock domain ordered in a serpentine through 40 um bands and cut into chains of equal length). ``repair_design``, ``repair_timing -setup`` and ``repair_design`` again follow with placement parasitics, then detailed placement.

Case analysis in the functional constraints makes ``scan_en`` a constant, and ``repair_design`` does not buffer a constant net. The case analysis is therefore lifted for the first ``repair_design``, which builds the buffer tree of the 2,200 scan enable pins, and the constraints are read again before ``repair_timing``.

The stage fails on an illegal placement (``check_placement``), an open supply (``check_power_grid`` and any cell supply pin without a net) or an unclean ``check_setup`` (an unconstrained endpoint, a missing clock or delay, a loop). Reading a constraint file fails on any warning, so that a constraint that matches nothing stops the stage. Timing before the tree is reported at the slow corner with ideal clocks (``reports/place_setup.txt``) and hold at the fast corner (``reports/place_hold.txt``), and ``reports/place_summary.txt`` holds the worst and total slack and the design area. After the checkpoint is written, a trial global route with the layer adjustments of the settings (0.65 on Metal2, 0.5 on Metal3, 0.15 above) stops the stage if the halos and channels overflow.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed database and the flow's settings to the floorplan and scan targets. It prints one line an item and exits with an error when any item fails or cannot be read.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - utilization
     - cells and SRAMs over the core within 50 to 57% (53% planned, 2 to 3 points added by repair)
   * - macros
     - inside the core, on the manufacturing grid, fixed, no overlap
   * - halos
     - no cell within 40 um of an SRAM
   * - orientation
     - bin table pins face south, offset and walk SRAM pins face north
   * - lane pins
     - north edge, in column order, ``mx0`` west and ``mx1`` east of the middle
   * - south pins
     - every other signal pin on the south edge east of the middle
   * - scan
     - every flop is a scan flop, each chain runs from ``scan_in[k]`` to ``scan_out[k]`` within one clock domain, and the chains hold every flop
   * - routing
     - signal layers within Metal1 to the specification's top layer (Metal5), grid and supply pins on TopMetal1, pins on their layers, no supply wire above TopMetal1

``make check-floorplan-selftest`` runs the check with a settings file from ``tests/cases/`` that routes signals up to TopMetal1, and passes only when the check fails on the routing layer item.

``make ci-flow`` runs synthesis, floorplan, power grid and placement, reads both modes' constraints on the placed database (``hit_partition-constraints``), and runs the floorplan check and its self-test.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Value
   * - synthesis
     - cells without buffers and ties, SRAMs included
     - 10,859
   * - synthesis
     - cell area without buffers and ties
     - 208,518 um2
   * - floorplan
     - utilization
     - 52.9%
   * - placement
     - design area, utilization
     - 509,000 um2, 55%
   * - placement
     - worst setup slack, slow corner, ideal clocks
     - -0.048 ns
   * - placement
     - total negative setup slack
     - -0.098 ns
   * - placement
     - worst hold slack, fast corner, before hold repair
     - -0.235 ns
   * - placement
     - trial global route overflow
     - 0
   * - all
     - run time of ``make ci-flow`` on four threads
     - 47 s

The two failing endpoints are ``u_pipeline.s4_base_q[15]_reg`` (from ``u_pipeline.s3_fields_q[9]_reg``, 18 cells deep) and ``out_data[0]_reg`` (from ``u_pipeline.s5_valid1_q_reg``). Hold is repaired after the clock tree, so the hold figure is not a result. All figures rest on the SRAMs' own Liberty views at each corner.
