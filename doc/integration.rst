Integration
===========

Ishim-HF is delivered as one hard macro, ``ishim_hf``, placed below the matrix with its lane pins on the north edge and its clock, reset, uplink, downlink and scan pins on the south edge. It contains four copies of the hardened partition ``hit_partition``, which the chip does not see.

What the chip provides
----------------------

Clocks
~~~~~~

Both functional clocks come from the chip's clock generator, and neither is asynchronous to the other. ``clk_bx`` must have its rising edges aligned with every third rising edge of ``clk_core``, because every path between them is timed as a single-cycle core path with no synchronizer. The skew between the two clocks at the block's pins must therefore be kept within the chip's clock budget, and the block's own bx and core trees agree within 0.7 ns at every crossing. Both clocks enter at the south centre.

In scan shift, the test clock from the pad must drive both ``clk_core`` and ``clk_bx``, with ``scan_en`` and ``scan_mode`` at 1. The regional gates are then forced open.

Resets
~~~~~~

``rst_core_n`` and ``rst_bx_n`` are active low and may be asserted and released at any time, either one alone. Each is synchronized inside the block. The clocks must run during a reset for the synchronizers to release it, and for the core reset to assert, because it is retimed to bx edges. What each reset alone does is given in the interface chapter, section "Resets".

Supply
~~~~~~

The block has one supply pair, ``VDD`` and ``VSS``, which also supplies the SRAM arrays. It is fed at the south edge on the TopMetal1 stripes, and the chip's grid must connect there on TopMetal2. The block's own share of the static IR-drop limit is 1.0% inside a partition and 1.5% at the top, so the chip's grid must deliver the supply at the south edge within the rest of its budget.

Matrix lanes
~~~~~~~~~~~~

Each of the eight matrix lanes is a valid/ready port on ``clk_bx`` with the word format and handshake of the interface chapter. The matrix must keep valid and data stable until a transfer, and must send each lane's hits in crossing order. The two lanes of a partition are merged in tag order, so skew between them costs no hit. The matrix's crossing numbering must agree with the block's crossing counter, which the chip aligns with BC0, because hits are sorted by their ``bx_tag``.

Uplink
~~~~~~

The two uplink lanes are valid/ready ports on ``clk_core`` towards the serializers. The serializer may lower ``ul*_ready`` at any time. Backpressure delays hits and loses none.

Downlink
~~~~~~~~

Configuration arrives as in-band packets on ``dl_data``, sampled at every bx edge, with no flow control. Each packet starts with the sync word and carries a fixed number of payload words on consecutive bx edges. Register read replies appear on ``st_data`` with ``st_valid``. The framing, the commands and the register map are given in the interface chapter, section "Downlink packets". A packet cut by a reset is discarded and must be sent again.

Hand-off views
--------------

``make views`` builds the hand-off views of the top into ``build/ishim_hf/`` and those of the partition into ``build/hit_partition/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed layout, with the SRAM and standard-cell layouts merged
   * - LEF
     - the abstract of the block, with pins, obstructions and supply pins
   * - Liberty
     - one timing model per corner (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``)
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - extracted parasitics for the RC max and RC min corners
   * - SDC
     - one file per mode, ``func`` and ``shift``

Known limits
------------

The latency bound of the interface chapter, section "Latency", holds only within the load limit derived in the design chapter, section "Latency bound and load limit". In each uplink lane, with the close delay at 2 and the uplink ready, a crossing may bring at most five hits, no more than two of them on one matrix lane, and any m consecutive crossings at most 3m + 3 hits. Above that load, and under uplink backpressure, hits are delayed and none is lost.

Two counters per uplink lane show what was dropped. ``LATE0`` and ``LATE1`` count hits that reached the merge after their crossing had closed, which only disorder from the matrix beyond the close delay or a tag from before a BC0 causes. ``FULL0`` and ``FULL1`` count hits dropped because their crossing already held 64 hits in that lane. Both saturate, and a write clears them. ``NOSTROBE`` in each partition counts hits with no valid code. The chip's readout should poll these counters, because a nonzero count is the only sign of a dropped hit.

A reset of either domain discards every hit inside the block. The bx reset alone still asserts asynchronously and can lower ``mx*_ready`` later than its output delay allows, as the design review lists. Until that is fixed, the chip should reset the matrix together with ``rst_bx_n``.
