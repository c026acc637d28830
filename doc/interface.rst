====================
dispur-sgm interface
====================

In functional mode ``sgm_top`` is a single clock domain on ``clk`` (1.111 ns). All ports except
``clk``, ``scan_clk``, ``rst_n``, ``test_mode`` and ``scan_en`` is sampled and driven at the rising
edge of ``clk``, and all outputs come straight from flops. This document gives what is seen at
the engine's ports, at the ports of a slice and in the AHB registers, the rules each neighbour
must follow, and the outcome wherever two requests meet on one address or resource.

Ports of the engine
===================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - fabric clock, 1.111 ns
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 10 ns, used only while ``test_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` and bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains and opens all clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains, ``scan_out`` reads 0 in RTL
   * - ``ing_valid``, ``ing_data``
     - in
     - 1, 512
     - ingress flit
   * - ``ing_credit``
     - out
     - 1
     - one ingress credit per cycle high
   * - ``egr_valid``, ``egr_data``
     - out
     - 1, 512
     - egress flit
   * - ``egr_credit``
     - in
     - 1
     - one egress credit per cycle high
   * - ``spl_valid``, ``spl_data``
     - out
     - 1, 64
     - spilled message
   * - ``spl_ready``
     - in
     - 1
     - spill receiver takes the word
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``,
       ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 1, 32, 1
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - AHB-Lite slave outputs

Messages
========

Ingress and spill lane
----------------------

A flit is eight lanes of 64 bits. Lane *l* is ``ing_data[64*l+63:64*l]``. Ingress order is flit
order, then lane 0 before lane 7 within a flit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 00 none, 01 entry, 10 close, 11 reserved
   * - 61:56
     - zero
     - ignored on ingress, 0 on ``spl_data``
   * - 55:32
     - index
     - gradient index. A close names the block ``index[23:6]`` and ignores ``index[5:0]``
   * - 31:0
     - value
     - FP32 value of an entry, ignored in a close

A spilled message appears on ``spl_data`` as it arrived on ingress, in this format with the zero
bits at 0. Entries and closes can spill. Flush markers never leave the engine.

Egress lane
-----------

Lane *s* of ``egr_data``, bits ``[64*s+63:64*s]``, carries slice *s*, which owns the blocks with
``index[8:6]`` equal to *s*.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 00 none, 01 merged entry, 10 empty block (11 is never sent)
   * - 61
     - last
     - final lane of its block
   * - 60
     - forced
     - the block was ended by a flush
   * - 59:56
     - zero
     - 0
   * - 55:32
     - index
     - touched index, or the block's first index for an empty block
   * - 31:0
     - sum
     - FP32 sum, 0 for an empty block

An empty-block lane has ``last`` set, ``index[5:0]`` at 0 and a sum of 0. It is sent for a
complete block that no entry touched, for example a block opened by a close. A lane of kind 00 is
all zero.

Arithmetic
----------

The values for one index are added in ingress order, starting from +0.0, with IEEE 754 binary32
addition rounded to nearest even. Subnormal inputs and results are flushed to zero of the same
sign, and any NaN result, including that of infinities of opposite signs, is 0x7FC00000. The
result is therefore exact and repeatable. For example, the values 1.0, 2^24 and -2^24 sum to 0.0
in that order, because 1 + 2^24 rounds to 2^24, while the order 1.0, -2^24, 2^24 gives 1.0. A
single value of -0.0 gives +0.0.

Ingress
=======

A flit is transferred in each cycle in which ``ing_valid`` is high. The sender may send a flit
only while it holds a credit, and each flit uses one. The engine returns a credit by holding
``ing_credit`` high for one cycle, one credit in each cycle it is high.

After reset the sender holds no credit. Once all slices have finished their init sequence the
engine returns the six credits of its buffer, on six consecutive cycles, with the first between
cycles 256 and 272 after ``rst_n`` rises (cycles are counted as in `Reset`_). From then on it
returns one credit for each flit it frees, and the sender never holds more than six.

A flit in cycle *t* is freed and its credit returned in cycle *t* + 3 at the earliest. To sustain
one flit a cycle the sender must launch the flit for a credit of cycle *k* no later than cycle
*k* + 3.

Lanes of kind 00 are ignored and bits ``[61:56]`` of all lanes are ignored. A lane of kind 11 is
dropped and counted in ``RESERVED_KIND``. A flit with no entry or close still uses and returns a
credit. ``ing_valid`` is ignored while the ingress unit is in reset.

Egress
======

A flit is sent in each cycle in which ``egr_valid`` is high, and each uses one egress credit. The
engine sends a flit only when it holds a credit and at least one lane has something to send. The
receiver returns a credit by holding ``egr_credit`` high for one cycle, one credit in each cycle it
is high, and must accept each flit it has given a credit for.

The engine's credit count is cleared by reset and holds at most 15. The receiver may not have
more than 15 credits outstanding. After reset the receiver holds all its credits again and returns
them one a cycle. Its first pulse may come in cycle 6 after ``rst_n`` rises (cycles are counted as
in `Reset`_) and no earlier, because a pulse sampled while the egress unit may still be in reset
is lost. An ``egr_credit`` pulse in cycle *k* lets a flit go in cycle *k* + 3 at the earliest, so
a receiver that returns a credit *r* cycles after its flit needs *r* + 3 credits for one flit a
cycle.

Each lane of egress carries the lanes of its slice in order. A slice sends its blocks one after
another, and the lanes of a block come in increasing index order, one for each touched index,
with ``last`` set on the final one. Each block that completes or is forced is sent once.
The order of blocks within a slice and across slices is free, and so is the alignment of lanes of
different slices in one flit.

Spill port
==========

A word is transferred at each rising edge of ``clk`` at which ``spl_valid`` and ``spl_ready`` are
both high. Once ``spl_valid`` is high it stays high, with ``spl_data`` unchanged, until the word is
taken. ``spl_valid`` does not depend on ``spl_ready``. The receiver may hold ``spl_ready`` low for
any time. The spilled messages then wait in the engine, the slices stop receiving messages once
their spill credits run out, and ingress credits stop, but nothing is lost. ``spl_valid`` is low in
reset and ``spl_ready`` is ignored there.

Within a slice, spilled messages leave in the order in which they reached the slot lookup, which is
their ingress order. Across slices the spill unit serves the slices that have a message in the
spill unit's receive buffers in round-robin order, starting after the slice it served last, one
word a cycle at most.

AHB-Lite
========

Transfers
---------

The engine is an AHB-Lite slave with a 4 KB window. A transfer starts when ``ahb_hsel`` and
``ahb_hready`` are high and ``ahb_htrans`` is NONSEQ or SEQ at a rising edge, the end of its
address phase. IDLE and BUSY have no effect and get a zero-wait OKAY. ``ahb_hburst``,
``ahb_hprot`` and ``ahb_hmastlock`` are ignored, and a burst is served as a sequence of single
transfers. ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY in every cycle outside the wait state
and ERROR response of the engine's own transfers.

Every transfer has one wait state. If the address phase ends at edge *A*, the cycle after *A* has
``ahb_hreadyout`` low and ``ahb_hresp`` OKAY. An OKAY transfer then has ``ahb_hreadyout`` high in
the next cycle, with ``ahb_hrdata`` valid for a read, and the data phase ends at edge *A* + 2. A
write takes ``ahb_hwdata`` at edge *A* + 1, the end of the wait state, and takes effect there, one
edge before its data phase ends. The master must therefore drive the write data from the first
cycle of the data phase, which AHB-Lite already asks of it, since write data stays stable through
every wait state. A read whose address phase ends at *A* + 2 returns the new value. Read data is the
register's value after edge *A*. ``ahb_hrdata`` is 0 outside the final cycle of a read.

A transfer gets the two-cycle ERROR response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then
both high) after its wait state, and changes nothing, when any of these holds:

* ``ahb_hsize`` is not 010 (word) or ``ahb_haddr[1:0]`` is not 00,
* the address is not in the register map,
* it writes a read-only register,
* it writes 0 to a ``COUNT`` register.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000 + 4 *r*, *r* = 0 to 15
     - ``COUNT_r``
     - read, write
     - [7:0] contributor count of region *r*, 1 to 255, reset 1. Bits [31:8] read 0 and are
       ignored on write
   * - 0x040
     - ``FLUSH``
     - write, reads 0
     - a write with bit 0 set requests one flush marker, other bits are ignored
   * - 0x044
     - ``STATUS``
     - read
     - see below
   * - 0x080 + 4 *s*, *s* = 0 to 7
     - ``SPILL_COUNT_s``
     - read, a write clears
     - messages spilled by slice *s*, entries and closes, both lanes counting
   * - 0x0A0 + 4 *s*, *s* = 0 to 7
     - ``DISPATCH_STALL_s``
     - read, a write clears
     - cycles in which slice *s*'s dispatcher held back its oldest message (bank or word rule, no
       spill credit, or ``cmp_hold``)
   * - 0x0C0
     - ``INGRESS_STALL``
     - read, a write clears
     - cycles in which the ingress buffer held a flit and its oldest flit did not move into the
       slice queues. A flit of cycle *t* is in the buffer from cycle *t* + 2. Its credit comes in
       the cycle after it moves, or later while earlier credits, the six initial ones included, are
       still going out one a cycle
   * - 0x0C4
     - ``EGRESS_STALL``
     - read, a write clears
     - cycles *c* in which a lane was waiting for egress and every ``egr_credit`` pulse up to cycle
       *c* - 2 had been used by a flit up to cycle *c*
   * - 0x0C8
     - ``RESERVED_KIND``
     - read, a write clears
     - reserved-kind lanes dropped at ingress

Any other address in the window gives ERROR.

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - init done
     - all slices have finished their init sequence
   * - 1
     - flush pending
     - a requested flush marker has not yet entered all slice queues
   * - 15:8
     - idle
     - bit 8 + *s* is 1 when slice *s* has no live or complete slot and its pipeline, spill FIFO
       and compactor are empty, and 0 until init done. The top's queues and receive buffers are not
       included
   * - 16
     - ingress empty
     - the ingress buffer holds no flit
   * - 31:17, 7:2
     -
     - 0

The status bits are captured from the slices and lag them by up to three cycles. Bits 1 and 16
are the top's own and do not lag.

Counters
--------

The counters are 32 bits wide, count up from 0 after reset and stay at 0xFFFFFFFF once there. A
write of any value clears a counter at the end of its wait state, edge *A* + 1. Events of the cycle
in which the clear takes effect count in the new value, and no event is lost. An event reaches its
counter within four cycles of happening. A reserved-kind lane happens in the cycle of its
``ing_valid``. An event less than four cycles before or after a clear may be counted on either side
of it. ``SPILL_COUNT_s`` can grow by two a cycle and ``RESERVED_KIND`` by eight.

Reset
=====

Cycles after reset
------------------

``rst_n`` is asynchronous and active low. We number the rising edges of ``clk`` after ``rst_n``
rises. Edge 1 is the first, and cycle *n* is the cycle that begins at edge *n*. ``rst_n`` passes a
two-stage synchronizer, a register stage and, in a slice, one more register. A flop runs from edge
*n* when edge *n* is the first at which it updates normally. If ``rst_n`` rises inside the
synchronizer's recovery window before edge 1, each step comes one edge later.

.. list-table::
   :header-rows: 1

   * - Step
     - rst_n rises clear of edge 1
     - rst_n rises at edge 1
   * - synchronizer output high
     - after edge 2
     - after edge 3
   * - top's reset register and the slices' ``rst_n`` ports high
     - after edge 3
     - after edge 4
   * - top's logic runs
     - from edge 4
     - from edge 5
   * - slice's internal reset register high
     - after edge 4
     - after edge 5
   * - slice logic runs, init sequence starts
     - from edge 5
     - from edge 6

From cycle 6 on all flops of the engine run normally in both cases. The rules for the ports
follow from this.

* Ingress. The sender starts with zero credits and waits for the six initial pulses.
* Egress. The receiver's first ``egr_credit`` pulse may come in cycle 6, which is sampled at edge
  7, one edge after the latest release in the engine.
* AHB. ``ahb_hreadyout`` is high, ``ahb_hresp`` OKAY and ``ahb_hrdata`` 0 while the AHB unit is in
  reset, as AHB-Lite requires, and address phases are ignored there. The master may start its first
  transfer in cycle 6, with its address phase ending at edge 7. An address phase that ends at edge
  6 or earlier may be ignored, and it then completes with OKAY and no effect.
* Spill. ``spl_valid`` stays low until a message spills.

Minimum length
--------------

``rst_n`` must stay low for at least 8 cycles of ``clk``, with ``clk`` running. The engine's
reset reaches all its flops within three edges of the fall (reset register, slice's reset register,
slice logic), and the synchronizer then holds it for at least two edges after the rise. The length
is set by the links to the neighbours, which share ``rst_n``. Each end needs up to three edges
after the fall for its reset to reach its credit counter, as the engine does. A credit pulse or
flit that the other end launched just before then passes three registers (launch, capture,
counter) before it would be counted, and ``rst_n`` must keep both ends in reset for three edges
more. Two further cycles cover the position of the asynchronous fall against the clock and the
neighbour's two-stage synchronizer. That is 3 + 3 + 2 = 8 cycles.

What reset does
---------------

Reset clears the queues, buffers and FIFOs, the slots and credit counts, the compactor and the
counters, and sets all contributor counts to 1. Reset holds the clock gates open, and gated rows
are cleared too. The init sequence then writes zero to the slab and the bitmaps in 256 cycles. A
reset in mid-traffic loses all messages and partial sums inside the engine, and the neighbours,
which share ``rst_n``, drop their credits with it. A flit sent before the counts are written again
is merged with a count of 1.

The engine has one reset and, in functional mode, one clock domain, and a reset always acts on the
whole engine. The scan clock reaches the flops only in shift mode, through the clock mux, and has
no reset of its own. In shift mode ``scan_en`` selects each scan flop's scan input, so ``rst_n``
has no effect on the chains, and the synchronizer is bypassed so that test can drive the reset tree
directly. There is therefore no reset of the scan clock domain alone. After shift mode the engine
holds whatever was shifted in, and it must be reset under ``clk``, with ``test_mode`` and
``scan_en`` at 0, before functional use.

Where requests meet
===================

Two lanes on one index or one word
    The dispatcher does not send two entries on one bank in one cycle, and two lanes cannot write
    one word together. Entries for one index are added in ingress order at any distance, including
    two lanes of one flit. The two indices of one word, *i* and *i* + 8, do not overwrite each
    other, because the whole word is forwarded.

An entry behind the last close of its block
    The block completes when its last close reaches the slot lookup, and it holds only the entries
    older than that close. A later entry of the block spills as long as the slot holds the
    completed block, which lasts until its compaction ends. Once the slot is free, an entry of the
    block starts a new block with the same tag, which waits for its closes or a flush. Which of
    the two happens to a later entry depends on timing and is free, but it is never added to the
    completed block.

A close for a free or held slot
    A close for a free slot opens the block with one close, and completes it at once when the
    region's count is 1, which gives an empty-block lane. A close for a slot held by another block,
    or by the same block after completion or a flush, spills.

A write to the count table while blocks are live
    Completion is checked only at a close, where the block completes once its closes reach the
    count. A lowered count completes a live block at its next close, and a raised count makes it
    wait for more. A close whose ``ing_valid`` comes in cycle *A* + 2 or later, where the write's
    address phase ends at edge *A*, uses the new count. An earlier close may use either.

A flush during traffic
    The marker enters the slice queues as soon as the lane 0 FIFOs of all slices have room, ahead of
    any flit still in the ingress buffer. Every flit whose ``ing_valid`` came in the first cycle of
    the ``FLUSH`` write's data phase or later is behind the marker. For earlier flits the order is
    free. At each slice the marker ends all live blocks, including one opened by an older message
    in the same cycle. The lanes of each such block carry ``forced`` and hold exactly the entries
    older than the marker. Younger messages for such a slot spill until the slot is freed. Younger
    messages for a free slot, or for the slot once freed, start new blocks, whose sums start from
    zero. A second ``FLUSH`` write while one is pending adds no marker, because the pending one is
    behind both writes.

A flush during compaction
    Blocks that were complete before the marker, including the one being compacted, leave
    normally, without ``forced``. The forced blocks leave after their compaction, and the order
    of blocks is free.

The compactor against the lanes
    Lanes always win a bank, and the compactor uses a bank only in a cycle with no lane read or
    write on it. After waiting 32 cycles for one access the compactor raises ``cmp_hold``, and the
    dispatcher then sends that slice nothing until the block is finished. Under traffic that keeps
    one bank read or written in each cycle, such as stride-8 indices ordered 3, 19, 35, 51, 11,
    27, 43, 59 within each block, a block completing in that slice is out on ``egr_data`` within 300
    cycles of the flit that carried its last close, when it is the only complete block of the slice
    and egress credits keep up.

An AHB or ingress transfer in the first cycles after reset
    An AHB transfer whose address phase ends at edge 7 or later is served. Earlier ones may be
    ignored, as given under `Reset`_. The sender has no ingress credit before the six initial
    pulses, and a flit sent without one is outside this specification.

Block order on egress
    Across slices the order is free. Within a block the lanes are in increasing index order and
    come back to back in their slice's lane of ``egr_data``, ending with ``last``.

Spill order
    Across slices the order is round robin. Within a slice it is arrival order at the slot lookup,
    which is ingress order.

Ports of a slice
================

The slice ``sgm_slice`` is a hardened partition. Each input is captured in a flop before use and
each output comes from a flop. All pins are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock, named ``scan_clk`` in the slice's shift mode
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, a registered copy from the top
   * - ``scan_en``
     - in
     - 1
     - to the test enable of each clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains, unused and 0 in RTL
   * - ``slice_id``
     - in
     - 3
     - tied at the top to the slice's number
   * - ``port_valid``
     - in
     - 2
     - bit *k* marks ``port_msgk`` valid. Bit 1 is never set without bit 0
   * - ``port_msg0``, ``port_msg1``
     - in
     - 58, 58
     - ``{kind, index, value}``, the lane without its zero bits. Message 0 is the older. Kind 11 is
       a flush marker
   * - ``spill_room``
     - out
     - 2
     - spill credits returned this cycle, 0 to 3
   * - ``cmp_hold``
     - out
     - 1
     - the compactor is starved and the top must stop sending
   * - ``out_valid``, ``out_lane``
     - out
     - 1, 64
     - compactor lane in the egress lane format
   * - ``out_credit``
     - in
     - 1
     - one out credit per cycle high
   * - ``spill_valid``, ``spill_lane``
     - out
     - 1, 64
     - spilled message in the ingress lane format
   * - ``spill_credit``
     - in
     - 1
     - one spill link credit per cycle high
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 8
     - count write, region ``cfg_addr`` gets ``cfg_data`` (1 to 255)
   * - ``evt_spill``
     - out
     - 2
     - bit *k* is set when the message on lane *k* spilled this cycle
   * - ``idle``
     - out
     - 1
     - no live or complete slot, empty pipeline, spill FIFO and compactor
   * - ``init_done``
     - out
     - 1
     - the init sequence has finished, high until the next reset

The top sends messages only under the dispatch rules of the specification (section Dispatch
rules), in ingress order, with at most one spill credit per entry or close. The slice takes the
message in lane 0 before the one in lane 1. Lane 1 sees lane 0's allocation, close count or
marker in the same cycle.

``spill_room`` returns one credit for each entry or close that did not spill at the slot lookup and
one when the spill FIFO passes a message to the spill link. Markers take no spill credit and return
none. The top's count starts at 12 after reset. ``cmp_hold`` rises after the compactor has waited
32 cycles for one access and falls when the block is finished. The top captures it and sends
nothing from the next cycle until it has fallen. Messages still reach the port register for up
to two cycles after the rise.

The out and spill links are credit based. The slice's counters start at 4 after reset, the depth
of the top's receive buffers, and each ``out_credit`` or ``spill_credit`` pulse adds one. The slice
sends at most one lane a cycle on each link, only while it holds a credit.

An entry is accepted at the edge at which the slice's port register captures it. Its sum is
presented to its bank six cycles later and stored at the edge that ends that cycle, for each entry,
since the slice never stalls. A count written by ``cfg`` applies to each close that reaches the
slot lookup in the cycle after ``cfg_valid`` is captured or later. The count table starts at 1 for
each region.
