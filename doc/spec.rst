========================
dispur-sgm specification
========================

The engine
==========

dispur-sgm is the sparse gradient merge engine of the training-fabric switch, one per port
quadrant. Accelerators push entries, each a 24-bit gradient index with an FP32 value. The
engine adds up the values that arrive for each index until all contributors have closed the
index's block, and then emits each touched index of the block once, with its sum.

It is built on ASAP7 for a 900 MHz fabric clock. The top level, ``sgm_top``, holds the ingress,
distribution, egress, spill and AHB-Lite units and eight placed instances, ``u_slice_0`` to
``u_slice_7``, of one hardened merge slice, ``sgm_slice``. A slice owns one eighth of the
blocks. It keeps their running sums in a slab of eight ``fakeram_256x64`` banks and their
touched bits in two ``fakeregfile_64x64`` bitmaps.

::

    ing_data --> ingress buffer --> distributor --> slice queues --> dispatchers
                 (6 flits)                          (8 lane FIFOs      | two messages
                                                     per slice)        | a cycle per slice
                                                                       v
    egr_data <-- egress unit <-- out links <-------- u_slice_0 .. u_slice_7
                                                           |
    spl_data <-- spill unit  <-- spill links <-------------+

    ahb_* <--> AHB unit and counters --> count table writes and flush markers

What each port and register shows, including the message formats and the arithmetic of the
sums, is given in the interface specification. This document is the plan. It covers the units,
pipeline, memories, sizes, floorplan and clocking, and derives the main sizes and margins.

Entries, blocks and slots
-------------------------

An index is cut into the fields below. A block is 64 consecutive indices. Consecutive blocks go
to different slices. A flit of spread indices keeps all eight slices busy.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - At SLAB_SLOTS = 64
     - Use
   * - block
     - ``index[23:6]``
     -
     - unit of merging and of completion
   * - slice
     - ``index[8:6]``
     -
     - which slice owns the block
   * - slot
     - ``index[23:9] mod SLAB_SLOTS``
     - ``index[14:9]``
     - slab and bitmap location inside the slice
   * - tag
     - ``index[23:9] div SLAB_SLOTS``
     - ``index[23:15]``
     - tells two blocks on one slot apart
   * - region
     - ``index[23:20]``
     -
     - selects the contributor count
   * - bank
     - ``index[2:0]``
     -
     - slab bank
   * - half
     - ``index[3]``
     -
     - 32-bit half of the 64-bit slab word
   * - row
     - ``{slot, index[5:4]}``
     -
     - slab word address, 8 bits

A slab word therefore holds the values of indices *i* and *i* + 8, and a block takes four rows in
each of the eight banks. ``SLAB_SLOTS`` is 64. The architecture allows 48 to 64, and `Sizes`_ gives
the reasons for 64. At 48 the tag would be 10 bits wide, and the compactor would rebuild the block
number as ``48 * tag + slot``. Fewer slots change the spill rate, not the throughput.

Normal operation
----------------

The sender launches a flit of eight 64-bit lanes on ``ing_data`` whenever it holds a credit. A
lane is empty, an entry or a close. The ingress unit buffers the flit, and the distributor
moves it into the queue of each slice that one of its lanes goes to. Each slice's dispatcher
sends that slice up to two messages a cycle, strictly in ingress order.

Inside the slice, an entry looks up the slot of its block, reads its slab word, adds its value
and writes the word back, and sets its bit in the bitmap of its lane. A close counts against
the contributor count of its region. When the count is reached the block is complete. Once its
last close has passed the write stage, all older entries of the block have been written, and the
compactor reads the two bitmap words, emits each touched index in index order with its sum, and
frees the slot.

The egress unit collects one lane from each slice that has one into a flit, one flit a cycle
while it holds a credit. An entry or close whose slot is held by another block, or by the same
block after completion, spills unmerged to the spill port. A flush, written over AHB, ends all
live blocks, so that blocks whose closes were lost cannot hold a slot for ever.

Targets
-------

The statement of work sets these targets. The port budgets are listed in the integration notes.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - sustained throughput on the sustained workload
     - at least 7.0 entries a cycle (6.3 G entries/s)
   * - slab update latency, slice port to sum written
     - at most 9 cycles
   * - compactor find-first-and-clear on 64 bits
     - one cycle
   * - compactor emission onto egress, touched entries in index order
     - one a cycle, missed (see `Credit loops and buffer depths`_)
   * - fabric clock ``clk``, mode ``func``
     - 1.111 ns
   * - scan shift clock ``scan_clk``, mode ``shift``
     - 10 ns, asynchronous to ``clk``
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
   * - insertion delay and skew, flat over the top and all slices
     - at most 595 ps and 100 ps
   * - corners
     - SS 0.63 V 100 C with 5% OCV, hold also at FF
   * - SLVT cells
     - at most 35%
   * - static IR drop
     - at most 3% per rail, shared between the levels
   * - slice outline
     - square, 52% starting utilization, M1 to M6
   * - top outline
     - about 2:1, 2 by 4 slices, channels at most 12 um, M1 to M7 signals, M8 and M9 power

Top units
=========

Ingress unit
------------

The ingress unit captures ``ing_valid`` and ``ing_data`` in an input register and writes the flit
into a buffer of six flits. It turns reserved-kind lanes into empty lanes and counts them. The head
flit moves into the slice queues in a cycle in which all the lane FIFOs and order queues it needs
have room. Room is judged from the FIFO counts at the start of the cycle, and the move does not wait
for the dispatchers' decisions of the same cycle. Each freed buffer place returns one credit on
``ing_credit``. The six initial credits are returned only after all slices have finished their init
sequence.

Distributor and slice queues
----------------------------

Each slice has a queue of eight lane FIFOs of depth 2, one for each ingress lane, an order queue of
six lane masks (``ORDER_DEPTH``) and a dispatch window of two entries. A queued message is 55 bits,
the port message without the slice bits ``index[8:6]``, which are the same for the whole queue. Lane
*l* of a flit goes into lane FIFO *l* of its slice, and the flit writes one mask, the set of its
lanes for that slice, into the order queue of each slice it uses. The head flit moves only when
every lane FIFO and every order queue it needs has room.

The window holds copies of the two oldest messages that have not yet been sent, and the dispatcher
sends from it. Each cycle the window takes the next messages in ingress order, the lowest lanes of
the two oldest masks, two when it has been emptied and one when one message stays. They are copied
from the heads of their lane FIFOs, and a message leaves its lane FIFO as it enters the window, so
that its place is free for the distributor in the next cycle. Only the head of a lane FIFO can be
read, so the second message of a cycle never comes from the first one's lane FIFO. The window adds
a cycle between the queue and the dispatcher, and it takes the selection of two messages out of the
dispatcher's timing path.

A mask leaves the order queue once all its lanes have entered the window, so the queue holds only
flits that are still waiting. Six masks are enough. The model gives the same rate with eight or 24
and loses 0.07 entries a cycle with four.

A flush marker moves through the distributor as a flit by itself, with a marker in lane 0 for each
slice. It takes priority over the head flit and moves as soon as the lane 0 FIFOs and the order
queues of all slices have room.

Dispatchers
-----------

A dispatcher per slice sends up to two messages a cycle from its window through the top's port
register to the slice. Its rules are derived in `Dispatch rules`_. It keeps the banks and words of
the entries it sent in the last five cycles, its spill credits and the captured ``cmp_hold`` of its
slice.

Egress unit
-----------

Each slice's out link ends in a receive buffer of four lanes, written straight from the slice's
output flops. In each cycle in which the egress unit holds a credit and any buffer holds a lane, it
takes the head lane of each non-empty buffer into the egress flit register, lane *s* from slice
*s*, and returns one ``out_credit`` to each slice it took from. Lanes of slices with nothing waiting
are empty.

A lane that arrives at an empty buffer while the unit is certain to hold a credit in the next cycle
will leave in that cycle, so its credit is returned early, as the lane arrives (signal ``early`` in
``sgm_egress``). The out link's credit loop is then 5 cycles instead of 6 (see `Credit loops and
buffer depths`_). When an older lane of the same slice returns its credit in that cycle, the
arriving lane returns its credit when it leaves, as usual.

Spill unit
----------

Each slice's spill link ends in a receive buffer of four messages. A round-robin arbiter grants
one message a cycle, starting after the slice it served last, and returns that slice's credit as it
grants. The grant is registered, and in the next cycle it takes the message from its buffer and
moves it into a three-place output stage, whose head drives ``spl_data``. A grant is given only
while the stage can take the message even if ``spl_ready`` stays low, so ``spl_ready`` reaches only
the stage's load enables. Splitting the grant and the wide select into two cycles keeps each of them
within a cycle across the die, where the one-cycle arbiter of the first netlist missed placed timing
by 232 ps. The spill link has no early credit.

AHB unit and counters
---------------------

The AHB unit serves word transfers with one wait state. It keeps a copy of the count table for
reads and sends each count write to all slices over ``cfg_valid``, ``cfg_addr`` and ``cfg_data``,
through a register stage beside each slice. The stage costs a count write one cycle. If the
write's address phase ends at edge *A*, the slot lookups use the new count from cycle *A* + 4, and
a close whose ``ing_valid`` comes in cycle *A* + 2 reaches its slot lookup in cycle *A* + 9 at the
earliest, so the interface's rule for writes while blocks are live holds.
A write to ``FLUSH`` sets a pending marker for the distributor. The counters are 32 bits wide
and saturate. The register map is in the interface specification.

Reset and clock
---------------

``rst_n`` passes through ``sgm_reset_sync``, two kit flops with asynchronous reset, and then one
register stage for the top's logic and one for each slice. The clock mux ``sgm_clock_mux`` at
the root selects ``clk`` or ``scan_clk``. Both are described under `Clocks and reset`_.

Slice units and pipeline
========================

Pipeline
--------

The slice never stalls. Every message passes the stages below in consecutive cycles, and the
dispatcher owns the bank schedule.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - P
     - 0
     - port register, two lanes
   * - L
     - 1
     - slot lookup (hit, allocate, spill, close count, marker), bank read address to the macro
   * - R
     - 2
     - 8-to-2 read mux, forwarding compare against both lanes' E3 and W words, word register
   * - E1 to E3
     - 3 to 5
     - forwarding mux at the adder input in E1, FP32 add over three stages
   * - W
     - 6
     - 2-to-8 write crossbar, slab write, bitmap bit set

L presents the bank read for each entry, because the lookup result comes in the same cycle. An
entry that spills is not written at W and is not a source for forwarding. The bitmap write is a
masked write of all ones with the mask bit ``index[5:0]``. Lane *k* writes bitmap *k*, and the two
lanes never compete for a bitmap port.

Slot table and count table
--------------------------

The slot table has 64 clock-gated rows, each with a valid bit, the tag, a close count of 8 bits,
and complete and forced bits. It has two lookup ports. Lane 1 sees the effect of lane 0 in the
same cycle (an allocation, a close count or a marker). The count table holds 16 counts of 8
bits, one per region, written from ``cfg``.

A slot is free, live, complete or in compaction. The lookup at L does the following.

.. list-table::
   :header-rows: 1

   * - Message
     - Slot free
     - Live, same tag
     - Live, other tag
     - Complete or in compaction
   * - entry
     - allocate, write
     - write
     - spill
     - spill
   * - close
     - allocate with one close
     - count the close
     - spill
     - spill
   * - marker
     - no change
     - mark complete and forced
     - mark complete and forced
     - no change

A block completes at a close when its close count reaches the count of its region. A count
lowered while a block is live completes it at its next close. Compaction of a block may start in
the cycle after its last close leaves W. Because dispatch is in order, all older entries of the
block have been written by then.

Compactor
---------

The compactor serves one complete slot at a time and takes the lowest-numbered slot that is ready.
It reads the slot's word in both bitmaps, ORs them, and then finds and clears the lowest set bit
each cycle, and it emits one touched index a cycle in index order. For each touched word it makes
one read and, once both touched halves of the word are out, one write of zero. It holds the words
in a buffer of one word per bank, and reads the touched words in the order in which the emission
first needs them. It clears both bitmap words through their write ports and then frees the slot.
A complete block with no touched index gives one empty-block lane.

Lanes always win a bank. The compactor makes at most one slab access a cycle, only in a cycle in
which no lane reads that bank at L or writes it at W, and clears bitmap *k* only in a cycle in
which lane *k* does not write it. It counts the cycles in which it has an access to make and can
make none. When the count reaches ``CMP_HOLD_WAIT`` (32) it raises ``cmp_hold`` and keeps it up
until the current block is finished. The dispatcher sends that slice nothing while it sees
``cmp_hold``, which it captures one cycle after the rise. The last message it sent before then
writes at W eight cycles after the rise, so the banks are the compactor's from the ninth cycle on.

A compactor access therefore waits at most ``CMP_HOLD_WAIT`` + 9 cycles, 41 cycles at 32. The
bound assumes three register stages from the rise of ``cmp_hold`` to a quiet slice port (the top's
capture register, the top's port register to the slice and P). Another stage on that path adds a
cycle to the bound. The pipeline model reaches the bound and never exceeds it (run
``update_pipe_load``, with ``CMP_HOLD_WAIT`` at 2).

Spill FIFO and links
--------------------

A message that spills at L enters the slice's spill FIFO of 12 messages, which feeds the spill
link. The compactor's lanes leave on the out link. Both links are credit based, with the slice's
counters reset to the depth of the top's receive buffer.

Init sequence
-------------

After reset the slice writes zero to all rows of the eight banks, one row a cycle in all banks
at once, and to all bitmap words in the first 64 of those cycles. This takes 256 cycles, after
which ``init_done`` rises and stays up. Reset has already cleared the slot table, because reset
holds all clock gates open.

Flush
-----

A flush marker reaches each slice in order with its messages and takes no bank and no spill
credit. At L it marks all live slots complete and forced, including a slot that lane 0 allocates
in the same cycle. Younger messages for those slots then spill until the slot is freed, and a
younger message for a free slot starts a new block. Forced compaction starts in the cycle after
the marker leaves W. Every entry older than the marker has been written by then, and no younger
entry writes to a forced slot. The next block on the slot starts from zero words and an empty
bitmap. Lanes of forced blocks carry ``forced = 1``.

Two markers can be in the pipeline at once. A marker releases the forced slots to the compactor in
the cycle after it leaves W, and only if no younger marker is then between E1 and E3. Otherwise the slots wait for the younger marker,
which releases them when it passes W. Without this rule the older marker would release a slot that
the younger one has just forced behind an entry still in the pipeline. For example, marker M1 is in
P in cycle 0, and an entry and marker M2 are in P in cycle 4. At L in cycle 5 the entry allocates a
free slot and M2 forces it. M1 is at W in cycle 6 and would release the slot, and the compactor
would read its bitmap in cycle 7 while the entry writes in cycle 10. The entry's value would be
missing, and its word and bit would stay for the next block on the slot. The protocol models found
this case. The pipeline model (run ``update_pipe_markers``) and the message model (run
``slot_life``) pass with the rule, and their runs with the rule switched off
(``update_pipe_any_marker`` and ``slot_life_any_marker``) stop on this counterexample.

Dispatch rules
==============

The path from the dispatcher through the top's port register to P is fixed, and the slice never
stalls. Two entries sent *g* cycles apart therefore pass each stage *g* cycles apart. The younger
one reads its bank at cycle *g* + 1 and writes at *g* + 6, measured from the older one's P. The
banks are single port, and the younger collides with the older's read at 1 or write at 6 when *g*
is 0 or 5. This is the bank rule. An entry may not use a bank used by an entry sent in the same
cycle or exactly five cycles earlier.

An entry on the word of an older entry needs the older sum at its adder input in E1, cycle
*g* + 3. The older sum leaves E3 at the end of cycle 5, sits in the W register in cycle 6 and in
the last-written register in cycle 7, and is in the bank from the end of cycle 6. The younger one's
read at *g* + 1 sees it when *g* is 6 or more. Forwarding covers gaps 3 and 4, and nothing covers
gaps 1 and 2, and the dispatcher holds those. This is the word rule. An entry may not use the
word of an entry sent one or two cycles earlier. Gaps 0 and 5 are already excluded by the bank
rule, because one word is on one bank.

.. list-table::
   :header-rows: 1

   * - Gap *g*
     - Younger entry's adder input in E1 gets the older sum from
   * - 0
     - held by the bank rule
   * - 1, 2
     - held by the word rule, since the older sum is still in the adder
   * - 3
     - W register
   * - 4
     - last-written register
   * - 5
     - held by the bank rule
   * - 6 and more
     - the bank read

At the younger entry's R stage, cycle *g* + 2, the older entry is in E3 for a gap of 3 and in W
for a gap of 4. R therefore compares the word address ``{slot, index[5:4], bank}`` with both lanes'
E3 and W words and registers the result, and the mux sits at the adder input in E1. The whole
64-bit word is forwarded because the bank has no write mask. The younger entry writes both halves,
and the half it does not add to must be the older entry's result, not the stale value it read.
If the adder depth changes, these gaps are derived again in the same way.

In the dispatcher the word is ``{index[14:4], index[2:0]}`` at 64 slots, because the slice bits are
the same for all messages of a slice. The key stays safe below 64 slots. Two entries on one slot
with different ``index[14:9]`` belong to different blocks, and one of them spills and writes
nothing, and two entries with equal ``index[14:9]`` on different slots are only held without need.

The dispatcher sends the oldest message of its slice if the rules allow it, and the second oldest
only if the oldest goes and the rules allow it too. It holds the oldest message only for these:

* an entry breaking the bank rule or the word rule,
* no spill credit left (entries and closes take one each, markers none),
* ``cmp_hold`` seen from the slice.

Closes and markers use no bank and may go in the same cycle as any entry. Strict order keeps a
close behind all entries of its block and keeps the additions for one index in ingress order.

Update latency
--------------

An entry is accepted in cycle 0, when the slice's port register holds it, and its write is
presented to the bank in cycle 6. The bank stores it at the edge that ends cycle 6. We count this
as an update latency of 6 cycles, against the statement of work's limit of 9. It is the same
for each entry, because the slice never stalls. The three cycles of margin are there for extra
register stages, should the crossbars or the adder not close timing at 1.111 ns. Each added stage
moves the read or write cycle, and the gaps of the dispatch rules are then derived again.

Credit loops and buffer depths
==============================

Each credit counter is a register fed from a register that captures the credit pulse, and each
port between the top and a slice is registered at both ends. Each register on a loop costs one
cycle. A loop of *n* cycles at a rate of *r* transfers a cycle needs *n* times *r* credits.

.. list-table::
   :header-rows: 1

   * - Loop
     - Cycles on the loop
     - Length
     - Rate
     - Depth
   * - ingress
     - sender's launch register, engine's input register, buffer (the flit moves), ``ing_credit``
       register, sender's capture register, sender's counter
     - 6
     - 1 flit
     - 6 flits
   * - spill credits
     - dispatcher's counter, top port register, P, L (spill decision), ``spill_room`` register,
       top's capture register
     - 6
     - 2 messages
     - 12 messages
   * - out link
     - slice's counter, ``out_valid`` register, top's capture register, receive buffer (the lane
       leaves), ``out_credit`` register, slice's capture register
     - 6
     - 1 lane
     - 4 lanes (two thirds of the rate), a miss against the statement of work
   * - out link, early credit
     - as the out link, with the ``out_credit`` register loaded as the lane enters the empty
       receive buffer
     - 5
     - 1 lane
     - 4 lanes (four fifths of the rate), a miss against the statement of work
   * - spill link
     - slice's counter, ``spill_valid`` register, receive buffer (the grant), ``spill_credit``
       register, slice's capture register
     - 5
     - 1 message
     - 4 messages (four fifths of the rate)
   * - egress
     - engine's capture register, counter and flit register, then the receiver's turn
     - 3 plus the receiver's
     - 1 flit
     - the receiver's credits, at most 15

On ingress, three cycles are the engine's (``ing_valid`` in cycle *t* gives ``ing_credit`` in
cycle *t* + 3 at the earliest) and three are the sender's, from ``ing_credit`` in cycle *k* to the
next ``ing_valid`` in cycle *k* + 3. Six flits sustain one flit a cycle with that sender. A sender
that launches in cycle *k* + 2 has one flit to spare. A buffer of four, as first planned, would cap
ingress at two thirds of a flit a cycle.

A spill credit is taken at dispatch and comes back through ``spill_room``. For a message that does
not spill it comes back from L. For one that spills it comes back when the message leaves the
spill FIFO. The dispatcher sends up to two messages a cycle and the loop is six cycles. Twelve
credits keep a slice at full rate when nothing spills. The spill FIFO has the same 12 places, so
it never overflows. Eight places would cap a slice at 1.33 messages a cycle.

The out link carries at most one lane a cycle. Four places on its six-cycle loop give a slice two
thirds of a lane a cycle, and the early credit, which shortens the loop to five cycles for a lane
that finds its buffer empty, gives up to four fifths. This is a miss against the statement of work,
Function, in which the compactor emits one touched entry a cycle. In the testbench (bench run
``test=credits``) a fully touched block's 64 lanes leave in 79 cycles, 0.81 lanes a cycle. The
README's table of targets lists the miss. With five or six places the compactor alone would still
take 67 cycles for those 64 lanes. It makes one slab access a cycle and grants a zero write only in
a cycle without a read request, so at each of the three row changes the read of bank 7 (index 23,
39 or 55) waits a cycle for the zero write of that bank's previous word.

On the sustained workload the out link is not the limit. A window takes 32,009 / 7 = 4,573 cycles
in the model, and a slice emits 2,048 lanes for each window, 2,048 / 4,573 = 0.45 lanes a cycle on
average. At two thirds of a lane a cycle the link lets them out in 3,072 cycles at most, within the
4,573 cycles of the next window. The model's shortest reuse of a freed slot is 1,398 cycles with
four places and 441 with three (``python3 model/throughput.py --link-depth 3``).

The spill link carries at most one message a cycle, and four places on its five-cycle loop give a
slice four fifths of it. A slice that spills alone therefore gets four fifths of the spill port, and
two slices spilling fill it. Markers take no spill credit and return none.

Memories
========

The memory release withdraws ``fakeram_256x128``, which the architecture plan placed four to a
slice. Each slab is rebanked onto eight ``fakeram_256x64`` banks. The capacity is unchanged at
131,072 bits (four banks of 256 words of 128 bits against eight of 256 words of 64 bits), which is
64 slots of 64 indices of 32 bits. The update latency is unchanged, because the banks are still
read at L and written at W.

.. list-table::
   :header-rows: 1

   * - Macro
     - Per slice
     - In the engine
     - Size (um)
     - Use
     - Ports
   * - ``fakeram_256x64``
     - 8
     - 64
     - 16.72 x 42.00
     - slab bank
     - single port, 74 inputs, no write mask
   * - ``fakeregfile_64x64``
     - 2
     - 16
     - 8.36 x 28.00
     - touched bitmap of one lane
     - one read port, one write port with bit mask, 142 inputs

A slice has 10 macros and 876 macro inputs, and the engine 80 macros. The macros sit behind the
wrappers ``sgm_slab_bank`` and ``sgm_bitmap_ram``. ``make kit`` copies the ASAP7 platform into the
build area without the ``fakeram_256x128`` views, and both levels build from that copy. The check
that no netlist at either level references the withdrawn shape reads all netlists of both levels.
The kit's behavioural models OR a write into the stored word, and its bitmap model has a single
port. The testbench uses the project's models of both macros.

Throughput
==========

Bank conflicts on slab writes set the engine's limit. With uniformly spread indices, a slice
receives one message a cycle on average, and the bank rule holds an entry whenever its bank was
used in the same cycle or five cycles before. The throughput model measures how much of the
dispatchers' capacity of 16 messages a cycle survives the rules, the credit loops, the compactor
and the egress back-pressure.

Sustained workload
------------------

The model and the testbench's workload run use the traffic below. The bench run differs in the
points given under the results.

* Four contributors. For each block, contributors 0 and 1 push complementary random halves of its
  64 indices, and contributors 2 and 3 another pair of complementary halves. Every index gets
  exactly two values, each block four closes, and merging halves the egress traffic.
* The contributor count of each region used is 4.
* The blocks come in windows of ``4 * SLAB_SLOTS`` consecutive blocks, 256 at 64 slots, and window
  *w* holds blocks 256 *w* to 256 *w* + 255. A window uses half of each slice's slots (slots 0 to
  31 when *w* is even and 32 to 63 when it is odd), and one half of the slots compacts while the
  other half fills.
* The entries of a window are in random order over the whole window, and each contributor closes a
  block right after its last entry of it. Flits carry eight consecutive messages.
* The sender holds six credits and turns a credit round in three cycles. The egress receiver holds
  eight credits, returns each three cycles after its flit, and returns nothing in a random eighth of
  the cycles. ``spl_ready`` is high.
* The rate is counted over windows 2 to 8 of 10, from the first flit of window 2 to the first flit
  of window 9, with compaction and egress running. No message may spill.

Model
-----

The model is a cycle-level Python script of the whole engine at the level of messages. It models the
sender and the ingress loop, the six-flit buffer, the lane FIFOs of depth 2 and order queues of
six masks with room taken from the counts at the start of the cycle, in-order dispatch of two
messages with the bank and word rules from the two-entry window of copies, spill credits with
their six-cycle loop, the slot table with closes and completion, the compactor's bank and bitmap
use with its wait count and ``cmp_hold``, the out links, the egress flit rate and credits with the
receiver above, and the spill links and port. It gives both links a six-cycle loop, a cycle
longer than the spill link's and than the out link's with its early credit, so its links are no
faster than the engine's. It is seeded and repeatable and runs in a few seconds.

.. code-block:: console

   $ python3 model/throughput.py
   sustained workload: 10 windows of 256 blocks, windows 2 to 8 measured, seed 1
   lane FIFO depth 2, order queue 6, window 1, window copy 1, link buffers 4
   sender turn 3, egress credits 8, receiver turn 3, receiver pause 0.125
   entries per cycle               7.166
   measured cycles                 32009
   measured entries                229376
   spilled messages                0
   blocks emitted                  2560
   lanes emitted                   163840
   egress flits                    29389
   egress stall cycles             1804
   ingress stall cycles            3509
   dispatch stalls bank            31272
   dispatch stalls word            683
   dispatch stalls spill credit    0
   dispatch stalls cmp_hold        0
   cmp_hold cycles                 0
   spill port words                0
   longest compactor wait          14
   shortest slot reuse after free  1398
   cycles run                      48844

The engine sustains 7.17 entries a cycle on this workload. Seeds 2 and 3 give 7.155 and 7.181,
and seeds 1 to 8 give 7.155 to 7.199. That is 0.17 above the 7.0 target, less than the 0.3 that we
first required of the model, and the testbench's workload run is the measure that decides. The
lane FIFOs of depth 2 cost 0.48 entries a cycle against depth 3 (3,509 cycles of ingress stall
against 641), and they save about 3,500 flops. The bank rule accounts for almost all dispatch
stalls. No compaction waited more than 14 cycles for a bank, and ``cmp_hold`` never rose. The
egress receiver's pauses stalled egress in 1,804 cycles without slowing ingress, because a window's
compaction has more time than it needs. A slot was freed at least 1,398 cycles before the next
window's block claimed it, which is the margin against spills.

.. list-table::
   :header-rows: 1

   * - Run
     - Entries a cycle
     - Spills
   * - throughput model, seed 1 (``python3 model/throughput.py``)
     - 7.166
     - 0
   * - throughput model, seeds 1 to 8 (``--seed``)
     - 7.155 to 7.199
     - 0
   * - testbench, bench run ``test=workload``
     - 7.190 (7,190 entries per 1,000 cycles)
     - 0

The bench run sends six windows and counts the ingress entries from the first flit of window 1 to
the last flit of window 5. Its egress receiver returns each credit one cycle after its flit and
never pauses.

The same script shows what the choices above are worth.

.. list-table::
   :header-rows: 1

   * - Command
     - Entries a cycle
     - Note
   * - ``python3 model/throughput.py --depth 3``
     - 7.641
     - lane FIFOs of depth 3
   * - ``python3 model/throughput.py --window-copy 0 --depth 3``
     - 7.457
     - depth 3 with a window that holds only the lanes of its messages, which leave their lane
       FIFOs when they are sent
   * - ``python3 model/throughput.py --window-copy 0``
     - 6.288
     - depth 2 with that window
   * - ``python3 model/throughput.py --window 0``
     - 6.959
     - no window, the dispatcher reads the two oldest messages from the queue, the second possibly
       from the first one's lane FIFO
   * - ``python3 model/throughput.py --room-after-pop 1``
     - 7.462
     - the distributor also counting the same cycle's window entries as room, which would put the
       window's fill on the room check's path
   * - ``python3 model/throughput.py --order-depth 4``
     - 7.095
     - order queues of four masks
   * - ``python3 model/throughput.py --order-depth 8``
     - 7.166
     - order queues of eight masks, the same as six
   * - ``python3 model/throughput.py --window-blocks 512``
     - 5.187
     - windows of ``8 * SLAB_SLOTS`` blocks, which fill all slots

Sizes
=====

The sizes below were planned from the structure and are measured at the first synthesis of each
level. Cell areas are the kit's (a scan flop ``SDFHx1`` is 0.365 um2, a ``BUFx2`` 0.073 um2), and we
assumed an average of 0.09 um2 for the other cells. Cell counts at synthesis are logic cells, with
buffers and ties aside, unless a row says otherwise. For the slice the measured column is its first
ORFS synthesis (``make slice-synth``).

.. list-table:: Slice
   :header-rows: 1

   * - Part
     - Planned
     - At the first synthesis
   * - flops (slot table 1,280, pipeline of two lanes 1,360, spill FIFO 700, compactor 620,
       count table, links and control 440)
     - 4,400
     - 4,190
   * - clock gates
     -
     - 153
   * - synthesized cells
     - 22,000
     - 30,215, and 34,150 with buffers and ties
   * - slot table
     -
     - 13,113
   * - update lanes 0 and 1
     -
     - 4,643 and 4,657
   * - compactor
     -
     - 4,658
   * - spill FIFO
     -
     - 3,949
   * - the slice's own logic (port registers, links, count table, control)
     -
     - 3,064
   * - hold buffers on the 876 macro inputs
     - 4,000
     - not yet inserted (they come with the clock tree)
   * - locked size and bar at synthesis (1.5 times)
     - 52,000 and 78,000
     -

The unit counts include their buffers and ties.

``SLAB_SLOTS`` stays 64. A trial synthesis at 48 slots gave 32,057 cells against 34,150 at 64,
with the slot table at 10,737 cells against 13,113. That is 2,100 cells nearer the statement of
work's 26,000 per slice. At 48 slots, however, the slot and the tag need a modulo and a division by
48 in the lookup at L, which is already the slice's worst placed path (+91 ps at SS), and the spill
rate rises. We keep 64 slots and accept a slice about 8,000 cells above the estimate.

For the top the measured column is the top synthesis of the RTL with depth-2 lane FIFOs (``make
top-synth``, with the slices as black boxes).

.. list-table:: Top level without the slices
   :header-rows: 1

   * - Part
     - Planned flops
     - At the top synthesis
   * - ingress input register and six-flit buffer
     - 3,600
     - 3,672
   * - lane FIFOs (8 slices, 8 lanes, 2 deep, 55 bits) and their pointers
     - 7,300
     - 7,360
   * - dispatch window copies (8 slices, 2 messages of 55 bits, 8 x 2 x 55)
     - 880
     - 880
   * - order queues (8 slices, 6 masks of 8 bits), their pointers and the window valid bits
     - 450
     - 440
   * - dispatcher history and credits
     - 1,300
     - 448
   * - port registers to and from the slices
     - 2,150
     - 896, all of them to the slices
   * - egress receive buffers (8 slices, 4 lanes, 60 bits)
     - 1,950
     - 2,000
   * - spill receive buffers (8 slices, 4 messages, 58 bits)
     - 1,900
     - 1,936
   * - distributor, egress and spill output registers, AHB unit, 19 counters, reset
     - 1,400
     - 1,684
   * - all flops
     - 20,900
     - 19,316
   * - synthesized cells
     - 40,000 to 48,000
     - 46,363 (buffers and ties aside)
   * - locked size and bar at synthesis (1.5 times)
     - 32,000 and 48,000
     -

The top has more flops than the architecture plan's 17,700, because that count left out the egress
and spill receive buffers and the order queues. The receive buffers are written straight from the
slices' output flops, so the top needs no separate registers for the lanes that come from the
slices. The lane FIFOs, buffers and order queues are written through clock gates, one per entry,
and need no hold muxes.

The first synthesis of the top gave 61,040 cells with lane FIFOs of depth 3 and out-link receive
buffers of six lanes, well over the bar. Since then the stored words are read through the flops'
inverted outputs, the out-link buffers hold four lanes, the event counters are cut into segments
of eight bits, and the lane FIFOs are 2 deep. The window keeps its own copies of its two messages
(880 flops), so that a message frees its place in the lane FIFO as soon as it enters the window.
With a window that holds only lanes, depth 2 would give 6.29 entries a cycle in the model. That
brought the top to 48,108 cells. The distributor's pushes, the spill unit's heads and the AHB
registers are now held inverted too, and the wide buffers read through three-row select groups at
one cell a bit. The top synthesis of this RTL (``make top-synth``) gave 46,363 cells, buffers and
ties aside, under the bar of 48,000.

With the measured counts, eight slices of about 38,000 cells with their hold buffers and a top of
about 46,000, the placed engine is expected near 350,000 cells against the statement of work's
224,000. The slices' size and the hold buffers on the macro inputs make most of the difference
(the fakeram hold time is 55 ps with the typical-view derate).

Floorplan
=========

Slice
-----

The slice is square at 52% starting utilization, counting cells and macros over the core area.

.. list-table::
   :header-rows: 1

   * - Part
     - Planned area (um2)
     - Built (um2)
   * - 8 banks of 16.72 x 42.00 um
     - 5,618
     - 5,618
   * - 2 bitmaps of 8.36 x 28.00 um
     - 468
     - 468
   * - scan flops (4,400 planned at 0.365 um2)
     - 1,606
     - 4,077 for all synthesized cells, 4,190 scan flops among them
   * - other synthesized cells (17,600 planned at 0.09 um2)
     - 1,584
     -
   * - hold buffers (4,000 planned at 0.073 um2)
     - 292
     - not yet inserted
   * - total
     - 9,568
     - 10,163

We planned 9,568 um2 at 52%, which needs 18,400 um2 of core, a square of 135.6 um, and so a core of
136 um a side. The slice floorplan (``flow/slice/floorplan.tcl``) sizes the core from the
synthesized cells and the macros instead, 10,163 um2 at 52%, and rounds the side up to a whole row.
The hold buffers come later, on top of the starting utilization.

.. list-table:: Slice as built
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - die
     - 144.18 um square
     - slice floorplan, ``flow/slice/floorplan.tcl``
   * - core
     - 139.86 um square (518 rows of 0.27 um), 2.16 um in from the die edge
     - slice floorplan
   * - starting utilization
     - 52.0%
     - slice floorplan
   * - worst setup slack at SS, ideal clock
     - +91.4 ps, slot lookup at L to ``spill_room``
     - slice placement, ``flow/slice/place.tcl``

The macros stand in two columns, west and east, flush with the side edges and with the north edge
of the core. A column holds two stacks of two banks side by side, with a 15 um channel between the
stacks. The column is 2 x 16.72 + 15 = 48.4 um wide and 2 x 42 = 84 um tall. Its bitmap stands
below it, 2 um under the lower banks and flush with the column's inner side. The west column is
mirrored (MY) and the east column is not, which turns all macro pins, on the west side in R0, to the
centre. The pins of the outer stack face the channel, and their wires cross the inner stack on M5
and M6, above the macros' blockages on M1 to M4. The channel holds rows of cells, the macro input
buffers among them, and gets taps.

The centre band between the columns is 139.86 - 2 x 48.4 = 43.1 um wide, 39 um of rows inside the
2 um halos. It holds the update lanes, the adders, the crossbars and the slot table. The strip of
about 20 um below the bitmaps, across the whole width, holds the port registers, the lookup, the
compactor and the spill FIFO, next to the pins. All slice pins are on the south edge, on vertical
layers, with ``clk`` at its centre. The slice routes on M1 to M6.

Top
---

The slices form a 2 by 4 array, all placed R0. ``u_slice_0`` to ``u_slice_3`` make the
south row from west to east and ``u_slice_4`` to ``u_slice_7`` the north row. Slices *s* and
*s* + 4 share column *s* mod 4. The array stands on a south strip that holds the top's logic.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - um
   * - width
     - 4 slices of 136, 3 channels of 12, 5 at each side
     - 590
   * - height
     - strip of 35, 2 slices of 136, a channel of 12, 5 at the north edge
     - 324

That is 590 by 324 um, 1.8 to 1, planned with the slice of 136 um. With the slice as built,
144.18 um square, the same derivation gives about 623 by 340 um, still 1.8 to 1. The strip's depth
follows from the top's cells. The top synthesis has 19,316 flops, 7,050 um2 as scan flops of
0.365 um2, and 3,880 um2 of other cells, about 10,900 um2 in all. That fills a 612 by 35 um strip
to about 50%. In the first top built on it, repair, the clock tree and 8,159 hold buffers (one on
most scan links) took the strip to about 63%, and global routing overflowed by 173,720 on M2 to
M4, nearly all of it in the strip, while M5 and M7 were 11% and 1% used. The strip is therefore
sized for 32% at the floorplan, 54.8 um deep, and the die is 616.4 by 359.4 um. The channels are
plain and 12 um wide. They hold only repeaters and clock tree cells.

Under each slice column the strip holds the queues, dispatchers, port registers and receive
buffers of the two slices of that column. The ingress buffer and the egress output register are
spread along the strip by lane, the spill unit sits at its centre, and the AHB unit, counters and
reset synchronizer sit at its west end. The clock mux stands in the middle of the strip (see
`Insertion delay`_). Signals to the north row cross the south row on M7. The top routes signals on
M1 to M7 and uses M8 and M9 for power only.

The ingress, egress and spill pins are on the south edge, on vertical layers. Ingress enters the
middle of the edge on M5, from under column 0 to under column 3, since every lane can go to every
slice. Egress lane *s* leaves on M7 under the column of slice *s*, lanes *c* and *c* + 4 side by
side, with ``egr_valid`` and ``egr_credit`` between columns 1 and 2, and the spill pins are at the
east end of the span on M5. ``clk`` is at the southwest corner, followed east along the edge by
``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` on M5. The AHB
pins are on the west edge, on M4, within the strip's height.

Power grid and IR drop
======================

A cell in a slice sees the top's drop at the slice's supply pins plus the drop inside the slice
from there. The statement of work's 3% is shared between the levels. We give the top 2.0% and the
slice 1.0% (12.6 mV and 6.3 mV of the slow corner's 0.63 V). The top carries the current of the
whole engine from the bumps through M9 and M8 to the slices and to its strip. A slice carries
only its current across 140 um of a dense grid that the top feeds from above at each M8
strap.

.. list-table::
   :header-rows: 1

   * - Load for the IR analysis
     - Per slice
     - Engine
   * - 8 banks at 3.0 mW
     - 24.0 mW
     - 192 mW
   * - 2 bitmaps at 1.5 mW
     - 3.0 mW
     - 24 mW
   * - macros, as current at 0.63 V
     - 43 mA
     - 343 mA

The cells' power comes from the sustained workload's activity, and its figure is that of the first
power analysis. The slice grid has M1 and M2 rails on each row, M5 and M6 straps on a 5.4 um pitch,
and supply pins on M6. The core's M5 straps cross the banks and reach their M4 supply pins. A
bitmap macro is only 8.4 um wide and draws 1.5 mW, so at that pitch one bitmap had a single VSS
strap and dropped 1.4%. Each bitmap therefore has M5 pairs of its own on a 1.08 um pitch, eight
of each rail, with vias down to its pins and up to the core's M6 straps. The slice then drops
0.39% on VDD and 0.34% on VSS (Runs, Slice grid and clock tree). The top has M8
straps running east to west over the slices, with vias through M7 to the slices' M6 pins, and M9
straps running north to south. For the IR analysis the M9 straps are fed at the bump sites given in
the integration notes. The top's strip has a separate M1, M2, M5 and M6 grid, tied to M8.

Clocks and reset
================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``clk``
     - ``clk``
     - 1.111 ns
     - ``func``
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - ``shift``

The pin settings of each mode are given in the integration notes. ``sgm_clock_mux`` at the root,
selected by ``test_mode``, feeds one tree for the whole engine. A slice has a single ``clk`` port
and names its clock ``scan_clk`` in its shift mode. The two clocks never run together in one mode.
Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``sgm_clock_gate``, with ``SE`` on ``scan_en``. They
gate the pipeline stages, the slot-table rows and the entries of the FIFOs and buffers. Reset is
ORed into each gate's enable so that the synchronous reset reaches gated rows.

Insertion delay
---------------

Insertion delay is at most 595 ps and skew at most 100 ps, flat over the top and all slices at
SS. ``clk`` enters at the southwest corner, and the clock pin of each slice is at the centre of its
south edge. The plan splits the 595 ps as below. Inside the slice the farthest sink is about 200 um
from the clock pin, and 220 ps allows four buffer levels and a clock gate.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - ``clk`` to each slice's clock pin, balanced over the eight slices
     - at most 360 ps
   * - a slice's clock pin to its registers and macros
     - at most 220 ps
   * - margin to 595 ps
     - 15 ps

The top's clock tree stage (``flow/top/cts.tcl``) builds the tree from ``BUFx12f`` buffers in
three parts:

* Repeaters at most 80 um apart run from the ``clk`` pin to the clock mux, which the tree builder
  moves to the middle of the strip, about 300 um from the corner.
* Behind the mux the builder makes one tree over the top's clock gates and registers, with a
  buffer at most every 80 um.
* The slices' clock pins are kept off that tree. They get a trunk of their own from a root buffer
  in the strip below the middle channel, fed by the mux. One branch runs along the strip under the
  south row's pins, and one up the middle channel and along the channel between the rows under the
  north row's. Each branch ends in a buffer between two columns, and each slice's pin has a buffer
  of its own beside it. The trunk's repeaters stand at most 80 um apart.

Delay buffers (``BUFx4``) then balance the trunk's leaves against each other, the top's register
leaves against the 95th percentile of their mean arrivals, and, at the root, the slices' registers
against the top's. A slice's registers are taken to be clocked the ``max_clock_tree_path`` of its
SS view after its pin. The stage estimates clock wires with the RC of M5 (``set_wire_rc -clock
-layer M5``, 19.3 ohm/um) instead of the platform's 51 ohm/um, because the global router lays the
trunk's nets on M4 and M5. Clock nets are routed on M4 to M7.

The 360 ps to the slices' pins is missed. The budget rests on about 315 ps of repeated wire over
700 um and about 30 ps for the clock mux and a root buffer. As built, the clock runs 312 um east to
the mux before the trunk starts, and the mux alone takes about 100 ps, so the clock leaves the mux
only 272 ps after ``clk``. The table gives the figures at SS, each with the section of the run
records that it comes from.

.. list-table::
   :header-rows: 1

   * - Point or part
     - Budget
     - Measured at SS
     - Run
   * - ``clk`` to the mux's input, four repeaters over 312 um
     -
     - 171.1 ps
     - Clock arrivals along the trunk (probe), second top pass, clock tree stage's estimate
   * - ``clk`` to the mux's output
     -
     - 272.4 ps
     - the same
   * - ``clk`` to the slices' clock pins
     - at most 360 ps
     - 546.6 to 566.7 ps, and 634.2 to 764.8 ps on the global routes
     - the same
   * - a slice's clock pin to its registers and macros
     - at most 220 ps
     - 276.3 ps with 56.5 ps of skew
     - Slice grid and clock tree
   * - the same, ``max_clock_tree_path`` of the slice's SS view
     - at most 220 ps
     - 255.1 ps
     - Slice views without wires
   * - flat over the top and all slices
     - 595 ps, skew 100 ps
     - 819.7 ps, skew 169.2 ps
     - Fifth top pass: sign-off and the project's checks
   * - the top's own sinks, finishing stage
     - 595 ps, skew 100 ps
     - 866.3 ps, skew 372.2 ps
     - Eighth top pass: detailed route, threshold-voltage ECO and finishing stage

The fifth top pass, the top of record, has separate builder trees for the clock gates and the free
registers. Its flat 819.7 ps less the slice's 276 ps puts the slices' pins about 545 ps after
``clk``, 185 ps over the budget. No flat check has read the eighth pass yet.

Inside the slice the tree builder makes a tree for the free-running registers, a tree of clock-gate
clusters (up to 20 gates within 60 um), and a small tree behind each gate, with a buffer at most
every 100 um. The builder's own balancing put the free-running registers about 25 ps after the
gated ones. The flow trims or adds delay buffers at the root of the free-running tree until the
middles of the two ranges of arrival meet. The macros' clock pins are kept off the builder's
tree, which would clock them with the gates, well ahead of the registers. They get a branch of
their own from the clock pin: a buffer beside each macro, one for each column and one between the
columns, behind delay buffers at the pin until the macros meet the registers' middle. The gated
branches set the insertion delay: four buffers to the gate, the gate itself and two buffers
behind it. The routed clock nets lie mostly on M3 and M4, so the slice estimates them with the RC
of M5 (19 ohm/um), which is still a little optimistic.

Reset
-----

``rst_n`` is asynchronous at the top. It passes through ``sgm_reset_sync``, two kit flops
(``DFFASRHQNx1_ASAP7_75t_R``) that assert at once and release synchronously. They are not on a scan
chain and are bypassed while ``test_mode`` is 1. One register stage follows for the top's logic
and one for each slice's ``rst_n`` port, and the slice registers ``rst_n`` once more before use.
Every other flop has a synchronous reset, because ASAP7 scan flops have no asynchronous one. Only
control flops are reset. Data registers behind a valid bit are not. The release cycles, the
minimum length and the port rules after reset are given in the interface specification.

Scan
----

Scan is 16 chains at the top, ``scan_in[15:0]`` to ``scan_out[15:0]``. Chain 2 *s* + *c* passes
chain *c* of slice *s*, which has two (``scan_in[1:0]``, ``scan_out[1:0]``), and then a share of the
top's flops, so that it ends on a top flop in the strip and not on a slice's scan output, which
crosses the slice and the strip to the port. A lockup latch (``DLLx1``, on the slice's clock) sits
where a chain crosses a partition edge, into the slice and out of it. With
the 19,316 flops of the top synthesis and the 4,190 of each slice's first synthesis, a chain holds
about 1,200 of the top's flops and 2,095 of a slice's, about 3,300 flops in all. In RTL the slice
chains are wired through and the scan outputs read zero, because scan is stitched on the layout.

RTL freeze
==========

The RTL is frozen at commit a749a3d ("Ingress payload rows gated by lane, eight clock gates a
row"). Two changes came after the trial netlist, each called for by a run:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - the spill unit's grant is registered, with a three-place output stage
     - top placement: the one-cycle grant and 8:1 select missed by 232.5 ps
   * - each ingress row has a clock gate for each lane
     - top clock tree: rows of 464 flops behind one gate came 115 ps late, with 350 um leaf wires

After the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - a register stage on the count-table bus beside each slice
     - top placement timed with the slices' clock lead: the bus from the AHB unit to the far
       slices missed by 180.8 ps
   * - the egress unit's output flit register is a packed array, one 60-bit row a lane (names
       only: the same flops and logic)
     - the top's first sign-off run, rtl check: synthesis named the unpacked array's 480 flops
       as two 240-bit words, and the check's listing paired lane 4 with lane 1

The slice's sign-off run and the top's placement and clock tree call for no further RTL change:
what stands open there is the slice's grid, the clock insertion and the top's routing. A later
RTL change needs a reason from a report, a review or a failing test, and is recorded with it in
the run records.
