Interface
=========

This chapter specifies what is seen at the ports and registers of ``ishim_hf`` and of its partition ``hit_partition``. It is written to verify from: every number that a testbench or the reference model needs is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
     - Use
   * - ``core``
     - ``clk_core``
     - 8.333 ns
     - func
     - partitions and top, gated by region
   * - ``bx``
     - ``clk_bx``
     - 25 ns (three core periods)
     - func
     - matrix lanes, downlink, FIFO write sides, crossing counter
   * - ``scan``
     - ``clk_core`` and ``clk_bx``
     - 40 ns
     - shift
     - both ports driven by the test clock

Every rising edge of ``clk_bx`` coincides with a rising edge of ``clk_core``. The core edges between two bx edges are called phases 1 and 2, the coinciding edge phase 0. Paths between the two clocks are single-cycle core paths.

``rst_core_n`` and ``rst_bx_n`` are active low and may be asserted and released at any time, except that ``rst_core_n`` must stay low for at least one core period (8.333 ns). A shorter core reset pulse inside the core cycle that starts at a bx edge is ignored, because its synchronizer is released before the next bx edge samples it. ``rst_bx_n`` needs no minimum width. Each is synchronized once at the top in its own domain (two stages, released synchronously) and then retimed by a bx register, so that both internal resets assert and end only at bx edges. The registers that a reset clears take it asynchronously, except those of the uplink output queues. ``mx*_ready`` therefore falls in the bx cycle that begins at the edge at which a reset asserts, in time for its output delay, and is 0 at the next bx edge (see `Resets`_). The uplink output queues are emptied at the first core edge after that bx edge, so ``ul*_valid`` is 0 from that core edge until the reset has ended. A word that an uplink offers in the core cycle before that edge may still be taken at it. An internal reset asserts at the first bx edge after its port falls. When ``rst_bx_n`` is sampled high at bx edge k, the internal bx reset ends at edge k+2; the core reset ends at the first bx edge that follows two core edges at which ``rst_core_n`` was sampled high. The synchronized resets reach the partitions as ``rst_core_n`` and ``rst_bx_n``. With ``scan_mode`` at 1 the synchronizers are bypassed and both internal resets follow ``scan_mode`` alone (inactive). At power-up the registers start in any state, and an internal reset takes effect only at the first bx edge with its port low. Until that edge every output may hold any value.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, south edge centre
   * - ``clk_bx``
     - in
     - 1
     -
     - bx clock, south edge centre
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_bx_n``
     - in
     - 1
     - async
     - bx domain reset, active low
   * - ``mx0_data`` .. ``mx7_data``
     - in
     - 48
     - bx
     - matrix lane words, see `Matrix lane word`_
   * - ``mx0_valid`` .. ``mx7_valid``
     - in
     - 1
     - bx
     - lane word valid
   * - ``mx0_ready`` .. ``mx7_ready``
     - out
     - 1
     - bx
     - lane ready, driven from a register
   * - ``dl_data``
     - in
     - 16
     - bx
     - downlink words, see `Downlink packets`_
   * - ``ul0_data``, ``ul1_data``
     - out
     - 48
     - core
     - uplink words, see `Uplink word`_
   * - ``ul0_valid``, ``ul1_valid``
     - out
     - 1
     - core
     - uplink word valid
   * - ``ul0_ready``, ``ul1_ready``
     - in
     - 1
     - core
     - uplink ready from the serializer
   * - ``st_data``
     - out
     - 16
     - bx
     - register read reply
   * - ``st_valid``
     - out
     - 1
     - bx
     - ``st_data`` holds a reply in this bx cycle
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable; also forces every clock gate open
   * - ``scan_mode``
     - in
     - 1
     - scan
     - test mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - scan
     - chain inputs; chains 0 to 5 core, 6 and 7 bx
   * - ``scan_out``
     - out
     - 8
     - scan
     - chain outputs

Lane ``mxK`` carries columns 16K to 16K+15 of the matrix. Lanes 2k and 2k+1 feed partition k. Uplink lane 0 carries partitions 0 and 1, uplink lane 1 partitions 2 and 3.

Valid/ready handshake
~~~~~~~~~~~~~~~~~~~~~

On every valid/ready port a word is transferred at a rising edge of the port's clock at which valid and ready are both 1. A sender keeps valid and data unchanged until the transfer, with one exception: a reset of either domain empties the partitions' output registers and the uplink output queues, so ``out_valid`` and ``ul*_valid`` can fall without a transfer while a reset acts (see `Clocks and resets`_). A receiver may lower ready at any time. ``mx*_ready`` and ``ul*_valid`` come from registers.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock from the partition's regional gate
   * - ``clk_bx``
     - in
     - 1
     -
     - bx clock
   * - ``rst_core_n``, ``rst_bx_n``
     - in
     - 1
     - core, bx
     - synchronized resets from the top, active low
   * - ``bc0``
     - in
     - 1
     - bx
     - 1 from bx edge n+1 to edge n+2 for a BC0 header sampled on ``dl_data`` at edge n, the signal that restarts the top's counter at edge n+2 (see `Crossing counter`_)
   * - ``sequence_wrap``
     - in
     - 1
     - bx
     - 1 in the bx cycle before each edge at which the top's ``Q`` passes from 4095 to 0
   * - ``mx0_data``, ``mx1_data``
     - in
     - 48
     - bx
     - lane words; ``mx0`` gives partition columns 0 to 15, ``mx1`` columns 16 to 31
   * - ``mx0_valid``, ``mx1_valid``
     - in
     - 1
     - bx
     - lane word valid
   * - ``mx0_ready``, ``mx1_ready``
     - out
     - 1
     - bx
     - lane ready, from a register
   * - ``out_data``
     - out
     - 48
     - core
     - partition output word, see `Partition output word`_
   * - ``out_crossing``
     - out
     - 13
     - core
     - uplink crossing of the output word, valid with ``out_valid``, from a register (see `Lane tag mapping`_)
   * - ``out_valid``
     - out
     - 1
     - core
     - output word valid, from a register
   * - ``out_late``
     - out
     - 1
     - core
     - the output word is a late hit, valid with ``out_valid``, from a register (see `Lane tag mapping`_)
   * - ``out_ready``
     - in
     - 1
     - core
     - output ready; reaches only the output buffer
   * - ``out_oldest``
     - out
     - 12
     - core
     - progress: the sequence number of the oldest crossing held, see `Progress`_
   * - ``out_oldest_valid``
     - out
     - 1
     - core
     - ``out_oldest`` is valid, see `Progress`_
   * - ``cfg_valid``
     - in
     - 1
     - bx
     - ``cfg_data`` carries a word of a packet for this partition
   * - ``cfg_data``
     - in
     - 16
     - bx
     - configuration packet word, header first
   * - ``cfg_rdata``
     - out
     - 16
     - bx
     - value of the register named by the last read packet
   * - ``wake``
     - out
     - 1
     - core
     - clock request for the partition's regional gate
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan
     - chains 0 to 5 core, 6 and 7 bx

The top concatenates chain k of ``u_part0`` to ``u_part3`` and its own chain k into its ``scan_in[k]`` to ``scan_out[k]`` path.

Word formats
------------

Matrix lane word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``bx_tag``
     - crossing in which the hit was recorded
   * - 18:12
     - ``row``
     - pixel row, 0 to 127
   * - 22:19
     - ``column``
     - column within the lane, 0 to 15
   * - 31:23
     - ``tot``
     - time over threshold
   * - 38:32
     - ``code0``
     - TDC code at strobe 0
   * - 45:39
     - ``code1``
     - TDC code at strobe 1
   * - 46
     - ``valid0``
     - ``code0`` is valid
   * - 47
     - ``valid1``
     - ``code1`` is valid

Partition output word
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 14:0
     - ``time``
     - signed time within the crossing, -16384 to 8191, in units of 25 ns / 8192
   * - 23:15
     - ``tot``
     - as received
   * - 30:24
     - ``row``
     - as received
   * - 35:31
     - ``column``
     - column within the partition: lane 0 gives ``column``, lane 1 gives 16 + ``column``
   * - 47:36
     - ``crossing``
     - the sequence number s that the partition gave the hit's ``bx_tag`` (see `Lane tag mapping`_)

Uplink word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - ``time``
     - time within the crossing, 0 to 8191, in units of 25 ns / 8192 (3.05 ps)
   * - 21:13
     - ``tot``
     - time over threshold
   * - 28:22
     - ``row``
     - pixel row
   * - 33:29
     - ``column``
     - column within the partition
   * - 35:34
     - ``partition``
     - partition number; the matrix column is 32 x ``partition`` + ``column``
   * - 47:36
     - ``crossing``
     - assigned crossing

Hit processing
--------------

Each hit is converted with integer arithmetic as follows. ``A`` is the active bin-table bank, ``R`` the current reciprocal of the delay-line length and ``PHASE`` the register of that name, all as they stand when the hit is issued from the hit FIFO.

1. ``pixel`` = 128 x ``column`` + ``row``, with the 5-bit partition column.
2. A hit with ``valid0`` and ``valid1`` both 0 is dropped and counted in ``NOSTROBE``.
3. ``t0`` = bin table 0 at ``{A, code0}``, ``t1`` = bin table 1 at ``{A, code1}`` (16-bit unsigned, in fine units of the delay line).
4. ``T0`` = floor(``t0`` x ``R`` / 65536) and ``T1`` = floor(``t1`` x ``R`` / 65536), in time units.
5. ``avg`` = floor((``T0`` + ``T1`` - 1024) / 2) when both codes are valid, ``T0`` when only ``valid0`` is 1, and ``T1`` - 1024 when only ``valid1`` is 1. The strobes are 1024 time units (3.125 ns) apart.
6. ``offset`` = byte ``pixel`` mod 8 of offset word ``pixel`` / 8 (bits 8b+7 to 8b), unsigned, in units of 8 time units.
7. ``walk`` = walk word at address ``tot``, 16-bit unsigned, in time units.
8. ``t`` = ``PHASE`` - ``avg`` - 8 x ``offset`` - ``walk``, clamped to -16384 .. 8191, is the output ``time``.

The top then rebins: a hit whose ``time`` is negative moves to the previous crossing with ``time`` + 8192, and a result still below 0 is set to 0. The previous crossing is the one before the hit's crossing in the crossing sequence, so the crossing before crossing 0 of a count is the last crossing of the count before it (see `Merge and reorder buffer`_). The uplink ``time`` is 0 to 8191.

Delay-line tracking
~~~~~~~~~~~~~~~~~~~

Each hit with both codes valid updates the running length ``L``, kept as a 24-bit value ``Lq`` with 8 fraction bits, in the order in which hits are issued:

``Lq`` = ``Lq`` + floor((256 x (``t1`` - ``t0``) - ``Lq``) / 2^n)

with ``n`` from ``TRACK``, the division rounding towards minus infinity and the result clamped to 2048 x 256 .. 65535 x 256 + 255. ``L`` = floor(``Lq`` / 256). No hit updates ``Lq`` while ``TRACK.freeze`` is 1, and a ``LENGTH`` write sets ``L`` then too. A divider recomputes ``R`` = floor(2^26 / ``L``) continuously, one quotient bit per core cycle, and a hit is scaled with the newest finished quotient. ``R`` therefore follows a change of ``L`` within 40 core cycles of clock. After a core reset ``L`` = 6400 and ``R`` = 10485, and a write to ``LENGTH`` sets ``R`` on the next finished division.

With ``L`` unchanged the conversion is exact. While ``L`` moves, a hit may be scaled with the ``R`` of an ``L`` up to 40 core cycles older.

Partition behaviour
-------------------

Lane input and hit FIFO
~~~~~~~~~~~~~~~~~~~~~~~

A lane word accepted at a bx edge is held in the lane's input register, its head, and written to the hit FIFO at a later bx edge. Up to two words are written per bx edge. Heads are written in tag order by 12-bit modular compare, lane 0 first on equal tags. The tags are the sequence numbers that the partition gives the lane words at its ports (see `Lane tag mapping`_), so they order the crossing sequence, across a BC0 too. Late hits take no part in this order.

A lane's next hit is the hit in its skid entry or, with the skid entry empty, the word offered at its port. A head leads when it is late, or when its own lane's next hit is older than it and not late, which only disorder of the lane's tags can cause. A head may go before the other lane's next hit when it leads, when that lane has no next hit or a late one, or when that hit is newer than the head (for lane 0's head, also when their tags are equal). At each bx edge the heads are written as follows.

.. list-table::
   :header-rows: 1

   * - Heads
     - Written first, with room for one
     - Written second at the same edge, with room for two
   * - one
     - the head, if it may go before the other lane's next hit
     - none
   * - two, exactly one of them leading
     - the leading head
     - the other head, if it may go before the next hit of the first head's lane
   * - two, both or neither leading
     - the older head, lane 0's on equal tags
     - the other head, if it may go before the next hit of the first head's lane

A head that is not written is held. A lane whose head is held lowers its ``ready`` from the bx edge after the hold begins (one more word may be accepted at that edge into its skid entry) and keeps it low until the held hits are written. A hit in one input register is therefore held while the other lane offers an older one, and a leading head never holds its own lane behind it. The partition sends the hits of two busy lanes in crossing order, and a lane that sends its own hits in crossing order is never overtaken by more than the other lane's one held hit.

The FIFO holds ``HIT_FIFO_DEPTH`` words (32) and is read by the core side at most once per core cycle, only when the output buffer has room for every hit in flight. Nothing stalls inside the pipeline. The partition sends hits in the order in which they were written to the FIFO, less the dropped ones.

A word that is offered at a lane port and not accepted at that bx edge waits there. A waiting word that is not late becomes old at the 1,024th bx edge after its first offer if it is not accepted at that edge either, so a word accepted within 1,024 bx edges of its first offer is never old, whatever its tag. Only a long uplink stall or a long core reset can make a word old. A partition settles at the bx edge at which the oldest hit inside has an age of 1,024 to 2,047, or at the bx edge after the one at which a port word becomes old. While it settles, a lane accepts only a kept word, and the partition ends settling once it holds no hit that is not late, keeps no word and no port word is old. If no port word is old at the settle edge, the kept words are the words offered at that edge. Whenever the settling partition is empty and keeps no word, the older of its old port words is kept, alone, and the other lane accepts nothing until that word has left. Two port words are ordered by modular compare while neither is old, an old word is older than one that is not, and two old words keep the order that held when the second became old. A word that is not kept takes no part in the lane order. While ``rst_core_n`` is low, the age of an old word stops at 1,984 crossings: from the bx edge at which an old word reaches that age, its s follows ``Q`` - 1,984, so that a core reset of any length leaves every sequence number within 2,048 crossings of ``Q`` when the block starts again, which it does empty. Under an uplink stall the ages run on, because the hits held at the top keep theirs. Its crossing number is not changed (see `Lane tag mapping`_). Two words that have both waited 1,984 crossings or more at the ports of different partitions of one uplink lane carry the same s, so they leave in either order between them, each with its own crossing. The hits inside a partition therefore never lie more than about 1,030 crossings apart, whatever the length of a stall or a reset, so the modular compares of the lane order and of ``out_oldest`` hold.

``mx*_ready`` is 0 while either reset is asserted and from the bx edge at which either synchronized reset asserts. It rises at the first bx edge at which neither reset is asserted (edge k+3 when ``rst_bx_n`` is sampled high at edge k). A word offered at that edge is accepted if ``ready`` is 1 and is then processed normally.

Configuration issue slot
~~~~~~~~~~~~~~~~~~~~~~~~

Register writes, bank swaps and SRAM writes for the partition take an issue slot of their own: in that core cycle no hit is read from the FIFO. Commands and hits are applied in issue order, so a hit issued before a command sees the old state and a hit issued after it the new state. Every command is issued within six core cycles of the bx edge that delivers its last packet word.

Progress
~~~~~~~~

``out_oldest_valid`` is 1 while the partition holds a hit that is not late anywhere (input registers, skid entries, FIFO, pipeline or output buffer), including a hit that will be dropped, and while it settles with a word that is not late waiting at a lane port (see `Lane input and hit FIFO`_). A partition that holds only late hits and no such port word reports 0. ``out_oldest`` is then the oldest sequence number s (12-bit modular compare) among the hits that are not late in the output register, in the pipeline stages, in the input registers and skid entries, and in the first entry that is not late of the output buffer and of the FIFO. While no input register or skid entry holds a hit that is not late, the older of the settling partition's waiting port words that are not late is a term too, so that the window cannot pass a word that waits. In crossing order the oldest of the stream is the next hit to leave. Both are registered and may lag the partition's content by up to two core cycles after its regional gate opens. Because a hit needs more than ten core cycles from its lane to the top's merge, the lag never lets a crossing close early. ``out_oldest_valid`` falls at the bx edge at which either reset asserts.

Wake
~~~~

``wake`` is 1 while an input register holds a hit, while any hit is in the FIFO, pipeline or output buffer, while the partition settles with a word that is not late waiting at a lane port, and while ``R`` does not yet belong to the current ``L`` (at most 40 core cycles after ``L`` changes). It rises in the core cycle after the bx edge at which a first hit is accepted, so that the partition's regional gate opens on the next core edge. Configuration commands do not raise ``wake``; the top's gate runs the partition's clock for them.

Top behaviour
-------------

Crossing counter
~~~~~~~~~~~~~~~~

The crossing counter ``C`` is a 12-bit bx register. It is 0 while the internal bx reset acts and counts up by one at each later bx edge, wrapping from 4095 to 0. When ``rst_bx_n`` is sampled high at bx edge k, ``C`` is 0 after edges k to k+2 and 1 after edge k+3. When a BC0 packet's header is sampled on ``dl_data`` at bx edge n, ``C`` is 0 after edge n+2 and counts on from edge n+3. Tags and the uplink ``crossing`` are values of ``C``.

Beside ``C`` the block keeps the crossing sequence ``Q``, which a BC0 does not restart, and the sequence numbers and lengths of the current count and the two counts before it. The partitions and the reorder buffer work on sequence numbers, so a BC0 changes neither the order of the crossings nor their distance from one another. The top holds ``Q`` and the register that restarts the count. ``C`` and the other registers of the table are held in the partitions, where the lane tag mapping uses them.

Each partition keeps its own copy of ``C``, ``Q``, ``B``, ``L``, ``P``, ``N``, ``P2``, ``N2`` and ``F``, clocked by ``clk_bx``, cleared by its ``rst_bx_n`` to the reset values of the table and loaded as the table says at each edge at which its ``bc0`` pin is 1. Its ``Q`` counts up at every edge and is set to 0 at each edge at which its ``sequence_wrap`` pin is 1. The top drives ``bc0`` from the register that restarts its own counter and ``sequence_wrap`` from its ``Q`` (1 while ``Q`` is 4095), so the copies hold the top's values after every bx edge. A copy that differs, after an upset or after a power-up without a bx reset, agrees again once the top's ``Q`` has wrapped and three BC0s have followed: ``Q`` at the wrap, ``C``, ``L`` and ``F`` at the first BC0, ``B`` at the first BC0 after the wrap, ``P`` and ``N`` one BC0 later and ``P2`` and ``N2`` one more later. The top's counter also takes its reset values at the edge at which the bx reset asserts, and a copy takes them from the reset itself right after that edge.

The BC0 contract at a partition's pins is that ``bc0`` is 1 for exactly one bx cycle, two such cycles lie at least two edges apart, and it is 0 while the partition's ``rst_bx_n`` is low. Crossing 0 of the new count is the bx cycle that starts at the edge at which ``bc0`` falls (n+2), so the matrix's words of the new count are offered at edge n+3 or later.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - After a bx reset
     - At a BC0 (edge n+2)
     - Meaning
   * - ``Q``
     - 12
     - 0, then steps as ``C``
     - counts on
     - sequence number of the current crossing; up by one at each bx edge at which ``C`` steps or restarts, wrapping from 4095 to 0
   * - ``B``
     - 12
     - 0
     - the value of ``Q`` after that edge
     - sequence number of crossing 0 of the current count, so that ``Q`` = ``B`` + ``C`` (mod 4096)
   * - ``P``
     - 12
     - 0
     - the previous ``B``
     - sequence number of crossing 0 of the previous count
   * - ``N``
     - 13
     - 4096
     - ``C`` + 1 before that edge if ``F`` is set, else 4096
     - length of the previous count, up to 4096: its crossings 0 to ``N`` - 1 have the sequence numbers ``P`` to ``P`` + ``N`` - 1
   * - ``P2``
     - 12
     - 0
     - the previous ``P``
     - sequence number of crossing 0 of the count before the previous one
   * - ``N2``
     - 13
     - 0
     - the previous ``N``
     - length of the count before the previous one; 0 when none is known
   * - ``L``
     - 12
     - 4095
     - ``C`` before that edge
     - number of the crossing before crossing 0 of the current count
   * - restart flag ``F``
     - 1
     - set
     - set
     - cleared when ``C`` passes from 4095 to 0

A bx reset acts on these registers as a BC0 that ends a full count of 4,096 crossings beginning at sequence number 0, so a hit of crossing 0 rebinned after it goes to crossing 4095. A count that passes 4095 before its BC0 has the length 4,096, so a BC0 exactly 4,096 crossings after the last one, or one crossing after a wrap, leaves every tag of the previous count known. The shortest count between two BC0s is 2 crossings, because a BC0 packet is a sync word and a header.

Lane tag mapping
~~~~~~~~~~~~~~~~

The top passes each matrix lane word to its partition as it is. At each lane port the partition replaces the ``bx_tag`` field with the sequence number s of the hit's crossing, from its copy of the counter, and keeps the other 36 bits, so that it orders its lanes, fills its FIFO and reports ``out_oldest`` in sequence numbers (see `Lane input and hit FIFO`_ and `Progress`_). Every rule of the partition chapter that speaks of a hit's tag means this s. Sequence numbers are compared modulo 4096, so the order holds across any BC0. The hits inside a partition lie within about 1,030 crossings of one another (see `Lane input and hit FIFO`_), and the merge measures every sequence number from its window base (see `Merge and reorder buffer`_), so an uplink stall of any length keeps the order. A partition that never sees a BC0 keeps ``B``, ``P`` and ``P2`` at 0 and gives every tag itself.

The mapping sits in the partition because the top alone cannot hold it. At the top its inputs are the 75 bits of ``C``, ``B``, ``P``, ``N``, ``P2``, ``N2`` and ``F``, which would have to run from the counter at the south centre to the tag pins of all eight lanes. No top wire may cross a partition, so they would run along the 20 um north band, which has about 73 horizontal tracks, and the top could not be routed. The path from a lane pin through the mapping to the partition's tag compare would also lose the mapping's delay from the partition's lane budget. In the partition the mapping lies beside the lane input registers, and its copy of the counter needs only ``bc0`` and ``sequence_wrap`` from the south channel. A copy that took ``B`` from the top on 12 more pins per partition was tried: its 12 bus wires from the south centre left the top's first global route with 5 overflowing gcells beside lane 0's 512x16 after 50 extra iterations (run r22).

A lane word with tag x is given the sequence number of the latest crossing numbered x that has begun, taken from the registers as they stand before the first bx edge at which the word is offered (``mx*_valid`` at 1):

.. list-table::
   :header-rows: 1

   * - Condition, in this order
     - s
     - The crossing is
   * - x <= ``C``
     - ``B`` + x
     - in the current count
   * - ``F`` set and x < ``N``
     - ``P`` + x
     - in the previous count
   * - ``F`` set and x < ``N2``
     - ``P2`` + x
     - in the count before the previous one
   * - otherwise
     - ``B`` + x
     - in the current count's previous pass through 4096 when ``F`` is clear; with ``F`` set, in no known count

All sums are modulo 4096. A word that is not accepted at that edge keeps the s and the late mark of its first offer until it is accepted, however many BC0s pass, except that the s of an old word follows ``Q`` once its age reaches 1,984 crossings while the core reset is asserted (see `Lane input and hit FIFO`_). The partition holds both per lane in bx registers that only the bx reset clears.

The mapping gives every hit its own crossing when the hit is first offered before the next crossing with the same number has begun. For a hit of crossing x whose count a BC0 ends at edge E, that is no later than edge E + x. A hit offered in its own crossing meets this at every count. A hit first offered at an age of ``N`` or more, which only a BC0 at a count not above that age can cause, takes the later crossing with its number: it is not late and leaves with its own tag, among the hits of that crossing. A hit first offered after a third BC0 since its crossing falls to the last row. A word that the last row maps with ``F`` set at its first offer, in no known count, is late, and no other word is. The partition marks such a word at its port, and the mark stays with the hit through the partition and leaves with it on ``out_late``. A late hit keeps the s of the last row, but that s names no crossing, so the partition leaves it out of its lane order and progress, and the top drops it at the merge (see `Merge and reorder buffer`_).

A partition's ``out_oldest`` and the ``crossing`` field of each hit that it sends are therefore sequence numbers. The crossing number for the uplink word is taken at the same first offer and travels with the hit through the partition, which sends it on ``out_crossing``:

.. list-table::
   :header-rows: 1

   * - Condition at the first offer
     - ``out_crossing[12]``
     - ``out_crossing[11:0]``
   * - x = 0 and ``F`` set (crossing 0 of a count that a BC0 or a bx reset began)
     - 1
     - ``L``, the number of the crossing before
   * - otherwise
     - 0
     - x

A waiting word keeps these 13 bits with its s. The top writes into the uplink word's ``crossing`` field the value of ``out_crossing[11:0]``, or 0 when bit 12 is set. For a hit moved to the previous crossing it writes ``out_crossing[11:0]`` - 1 (modulo 4096), or ``out_crossing[11:0]`` itself when bit 12 is set. Every hit therefore leaves with the number that its crossing, or the crossing before it, had when the hit was first offered, however many BC0s and crossings lie in its life, and a late hit's number is never used.

The mapping is combinational from the partition's ``mx*_data`` pins to its lane input registers and lane ordering, beside the held register. It lies inside the partition's lane input budget (see the constraints chapter).

The age of a hit or a sequence number s is (``Q`` - s) mod 4096. It equals (``C`` - x) mod 4096 when no BC0 lies between the hit's crossing and the current one.

Merge and reorder buffer
~~~~~~~~~~~~~~~~~~~~~~~~

Each uplink lane has a reorder window of eight crossings with the sequence numbers ``W`` to ``W`` + 7, one slot per crossing (slot = s mod 8) of 64 entries. ``D`` is the close delay, ``CLOSE`` clamped to 2 .. 8. Sequence numbers are measured from ``W`` modulo 4096, against the limit ``M``, which is (``Q`` - ``W``) mod 4096 + 2047 or 4095, whichever is less.

A hit from either partition of the lane carries its sequence number s in its ``crossing`` field (see `Lane tag mapping`_). It is first rebinned, then handled by its sequence number:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a late hit (``out_late`` at 1), or s beyond the limit ((s - ``W``) mod 4096 above ``M``) while the lane is not held back
     - late: dropped and counted in ``LATEn``, without waiting
   * - s in the window, slot holds 64 hits
     - full: dropped and counted in ``FULLn``
   * - s in the window ((s - ``W``) mod 4096 < 8)
     - written to its slot
   * - s newer than ``W`` + 7 ((s - ``W``) mod 4096 from 8 to ``M``), or beyond the limit while the lane is held back
     - waits at its merge input; the other input goes on

A hit whose ``time`` is negative moves to the crossing before it in the sequence, s - 1, and its uplink ``crossing`` is the crossing number of s - 1 by the table of `Lane tag mapping`_: x - 1, or ``N`` - 1 of the previous count for a hit of crossing 0 after a BC0. After a bx reset a hit of crossing 0 moves to crossing 4095 with s = 4095, and the window handles it like any other hit. The uplink ``crossing`` of every other hit is the crossing number of its s.

The merge writes at most one hit per core cycle and lane. When both inputs have a hit to write, the hit with the older sequence number (after rebinning) is written first, and the inputs alternate on equal sequence numbers. A dropped hit takes no write cycle. The order of hits within one crossing is free.

The progress of partition p, ``E(p)``, is the sequence number of its hit waiting at the merge, if one waits because its slot is taken. Otherwise it is the oldest of the following terms by their age from ``Q``, and ``Q`` when there is none. ``out_oldest`` is a term while ``out_oldest_valid`` is 1. Each hit that the top's skid buffer and merge registers hold for p is a term with the sequence number after the one it is written into, s + 1, or s for a hit that moves to s - 1. A late hit is in no term.

Crossing ``W`` closes when both partitions of the lane have ``E(p)`` at least ``W`` + ``D`` ((``E(p)`` - ``W``) mod 4096 from ``D`` to ``M``). The hits of crossing ``W`` are read as soon as they are written, in write order, one per core cycle, an entry no earlier than the cycle after its write. Once ``W`` is closed and all its hits are read, the slot is emptied and ``W`` advances by one, at most once per core cycle. While the lane holds no hit (slots, skid buffers and merge), ``W`` follows the progress directly: ``W`` = min(``E(p)``) - ``D`` + 1, the minimum taken by modular compare.

Under uplink backpressure ``W`` stands still while ``Q`` runs on, so (``Q`` - ``W``) mod 4096 no longer gives the true lag once a stall lasts 4,096 crossings, and a held hit can then seem to lie ahead of ``Q``. The limit ``M`` lets such a hit wait. The lane is held back from the core cycle in which (``Q`` - ``W``) mod 4096 grows from 1023 to 1024 until it falls from 1024 to 1023 or ``W`` jumps. While it is held back, ``W`` follows the progress only when neither partition holds a hit, and it jumps to the progress when the slots are empty and a waiting hit lies beyond the limit, which after a stall of about a multiple of 4,096 crossings is a new hit below the held ones. Otherwise ``W`` advances by one crossing per core cycle, so after a stall of n crossings it is back within ``D`` of ``Q`` about (n mod 4096) / 2 bx cycles after the held hits have been read, and the hits offered meanwhile wait at the lane ports. Every held hit leaves, in crossing order, followed by the hits offered after the stall.

A BC0 restarts ``C`` and loads ``B``, ``L``, ``P``, ``N``, ``P2``, ``N2`` and ``F``, and does nothing else to the partitions or the reorder buffer. No crossing closes early, no input is held and nothing is flushed. A hit tagged before the BC0 kept the sequence number of its own crossing from its lane port on, so the partition orders it ahead of the hits tagged after the BC0, its progress holds the crossing open, it is written into the slot of its own crossing, and its uplink word carries its own tag. This holds at a BC0 at any count and through a second BC0 while the hits of the first are inside the block, for every hit first offered within the limits of `Lane tag mapping`_.

A bx reset restarts ``C`` and ``Q`` and loads the registers of the crossing counter as the table gives. Either reset empties the skid buffers, merge registers, reorder slots and uplink queues, and the partitions discard every hit that they hold (see `Resets`_). No open crossing is read out, and ``W`` follows the progress as for an empty lane. Apart from a word that an uplink takes at the first core edge after the reset asserts (see `Clocks and resets`_), no hit accepted before a reset leaves the block, and every hit accepted after it is handled as a hit of the new count. With the matrix lanes in crossing order and each hit first offered at an age below ``D``, only a late hit of the lane tag mapping is dropped as late. Disorder of any size, which the integration chapter forbids, can make hits late, because an older word waiting at its port behind newer hits of its lane is in no progress term.

Latency
~~~~~~~

The age of a hit at the uplink is (``Q`` - s) mod 4096, with ``Q`` as it stands after the core edge of its transfer and s the sequence number of the crossing in which it leaves, so s - 1 for a hit moved to the previous crossing. With the close delay at 2 and ``ul*_ready`` at 1, the requirement is that every hit is transferred by core edge 24 after the bx edge that ends its crossing, or the previous crossing for a hit moved there. This is not met at any tested load limit. At the following limit on each uplink lane, with every hit counted in the crossing it leaves in, 4,460 of 17,075 hits in a simulation of 3,000 crossings are transferred after edge 24, the latest at edge 29:

- at most two hits of one crossing on one matrix lane and at most two on the two lanes of one partition, and at most 3m hits in any m consecutive crossings.

The limit takes every hit as offered in its own crossing, so that it is accepted at the bx edge that ends the crossing, and a second hit of one matrix lane at the next edge. It is derived in the plan, section "Latency bound and load limit". The former limit of at most five hits of one crossing and 3m + 3 hits in any m consecutive crossings is not met, and at that load hits are transferred up to core edge 28. The uplink reads three hits per crossing, and the hits of crossing x leave only once crossing x - 1 has closed, which waits until every hit tagged x has left its partition. Above the limit, and under overload or uplink backpressure, hits grow older and none is lost. Only a late hit of the lane tag mapping, or a hit that reaches the merge after its crossing has closed, which disorder from the matrix of any size can cause, is late.

Uplink
~~~~~~

Each uplink lane ends in a three-entry output queue with registered ``ul*_valid`` and ``ul*_data``. ``ul*_ready`` reaches only the queue's registers. The reorder buffer is read while the queue is sure to have room for the word, counting no word as leaving in that cycle, and the third entry keeps one word per cycle while ``ul*_ready`` stays at 1. The lane sends at most one word per core cycle. A reset of either domain empties the queue at a core edge, as `Clocks and resets`_ states.

Downlink packets
----------------

``dl_data`` is sampled at every bx edge and has no flow control. Outside a packet, every word other than the sync word 0xA55A is ignored. A packet is the sync word, a header and a fixed number of payload words, one per bx edge.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:12
     - opcode
   * - 11:8
     - target: 0 to 3 a partition, 8 the top, 15 every partition
   * - 7:4
     - memory, for ``MEM_WRITE``
   * - 3:0
     - 0

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Payload
     - Action
   * - 1
     - ``REG_WRITE``
     - address, data
     - writes a register
   * - 2
     - ``REG_READ``
     - address
     - replies on ``st_data`` (not with target 15)
   * - 3
     - ``MEM_WRITE``
     - address, D0, D1, D2, D3
     - writes one SRAM word of a partition (targets 0 to 3 and 15)
   * - 4
     - ``BC0``
     - none
     - resets the crossing counter; target ignored

A header with another opcode, or a target that the opcode does not allow, ends the packet: the receiver then waits for the next sync word. Packets for partitions are forwarded on ``cfg_data`` with ``cfg_valid`` at 1 for the header and payload words, one word per bx cycle in the order received, and ``cfg_valid`` at 0 for at least one bx cycle between packets. A word sampled on ``dl_data`` at bx edge n is on ``cfg_data`` from edge n+1 to edge n+2. Packets are ignored while either reset is asserted, and a packet cut by a reset is discarded. A BC0 sent while the core reset alone is asserted is ignored too, so ``C`` then keeps counting against the matrix's new count. The hits that follow then lie far from the current crossing and are taken as late until the next BC0 or bx reset. The chip must not send a BC0 while it holds the core reset alone.

``MEM_WRITE`` memories, with the address word's unused upper bits ignored:

.. list-table::
   :header-rows: 1

   * - Memory
     - SRAM
     - Address
     - Data
   * - 0
     - offsets, 512 x 64
     - word 0 to 511 (pixels 8a to 8a+7)
     - D0 bits 15:0 to D3 bits 63:48; byte b is pixel 8a+b
   * - 1
     - walk, 512 x 16
     - ``tot`` 0 to 511
     - D0
   * - 2
     - bin table 0, 256 x 16
     - code 0 to 127, in the inactive bank
     - D0
   * - 3
     - bin table 1, 256 x 16
     - code 0 to 127, in the inactive bank
     - D0

D1 to D3 are ignored for memories 1 to 3. A memory write never meets a hit read, because it takes its own issue slot. Bin-table writes go to the bank that hits do not read, so a table is loaded during traffic and made active by a bank swap, which takes effect between two hits.

Register reads
~~~~~~~~~~~~~~

When the address word of a ``REG_READ`` is sampled on ``dl_data`` at bx edge n, ``st_valid`` is 1 and ``st_data`` holds the register's value from edge n+6 to edge n+7, and ``st_valid`` is 0 at all other times. While ``st_valid`` is 0, ``st_data`` is 0, also while a reset acts and when a reset cuts a reply short. A read of an unused address returns 0. The reply holds the register as it stands after every packet sent before the read and before any packet sent after it. In a partition, when the address word of a read packet is on ``cfg_data`` at bx edge m, ``cfg_rdata`` holds the value from edge m+2 until the next read.

Registers
---------

Partition registers (targets 0 to 3, writes also 15). Each partition has its own copy. All are in the core domain and take their reset value on a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - ``PHASE``
     - 12:0
     - rw
     - 4096
     - time of strobe 0 within the crossing, in time units
   * - 0x01
     - ``TRACK``
     - 3:0 shift ``n``, 4 freeze
     - rw
     - 6, 0
     - tracker averaging
   * - 0x02
     - ``LENGTH``
     - 15:0
     - rw
     - 6400
     - write sets ``L`` (clamped to at least 2048) with a zero fraction; read gives ``L``
   * - 0x03
     - ``BANK``
     - 0
     - rw
     - 0
     - read gives the active bank; any write swaps the banks
   * - 0x04
     - ``NOSTROBE``
     - 15:0
     - rw
     - 0
     - hits dropped for having no valid code, saturating; any write clears it

Top registers (target 8).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CLOSE``
     - 3:0
     - rw
     - 2
     - close delay; values below 2 act as 2, above 8 as 8 (bx domain)
   * - 0x01
     - ``LATE0``
     - 15:0
     - rw
     - 0
     - late hits of uplink lane 0, saturating; any write clears it (core domain)
   * - 0x02
     - ``LATE1``
     - 15:0
     - rw
     - 0
     - as ``LATE0`` for lane 1
   * - 0x03
     - ``FULL0``
     - 15:0
     - rw
     - 0
     - hits dropped on a full slot in lane 0, saturating; any write clears it (core domain)
   * - 0x04
     - ``FULL1``
     - 15:0
     - rw
     - 0
     - as ``FULL0`` for lane 1

Unused addresses read 0 and ignore writes. Register addresses are the low 8 bits of the address word.

Resets
------

A reset of either domain discards every hit inside the partitions and the top, and no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rst_bx_n`` alone
     - ``rst_core_n`` alone
   * - ``mx*_ready``
     - 0 until both resets have ended
     - 0 until both resets have ended
   * - lane input registers, skid entries, hit FIFO
     - emptied (both pointers cleared)
     - emptied (both pointers cleared)
   * - partition pipeline, output buffer, output register, ``out_oldest_valid``
     - emptied
     - emptied
   * - partition registers, ``L``
     - kept; a hit that the reset discards may already have updated ``L``
     - cleared to reset values
   * - top skid buffers, merge registers, reorder slots, uplink queues
     - emptied; ``ul*_valid`` 0
     - emptied; ``ul*_valid`` 0
   * - reorder windows
     - restart as for an empty lane
     - restart as for an empty lane
   * - ``LATE``, ``FULL``
     - kept
     - cleared to reset values
   * - ``Q``, ``CLOSE``, downlink receiver
     - reset values (see `Crossing counter`_)
     - kept; packets ignored while the reset is asserted
   * - partitions' copies of ``C``, ``Q``, ``B``, ``L``, ``P``, ``N``, ``P2``, ``N2``, ``F`` and the held counts of the lane tag mapping
     - reset values
     - kept
   * - ``cfg_rdata``
     - 0
     - kept
   * - SRAM contents
     - kept
     - kept

Because each internal reset asserts only at a bx edge and clears ``mx*_ready`` at once, no lane transfer happens at the following bx edge. A hit accepted at the edge where the reset asserts is discarded with the rest.

Ordering and conflicts
----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - configuration write and hit read on one single-port SRAM
     - never in one cycle; they are ordered by issue slot
   * - bank swap and a hit in flight
     - hits issued before the swap use the old bank, later ones the new bank
   * - reorder write and read on one slot
     - an entry is read no earlier than the cycle after its write, so port A and port B never meet on one address in one cycle
   * - two partitions writing one lane's reorder buffer in one cycle
     - one write per cycle, alternating; order within a crossing is free
   * - a late hit
     - dropped and counted in ``LATEn``
   * - a write that clears ``LATEn`` or ``FULLn`` and a drop in the same bx cycle
     - the clear lasts one bx cycle (three core cycles), and drops in those cycles are not counted
   * - the 65th hit of a crossing in one lane
     - dropped and counted in ``FULLn``
   * - BC0 with crossings open
     - nothing closes early; hits tagged before the BC0 keep the sequence numbers of their own crossings, are written into them and leave ahead of those tagged after it, at any count (see `Lane tag mapping`_ and `Merge and reorder buffer`_)
   * - a gate closing as a hit arrives
     - ``wake`` rises the core cycle after the hit is accepted, and the gate opens on the next core edge
   * - a reset of one domain in mid-traffic
     - all hits inside are discarded, see `Resets`_
   * - the first lane transfer after a reset
     - accepted at the first bx edge at which ``mx*_ready`` is 1, and processed normally
   * - two ``REG_READ`` packets back to back
     - each reply comes exactly six bx edges after its address word, so replies never overlap
   * - a ``REG_WRITE`` and a hit that reach one partition register together
     - ordered by issue slot, as for SRAM writes
