# dispur-sgm

dispur-sgm is the sparse gradient merge engine of a training-fabric switch, one per port
quadrant. Accelerators push 24-bit gradient indices with FP32 values in 512-bit credit-based
flits; the engine adds up the values of each index until every contributor has closed its
64-index block, then emits each touched index once with its sum, and spills what it cannot hold
on a 64-bit valid/ready port. It is built on ASAP7 for a 900 MHz fabric clock as a top level,
`sgm_top`, holding eight hardened merge slices, `sgm_slice`, each with eight `fakeram_256x64`
slab banks and two `fakeregfile_64x64` bitmaps (80 macros in the engine).

![sgm_top after detailed routing](runs/sgm_top_route.png)

The top of the tenth top pass from its finishing stage's database, after detailed routing, the
threshold-voltage ECO and fill: the eight slices in a 2 x 4 array above the south strip, 54.8 um
deep, that holds the top's own logic, with the slices' clock buffers below each slice
(runs/runs.rst "Tenth top pass: detailed route, ECO, finishing stage and sign-off").

## Targets and results

The figures come from the runs named in runs/runs.rst, which says which commit and netlist each
used. The RTL is unchanged since commit 3d0bba0. The bench, coverage and mutant figures come from
the top's function run on commit f5339e4, whose credits run measures the block drain. The slice's
sign-off figures are those in runs/signoff.csv, recorded by `signoff run signoff/sgm_slice.toml
--record` (SIGNOFF PASS, 28 checks), last on a rebuild of the slice from commit f5339e4 with the
same figures as before (runs/runs.rst "Ninth top pass"). The top's sign-off figures of record
are the tenth routed layout's (flow of commit cc4ab76), read by `signoff run
signoff/sgm_top.toml --record` (SIGNOFF FAIL: 24 checks passed, routing, drc, lvs and clocks
failed, slack and electrical open; its figures are in runs/signoff.csv) and by the project's
checks (runs/runs.rst "Tenth top pass: detailed route, ECO, finishing stage and sign-off").
The ninth pass's layout fed slice 4's `port_msg0[51]` from another net through a fault of the
clock tree stage's scan reorder, fixed in commit b9028be; a sign-off run started on it was
stopped before its end (runs/runs.rst "Ninth top pass: sign-off finds a scan reorder fault").
The tenth pass's routing and drc misses come from its ECO stage, which wrote its database
without the router's patches; the stage was changed after the run (flow/top/eco_apply.tcl, see
"What is closed and what is open"), and no sign-off has read a layout from the changed stage.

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
| Insertion delay and skew, flat over top and slices | 595 ps, 100 ps | 918.8 ps and 280.8 ps at SS on the tenth routed top (fifth: 819.7 and 169.2 ps) | make check-clock-tree, tenth top pass | open |
| Top setup and hold, every corner and mode | no negative slack | sign-off: setup and output setup met at every corner in both modes; hold -21.8 ps at FF (128 endpoints in func, 129 in shift) and -4.8 ps at TT (5 and 6), the ingress unit's capture flops into its need rows; no recovery or removal miss. Flat: func SS setup 0.0 ps and hold +1.1 ps, func FF hold -22.4 ps, shift hold -4.4 ps at SS and -29.0 ps at FF | top sign-off run, make check-flat-timing, tenth top pass | open |
| Top routing, DRC and LVS | clean | 0 router violations and 0 antenna violations in the detailed route stage; sign-off: routing failed (corner spacing, end-of-line, spacing and minimum area on M2 to M6, read without the router's patches), drc failed on the 447 windows drawn (V1.M2.EN.2 56,157, M3.S.6 5,850 and four more rules), lvs failed on 13 M2 shapes missing from the GDS. The fifth pass passed all three | top sign-off run, tenth top pass | open |
| Static IR drop, top and sum | 2.0% top, 3% sum | top 1.379% VDD, 1.275% VSS (tenth pass); sum 1.772% and 1.619% (fifth pass, make check-ir-sum, not run on the tenth) | top sign-off run, tenth and fifth top passes | met |
| Top slew, clock slew and port skew | Liberty and the specification's limits | slew over 0.32 ns at 43 pins at SS, 31 at TT, 34 at FF (worst 0.519 ns, at repair wire buffers' inputs); clock slew 127.4 ps at TT at 11 of 19,511 clock pins against 60 ps (SS and FF met); port skew met | top sign-off run, tenth top pass | open |
| Top netlist against the RTL (rtl) and the synthesized netlist (equiv) | proved equal | equiv 6 of 6 items, rtl 6 of 6, with the slices' scan inputs held at 0 in functional mode; gatesim 24 of 24 runs on the final netlist | top sign-off run, tenth top pass | met |
| SLVT share | at most 35% of cells | slice 25.4% synthesized, 18.2% final; top 0% synthesized, 0.99% final on the fifth pass (make check-slvt, not run on the tenth; the tenth pass's ECO stage counts 1.4% of the top's cells) | make check-slvt, fifth top pass | met |
| Scan shift, every chain | no lost or flipped bit | slice final netlist: 2 chains, 1,028 bits; top and slices' final netlists: 16 chains, 8,235 bits; none wrong | make scan-sim-slice (slice at 793eb18), make scan-sim-top on the tenth pass | met |
| No control output unknown after reset (four-state) | none | none on the RTL and the synthesized netlists; on the tenth pass's final netlist 8 of the 16 `scan_out` ports stay unknown in functional mode (chains end on top flops without reset since commit d6d4c03) | make sim-fourstate, sim-fourstate-synth, sim-fourstate-final | open |

## What is closed and what is open

RTL freeze is declared at commit a749a3d, with two later changes (the count-table stage, and the
egress register's packing, which changes names only) and their reasons in the specification.

Closed: the specification and review table (doc/), the throughput and Murphi models, the full RTL
of both levels, the self-checking bench with its bit-exact reference model, scan stitching at both
levels with a shift simulation of each level's final netlist, and the slice. The slice's layout
is signed off (`signoff run signoff/sgm_slice.toml`: SIGNOFF PASS, 28 checks, figures in
runs/signoff.csv, last on commit f5339e4), and its hand-off views are built (`make slice-views`).
The top's fifth pass is routed with no router violation, filled and streamed to GDS with the
slices' layout, and its hand-off views were written from it (`make top-views`); its sign-off run
(commit bbaa5a7) gave SIGNOFF OPEN with drc, lvs and routing passed and slack and electrical open.

Open (each stands in signoff/pending with its figure, or below). The top's pending rows are keyed
by the items that missed, so a miss of any other item fails the verdict.
- The top is not signed off. The tenth pass (flow of commit cc4ab76) is routed with no router
  violation and its sign-off run gave SIGNOFF FAIL: 24 checks passed, among them equiv, rtl,
  gatesim (24 of 24), bench, coverage, mutants, power, ir, sdc, constrained and exceptions;
  setup and output setup are met at every corner; open are hold (-21.8 ps at FF, -4.8 ps at TT,
  the ingress capture flops into the need rows, with the capture clock about 112 ps after the
  launch at FF) and slew (43 pins at SS at repair wire buffers' inputs); failed are routing, drc
  (the ECO stage's database had lost the router's patches), lvs and drc's gds/wires (13 M2 wire
  ends that KLayout's DEF reader joins away), and clock slew at TT (127.4 ps at 11 pins against
  60 ps, cause not read).
- The ECO stage now writes its database in a session of its own that reads the routed database
  again and applies the swap list by odb (flow/top/eco_apply.tcl), so the patches should stay.
  Its first run on the tenth pass's routes stopped on an instance name whose brackets the
  database escapes, which is fixed; no run of it has been read through to a final database, and
  no sign-off run has read its result (runs/runs.rst "ECO stage database with the router's
  patches").
- Flat over the top and all slices (`make check-flat-timing`, tenth pass): func SS met (setup
  0.0 ps, hold +1.1 ps); hold -22.4 ps at FF in func mode, -4.4 ps at SS and -29.0 ps at FF in
  shift mode.
- The clock tree: insertion 918.8 ps and skew 280.8 ps at SS flat over the top and all slices on
  the tenth pass (fifth: 819.7 and 169.2 ps), against 595 and 100 ps. The slices' pins come about
  545 ps after `clk` (the clock mux alone about 100 ps, the port's repeaters about 170 ps), and
  the slice's own tree takes 276 ps against the plan's 220 ps. A trunk with the mux beside the
  `clk` port and shorter gated branches in the slice are not started.
- Four-state simulation of the tenth pass's final netlist fails: 8 of the 16 `scan_out` ports
  stay unknown in functional mode after reset, since each chain ends on a top flop (commit
  d6d4c03) and some of those have no reset.
- The compactor's emission onto egress misses the statement of work's one entry a cycle: a fully
  touched block's 64 lanes take 79 cycles (0.81 lanes a cycle), alone and with every slice busy.
  The out link's four credits on its five-cycle loop allow four lanes in five cycles, and with
  more places the compactor, which grants a zero write only in a cycle without a read, would still
  take 67. The bench's credits run measures it and fails above 79 (signoff/pending,
  egress_lane_rate).
- The ninth pass's layout is not the design: the clock tree stage's scan reorder moved a repair
  buffer's input that also fed functional loads, so slice 4's `port_msg0[51]` was fed from a
  queue row of slice 0 (equiv 1 of 1,144 items, gatesim failing at slice 4, in a sign-off run
  stopped before its end). The reorder is fixed and checked by `make check-logical-drivers`
  (commit b9028be), which passes on the tenth pass.
- The ECO stage (`make top-eco`) swaps cells between their LVT, RVT and SLVT flavours alone, which
  share outline and pins, so no wire is cut and no cell moves; the hold phase may also make a
  launching flip-flop slower, which it did not do on the tenth pass. An ECO that inserts cells is
  routed again whole by the detailed router in a new session (runs, "Hold ECO in a new session on
  the fifth pass (probe)").
- The top's routing stage takes more than a session leaves: global route and repair about 40
  minutes, detailed routing 3 h 40 min to 3 h 53 min on fourteen threads on these machines, and
  the sign-off run about 68 minutes. A detailed route must start at a session's beginning from a
  global route stage already in the build folder. With an empty build folder the slice comes
  first (`make slice-views`, about 2 h 25 min).
- The global routes' slew and wire estimate is not calibrated against extraction (the tenth pass:
  3 pins over the slew limit at global route, 77 on the extracted routes before the ECO stage,
  at repair wires such as a 149 um, 69.3 fF run driven by a BUFx4f).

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
