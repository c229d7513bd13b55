# Ferrierite-VIT

Ferrierite-VIT is the signal-space Viterbi read filter of a nanopore sequencer
SoC. It takes the first 256 events of each read and the candidate reference
windows that the seed lookup proposes for it, aligns the events against every
window with a k-mer hidden Markov model (stay, step and skip transitions,
Gaussian emission costs from a 6-mer pore model), and returns the best score
of each read so that the host can eject an off-target strand. It is built in
ASAP7 at 1.2 GHz as eight hardened lane partitions (`fvit_lane`, twelve ACS
cells and nine SRAMs each) and the top logic around them (`fvit_top`), in an
L-shaped outline of 807 by 404 um.

![Routed top level](doc/images/fvit_top.png)

The routed top level (top-18): lanes 0 to 4 in the bottom row, lanes 5 to 7
mirrored in the northwest quarter, the top logic in the spine and the slot at
the inner corner, the notch to the northeast. Drawn from the routed database
and scaled down by `make doc-images`; the lane alone is in
[doc/images/fvit_lane.png](doc/images/fvit_lane.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the integration notes are
in [doc/integration.rst](doc/integration.rst).

## Status

The design is signed off. `make signoff` on a clean checkout of commit
a6fd813, with an empty build folder and an empty HOME, rebuilt both levels to
GDS and gave SIGNOFF PASS at the lane (28 checks) and at the top (30 checks,
`record` included), and every one of the project's own checks passed
([runs/signoff-top-18-whole.rst](runs/signoff-top-18-whole.rst)). Before
that, both levels gave SIGNOFF PASS in a whole `signoff run` with
`--record`: the lane (`fvit_lane`, lane-2) and the top (`fvit_top`, top-18, commit a27b5b9; the lane's run was repeated at
aa8feb0 with the same figures), whose figures stand in
[runs/signoff.csv](runs/signoff.csv). The pending list
[signoff/pending](signoff/pending) is empty. The release run
(`signoff run --release`) has not been made. The project's own checks all
pass on the same layouts. What the sign-off runs left out (the DRC windows
not drawn, LVS without a device deck, the lanes timed by their views at the
top, the mutants that survive at both levels with a reason but no proof) is
listed in [runs/signoff-top-18-whole.rst](runs/signoff-top-18-whole.rst), and the
smallest margin, 0.8 ps of flat hold at SS in the shift mode on `win_data`
into the dispatcher, in the table below.

RTL freeze was declared at commit 32b65c3, with the lane outline at 115.236
by 171.720 um and the die's bounding box at 807.3 by 403.65 um (the
derivation is in the specification, RTL freeze and Floorplan). Later RTL
changes need a reason from a report, a review or a failing test, recorded in
`runs/`.

Targets of the Ferrierite-VIT block specification against the measured
figures. Layouts are named by their row in [runs/runs.csv](runs/runs.csv);
lane-2 and top-18 are the current ones, on the RTL frozen at commit 32b65c3.
The sign-off figures come from the whole runs at commit a27b5b9 (top) and
aa8feb0 (lane, the same design inputs), the project's own checks from
`make checks FLAT_SOURCE=final` at commit a27b5b9, and the rest from the
runs named in the last column.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock, SS 0.63 V 100 C, 5% OCV, both modes | 833 ps, slack at least 0 | setup +12.6 ps lane, +44.5 ps top; hold +3.7 ps lane, +10.0 ps top | sign-off `slack`, lane-2, top-18 |
| Flat timing across both levels, extracted | slack at least 0 | setup +18.5 ps at SS; hold +1.9 ps func and +0.8 ps shift at SS, +8.2 ps at FF | `make checks`, top-18 |
| Insertion delay, every flop and SRAM clock pin | 650 ps | 535.2 ps | clock tree check, top-18 |
| Insertion delay, divided clock | 450 ps | 420.7 ps | clock tree check, top-18 |
| Skew within a lane | 60 ps | 39.9 ps | clock tree check, top-18 |
| Skew across lanes and top, flat | 120 ps | 51.6 ps | clock tree check, top-18 |
| Hold buffers | under 7% of cell area | 3.55% lane, 4.77% top, 3.60% overall | cell mix check, lane-2, top-18 |
| SLVT cells | at most 35% | 4.4% lane, 16.6% top, 5.0% overall | cell mix check, lane-2, top-18 |
| Static IR drop per rail | 3% (1% lane, 2% top) | lane 0.44% VDD, 0.42% VSS; top 1.32% VDD, 1.63% VSS; both levels 1.76% and 2.05% | sign-off `ir`, lane-2, top-18 whole run; combined drop check |
| Alignment at N = 8 | 3,400 cycles, or 24,576 / N + 328 | 2,364 cycles at N = 12 (316 beyond the recurrence, limit 328) | bench `workload` |
| ACS cells per lane | 4 to 12 | 12 | bench `workload` |
| Cells | about 280,000 | 272,807 (8 x 32,939 + 9,295) | synthesis, [runs/size.rst](runs/size.rst) |
| Lane starting utilization | 62% | 62.1% | utilization check |
| Plain channels between lanes | under 12 um | 10 um | floorplan check |
| Coverage, lines and branches | 90% | 99.6% and 99.3% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 and 17, lane 29 and 19 | sign-off `mutants`, [runs/function.rst](runs/function.rst) |

Short excerpts of the sign-off reports are in
[runs/signoff-top-18-whole.rst](runs/signoff-top-18-whole.rst) and
[runs/lane-2.rst](runs/lane-2.rst).

## Building

Tools the project needs, besides the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`) and the process kits (`PDK_ROOT`):

- `signoff`, the sign-off command, configured in `signoff/` for each level;
- synthesis, the router, the simulator and the equivalence checker named in
  [tools/README.rst](tools/README.rst), with their versions;
- OpenROAD (pictures, own checks), KLayout (GDS merge), Verilator, tclsh.

| command | what it does |
| --- | --- |
| `make` | every level from RTL to GDS, with the lane's views for the top |
| `make ci` | the test command: bench, mutants and coverage, the flow at full size through routing, early sign-off, floorplan and scan targets, slack, equivalence, four at a time ([runs/ci-time.rst](runs/ci-time.rst)) |
| `make views` | the hand-off views of both levels under `build/NAME/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, power-connected netlist, SPEF, SDC of each mode |
| `make handoff` | the views, the per-lane port budgets and the insertion delay report |
| `make signoff` | `signoff run` whole at every level, lane first, then `make handoff`, the project's own checks on the hand-off netlists and SPEF, and `make check-faults` |
| `make release` | `make signoff` with `signoff run --release` at both levels |
| `make checks` | the project's own checks (flat timing, insertion and skew, cell mix, utilization, combined IR drop, four-state run, scan shift, lane invariants); `FLAT_SOURCE=views` times the routed levels |
| `make check-faults` | bad inputs that the flat timing, clock tree and combined IR drop checks must fail on; the other own checks' faults are `[[fault]]` entries of sign-off |
| `make cases` | regenerates the reference model's test cases |

`build/` holds every result; a stage is redone when the content of its inputs
changes. The reference model is in `model/`, the testbench in `tb/`, the
constraints in `constraints/`, the stage scripts in `flow/`, the run records
in `runs/`.
