# dispur-sgm

dispur-sgm is the sparse gradient merge engine of a training-fabric switch, one per port
quadrant. Accelerators push 24-bit gradient indices with FP32 values in 512-bit credit-based
flits; the engine adds up the values of each index until every contributor has closed its
64-index block, then emits each touched index once with its sum, and spills what it cannot hold
on a 64-bit valid/ready port. It is built on ASAP7 for a 900 MHz fabric clock as a top level,
`sgm_top`, holding eight hardened merge slices, `sgm_slice`, each with eight `fakeram_256x64`
slab banks and two `fakeregfile_64x64` bitmaps (80 macros in the engine).

![sgm_top after detailed routing](runs/sgm_top_route.png)

The top of the ninth top pass from its finishing stage's database, after detailed routing, the
threshold-voltage ECO and fill: the eight slices in a 2 x 4 array above the south strip, 54.8 um
deep, that holds the top's own logic, with the slices' clock buffers below each slice
(runs/runs.rst "Ninth top pass: detailed route, threshold-voltage ECO and finishing stage").

## Targets and results

The figures come from the runs named in runs/runs.rst, which says which commit and netlist each
used. The RTL is unchanged since commit 3d0bba0. The bench, coverage and mutant figures come from
the top's function run on commit f5339e4, whose credits run measures the block drain. The slice's
sign-off figures are those in runs/signoff.csv, recorded by `signoff run signoff/sgm_slice.toml
--record` (SIGNOFF PASS, 28 checks), last on a rebuild of the slice from commit f5339e4 with the
same figures as before (runs/runs.rst "Ninth top pass"). The top's sign-off figures of record
are the fifth routed layout's, read by `signoff run signoff/sgm_top.toml --record` on commit
bbaa5a7 and by the project's checks (runs/runs.rst "Fifth top pass: sign-off and the project's
checks"). The eighth pass was routed and taken through the threshold-voltage ECO (commit
3c737a6: setup -14.8 ps at SS, hold -0.9 ps at FF and 56 pins over the slew limit, by the flow's
own reports), but no sign-off run read it before its build folder was lost with its machine.
The ninth pass (commit 0c58c67) takes the slices' clock latency before the tree from the slice's
view. It is routed in detail with no router violation and taken through the ECO and finishing
stages (setup 0.0 ps at SS, hold +17.9 ps at SS and -6.4 ps at FF, 67 pins over the slew limit,
by the flow's own reports), but its clock tree stage's scan reorder fed slice 4's
`port_msg0[51]` from another net, so the layout does not implement the design; a sign-off run
started on it found that and was stopped before its end, with nothing recorded (runs/runs.rst
"Ninth top pass: sign-off finds a scan reorder fault").

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput (bench workload) | at least 7,000 entries per 1,000 cycles | 7,190 (model: 7.17 entries a cycle) | slice sign-off run, bench test=workload | met |
| Update latency, slice port to slab write | at most 9 cycles | 6 | slice sign-off run, bench test=workload | met |
| Compactor emission onto egress (statement of work, Function) | one touched entry a cycle, 64 cycles for a fully touched block | 79 cycles (0.81 lanes a cycle), one slice alone and all eight at once: the out link's four credits on its five-cycle loop; with more places the compactor's zero writes would still leave 67 | bench test=credits (figures block_drain_cycles, block_drain_cycles_all_slices) | open, a listed miss |
| Withdrawn `fakeram_256x128` in a netlist | none | none in the synthesized and final netlists of both levels | make check-withdrawn | met |
| Slice synthesized cells (bar 1.5 x 52,000) | at most 78,000 | 34,139 | slice sign-off run, size | met |
| Top synthesized cells (bar 1.5 x 32,000) | at most 48,000 logic cells | 46,801 (50,938 with buffers and the slices) | top synthesis of commit 3d0bba0 (runs/runs.rst "Rebuild from the repository on a new machine") | met |
| Slice placed setup slack at SS, ideal clock | trial target -56 ps | +98.8 ps | slice grid and clock tree | met |
| Top placed setup slack at SS, ideal clock | trial target -56 ps | +51.6 ps at u_slice_0/scan_in[0] from its lockup latch, top registers +79.4 ps, with the slices' clock pins led by the slice view's max_clock_tree_path (255.1 ps) | top placement of the ninth pass | met |
| Slice setup and hold, extracted, every corner and mode | no negative slack | +51.5 ps setup (SS), +8.8 ps hold (FF) | slice grid and clock tree | met |
| Slice DRC and LVS with the kit's decks | clean | clean | slice grid and clock tree | met |
| Slice static IR drop | 1.0% (the slice's share of 3%) | 0.393% VDD, 0.345% VSS | slice grid and clock tree | met |
| Insertion delay inside a slice (plan) | 220 ps | 276 ps at SS, 56 ps of skew | slice grid and clock tree | open |
| Insertion delay and skew, flat over top and slices | 595 ps, 100 ps | 819.7 ps and 169.2 ps at SS on the fifth routed top (third: 1,007.7 and 276.8 ps) | make check-clock-tree, fifth top pass | open |
| Top setup and hold, every corner and mode | no negative slack | sign-off: setup -49.2 ps at SS (35 endpoints, the spill arbiter's grant paths), output setup -146.8 ps at SS (6 endpoints, the slices' scan outputs, the worst scan_out[6]), hold -14.8 ps at SS (53), -9.2 ps at TT (48), -7.2 ps at FF (89), the same hold misses in shift mode; no recovery or removal miss. Flat: func SS setup -143.7 ps at scan_out[6] through slice 3's scan output, hold -14.8 ps at SS and -7.2 ps at FF (the ingress unit's capture flops into its payload rows) | top sign-off run, make check-flat-timing, fifth top pass | open |
| Top routing, DRC and LVS | clean | 0 router violations; routing and lvs passed; drc passed (on the 447 windows of the die's 2,232 that the command draws) | top sign-off run, fifth top pass | met |
| Static IR drop, top and sum | 2.0% top, 3% sum | top 1.379% VDD, 1.274% VSS; sum 1.772% and 1.619% | top sign-off run, make check-ir-sum, fifth top pass | met |
| Top slew, clock slew and port skew | Liberty and the specification's limits | slew over 0.32 ns at 93 pins at SS, 54 at TT, 53 at FF (worst 0.48 ns, at repair wire buffers); clock slew and port skew met | top sign-off run, fifth top pass | open |
| Top netlist against the RTL (rtl) and the synthesized netlist (equiv) | proved equal | equiv 6 of 6 items, rtl 6 of 6, with the slices' scan inputs held at 0 in functional mode | top sign-off run, fifth top pass | met |
| SLVT share | at most 35% of cells | slice 25.4% synthesized, 18.2% final; top 0% synthesized, 0.99% final | make check-slvt, fifth top pass | met |
| Scan shift, every chain | no lost or flipped bit | slice final netlist: 2 chains, 1,028 bits; top and slices' final netlists: 16 chains, 8,235 bits; none wrong | make scan-sim-slice (slice at 793eb18), scripts/sim_scan_shift.sh top on the fifth pass | met |
| No control output unknown after reset (four-state) | none | none on the RTL, the synthesized and the final netlists | make sim-fourstate, sim-fourstate-synth, sim-fourstate-final | met |

## What is closed and what is open

RTL freeze is declared at commit a749a3d, with two later changes (the count-table stage, and the
egress register's packing, which changes names only) and their reasons in the specification.

Closed: the specification and review table (doc/), the throughput and Murphi models, the full RTL
of both levels, the self-checking bench with its bit-exact reference model, scan stitching at both
levels with a shift simulation of each level's final netlist, and the slice. The slice's layout
is signed off (`signoff run signoff/sgm_slice.toml`: SIGNOFF PASS, 28 checks, figures in
runs/signoff.csv, last on commit f5339e4), and its hand-off views are built (`make slice-views`).
The top's fifth pass is routed with no router violation, filled and streamed to GDS with the
slices' layout, and its hand-off views were written from it (`make top-views`). Its sign-off run
of record (commit bbaa5a7) gave SIGNOFF OPEN with 28 checks passed, among them drc, lvs, routing,
equiv, rtl, gatesim, bench, coverage, mutants, sdc, constrained, exceptions, clocks, power, ir and
levels, and slack and electrical open.

Open (each stands in signoff/pending with its figure, or below). The top's pending rows are keyed
by the items that missed (`slack:setup/func/SS`, `slack:output_setup/func/SS`, `slack:hold/*`,
`electrical:slew/*`), so a miss of any other item fails the verdict.
- The top is not signed off, and shift mode is not closed. At sign-off on the fifth pass: setup
  -49.2 ps at SS at 35 endpoints (the spill arbiter's grant paths), output setup -146.8 ps at SS
  at 6 `scan_out` ports (the slices' scan outputs), hold -14.8 ps at SS, -9.2 ps at TT and
  -7.2 ps at FF (the ingress unit's capture flops into its payload rows), the same hold misses in
  shift mode, and slew over the limit at 93 pins at SS (worst 0.48 ns, at repair wire buffers'
  inputs). Later passes end each scan chain on a top flop (commit d6d4c03) and build one clock
  tree over gates and free flops (commit 938bc95).
- The compactor's emission onto egress misses the statement of work's one entry a cycle: a fully
  touched block's 64 lanes take 79 cycles (0.81 lanes a cycle), alone and with every slice busy.
  The out link's four credits on its five-cycle loop allow four lanes in five cycles, and with
  more places the compactor, which grants a zero write only in a cycle without a read, would still
  take 67. The bench's credits run measures it and fails above 79 (signoff/pending,
  egress_lane_rate).
- The ninth pass (commit 0c58c67): the eighth pass's flow, with the slices' clock latency before
  the tree taken from the slice's view. It is routed in detail with no router violation and taken
  through the ECO and finishing stages: setup 0.0 ps at SS, hold +17.9 ps at SS and -6.4 ps at FF
  (a scan hop between spill links with 105 ps of clock skew), 67 pins over the slew limit (repair
  wire buffers' inputs, worst 467.3 ps), by the flow's own reports. Its layout is not the design:
  the clock tree stage's scan reorder moved a repair buffer's input that also fed functional
  loads, so slice 4's `port_msg0[51]` is fed from a queue row of slice 0. A sign-off run started
  on it and stopped before its end, with nothing recorded, failed equiv (1 of 1,144 items) and
  every final-netlist gatesim run at slice 4. The reorder is fixed and checked by
  `make check-logical-drivers` (commit b9028be); the pass is run again from the clock tree stage.
- The eighth pass was routed in detail (0 router violations) and taken through the ECO stage:
  setup -14.8 ps at SS at the AHB region clock gates' enables from the write data, which want a
  register stage or a later gate clock; hold -0.9 ps at FF on an egress queue's row into another's
  (a scan path); 56 repair wire buffers' inputs over the slew limit, worst 503.9 ps. No sign-off
  run read it, and its build folder is gone.
- Flat timing over the top and all slices (`make check-flat-timing`, fifth pass): setup
  -143.7 ps at SS at `scan_out[6]`, hold -14.8 ps at SS and -7.2 ps at FF.
- The clock tree: insertion 819.7 ps and skew 169.2 ps at SS flat over the top and all slices on
  the fifth pass, against 595 and 100 ps. The slices' pins come about 545 ps after `clk` (the
  clock mux alone about 100 ps, the port's repeaters about 170 ps), and the slice's own tree takes
  276 ps against the plan's 220 ps. A trunk with the mux beside the `clk` port and shorter gated
  branches in the slice are not started.
- The ECO stage (`make top-eco`) swaps cells between their LVT, RVT and SLVT flavours alone, which
  share outline and pins, so no wire is cut and no cell moves. An ECO that inserts cells is routed
  again whole by the detailed router in a new session (runs, "Hold ECO in a new session on the
  fifth pass (probe)").
- The top's routing stage takes more than a session leaves: global route and repair about 30 to
  40 minutes, detailed routing about 4 h 45 min on fourteen threads on these machines. A detailed
  route must start at a session's beginning from a global route stage already in the build
  folder, and its sign-off run falls to the session after. With an empty build folder the slice
  comes first (`make slice-views`, about 2 h 25 min).
- The global routes' slew and wire estimate is not calibrated against extraction (the eighth pass:
  worst slew 364.7 ps at global route, 503.9 ps extracted).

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
| `make top-grt`, `make top-route`, `make top-eco` | the top's global route with its repairs, its detailed route from that database, and the threshold-voltage ECO on the detailed routes, each a stage of its own |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's checks and the scan shift simulation |
| `make checks`, `make checks-negative` | the project's own checks beside sign-off, and a planted fault for each: flat timing, the flat clock tree, SLVT share, withdrawn shapes, the summed IR drop, the top's floorplan and scan, the top's logical drivers from placement to the final database (`make check-logical-drivers`), and four-state simulation |
| `make model` | the Murphi models (outside CI) |

The test command is `make test`.
