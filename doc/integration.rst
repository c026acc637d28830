============================
dispur-sgm integration notes
============================

One engine serves one port quadrant of the switch and sits beside the quadrant's switch core. It
is a hard block of about 590 by 324 um on ASAP7, with its ingress, egress and spill pins on the
south edge facing the switch core, its AHB-Lite slave port on the west edge, and its clock pin at
the southwest corner, where the switch's clock tap sits. It runs on the 900 MHz fabric clock and
is tested through 16 scan chains on a 100 MHz shift clock. The outline is planned and is corrected
from the first synthesis (specification, section Floorplan).

Hand-off views
==============

The Makefile builds these views from the final databases of both levels. ``sgm_slice`` is
delivered as well, because the top reads it as a hardened block.

.. list-table::
   :header-rows: 1

   * - View
     - ``sgm_top``
     - ``sgm_slice``
   * - GDS
     - the engine, with the eight slices merged in
     - the slice
   * - LEF
     - abstract for chip placement and routing
     - abstract read by the top
   * - Liberty
     - one view per corner (slow, fast, typical)
     - one view per corner, read by the top
   * - netlist
     - Verilog, slices as instances
     - Verilog
   * - SPEF
     - per corner, slow with maximum RC and fast with minimum RC
     - per corner
   * - SDC
     - one file per mode, ``func`` and ``shift``
     - one file per mode

The SRAM macros have only a typical timing view. Their arcs carry a 10% derate, and any timing
figure that rests on them is an estimate.

Clock
=====

``clk`` enters at the southwest corner, next to the clock mux, and the engine builds its clock tree
from there. The chip delivers one clock edge at the ``clk`` pin and balances the neighbours'
registers against the engine's port registers, which the engine places within its insertion budget
(specification, section Clocks and reset). ``scan_clk`` is used only in shift mode. The two clocks
are never active in the same mode.

The port budgets below count from the mean clock arrival at the engine's registers on each
interface, and the neighbours' registers must see their clock edge at that time. Each budget has
a minimum delay of 0. The boundary is modelled with a ``BUFx4_ASAP7_75t_R`` driver and a 6 fF
load on each port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Outside delay
     - Left inside the engine at 1.111 ns, after 30 ps of uncertainty
   * - ``ing_valid``, ``ing_data`` in, ``ing_credit`` out
     - ``func``
     - 500 ps
     - 581 ps
   * - ``egr_valid``, ``egr_data`` out, ``egr_credit`` in
     - ``func``
     - 445 ps
     - 636 ps
   * - ``spl_valid``, ``spl_data`` out, ``spl_ready`` in
     - ``func``
     - 500 ps
     - 581 ps
   * - ``ahb_*``
     - ``func``
     - 610 ps
     - 471 ps
   * - all other ports
     - ``func``
     - 445 ps
     - 636 ps
   * - all ports
     - ``shift``
     - 2.5 ns
     - 7.47 ns of 10 ns

The ingress, egress and spill budgets assume the switch core's registers right at the south edge.
The AHB master is far away, and its 610 ps include the fabric's AHB interconnect.

Reset
=====

``rst_n`` is asynchronous and active low, and the engine synchronizes it itself. It is shared with
the ingress sender, the egress receiver, the spill receiver and the AHB master, and each of them
must clear its side of the link in reset. The minimum low time, the cycle from which each port may
be used again, and what a reset clears are given in the interface specification (section Reset).
The chip's reset controller must keep ``clk`` running while ``rst_n`` is low, because all flops
but the synchronizer's have a synchronous reset.

``test_mode`` may change only while ``rst_n`` is low, because the clock mux is not glitch free.
After shift mode the engine must be reset in functional mode before it carries traffic.

Credits and flow control
========================

The ingress sender starts from zero credits after each reset, counts the credits that the engine
returns and never sends a flit without one. The engine returns its first credits only after its
init sequence, and the sender must simply wait for them. A sender that turns credits round as fast
as the interface specification asks (section Ingress) gets one flit a cycle.

The egress receiver hands out its credits again after each reset, no earlier than the cycle the
interface specification allows, and keeps no more outstanding than the engine can count. It must
accept each flit for which it gave a credit, and it needs enough credits to cover its
turn-around and the engine's (interface specification, section Egress).

The spill receiver may stop taking words at any time by holding ``spl_ready`` low. Nothing is lost.
The engine stops taking ingress flits once its spill buffers are full. A spill receiver that
stops for long stalls the quadrant's merging too.

Spills are the exception in normal traffic. They come from blocks that meet on one slot, from
entries that arrive after their block has completed, and from the blocks behind a flush.

AHB-Lite
========

The fabric's AHB decoder selects the engine with ``ahb_hsel`` for a 4 KB window, and
``ahb_haddr[11:0]`` is the offset in it. The engine takes word transfers only and answers any
other size, unaligned or unmapped address and write to a read-only register with ERROR. Each
transfer has one wait state. ``ahb_hreadyout`` is high in reset, as AHB-Lite requires, and the
engine does not hold the bus while it is in reset. The master must not address the engine in the
first cycles after reset, as the interface specification sets out. The register map is in the
interface specification (section AHB-Lite).

Software programs the contributor count of each of the 16 regions before traffic starts, because
reset sets all counts to 1. A write to ``FLUSH`` ends all live blocks and is the way to recover
blocks whose closes were lost. ``STATUS`` shows when the flush marker has entered all slices and
when the slices are idle.

Scan and test
=============

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock
   * - ``func``
     - 0
     - 0
     - ``clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``, 10 ns

Scan is full, with 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the south edge beside
the southwest corner. Each chain passes one of the two chains of one slice and then a share of the
top's flops, with a lockup latch where it crosses a partition edge. ``test_mode`` also bypasses the reset synchronizer, whose two
flops are not on a chain. While ``test_mode`` is 1 the engine's outputs toggle with the shifted
data, and the chip must ignore them.

Pins and layers
===============

The ingress, egress and spill pins are on the south edge, spread along it in four spans, one under
each column of slices, with ``clk`` at the southwest corner and, east of it on the same edge,
``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan chains. The AHB pins are on the west
edge. The north and east edges carry
no pins. The order along each edge is given in the specification (section Floorplan).

The engine routes signals on M1 to M7 and uses M8 and M9 for power. The chip routes nothing
across it.

Power
=====

The engine has one supply, ``VDD`` and ``VSS``. Its grid ends in M8 straps running east to west and
M9 straps running north to south over the whole block. The chip feeds the M9 straps from bump
sites on a 50 um pitch in each rail, and the engine's IR analysis models each site as points
along the straps under a 16 um pad. The engine keeps its static drop within the statement of work's
3% of the supply from those sites, shared between the top and the slices as the specification sets
out (section Power grid and IR drop). The drop in the chip's package and bumps comes on top of that.
