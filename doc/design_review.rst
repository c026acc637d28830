========================
dispur-sgm design review
========================

The architecture plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits and mode changes, and budgets. Each row below gives the failing case,
its severity, the fix now in the plan and the specification, and the test or run that covers it.
R15 to R20 were found later, against the changed plan, and R21 by the protocol models. The bench
runs are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Entry 0x000045 is held by the bank rule while its block's last close, in another lane FIFO
       of the same flit, goes first. The block completes and the entry spills, so its value is
       missing from the sum. Two entries for one index could also swap, and from a sum of 1.0,
       +2^24 then -2^24 gives 0.0 while the swapped order gives 1.0.
     - serious
     - Strict ingress order per slice, and the second message of a cycle goes only if the first
       does.
     - bench run test=order. An assertion of in-order arrival at each slice port is not yet
       covered by a bench run
   * - R2
     - Four ingress flits on a loop of five cycles cap ingress at 0.8 flit a cycle, 6.4 entries.
     - serious
     - Six flits, derived from a loop of six registers, three on each side.
     - bench run test=workload with the sender at its slowest stated turn of three cycles, and the
       throughput model
   * - R3
     - Eight spill credits on a loop of about six cycles cap a slice at 1.33 messages a cycle, and
       the throughput figure left out the workload's closes (7.56 fell to 7.30 with them).
     - serious
     - Spill FIFO and credits of 12 from the loop, and a model with closes, all credit loops,
       compactor holds and egress stalls. The lane FIFOs are 2 deep with the window of R19, 7.166
       entries a cycle in the model on seed 1.
     - throughput model, bench run test=workload
   * - R4
     - At 48 slots, indices 0x000000 and 0x006000 fall on slice 0, slot 0 with the same
       ``index[23:15]``, and two blocks merge. The 512-block workload window also folds onto 48
       slots, and a quarter of the messages spill.
     - serious
     - The tag is ``index[23:9] div SLAB_SLOTS``, the compactor rebuilds the block as
       ``SLAB_SLOTS * tag + slot``, and the workload window is sized from ``SLAB_SLOTS``.
     - bench run test=spill with two blocks that differ only above the slot bits. ``SLAB_SLOTS``
       stays 64, and 48 slots are not yet covered by a bench run
   * - R5
     - Two entries on one index three cycles apart. At the younger one's R the older sum is still
       in E3. Forwarding at R misses it, and the younger writes the old value plus its own.
     - serious
     - Compare at R, mux at the adder input in E1, whole 64-bit word from the W register (gap 3) or
       the last-written register (gap 4).
     - bench run test=order, with entries on the two halves of one word sent 0 to 7 cycles apart
       and one index repeated in back-to-back flits, and the pipeline model (run
       ``update_pipe``). One index at each gap from 0 to 6 is not yet covered by a bench run
   * - R6
     - Stride-8 traffic keeps bank 3 read in cycles 1 to 5 and written in 6 to 10 of every ten. A
       one-cycle ``cmp_hold`` gap removes a read but not the write from five cycles before. The
       compactor never gets the bank, and the block is not emitted.
     - serious
     - ``cmp_hold`` stays up until the block is finished, and the dispatcher sends that slice
       nothing meanwhile.
     - bench run test=stride8, with the interface specification's bound on the time to egress
   * - R7
     - A sender that kept two credits through reset holds six for a four-flit buffer and overflows
       it. Egress pulses during reset are lost, and a receiver that had handed out all its credits
       sends none. All slots fill and all traffic spills.
     - serious
     - Reset clears both ends of both credit links, the sender starts from zero, and the egress
       receiver returns its credits again after reset (see R17).
     - bench run test=reset, in mid-traffic with credits outstanding on both links
   * - R8
     - A slot-table row whose clock gate is closed keeps "block X live, two closes" through reset.
       Block Y then spills on that slot, and a new push of X completes early with a partial sum.
     - serious
     - Reset is ORed into each clock gate's enable and clears all rows.
     - bench run test=reset with live slots, then the same blocks again, which must merge fully
       without a spill
   * - R9
     - Entries already past L when a flush is written still write up to five cycles after the
       forced block's bitmap has been read, which leaves residue for the next block on the slot.
     - serious
     - The flush enters each slice queue as a marker in order with the messages, and forced
       compaction starts after the marker has passed W (completed by R15).
     - bench run test=flush
   * - R10
     - The far slice's clock pin is about 672 um of route from the corner, about 335 ps with the
       clock mux, and 250 ps inside the slice leaves no margin to 595 ps. With the platform's
       clock wire RC it is about 500 ps to the pin.
     - serious
     - At most 360 ps to a slice's clock pin and 220 ps inside, a trunk of ``BUFx12f`` repeaters
       routed on M4 to M7, and clock wires estimated with the RC of M5.
     - the flat insertion and skew check over the routed top and all slices at SS, which the fifth
       top pass misses (819.7 ps and 169.2 ps)
   * - R11
     - The estimates left out the hold buffers, about five on each of a slice's 876 macro inputs,
       and the boundary registers.
     - minor
     - The plan's estimates show them. With the measured slice and top, about 350,000 placed cells
       are now expected.
     - cell counts of the first synthesis and the first placement in the run records
   * - R12
     - Both lanes can spill in one cycle, and a single ``evt_spill`` bit counts them once.
     - minor
     - ``evt_spill[1:0]``.
     - bench run test=spill with both lanes spilling in one cycle, against ``SPILL_COUNT``
   * - R13
     - The kit's macro models OR the write data into the stored word, and the bitmap model has one
       port while its views have two ports and a write mask.
     - minor
     - The project's behavioural models of both macros, named in the sign-off configurations.
     - bench run test=random, which rewrites words and masks bitmap writes, and sign-off's macro
       pin check
   * - R14
     - Read as two stacks one above the other, a column is 211 um tall and does not fit the slice.
     - minor
     - Two stacks side by side, a column of 48.4 by 84 um with its bitmap below.
     - floorplan check script in CI
   * - R15
     - A flush loses the entries behind its marker and corrupts the next block. An entry at P four
       cycles after the marker still hits its live slot at L and writes after the forced compaction
       has read the bitmap. Its value is missing, and its word and bit stay for the next block.
     - serious
     - The marker at L marks all live slots complete and forced, so that younger messages spill.
       Forced compaction starts after the marker has passed W.
     - bench run test=flush, with entries in each cycle behind the marker and then new blocks on
       the same slots, whose sums must start from zero
   * - R16
     - Windows of ``8 * SLAB_SLOTS`` blocks make the sustained workload fill all slots. The next
       window maps onto the same slots, and the run either ends before compaction and measures
       neither compaction nor egress, or collapses into spills (5.187 entries a cycle with 50,289
       spills, ``python3 model/throughput.py --window-blocks 512``).
     - serious
     - Windows of ``4 * SLAB_SLOTS`` blocks alternate between the two halves of the slots, so that
       one half compacts while the other fills. The rate is measured over several windows with
       compaction and egress running and no spill (7.166 entries a cycle in the model on seed 1).
     - bench run test=workload, which fails on any spill, and the throughput model
   * - R17
     - Egress credits returned in the first cycles after ``rst_n`` rises are sampled while the
       egress unit is still in reset and lost. The receiver then counts them as given, and egress
       runs short of credits for ever, or stops.
     - serious
     - The receiver's first pulse comes in cycle 6, derived from the two-stage synchronizer and the
       register stages, one edge after the latest release in the engine.
     - every bench run, whose egress receiver gives its first pulse in exactly cycle 6 after each
       reset, and bench run test=reset, with resets in mid-traffic
   * - R18
     - The top's locked size is 32,000 cells, with a bar of 48,000 at synthesis. The plan's count
       of 17,700 flops left out the egress and spill receive buffers and the order queues. The first
       synthesis of the top gave 61,040 cells, buffers and ties aside, with lane FIFOs of depth 3
       and out-link receive buffers of six lanes.
     - serious
     - Stored words read through the flops' inverted outputs, out-link receive buffers of four lanes
       (R20), event counters in segments of eight bits, and lane FIFOs of depth 2 with the window
       of R19, then grouped read muxes and inverted pushes, spill heads and AHB registers. The
       top synthesis of that RTL gave 46,363 cells, buffers and ties aside, under the bar.
     - top synthesis (``make top-synth``), with its cell count against the sign-off size bar
   * - R19
     - Lane FIFOs of depth 2, which the size bar asks for, with a window that holds only the lanes
       of its messages, which leave their lane FIFOs when they are sent. The distributor then finds
       too little room, and the model gives 6.29 entries a cycle, below the 7.0 target.
     - serious
     - The dispatch window keeps its own copies of the two oldest messages (8 x 2 x 55 = 880
       flops), and a message leaves its lane FIFO as it enters the window.
     - throughput model, 7.166 entries a cycle on seed 1 and 7.155 to 7.199 over seeds 1 to 8,
       and bench run test=workload, 7,190 entries per 1,000 cycles
   * - R20
     - The out-link receive buffers were built with six lanes. The extra 8 x 2 x 60 = 960 flops add
       to the top's size over the bar.
     - minor
     - Four lanes on each out link, which give a slice two thirds of a lane a cycle on the six-cycle
       loop and four fifths with the early credit, enough for the 0.45 of the sustained workload.
       This is a miss against the statement of work's one entry a cycle, which the specification
       (Credit loops and buffer depths) and the README's table of targets list with its figure.
     - throughput model (shortest slot reuse 1,398 cycles with four places, 441 with three), and
       bench run test=workload, which fails on any spill
   * - R21
     - Two flush markers in flight. Marker M1 is in P in cycle 0, and an entry and marker M2 are in
       P in cycle 4. At L in cycle 5 the entry allocates and M2 forces its slot. M1 at W in cycle 6
       releases every forced slot, so the compactor reads the bitmap in cycle 7 while the entry
       writes in cycle 10.
     - serious
     - A marker releases the forced slots in the cycle after it leaves W, and only if no younger
       marker is then between E1 and E3.
     - pipeline model run ``update_pipe_markers`` and message model run ``slot_life``, which pass,
       and ``update_pipe_any_marker`` and ``slot_life_any_marker``, which stop on this
       counterexample with the rule off; bench run test=flush (pairs of FLUSH writes 0 to 4 idle
       cycles apart inside a stream of entries), which fails in all eight slices with the rule
       switched off in a copy of the RTL
