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

The routed top level of the current layout (top-26): lanes 0 to 4 in the bottom
row, lanes 5 to 7 mirrored in the northwest quarter, the top logic in the
spine and the slot at the inner corner, the notch to the northeast. Drawn from
the routed database and scaled down by `make doc-images`; the lane alone is in
[doc/images/fvit_lane.png](doc/images/fvit_lane.png), and both levels with
their spare groups (red, with the 20 um reach) and registers (blue) in
[doc/images/fvit_top_spares.png](doc/images/fvit_top_spares.png) and
[doc/images/fvit_lane_spares.png](doc/images/fvit_lane_spares.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the integration notes are
in [doc/integration.rst](doc/integration.rst).

## Status

HEAD repairs seven defects of release 2.0's RTL and adds STATUS[2], result
waiting, on a new layout of both levels (lane-6 and top-26 in
[runs/runs.csv](runs/runs.csv)):

- the register port decodes address bits [11:2] alone, as the interface
  specification says;
- a write taken before an AXI reset takes effect whole, since that reset no
  longer reaches any `clk` flop;
- a MODEL_DATA write answered OKAY reaches every lane whatever a main reset
  does after it;
- an error result of a chunk with no window aligned has its empty bit set;
- two in window matching: one window that matches no chunk, and later
  three in a row, could turn every later chunk into an error result. Now
  such a window costs at most the chunks that wait for their `last` window
  when it comes, however many come, and no window of a chunk closed with an
  error closes another chunk (Tag matching in
  [doc/interface.rst](doc/interface.rst));
- a header that the event port takes opens its chunk even if a write clears
  CTRL.run just before, so the chunk goes in whole and finishes.

Each repair has a bench test that failed before it
([runs/layout-repairs.rst](runs/layout-repairs.rst) for the first five,
[runs/matching-repairs.rst](runs/matching-repairs.rst) for three strays in
a row and the run bit). The
lane keeps release 1.0's pins, pin order and outline, and the top keeps
release 2.0's ports, pins, floorplan and clock plan, but the base layers of
both levels are new. The last two repairs changed the top alone: the flow
laid it out again as top-26, and the lane's rebuild gave lane-6 unchanged.
`make release` on a clean checkout of commit 583b17f, with an empty build
folder and an empty HOME, rebuilt both levels to GDS and gave SIGNOFF PASS
under the release bars at the lane (`fvit_lane`, lane-6, 30 checks) and at
the top (`fvit_top`, top-26, 31 checks, `levels` and `record` included). The
hand-off, the project's own checks and the faults that they must fail on
passed (`signoff: 0 of 5 steps failed`, 92 minutes). This layout is
signed off on that run; it is not cut as a numbered release, and the
pending list [signoff/pending](signoff/pending) is empty. Commit 203e375
holds the layout before the last two repairs (lane-6 and top-25), signed
off in the same way ([runs/layout-repairs.rst](runs/layout-repairs.rst)).

STATUS[2] was first made in metal and vias with release 2.0's spare cells
as release 2.1, which was not cut ([runs/release-2.1.rst](runs/release-2.1.rst)).
That ECO's patches, stage, checks and sign-off configurations stay in
`eco/` and `signoff/` and run at commit 6372147
([doc/release.rst](doc/release.rst)).

Release 2.0 is commit 73e2249. It is a new layout of both levels for the
SoC's next base layers, with the function of release 1.1 and spare cells at
both levels, so that a later fix can be made in metal alone. Ports, pins,
registers, outlines, floorplan, clock plan and targets are those of release
1.0, and the lane's LEF abstract keeps release 1.0's pins, pin order and
outline. `make release` on a clean checkout of it, with an empty build
folder and an empty HOME, rebuilt both levels to GDS and gave SIGNOFF PASS
under the release bars at the lane (`fvit_lane`, lane-4, 30 checks) and at
the top (`fvit_top`, top-20, 31 checks, `levels` and `record`
included). It then wrote the hand-off views and reports, and the project's
own checks, the spare check among them, and the faults that they must fail
on passed ([runs/release-2.0.rst](runs/release-2.0.rst)). Release 2.0 is
signed off, and the pending list [signoff/pending](signoff/pending) is
empty.

Each lane holds 23 spare groups and the top 25, of 15 cells each (two scan
flops, NAND2 and NOR2 at two thresholds, two inverters, AOI22, OAI22, XOR2,
two buffers, tie-high and tie-low): 3,135 cells and 402 um2 in all. Every
register lies within 20 um of a group, at most 18.3 um in the lane and
17.3 um at the top of the current layout
([runs/matching-repairs.rst](runs/matching-repairs.rst),
[runs/spares.rst](runs/spares.rst),
[doc/images/fvit_lane_spares.png](doc/images/fvit_lane_spares.png),
[doc/images/fvit_top_spares.png](doc/images/fvit_top_spares.png)).

Release 1.0 is commit 229d82d and release 1.1 (the read-only register
MATCHES, made as an ECO on the routed top of 1.0) is commit 29fcc9b. Both
were signed off by their own release runs
([runs/release-1.0.rst](runs/release-1.0.rst),
[runs/release-1.1.rst](runs/release-1.1.rst)) and stand on them. Rebuilt
from its commit with its own make target (`make release` at 229d82d,
`make release-1.1` at 29fcc9b), each gave its layouts and views again, but
its `lock` check failed while the lock held release 2.0's RTL, so neither
was signed off again. [doc/release.rst](doc/release.rst) says how each release
is built and what it hands off.

What the sign-off runs leave unchecked, and so stays open, is listed there too:

- Sign-off's DRC runs the deck on a draw of windows: on the current layout
  the release run's draw of 44 of the lane's 216 windows and 665 of the
  top's 3,321 windows was clean. The
  rest of both dies has not been through the deck
  ([runs/drc-draws.rst](runs/drc-draws.rst)).
- LVS traces metal and vias to the cells' pins, because ASAP7 has no device
  deck.
- At the top, sign-off times the lanes by their Liberty views. The project's
  flat check times both levels together. On the current layout its
  smallest margin is 9.8 ps of hold at FF on a scan path inside every lane,
  the lane's own repair margin. The port paths at SS keep 15.9 ps of hold
  (`win_data[21]`), and flat setup at SS is +26.6 ps, from the main reset's
  synchronizer to the `win_ready` port, and +31.8 ps on an emission path
  inside every lane.
- The lane's setup margin at sign-off is +3.9 ps, against +4.5 ps in 2.0
  and +12.6 ps in 1.0 and 1.1, with release 1.0's pins each time. On 2.0 the
  loss was traced to hold buffers that the clock tree stage put on link and
  scan inputs ([runs/spares.rst](runs/spares.rst)); the repaired lane's
  paths were not traced again. A rebuild with the same tools reproduces the
  margin exactly, and one on another machine could fail on it but not pass
  it unseen ([runs/thin-margins.rst](runs/thin-margins.rst)).
- The spare check holds every spare to its released state. The 20 um reach
  has been tried on one change, release 2.1's fix on release 2.0's top, and
  on none in a lane.
- The bench's expected results for window matching are set by hand for
  each directed case, and the random run sends no window with an unknown
  tag. A later chunk that reuses a kept tag loses the windows that come
  before its header. Once the kept list is full (four chunks closed by
  unmatched windows, none matched since), a chunk that receives no window at
  all is closed only by a later chunk's window that comes after that
  chunk's header, and two such chunks in both event slots wait until the
  main reset (Tag matching in [doc/interface.rst](doc/interface.rst)). No
  rule with a bounded list closes every such chunk without letting a late
  window of a closed chunk close another.
- STATUS[1] goes from the main reset, which asserts asynchronously,
  straight into the AXI read data register, with no register of its own, so
  a read whose address is taken as the reset asserts can catch that register
  while its input changes.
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
lane-4 and top-20 are those of release 2.0, and lane-2 and top-18 those of
release 1.0, on the RTL frozen at commit 32b65c3. Every figure of release 1.0
marked "release" comes from `make release` on a clean checkout
of commit 229d82d ([runs/release-1.0.rst](runs/release-1.0.rst)), with the
sign-off figures from its `signoff run --release` at each level and the rest
from the project's own checks in the same run. Figures that rest on the
SRAMs' typical-only Liberty or on the lanes' timing views are marked as
estimates. The figures of release 1.1 come from `make release-1.1` on a clean
checkout of commit 29fcc9b ([runs/release-1.1.rst](runs/release-1.1.rst)),
with the same estimates, on the ECO top (top-18-matches) with the lanes of
release 1.0. The figures of release 2.0 come from `make release` on a clean
checkout of commit 73e2249 ([runs/release-2.0.rst](runs/release-2.0.rst)),
with the same estimates, and count the spare cells as ordinary cells. The
figures of the current layout (lane-6 and top-26) come from `make release`
on a clean checkout of commit 583b17f
([runs/matching-repairs.rst](runs/matching-repairs.rst)), with the same
estimates, and its channel widths from the floorplan check in the CI dry run
of that commit; those of the layout before it (lane-6 and top-25, commit
203e375) are in [runs/layout-repairs.rst](runs/layout-repairs.rst).

| Target | Limit | Release 1.0 (229d82d) | Release 1.1 (29fcc9b) | Release 2.0 (73e2249) | Current layout (583b17f) | Run |
| --- | --- | --- | --- | --- | --- | --- |
| Clock, SS 0.63 V 100 C, 5% OCV, both modes | 833 ps, slack at least 0 | setup +12.6 ps lane, +44.5 ps top; hold +3.7 ps lane, +10.0 ps top (estimates: SRAM arcs, lanes by their views at the top) | setup +12.6 ps lane, +24.1 ps top (in the new counter); hold +3.7 ps lane, +10.0 ps top (estimates) | setup +4.5 ps lane, +37.0 ps top; hold +7.1 ps lane, +9.9 ps top (estimates) | setup +3.9 ps lane, +59.6 ps top; hold +9.7 ps lane, +9.9 ps top (estimates) | sign-off `slack`, release |
| Flat timing across both levels, extracted | slack at least 0 | setup +18.5 ps at SS; hold +1.9 ps func and +0.8 ps shift at SS, +8.2 ps at FF (estimates: SRAM arcs) | setup +18.5 ps at SS; hold +0.8 ps func and +2.3 ps shift at SS, +8.2 ps at FF (estimates) | setup +46.4 ps at SS; hold +9.6 ps func and +9.3 ps shift at SS, +9.1 ps at FF (estimates) | setup +26.6 ps at SS; hold +15.9 ps func and +15.4 ps shift at SS, +9.8 ps at FF (estimates) | flat timing check, release |
| Insertion delay, every flop and SRAM clock pin | 650 ps | 535.2 ps | 535.2 ps; added flops 524.5 ps | 517.4 ps | 538.6 ps | clock tree check, release |
| Insertion delay, divided clock | 450 ps | 420.7 ps | 421.0 ps | 429.5 ps | 423.7 ps | clock tree check, release |
| Skew within a lane | 60 ps | 39.9 ps | 39.9 ps | 44.6 ps | 43.6 ps | clock tree check, release |
| Skew across lanes and top, flat | 120 ps | 51.6 ps | 51.6 ps | 60.8 ps | 65.8 ps | clock tree check, release |
| Hold buffers | under 7% of cell area | 3.55% lane, 4.77% top, 3.60% overall | 3.55% lane, 4.72% top, 3.60% overall | 3.25% lane, 3.91% top, 3.27% overall | 3.46% lane, 4.81% top, 3.52% overall | cell mix check, release |
| SLVT cells | at most 35% | 4.4% lane, 16.6% top, 5.0% overall | 4.4% lane, 16.4% top, 5.0% overall | 6.0% lane, 16.7% top, 6.5% overall | 5.4% lane, 16.1% top, 5.9% overall | cell mix check, release |
| Static IR drop per rail | 3% (1% lane, 2% top) | lane 0.44% VDD, 0.42% VSS; top 1.32% VDD, 1.63% VSS; both levels 1.76% and 2.05% (estimates: SRAM power) | lane 0.44%, 0.42%; top 1.32%, 1.63%; both levels 1.76% and 2.05% (estimates) | lane 0.57% VDD, 0.54% VSS; top 1.30% VDD, 1.61% VSS; both levels 1.87% and 2.15% (estimates) | lane 0.49% VDD, 0.42% VSS; top 1.31% VDD, 1.62% VSS; both levels 1.79% and 2.04% (estimates) | sign-off `ir`, combined drop check, release |
| Power | none | 85.14 mW lane, 687.2 mW block (estimates: SRAM power, no glitches) | 85.12 mW lane, 687.1 mW block (estimates) | 83.93 mW lane, 677.8 mW block (estimates) | 84.56 mW lane, 682.7 mW block (estimates) | sign-off `power`, release |
| Alignment at N = 8 | 3,400 cycles, or 24,576 / N + 328 | 2,364 cycles at N = 12 (316 beyond the recurrence, limit 328) | 2,364 cycles (316 beyond the recurrence) | 2,364 cycles (316 beyond the recurrence) | 2,364 cycles (316 beyond the recurrence) | bench `workload`, release |
| ACS cells per lane | 4 to 12 | 12 | 12 | 12 | 12 | bench `workload`, release |
| Cells | about 280,000 | 272,807 (8 x 32,939 + 9,295) | 272,973 (8 x 32,939 + 9,461) | 272,950 (8 x 32,930 + 9,510, as sign-off's size check counts in the release run), and 3,135 spare cells apart | 273,528 (8 x 32,960 + 9,848, as sign-off's size check counts), and 3,135 spare cells apart | synthesis, [runs/size.rst](runs/size.rst) |
| Lane starting utilization | 62% | 62.1% | the lane of 1.0 | 62.1% | 62.0% | utilization check, release |
| Plain channels between lanes | under 12 um | 10 um | the floorplan of 1.0 | 10 um | 10 um | floorplan check, CI dry runs at 12ed376 (1.0), 87a518f (2.0) and 583b17f |
| Coverage, lines and branches | 90% | 99.6% and 99.3% | 99.6% and 99.3% | 99.6% and 99.3% lane, 99.6% and 99.3% top | 99.65% and 99.37% lane, 99.65% and 99.37% top | sign-off `coverage`, release |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 and 18, lane 29 and 19 | top 27 and 18, lane 29 and 19 | top 27 and 18, lane 29 and 19 | top 27 and 18, lane 29 and 19 | sign-off `mutants`, release, [runs/function.rst](runs/function.rst) |

Short excerpts of the sign-off reports are in
[runs/matching-repairs.rst](runs/matching-repairs.rst),
[runs/layout-repairs.rst](runs/layout-repairs.rst),
[runs/release-2.1.rst](runs/release-2.1.rst),
[runs/eco-status.rst](runs/eco-status.rst),
[runs/release-2.0.rst](runs/release-2.0.rst),
[runs/spares.rst](runs/spares.rst),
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
| `make ci` | the test command: bench, mutants and coverage, the flow at full size through routing, the router's DRC reports and sign-off's routing check of both levels, early sign-off, floorplan and scan targets, the spare check, slack and equivalence, four at a time ([runs/ci-time.rst](runs/ci-time.rst)) |
| `make views` | the hand-off views of both levels under `build/NAME/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, power-connected netlist, SPEF, SDC of each mode |
| `make handoff` | the views, the per-lane port budgets, the insertion delay report, and the lane's LEF compared with release 1.0's |
| `make lef-compare` | rebuilds release 1.0's lane LEF from commit 229d82d under `build/release-1.0/` and fails on a change of pins, pin order, pin shapes or outline against this release's (`build/fvit_lane/views/lef_compare.txt`) |
| `make signoff` | `signoff run` whole at every level, lane first, then `make handoff`, the project's own checks on the hand-off netlists and SPEF, and `make check-faults` |
| `make release` | `make signoff` with `signoff run --release` at every configuration |
| `make checks` | the project's own checks (flat timing, insertion and skew, cell mix, utilization, combined IR drop, four-state run, scan shift, lane invariants, spares, router DRC reports); `FLAT_SOURCE=views` times the routed levels |
| `make check-spares` | the spare check of both levels on the last DEF: group count, each group's 15 cells and masters, tie-offs, unconnected outputs, the spare flops' clock, scan enable and chains, fixed places, and every register within 20 um of a group |
| `make check-faults` | bad inputs that the flat timing, clock tree and combined IR drop checks must fail on; the other own checks' faults are `[[fault]]` entries of sign-off |
| `make cases` | regenerates the reference model's test cases |

`build/` holds every result; a stage is redone when the content of its inputs
changes. The reference model is in `model/`, the testbench in `tb/`, the
constraints in `constraints/`, the stage scripts in `flow/`, the run records
in `runs/`.
