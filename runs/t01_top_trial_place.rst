Top trial placement (t01)
=========================

The placed runs of ``ishim_hf`` with the partition's abstract views, timed at the slow corner with ideal clocks, 5% derates and 3% setup uncertainty. They drove three RTL changes at the top and found one flow fault.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Top RTL
     - Partition view
     - Cells placed
     - WNS / TNS (ns)
     - Hold, fast (ns)
   * - t01a
     - first complete RTL
     - depth 16, 1171.2 x 816.5 um
     - about 12,500
     - +0.005 / 0
     - not read
   * - t01b
     - closing decision in the cycle after the last write
     - depth 16
     - 13,791
     - -1.511 / -483.0
     - -0.093
   * - t01c
     - lane-local copies of the counter and close delay, parallel compares
     - depth 16
     - 13,978
     - -0.012 / -0.012
     - -0.049
   * - t01d
     - restart flag for tags from before a BC0
     - depth 32, 1186.1 x 926.1 um
     - 14,535
     - -0.212 / -0.585
     - -0.090
   * - t01e
     - as t01d; placement removes rebuffer chains and repairs by sizing
     - depth 32
     - 14,511
     - +0.010 / 0
     - -0.090

Die of t01d: 6,300.0 x 1,054.6 um, centre region 1,491.4 um, channels between partitions 39.84 um, standard cells at 15.7% of the top's rows. The layout picture is ``images/t01_top_place.png`` (partitions grey, SRAMs red, top cells blue).

t01b: the counter's fan-out
---------------------------

Moving the close decision into the cycle after the last write brought every hit's age within the bound of 9 crossings, and put the crossing counter, a bx register at the south centre, in front of about thirty compares in each lane::

   Startpoint: crossing[*]_reg (bx, south centre)
   Endpoint:   u_lane1.u_reorder_control.slot_count_q[*]_reg
   about 20 logic levels and 36 stages with buffers, 1.7 ns of buffers before the first gate
   slack -1.511

Each lane now keeps its own core-domain copies of the counter and of the clamped close delay, loaded with the next value in the core cycle before each bx edge, and the age, window and counter compares run in parallel. The uplink transfers of all twelve top bench runs are identical before and after, cycle by cycle (t01c).

t01d: a rebuffer chain
----------------------

The worst path of the last run starts at ``ul1_ready`` (input delay 3.8 ns) and ends at the lane's read index. Of its 4.1 ns inside the block, 2.5 ns are a chain of 29 ``rebuffer*`` cells (``sg13g2_buf_1``, fan-out 1 each) that timing repair strung on the path::

   4.526 ^ rebuffer3598/X (sg13g2_buf_8)
   5.083 ^ rebuffer3621/X (sg13g2_buf_1)
   ...   28 more single-fanout rebuffer stages
   7.590 ^ rebuffer3599/X (sg13g2_buf_1)
   7.905 v u_lane1.u_reorder_control.read_index_q[0]_reg/D
  -0.212   slack (VIOLATED)

The placed top holds 355 such cells and the partition 6. The logic of the path is about 1.6 ns, so the miss is the repair's, not the RTL's. The placement stage now finds every ``rebuffer`` cell whose only load is another one (24 cells in this run), removes them and repairs the paths again by sizing and pin swaps alone. t01e, the same RTL and views, then meets setup at the slow corner with +0.010 ns.

Also seen
---------

- The core reset from ``u_reset_control`` to ``u_part0/rst_core_n`` was the only failing endpoint of t01c (-0.012 ns): one ``sg13g2_buf_2`` drove 0.4 pF against the partition view's 4.14 ns input setup. The reset tree is to be buffered as a clock-like net in the tree stage.
- ``mx1_valid`` of the partition loads its pin with 0.22 pF because the placer puts the input buffer far from the pin; port buffers are to be held at the pins.
- t01a to t01c used the depth-16 partition view; t01d is the first with the view of the depth-32 partition, so its die grew from 6,255.8 x 948.8 to 6,300.0 x 1,054.6 um.

Checks
------

``check_setup`` is clean in both modes, the power grid is clean on VDD and VSS with 600 vias onto the partitions' TopMetal1 pins, and no top cell lies over a partition. The early sign-off of the synthesized top passes lock, sdc, constrained and exceptions. Not run: clock trees, routing, extraction and every sign-off check after placement.
