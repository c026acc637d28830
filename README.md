# dispur-sgm

dispur-sgm is the sparse gradient merge engine of a training-fabric switch, one per port
quadrant. Accelerators push 24-bit gradient indices with FP32 values in 512-bit credit-based
flits; the engine adds up the values of each index until every contributor has closed its
64-index block, then emits each touched index once with its sum, and spills what it cannot hold
on a 64-bit valid/ready port. It is built on ASAP7 for a 900 MHz fabric clock as a top level,
`sgm_top`, holding eight hardened merge slices, `sgm_slice`, each with eight `fakeram_256x64`
slab banks and two `fakeregfile_64x64` bitmaps (80 macros in the engine).

![sgm_top after its clock tree](runs/sgm_top_cts.png)

The top after its clock tree: the eight slices in a 2 x 4 array above the south strip, 54.8 um
deep, that holds the top's own logic, with the slices' clock buffers below each slice (run "Top
clock tree on the global routes' layers", runs/runs.rst). The placer packed the top's logic into
the middle of the strip and left its east end almost empty.

## Targets and results

The figures come from the runs named in runs/runs.rst, which says which commit and netlist each
used. The RTL figures hold for main at commit 77b201b, whose bench, coverage and mutant runs gave
them again. The slice's sign-off figures are those recorded in runs/signoff.csv by `signoff run
signoff/sgm_slice.toml --record` on main at commit 793eb18. The top's come from its clock tree and
global route on commit b5c5be0, built on the slice views of the earlier slice layout.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput (bench workload) | at least 7,000 entries per 1,000 cycles | 7,190 (model: 7.17 entries a cycle) | slice sign-off run, bench test=workload | met |
| Update latency, slice port to slab write | at most 9 cycles | 6 | slice sign-off run, bench test=workload | met |
| Withdrawn `fakeram_256x128` in a netlist | none | none in the synthesized netlists and the slice's final one | make check-withdrawn | met |
| Slice synthesized cells (bar 1.5 x 52,000) | at most 78,000 | 34,139 | slice sign-off run, size | met |
| Top synthesized cells (bar 1.5 x 32,000) | at most 48,000 logic cells | 46,778 (50,933 with buffers and the slices) | top synthesis with the count-table stage | met |
| Slice placed setup slack at SS, ideal clock | trial target -56 ps | +98.8 ps | slice grid and clock tree | met |
| Top placed setup slack at SS, ideal clock | trial target -56 ps | -11.2 ps (lockup latches into the slices); functional paths +82.0 ps | top placement, count-table stage | met |
| Slice setup and hold, extracted, every corner and mode | no negative slack | +51.5 ps setup (SS), +8.8 ps hold (FF) | slice grid and clock tree | met |
| Slice DRC and LVS with the kit's decks | clean | clean | slice grid and clock tree | met |
| Slice static IR drop | 1.0% (the slice's share of 3%) | 0.393% VDD, 0.345% VSS | slice grid and clock tree | met |
| Insertion delay inside a slice (plan) | 220 ps | 276 ps at SS, 56 ps of skew | slice grid and clock tree | open |
| Insertion delay and skew, flat over top and slices | 595 ps, 100 ps | 913.5 ps at SS at the clock tree stage (top register leaves within 37 ps), 1,110.0 ps at global route; not measured on a routed top | top clock tree on the global routes' layers | open |
| Top setup and hold | no negative slack | clock tree stage: -1.4 ps setup (SS), -10.0 ps hold (FF); global route: -108.6 ps setup, -51.1 ps hold | top clock tree on the global routes' layers | open |
| Top DRC, LVS, IR | sign-off | no routed top yet | | open |
| SLVT share | at most 35% of cells | slice 25.4% synthesized, 18.2% final; top 0% synthesized | make check-slvt | met |
| Scan shift, every chain | no lost or flipped bit | slice final netlist: 2 chains, 1,028 bits, none wrong | make scan-sim-slice | met |
| No control output unknown after reset (four-state) | none | none on the RTL and the synthesized netlists | make sim-fourstate, sim-fourstate-synth | met |

## What is closed and what is open

RTL freeze is declared at commit a749a3d, with one later change (the count-table stage) and its
reason in the specification.

Closed: the specification and review table (doc/), the throughput and Murphi models, the full RTL
of both levels, the self-checking bench with its bit-exact reference model, scan stitching at both
levels with a shift simulation, and the slice. The slice's layout with the bitmap grid and the new
clock branches is signed off (`signoff run signoff/sgm_slice.toml`: SIGNOFF PASS, 28 checks
passed, figures in runs/signoff.csv), and its hand-off views are built (`make slice-views`).

Open (each stands in signoff/pending with its figure, or below):
- The slice's clock insertion, 276 ps at SS with 56 ps of skew, is over the plan's 220 ps inside
  a slice, so the flat limit of 595 ps leaves the top's trunk 319 ps against its budget of 360.
  Its abstract's obstruction reaches 0.5 um further into the north margin than in the abstract
  that the top was placed on (Runs, Slice grid and clock tree).
- The top is not yet routed. Its clock tree (own slice trunk, balanced register leaves, scan
  chains in leaf order) met setup to -1.4 ps and hold to -10.0 ps with placement parasitics, with
  2,324 hold buffers where the earlier tree needed 11,338. Global routing had no overflow, but with
  its parasitics the insertion grew from 913.5 to 1,110.0 ps at SS and setup fell to -108.6 ps,
  hold to -51.1 ps. The upper branches of the builder's tree, 150 to 300 um long, took twice their
  estimate. Detailed routing, without repair at global route, did not converge (41,576, 8,503 and
  7,111 violations after three passes of about an hour each) and was stopped; the placer had
  packed the top's logic into the middle of the strip. The top was placed on the earlier slice's
  views and must be placed again on the signed-off slice's.
- No sign-off run of the top has been made, so the top's timing, DRC, LVS and IR drop, the flat
  timing and clock checks and the IR sum are not yet judged (signoff/pending).
- The insertion is far over the flat limit of 595 ps: the clock enters at the die's corner, 417
  um from the mux, and the top's flops are balanced to the slices' own tree with about 200 ps of
  delay buffers.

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
