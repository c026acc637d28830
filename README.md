# dispur-sgm

dispur-sgm is the sparse gradient merge engine of a training-fabric switch, one per port
quadrant. Accelerators push 24-bit gradient indices with FP32 values in 512-bit credit-based
flits; the engine adds up the values of each index until every contributor has closed its
64-index block, then emits each touched index once with its sum, and spills what it cannot hold
on a 64-bit valid/ready port. It is built on ASAP7 for a 900 MHz fabric clock as a top level,
`sgm_top`, holding eight hardened merge slices, `sgm_slice`, each with eight `fakeram_256x64`
slab banks and two `fakeregfile_64x64` bitmaps (80 macros in the engine).

![sgm_top after detailed routing](runs/sgm_top_route.png)

The top after detailed routing, before fill: the eight slices in a 2 x 4 array above the south
strip, 54.8 um deep, that holds the top's own logic, with the slices' clock buffers below each
slice (third top pass, runs/runs.rst "Third top pass: pin hold cells at the pins"). The placer
packed the top's logic into the middle of the strip.

## Targets and results

The figures come from the runs named in runs/runs.rst, which says which commit and netlist each
used. The RTL figures hold for main at commit 77b201b, whose bench, coverage and mutant runs gave
them again, and the top's sign-off run below passed its bench, coverage and mutant checks again
on the same RTL. The slice's sign-off figures are those recorded in runs/signoff.csv by `signoff
run signoff/sgm_slice.toml --record` on main at commit 793eb18, and given again (SIGNOFF PASS, 28
checks, the same figures) by the same run on commit 8dbf6f6. The top's come from its third
routed layout (floorplan, placement and clock tree by the flow of commit 3d0bba0, routing by that
of commit 37a97ca, `make top-final`), read by `signoff run signoff/sgm_top.toml --record` with the
configuration of commit e5fc563 (recorded in runs/signoff.csv), and by the project's checks and
the scan shift simulation on the same layout. The fifth routed layout (commit bdf0d79) has only
the finishing stage's own figures so far, in the Open list below.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput (bench workload) | at least 7,000 entries per 1,000 cycles | 7,190 (model: 7.17 entries a cycle) | slice sign-off run, bench test=workload | met |
| Update latency, slice port to slab write | at most 9 cycles | 6 | slice sign-off run, bench test=workload | met |
| Withdrawn `fakeram_256x128` in a netlist | none | none in the synthesized and final netlists of both levels | make check-withdrawn | met |
| Slice synthesized cells (bar 1.5 x 52,000) | at most 78,000 | 34,139 | slice sign-off run, size | met |
| Top synthesized cells (bar 1.5 x 32,000) | at most 48,000 logic cells | 46,778 (50,933 with buffers and the slices) | top synthesis with the count-table stage | met |
| Slice placed setup slack at SS, ideal clock | trial target -56 ps | +98.8 ps | slice grid and clock tree | met |
| Top placed setup slack at SS, ideal clock | trial target -56 ps | -11.2 ps (lockup latches into the slices); functional paths +82.0 ps | top placement, count-table stage | met |
| Slice setup and hold, extracted, every corner and mode | no negative slack | +51.5 ps setup (SS), +8.8 ps hold (FF) | slice grid and clock tree | met |
| Slice DRC and LVS with the kit's decks | clean | clean | slice grid and clock tree | met |
| Slice static IR drop | 1.0% (the slice's share of 3%) | 0.393% VDD, 0.345% VSS | slice grid and clock tree | met |
| Insertion delay inside a slice (plan) | 220 ps | 276 ps at SS, 56 ps of skew | slice grid and clock tree | open |
| Insertion delay and skew, flat over top and slices | 595 ps, 100 ps | 1,007.7 ps and 276.8 ps at SS on the third routed top (the first routed top: 1,117.8 and 219.9 ps) | make check-clock-tree, third top pass | open |
| Top setup and hold, every corner and mode | no negative slack | sign-off: setup -60.9 ps at SS (60 endpoints, the spill arbiter's grant paths), hold -17.7 ps at SS (80), -17.1 ps at TT (60), -27.2 ps at FF (578), the same hold misses in shift mode; no recovery, removal or output miss. Flat: func SS setup -153.8 ps at scan_out[7] through slice 3's scan output, register paths from -60.9 ps; hold -64.7 ps at FF (777 endpoints, the worst inside slice 0 from the top's dispatcher) | top sign-off run, make check-flat-timing, third top pass | open |
| Top routing, DRC and LVS | clean | 0 router violations; routing and lvs passed; drc passed (on the 447 windows of the die's 2,232 that the command draws) | top sign-off run, third top pass | met |
| Static IR drop, top and sum | 2.0% top, 3% sum | top 1.379% VDD, 1.274% VSS; sum 1.772% and 1.619% | top sign-off run, make check-ir-sum | met |
| Top slew, clock slew and port skew | Liberty and the specification's limits | slew over 0.32 ns at 627 pins at SS, 316 at TT, 295 at FF (worst 0.61 ns); clock slew 162.2 ps at 32 pins at TT; port skew met | top sign-off run, third top pass | open |
| Top netlist against the RTL (rtl) and the synthesized netlist (equiv) | proved equal | equiv 6 of 6 items, rtl 6 of 6, with the slices' scan inputs held at 0 in functional mode | top sign-off run, third top pass | met |
| SLVT share | at most 35% of cells | slice 25.4% synthesized, 18.2% final; top 0% synthesized, 0.97% final | make check-slvt | met |
| Scan shift, every chain | no lost or flipped bit | slice final netlist: 2 chains, 1,028 bits; top and slices' final netlists: 16 chains, 8,235 bits; none wrong | make scan-sim-slice (slice at 793eb18), scripts/sim_scan_shift.sh top on the third pass | met |
| No control output unknown after reset (four-state) | none | none on the RTL, the synthesized and the final netlists | make sim-fourstate, sim-fourstate-synth, sim-fourstate-final | met |

## What is closed and what is open

RTL freeze is declared at commit a749a3d, with two later changes (the count-table stage, and the
egress register's packing, which changes names only) and their reasons in the specification.

Closed: the specification and review table (doc/), the throughput and Murphi models, the full RTL
of both levels, the self-checking bench with its bit-exact reference model, scan stitching at both
levels with a shift simulation of each level's final netlist, and the slice. The slice's layout
with the bitmap grid and the new clock branches is signed off (`signoff run
signoff/sgm_slice.toml`: SIGNOFF PASS, 28 checks passed, figures in runs/signoff.csv), and its
hand-off views are built (`make slice-views`). The top is routed with no router violation, filled
and streamed to GDS with the slices' layout (third pass). Its sign-off run: SIGNOFF FAIL with 26 checks passed, among them drc, lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants, sdc, power and ir; open slack, clocks and electrical; and levels failed, because the slice's own sign-off report is older than a file that the slice's bench reads (the egress unit, changed by its packing in commit 3d0bba0).

Open (each stands in signoff/pending with its figure, or below):
- The top is not signed off. Timing on the third pass: setup -60.9 ps at SS in the spill
  arbiter's grant paths, where 134.9 ps of clock skew inside the unit take the margin; hold
  -27.2 ps at FF at 578 endpoints (the slices' dispatchers into slice 0's port inputs, the
  distributor into slice 0's queue rows), -17.7 ps at SS and -17.1 ps at TT, the same in shift
  mode, so shift mode is not closed either. Slew over the limit at 627 pins at SS (the worst at
  repair's wire buffers, 0.61 ns), clock slew over 60 ps at 32 pins at TT (162.2 ps).
- The check levels failed in the top's run: the slice's sign-off report then in use (commit
  793eb18) predated the egress unit's packing, and the egress unit is among the slice bench's
  files. The slice's run has since been repeated on commit 8dbf6f6 (SIGNOFF PASS); the top's run
  has not been repeated after it.
- The clock tree: insertion 1,007.7 ps and skew 276.8 ps at SS, flat over the top and all
  slices on the third pass, against 595 and 100 ps. The slices' pins come 547 to 567 ps after
  `clk` on the clock tree stage's estimate against the plan's 360 ps (the clock mux alone costs
  101 ps, and the path runs to the middle of the strip and back out), and the third pass's global
  routes added up to 215 ps more on the south branch (runs, "Clock arrivals along the trunk").
  The fourth pass gave the tree above the registers twice the width and spacing, which brought
  insertion at its last global route to 775.3 ps with 264.0 ps of skew (third pass 937.8 and
  342.6 ps); the slice's own 276 ps are over the plan's 220 ps.
- Clock slew: the third pass's 32 register clock pins over 60 ps at TT hang on ten nets, nine of
  them leaves strung 54 to 138 um along the top's register strips or across the channel to four
  lockup latches (runs, "Clock slew at the top's register leaves"). The clock tree stage now cuts
  every leaf longer than 40 um into runs with a buffer each (commit b72a95d): on the clock tree
  stage's estimate no register clock pin is then over 60 ps (26 without), with insertion and
  skew unchanged. The fifth pass's layout has that clock tree; its clock slew has not yet been
  read by a sign-off run.
- The fifth pass (commit bdf0d79: long leaves cut, the clock rule at the default width with
  double spacing) is routed with no router violation: detailed routing converged in eight
  iterations (42,500, 7,085, 6,579, 176, 16, 1, 1, 0; 4 h 16 min on fourteen threads) from a
  global route at setup -4.4 ps at SS, hold -11.9 ps at FF and 836.6 ps of insertion. On the
  extracted parasitics of that route (the finishing stage's report): setup -49.2 ps at SS, hold
  -14.8 ps at SS and -7.2 ps at FF, insertion 737.4 ps and skew 271.7 ps at SS over the top's
  sinks, 81 pins over the slew limit (runs, "Fifth top pass"). Flat over the top and all
  slices (`make check-flat-timing`, functional sessions only): setup -143.7 ps at SS (the worst
  at scan_out[6] through slice 3's scan output), hold -14.8 ps at SS and -7.2 ps at FF,
  insertion 819.7 ps and skew 169.2 ps at SS (third pass: 1,007.7 and 276.8 ps). The finishing
  stage ran on it and wrote its GDS, but no sign-off run, shift-mode flat session or scan
  simulation has read that layout yet, and the routing stage's stamp is not written (its ECO was stopped), so `make top-final`
  would route again; `make -o top-route top-final` finishes the routed database as it is.
- The spill arbiter's setup misses (the worst at every stage) are the 5% derate on the clock
  path that its clock gates and its free flops do not share: the builder puts the top's clock
  gates on a tree of their own (with the macros) and the free flops on its register tree, and
  the two part just behind the clock mux, about 440 ps before the flops at SS. On the fifth
  pass's global routes the latest clock arrivals at both ends of the worst path lie within 10
  ps, but the setup check takes the capture clock 112 ps earlier (runs, "Fifth top pass"). A
  probe that balanced the register leaves again on the global routes did not help (setup
  -120.1 ps) and is not in the flow. Hanging the clock gates on the register tree, next to
  their units' free flops, is the next step; it has not been tried.
- Slew: the third pass's worst misses were nets that the router ran for 140 to 152 um on M3 in
  the 2.16 um that the slice leaves free along its sides, where no buffer can stand (runs, "Slew
  after extraction on the third pass"). The routing stage now takes M2 to M5 from those margins
  and repairs slew to a limit 20% below the Liberty's (commit fbc54f3): 9 pins were over the
  limit at the fourth pass's last global route (worst 356.4 ps, a lockup latch's clock); the
  effect after extraction is not yet known.
- The routing stage's incremental global routes can end with a few gcells over capacity in the
  strip, which stops the router (GRT-0116); the design is then routed globally again from the
  start, and pin hold cells and the last repair run again on those routes (commits 77b6fc0,
  f8b161b and 3e155fe). On the fourth pass that happened once, and the repair after it ended
  cleanly.
- No post-route ECO has run to its end. A routed database read in a new session is routed
  again whole by the detailed router (the third pass's ECO probe, flow/top/eco.tcl: 284,089
  violations at a tenth of its first iteration; on the slice, track assignment of every net and
  a first iteration like a first route; runs, "Detailed routing in a new session"). The routing
  stage's hold ECO in its own session (commit 77b9414) ran on the fifth pass: 99 register pins
  missed hold on the extracted parasitics and got a delay cell each, but its detailed route then
  read the whole design afresh too (pin access of every instance), and it was stopped there.
  The routing stage now leaves the ECO out (`route(eco) 0`), and eco.tcl stays out of make.
- The top's hand-off views (`make top-views`) have not been written from the third pass; those in
  the build cache are of the first routed top.
- The top's routing stage took 3 h 19 min on twelve threads on the third pass, most of it
  detailed routing; the fourth pass's first three detailed iterations alone took 3 h 27 min on
  fourteen threads; the fifth pass's global route and repair took 1 h 9 min and its detailed
  routing 4 h 16 min on fourteen threads. A pass must start in the first minutes of a session,
  and still leaves no time in it for its sign-off run; the fifth pass's is the next session's
  first step.

## Using the repository

The project needs the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog 13, KLayout and the `signoff` command, which is
the project's sign-off. `rumur` (Debian) is needed for `make model` alone.

| Command | What it does |
|---|---|
| `make test` | the CI suite, which .ci/run calls: lock, design, bench, coverage and mutants at both levels; the slice through global placement with its gates; early sign-off at both levels; floorplan, withdrawn-shape and SLVT checks and the four-state RTL simulation, each with a failing input |
| `make kit` | the ASAP7 platform copy under build/kit without `fakeram_256x128` |
| `make slice-place`, `make top-place` | each level through placement; every stage saves its database under build/ and is redone only when its inputs' content changes |
| `make slice-views`, `make top-final` | each level to GDS; the slice's LEF and one Liberty view a corner |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's checks and the scan shift simulation |
| `make checks`, `make checks-negative` | the project's own checks beside sign-off, and a planted fault for each |
| `make model` | the Murphi models (outside CI) |

The test command is `make test`.
