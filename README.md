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

Release 1.0 is commit 229d82d. `make release` on a
clean checkout of it, with an empty build folder and an empty HOME, rebuilt
both levels to GDS and gave SIGNOFF PASS under the release bars at the lane
(`fvit_lane`, lane-2, 30 checks) and at the top (`fvit_top`, top-18,
31 checks, `record` included, so every recorded figure came back
within 2%). It then wrote the hand-off views and reports, and all
49 of the project's own checks and the 16 bad inputs that
they must fail on passed ([runs/release-1.0.rst](runs/release-1.0.rst)). The
design is signed off. The pending list [signoff/pending](signoff/pending) is
empty. How to build the release and what it hands off are in
[doc/release.rst](doc/release.rst).

Release 1.1 is commit 29fcc9b. It adds the read-only register MATCHES
(0x038), the number of results sent with the match bit set, and changes
nothing else that a user sees. It is made as an ECO on the routed top of
release 1.0: a patch under `eco/` that make applies to a copy, one scripted
stage that adds 318 cells and removes 172 without moving a released cell,
and sign-off configurations of its own
([runs/eco-matches.rst](runs/eco-matches.rst)). `make release-1.1` on a
clean checkout of it, with an empty build folder and an empty HOME, rebuilt
release 1.0, applied the ECO and gave SIGNOFF PASS under the release bars for
the released lane on the patched RTL (`fvit_lane_matches`, 30 checks) and for
the ECO top (`fvit_top_matches`, 32 checks, `frozen`, `levels` and `record`
included). The own checks on the ECO top and their 10 faults passed, and the
top's LEF abstract equals release 1.0's
([runs/release-1.1.rst](runs/release-1.1.rst)). Release 1.1 is signed off.

What the sign-off runs leave unchecked, and so stays open, is listed there too:

- DRC ran on three draws of 665 of the top's 3,321 windows and three of 44
  of the lane's 216, all clean ([runs/drc-draws.rst](runs/drc-draws.rst)).
  The rest of both dies has not been through the deck.
- LVS traces metal and vias to the cells' pins, because ASAP7 has no device
  deck.
- At the top, sign-off times the lanes by their Liberty views. The project's
  flat check times both levels together, and its smallest margin is 0.8 ps of
  hold at SS in the shift mode on `win_data` into the dispatcher. A rebuild
  with the same tools reproduces it exactly, and one on another machine could
  fail on it but not pass it unseen ([runs/thin-margins.rst](runs/thin-margins.rst)).
- Five mutants survive sign-off's draw at the top and two at the lane. The
  lane invariants that each reason relies on are asserted in every bench run
  by `make check-lane-invariants`, but no proof was run, and the one at
  `fvit_acs_array.sv:236` is never provoked ([runs/function.rst](runs/function.rst)).
- Power leaves out glitches, and the SRAMs' Liberty is typical only, so SRAM
  timing, the lane's slack, flat slack through an SRAM, power and IR drop are
  estimates. The kit's extraction rules hold one process model, so the SPEF
  files of the three corners carry the same RC.

RTL freeze was declared at commit 32b65c3, with the lane outline at 115.236
by 171.720 um and the die's bounding box at 807.3 by 403.65 um (the
derivation is in the specification, RTL freeze and Floorplan). Later RTL
changes need a reason from a report, a review or a failing test, recorded in
`runs/`.

Targets of the Ferrierite-VIT block specification against the measured
figures of each release. Layouts are named by their row in [runs/runs.csv](runs/runs.csv);
lane-2 and top-18 are the current ones, on the RTL frozen at commit 32b65c3.
Every figure marked "release" comes from `make release` on a clean checkout
of commit 229d82d ([runs/release-1.0.rst](runs/release-1.0.rst)), with the
sign-off figures from its `signoff run --release` at each level and the rest
from the project's own checks in the same run. Figures that rest on the
SRAMs' typical-only Liberty or on the lanes' timing views are marked as
estimates. The figures of release 1.1 come from `make release-1.1` on a clean
checkout of commit 29fcc9b ([runs/release-1.1.rst](runs/release-1.1.rst)),
with the same estimates, on the ECO top (top-18-matches) with the lanes of
release 1.0.

| Target | Limit | Release 1.0 (229d82d) | Release 1.1 (29fcc9b) | Run |
| --- | --- | --- | --- | --- |
| Clock, SS 0.63 V 100 C, 5% OCV, both modes | 833 ps, slack at least 0 | setup +12.6 ps lane, +44.5 ps top; hold +3.7 ps lane, +10.0 ps top (estimates: SRAM arcs, lanes by their views at the top) | setup +12.6 ps lane, +24.1 ps top (in the new counter); hold +3.7 ps lane, +10.0 ps top (estimates) | sign-off `slack`, release |
| Flat timing across both levels, extracted | slack at least 0 | setup +18.5 ps at SS; hold +1.9 ps func and +0.8 ps shift at SS, +8.2 ps at FF (estimates: SRAM arcs) | setup +18.5 ps at SS; hold +0.8 ps func and +2.3 ps shift at SS, +8.2 ps at FF (estimates) | flat timing check, release |
| Insertion delay, every flop and SRAM clock pin | 650 ps | 535.2 ps | 535.2 ps; added flops 524.5 ps | clock tree check, release |
| Insertion delay, divided clock | 450 ps | 420.7 ps | 421.0 ps | clock tree check, release |
| Skew within a lane | 60 ps | 39.9 ps | 39.9 ps | clock tree check, release |
| Skew across lanes and top, flat | 120 ps | 51.6 ps | 51.6 ps | clock tree check, release |
| Hold buffers | under 7% of cell area | 3.55% lane, 4.77% top, 3.60% overall | 3.55% lane, 4.72% top, 3.60% overall | cell mix check, release |
| SLVT cells | at most 35% | 4.4% lane, 16.6% top, 5.0% overall | 4.4% lane, 16.4% top, 5.0% overall | cell mix check, release |
| Static IR drop per rail | 3% (1% lane, 2% top) | lane 0.44% VDD, 0.42% VSS; top 1.32% VDD, 1.63% VSS; both levels 1.76% and 2.05% (estimates: SRAM power) | lane 0.44%, 0.42%; top 1.32%, 1.63%; both levels 1.76% and 2.05% (estimates) | sign-off `ir`, combined drop check, release |
| Power | none | 85.14 mW lane, 687.2 mW block (estimates: SRAM power, no glitches) | 85.12 mW lane, 687.1 mW block (estimates) | sign-off `power`, release |
| Alignment at N = 8 | 3,400 cycles, or 24,576 / N + 328 | 2,364 cycles at N = 12 (316 beyond the recurrence, limit 328) | 2,364 cycles (316 beyond the recurrence) | bench `workload`, release |
| ACS cells per lane | 4 to 12 | 12 | 12 | bench `workload`, release |
| Cells | about 280,000 | 272,807 (8 x 32,939 + 9,295) | 272,973 (8 x 32,939 + 9,461) | synthesis, [runs/size.rst](runs/size.rst) |
| Lane starting utilization | 62% | 62.1% | the lane of 1.0 | utilization check, release |
| Plain channels between lanes | under 12 um | 10 um | the floorplan of 1.0 | floorplan check, CI dry run at 12ed376 |
| Coverage, lines and branches | 90% | 99.6% and 99.3% | 99.6% and 99.3% | sign-off `coverage`, release |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 and 18, lane 29 and 19 | top 27 and 18, lane 29 and 19 | sign-off `mutants`, release, [runs/function.rst](runs/function.rst) |

Short excerpts of the sign-off reports are in
[runs/release-1.1.rst](runs/release-1.1.rst),
[runs/eco-matches.rst](runs/eco-matches.rst),
[runs/release-1.0.rst](runs/release-1.0.rst),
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
| `make ci` | the test command: bench, mutants and coverage, the flow at full size through routing, early sign-off, floorplan and scan targets, the spare check, slack, equivalence, four at a time ([runs/ci-time.rst](runs/ci-time.rst)) |
| `make views` | the hand-off views of both levels under `build/NAME/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, power-connected netlist, SPEF, SDC of each mode |
| `make handoff` | the views, the per-lane port budgets, the insertion delay report, and the lane's LEF compared with release 1.0's |
| `make lef-compare` | rebuilds release 1.0's lane LEF from commit 229d82d under `build/release-1.0/` and fails on a change of pins, pin order, pin shapes or outline against this release's (`build/fvit_lane/views/lef_compare.txt`) |
| `make signoff` | `signoff run` whole at every level, lane first, then `make handoff`, the project's own checks on the hand-off netlists and SPEF, and `make check-faults` |
| `make release` | `make signoff` with `signoff run --release` at both levels |
| `make checks` | the project's own checks (flat timing, insertion and skew, cell mix, utilization, combined IR drop, four-state run, scan shift, lane invariants); `FLAT_SOURCE=views` times the routed levels |
| `make check-faults` | bad inputs that the flat timing, clock tree and combined IR drop checks must fail on; the other own checks' faults are `[[fault]]` entries of sign-off |
| `make cases` | regenerates the reference model's test cases |

`build/` holds every result; a stage is redone when the content of its inputs
changes. The reference model is in `model/`, the testbench in `tb/`, the
constraints in `constraints/`, the stage scripts in `flow/`, the run records
in `runs/`.
