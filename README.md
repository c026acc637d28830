# dispur-sgm

dispur-sgm is the sparse gradient merge engine of a training-fabric switch, one per port
quadrant. Accelerators push 24-bit gradient indices with FP32 values in 512-bit credit-based
flits; the engine adds up the values of each index until every contributor has closed its
64-index block, then emits each touched index once with its sum, and spills what it cannot hold
on a 64-bit valid/ready port. It is built on ASAP7 for a 900 MHz fabric clock as a top level,
`sgm_top`, holding eight hardened merge slices, `sgm_slice`, each with eight `fakeram_256x64`
slab banks and two `fakeregfile_64x64` bitmaps (80 macros in the engine).

![sgm_top after detailed routing](runs/sgm_top_route.png)

The top after detailed routing and the ECO, before fill: the eight slices in a 2 x 4 array
above the south strip, 54.8 um deep, that holds the top's own logic, with the slices' clock
buffers below each slice (eighth top pass, runs/runs.rst "Eighth top pass: detailed route,
threshold-voltage ECO and finishing stage").

## Targets and results

The figures come from the runs named in runs/runs.rst, which says which commit and netlist each
used. The RTL figures hold for main at commit 77b201b, whose bench, coverage and mutant runs gave
them again, and the top's sign-off run below passed its bench, coverage and mutant checks again
on the same RTL. The slice's sign-off figures are those recorded in runs/signoff.csv by `signoff
run signoff/sgm_slice.toml --record` on main at commit 793eb18, and given again (SIGNOFF PASS, 28
checks, the same figures) by the same run on commit 8dbf6f6. The top's come from its fifth
routed layout (floorplan and placement as the third pass's, by the flow of commit 3d0bba0;
clock tree and routing by the flow of commit bdf0d79, `make top-final` with the finishing stage
on the detailed route), read by `signoff run signoff/sgm_top.toml --record` on commit bbaa5a7 with the slice views
written again from extracted parasitics (recorded in runs/signoff.csv), and by the project's
checks and the scan shift simulation on the same layout (runs/runs.rst "Fifth top pass: sign-off
and the project's checks"). Every stage of that layout read slice views that had been timed
without wires (runs/runs.rst "Slice views without wires"); the sign-off run of record reads the
corrected views, and the flat figures (both netlists and SPEFs) use no view. The sixth pass (commit
4317e89: views from extracted parasitics, one clock tree for the clock gates and the free flops)
reached its global route; the seventh (commit 831c180: the same, with a cut leaf's far runs fed
through repeaters) passed its global route stage (setup 0.0 ps at SS, hold -14.1 ps at FF), and
its detailed route was lost with its machine (runs/runs.rst "Seventh top pass"). On a new
machine every stage ran again from the committed files: the slice came out with every recorded
figure (commit d6d4c03) and its sign-off run on commit 75dcde2 gave SIGNOFF PASS again, 28 checks
(runs/runs.rst "Rebuild from the repository on a new machine"). The eighth top pass (commit
d6d4c03: each scan chain ends on a top flop in the strip; the routing stage repairs to setup
and hold margins) is routed in detail with no router violation, and the threshold-voltage ECO
stage and the finishing stage ran on it (commit 3c737a6): setup -14.8 ps at SS (-55.5 ps
before the ECO), hold -0.9 ps at FF, 56 pins over the slew limit, by the flow's own reports
(runs/runs.rst "Eighth top pass: detailed route, threshold-voltage ECO and finishing stage").
No sign-off run has read that layout yet, so the top's figures of record below are still the
fifth pass's.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput (bench workload) | at least 7,000 entries per 1,000 cycles | 7,190 (model: 7.17 entries a cycle) | slice sign-off run, bench test=workload | met |
| Update latency, slice port to slab write | at most 9 cycles | 6 | slice sign-off run, bench test=workload | met |
| Compactor emission onto egress (statement of work, Function) | one touched entry a cycle, 64 cycles for a fully touched block | 79 cycles (0.81 lanes a cycle), one slice alone and all eight at once: the out link's four credits on its five-cycle loop; with more places the compactor's zero writes would still leave 67 | bench test=credits (figures block_drain_cycles, block_drain_cycles_all_slices) | open, a listed miss |
| Withdrawn `fakeram_256x128` in a netlist | none | none in the synthesized and final netlists of both levels | make check-withdrawn | met |
| Slice synthesized cells (bar 1.5 x 52,000) | at most 78,000 | 34,139 | slice sign-off run, size | met |
| Top synthesized cells (bar 1.5 x 32,000) | at most 48,000 logic cells | 46,778 (50,933 with buffers and the slices) | top synthesis with the count-table stage | met |
| Slice placed setup slack at SS, ideal clock | trial target -56 ps | +98.8 ps | slice grid and clock tree | met |
| Top placed setup slack at SS, ideal clock | trial target -56 ps | -43.3 ps with the slice views of commit 3bf16cd (at u_slice_0/scan_in[0], a lockup latch into a slice), the same on the eighth pass; -11.2 ps with the old views, functional paths +82.0 ps | top placement of the sixth and eighth passes; count-table stage | met |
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
with the bitmap grid and the new clock branches is signed off (`signoff run
signoff/sgm_slice.toml`: SIGNOFF PASS, 28 checks passed, figures in runs/signoff.csv), and its
hand-off views are built (`make slice-views`). The top is routed with no router violation, filled
and streamed to GDS with the slices' layout (fifth pass), and its hand-off views are written from
that layout (`make top-views`, again after the views fix of commit 3bf16cd). Its sign-off run of record (commit bbaa5a7): SIGNOFF OPEN with 28
checks passed, among them drc, lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants, sdc,
constrained, exceptions, clocks (clock slew is now met), power, ir and levels; open slack and
electrical. (The run on commit 9128b11 with the old views had failed clocks only on its then
stale pending row.)

Open (each stands in signoff/pending with its figure, or below):
- The top is not signed off. Timing on the fifth pass at sign-off: setup -49.2 ps at SS at 35
  endpoints, the spill arbiter's grant paths; output setup -146.8 ps at SS at 6 of the
  `scan_out` ports, from the slices' scan outputs (the chains ended in the slices, far from the
  ports; since commit d6d4c03 each chain passes its slice and then the rest of its top share,
  and no `scan_out` path is among the worst at the eighth pass's clock tree stage or global
  route, which is not yet routed in detail); hold -14.8 ps at SS (53 endpoints), -9.2 ps at TT (48) and -7.2 ps at
  FF (89), all from the ingress unit's free capture flops into its payload rows behind clock
  gates, the same in shift mode, so shift mode is not closed either. Slew over the limit at 93
  pins at SS (worst 0.48 ns at repair wire buffers' inputs).
- The clock trees as the builder made them: the clock gates on one tree and the free flops on
  another, parting just behind the clock mux, about 440 ps above the flops at SS. Both the setup
  misses (free `grant_q` into gated flops) and the hold misses (free capture flops into gated
  payload rows, launch clock 615.4 ps, capture 753.8 ps) run between the two trees. The clock
  tree stage now builds one tree over gates and free flops and gives free flops beside gates a
  leaf buffer of their own (commit 938bc95; runs, "One clock tree for the clock gates and the
  free flops (probe)": on the fifth pass's placement the worst hold path gains 26 ps at SS before
  repair). The sixth and seventh passes run on that stage; neither has been
  routed in detail yet.
- Flat timing over the top and all slices (`make check-flat-timing`, fifth pass): setup -143.7 ps
  at SS at `scan_out[6]`, 115 ps worse than the top's own reading with the slice's Liberty view.
  The views of both levels had been written with pin loads alone, since `extract_parasitics`
  does not hand its result to the timer (at SS the slice's max clock tree path was 202.2 ps in
  the old view, 255.1 ps once the SPEF is read back, and its scan output arc 283.3 against
  352.1 ps). The views scripts now read the SPEF back (commit 3bf16cd), the views of both
  levels are written again, and the sixth pass starts from the floorplan on them.
- The clock tree: insertion 819.7 ps and skew 169.2 ps at SS, flat over the top and all slices
  on the fifth pass (third pass 1,007.7 and 276.8 ps), against 595 and 100 ps. The slices' pins
  come about 545 ps after `clk` (the clock mux alone costs 100 ps, and the port's repeaters
  150 ps); the slice's own 276 ps are over the plan's 220 ps.
- Slew: the fifth pass's 93 pins over the limit (81 with the old slice views) lie at repair wire buffers' inputs (worst
  wire21028/A, 0.48 ns; third pass 627 pins, 0.61 ns), after the routing stage took M2 to M5 from
  the slices' side margins and repairs slew to 20% under the Liberty's limit (commit fbc54f3).
- The routing stage's incremental global routes end with a few gcells over capacity in the
  strip on most passes, which stops the router (GRT-0116); the design is then routed globally
  again from the start (about 8 minutes each), and pin hold cells and the last repair run again
  on those routes. On the fifth pass that happened three times.
- The ECO stage (`make top-eco`, flow/top/eco.tcl) swaps cells between their LVT, RVT and
  SLVT flavours alone, which share outline and pins, so that no wire is cut and no cell moves
  (an ECO that inserts cells is routed again whole by the detailed router in a new session:
  runs, "Hold ECO in a new session on the fifth pass (probe)"). On the eighth pass's detailed
  route it took setup from -55.5 to -14.8 ps at SS and slew from 86 to 56 pins, in 221 swaps,
  and found nothing to swap for the hold miss. What is left:
  setup at the region clock gates' enables in `u_ahb_regs` from the AHB write data (610 ps of
  input delay, into gates clocked about 240 ps before the launch reference), which wants a
  register stage or a later gate clock; hold -0.9 ps at FF on an egress queue's row into
  another's (a scan path); 56 repair wire buffers' inputs over the slew limit, the worst
  503.9 ps. No sign-off run has read the eighth pass's layout.
- The top's routing stage takes more than a session leaves: on the fifth pass global route and
  repair 1 h 9 min and detailed routing 4 h 16 min on fourteen threads, and the machines since
  are slower (the slice's detailed route 2 h 9 min against 100 minutes). A detailed route must
  start at a session's beginning from a global route stage already in the build folder, and
  its sign-off run falls to the session after.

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
| `make checks`, `make checks-negative` | the project's own checks beside sign-off, and a planted fault for each |
| `make model` | the Murphi models (outside CI) |

The test command is `make test`.
