# Bagpipe-PRS

Bagpipe-PRS is the physical register sharing and reclamation unit of an
8-wide out-of-order server core. It keeps a 3-bit share count for each
physical register, so that eliminated moves, load-reuse hits and
value-predicted destinations can share a register, and frees a register only
when its count returns to zero. A delta log of the last 64 rename groups, in
two-port macros, lets a flush undo the counts of the groups it squashes. The
unit is built in ASAP7 at 850 MHz, and its 96-register build also at
900 MHz, as eight hardened slices and a top around
them, in an L-shaped outline beside the rename map table.

The same sources build it at 128 registers a slice (1,024 registers, 32
log macros) or at the derivative's 96 (768 registers, 24 macros), each in
two revisions. The base revision holds a flush that arrives during a walk
until the walk ends. The ECO revision, which awaits the core team's
approval, lets an older flush retarget the walk at once and drops a younger
one. It takes over spare cells of the base layout in the metal layers
alone, so it can go in after the base masks are made. From release 1.4 on, each log macro's read
and write clocks are gated, which takes about 71% off the power of every
slice and top on the workload. To pick a size and a
revision, see [Integration notes](doc/integration.rst), Size and revision.

<img src="runs/top_route.png" alt="Routed top: eight slices in an L around the rename map table's notch" width="320">

## Targets and results

The figures are those of the released builds, with ungated macro clocks:
the release runs r21 (128 registers), r20 (96 registers) and r25 (96
registers at 900 MHz) unless a cell names another run. Release 1.4's
figures so far are under Status. A cell with two figures gives
the slice, then the top. [Bagpipe-PRS results](doc/results.rst) adds the
port budgets, cell counts, coverage and mutants.

| Target | Limit | 128, base (r21) | 128, ECO (r21) | 96, base (r20) | 96, ECO (r20) | 96 at 900 MHz, base (r25) | 96 at 900 MHz, ECO (r25) |
|---|---|---|---|---|---|---|---|
| Core clock period | 850 MHz, 900 MHz in the grade | 1.176 ns | 1.176 ns | 1.176 ns | 1.176 ns | 1.111 ns | 1.111 ns |
| Setup at SS, 5% OCV, 35 ps uncertainty | no negative slack | +18.9 / +47.7 ps | +15.5 / +47.2 ps | +26.7 / +38.3 ps | +13.2 / +38.0 ps | +27.1 / +56.8 ps | +26.2 / +56.8 ps |
| Hold at FF, 8 ps uncertainty | no negative slack | +7.5 / +16.0 ps | +7.6 / +16.0 ps | +8.3 / +13.1 ps | +5.1 / +13.1 ps | +7.2 / +15.4 ps | +7.2 / +15.4 ps |
| Flat timing over both levels, setup SS / hold FF | no negative slack | +46.9 / +7.5 ps | +46.4 / +7.6 ps | +37.4 / +8.3 ps | +37.2 / +9.0 ps | +83.3 / +7.2 ps | +83.3 / +7.2 ps |
| Static IR drop (estimate) | 1% / 2% | 0.83% / 1.35% | 0.83% / 1.35% | 0.83% / 1.28% | 0.83% / 1.28% | 0.87% / 1.34% | 0.87% / 1.34% |
| Slice utilization, routed | 46% within one point | 46.95% | 46.95% | 45.89% | 45.89% | 45.66% | 45.66% |
| Channels between slices | at most 12 um | 11.988 um, spine 11.880 um | same | 11.988 um, spine 11.880 um | same | 11.988 um, spine 11.880 um | same |
| SLVT share of cells | at most 28% | 19.0% / 2.6% | 19.0% (slice) | 16.0% / 2.6% | 16.0% (slice) | 18.5% / 2.6% | 18.5% (slice) |
| Die area (um2) | the size's ceiling | 8,137.7 of 8,200 / 138,211 of 139,300 | same | 6,151.5 of 6,500 / 106,918 of 112,400 | same | 6,151.5 of 6,500 / 106,918 of 112,400 | same |
| Count updates a cycle on the workload | at least 24 | 24.00 | 24.00 | 24.00 | 24.00 | 24.00 | 24.00 |
| ECO spare gates and flops taken in the slice | at most 150, a few | | 123, 0 (r14) | | 130, 0 (r19) | | 138, 0 |
| ECO cells added, removed, moved, resized | none | | 0, 0, 0, 0 (r14) | | 0, 0, 0, 0 (r19) | | 0, 0, 0, 0 (slice); top equal to its base |
| Sign-off of slice and top | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS / FAIL on a fault of the command (see Status) |

## Status

The main branch holds release 1.4's design, in which each log macro's read
clock is gated from the walk's read enable and its write clock from the
logged-group strobe (commit `a8281b8` and after), in every build and both
revisions. It is laid out again at every level (r27), and its release runs
from a fresh clone of `b49c6f5` (r28) have so far signed off the
96-register build at 850 MHz with the release bars: slice, ECO slice and top
give SIGNOFF PASS, and the ECO top fails only on sign-off's frozen check,
since its layout is the base top's byte for byte (a `tool:` row in
`signoff/pending`, with `make SIZE=96 eco-top-unchanged` standing in). In
the 900 MHz grade the slice and the ECO slice give SIGNOFF PASS, and both
tops fail the DRC deck at one M5 end-to-end spacing, where a top wire ends
37 nm from a slice strap's via that reaches 23 nm outside the slice (r28,
open). The 128-register build's release runs have not run, so release 1.4
is not tagged yet.

| Target | Limit | 96, base (r28) | 96, ECO (r28) | Before (r20) |
|---|---|---|---|---|
| Power on the workload, slice / top | at least 30% below release 1.3 | 4.98 / 41.63 mW | 4.99 / 41.68 mW | 17.63 / 142.69 mW |
| Setup at SS, slice / top | no negative slack | +26.6 / +42.4 ps | +24.9 / +42.4 ps | +26.7 / +38.3 ps |
| Hold at FF, slice / top | no negative slack | +9.3 / +13.6 ps | +6.5 / +13.6 ps | +8.3 / +13.1 ps |
| Flat timing, setup SS / hold FF | no negative slack | +52.7 / +9.6 ps | passed | +37.4 / +8.3 ps |
| Commit and flush hold from the mean arrival, SS / FF | no negative slack | +10.5 / +6.4 ps | passed | -1.3 / -4.8 ps |
| Macro clock pins ahead of the registers, SS / FF | ahead | 72.7 to 87.2 / 42.2 to 57.0 ps | same | 70 to 80 / 40 to 50 ps (its layout, r27) |
| Macro-input hold at FF | no negative slack | +31.7 ps | +31.7 ps | +30.2 ps (its layout, r27) |
| Static IR drop, slice / top | 1% / 2% | 0.22% / 0.55% | 0.22% / 0.55% | 0.83% / 1.28% |
| Slice utilization, routed | 46% within one point | 46.30% | 46.30% | 45.89% |
| SLVT share, slice / top | at most 28% | 19.3% / 2.6% | same | 16.0% / 2.6% |
| ECO spare gates and flops | at most 150, a few | | 139, 0 | 130, 0 |
| Sign-off | SIGNOFF PASS | PASS / PASS | PASS / FAIL on a fault of the command | PASS |

At 900 MHz (r28) the slices give 5.14 mW, +28.2 / +6.6 ps (ECO +29.0 /
+6.7 ps), and the tops 43.05 and 43.10 mW (-71.3%), +46.8 / +14.2 ps and
0.42% IR, with flat timing +60.9 / +8.9 ps. The recording runs of r28
(partial checks, not sign-off) give the 128-register slice 6.72 mW, +23.4
and +7.4 ps (ECO slice 6.73 mW, +18.8 and +7.4 ps). The routed 128-register slice is at
46.95% utilization (r27). The figures under Targets and results above are
those of the released builds, whose layouts the main branch no longer builds; their tags
still do.

Release 1.3 (commit `d3beb1b`, tag `release-1.3`) adds the 900 MHz grade
of the 96-register build (core clock 1.111 ns). In its release run from a
fresh clone of that commit (r25), the slice, the ECO slice and the top gave
SIGNOFF PASS with the release bars, and the figures of the grade above come
from that run. The ECO top gave SIGNOFF FAIL on sign-off's frozen check and
the goals that it measures, and on nothing else: its layout is the base
top's byte for byte, which that check does not compare with itself. Both
items are listed in `signoff/pending` as faults of the command, and the own
check `make SIZE=96 GRADE=900 eco-top-unchanged` stands in and passes.
The 850 MHz builds are those of release 1.2 (commit `498b57d`, tag
`release-1.2`), signed off at both sizes in r20 and r21, and rebuild byte
for byte at `d3beb1b`.
[Bagpipe-PRS releases](doc/releases.rst) describes every release, its runs
and how to build it.

Closed at both sizes, in both revisions and in the 900 MHz grade (but for
its ECO top's frozen check): the specification, the
interface with the invalid-ID rules, the design review (R1 to R29), the
reference model, the RTL with one sizing header a size, the testbench with
the workload and invalid-ID runs, scan chains with lockup latches, spare
cells, clock trees, routing, power grids to the bump sites, the outline
goals, the metal-only ECO proved equal to the patched RTL, the hand-off
views and the project's own checks.

Open (see Open items in [Bagpipe-PRS results](doc/results.rst)):

* Release 1.4's release runs of the 128-register build (r28), and its tops' recorded figures in `runs/signoff.csv`, which still hold release 1.2's.
* Both 900 MHz tops fail the DRC deck (M5.S.2 at 176.84, 132.80): the slice straps that run to the north edge end in a via whose M5 cover reaches 23 nm outside the slice, which the top's abstract does not show, and a top wire ends 37 nm from one (r28). The deck samples windows, so other tops may hold the same unseen.
* Every ECO top of release 1.4 keeps its base layout, so sign-off's frozen check cannot judge it (`tool:` rows in `signoff/pending` for all three builds).
* At 900 MHz the top's setup fell from +56.8 to +46.8 ps in the recording run: the slices' clock insertion rose by about 21 ps with the gates on the core_clk port net (review R47), and the rename port's capture registers now sit 56 ps before the port reference against 47 ps.
* The 128-register ECO top's setup in the layout flow fell from +39.5 to +21.1 ps against its base, through the ECO slice's `rsp_walk_busy`, which leaves 40 ps later than in release 1.2.
* A slice's whole sign-off run now takes 16 to 44 min, nearly all of it one compile of the gate-level netlist on one core.
* The 900 MHz grade's ECO top is not signed off: sign-off's frozen check cannot compare a layout equal to its start (a `tool:` row in `signoff/pending`, with an own check standing in).
* At 96 registers and 850 MHz, release 1.2's flat timing gives commit and flush hold of -1.3 ps (SS) and -4.8 ps (FF) from the mean arrival of all registers, while sign-off passes them; release 1.4 keeps +10.5 and +6.4 ps (r28).
* The top's survivor 29 at 96 registers is caught only by `+test=share_errors`, outside sign-off's bench.
* In release 1.2 the ECO slice keeps less setup than the base, +13.2 against +26.7 ps at 96 registers and +15.5 against +18.9 ps at 128; release 1.4 gives +24.9 against +26.6 ps at 96 (r28).
* Which step of the walks run kills the ECO top's survivor 3, missed in r14, was not traced.
* The metal-only ECO's steps for a new register have run only on a test patch, which takes 178 spare gates of 150.
* The router moved the wires of two clock nets beside the ECO's nets, but not their drivers or sinks.
* The scenario cases for review rows R16, R18 and R19 fail on the base RTL only by one edge, so none tells its rule apart.
* A few mutants survive that no legal stimulus can catch, and one is caught only by the unit test.
* An `ERROR` clear that meets a new event in the same cycle is checked only by the unit test.
* The log macro has only a typical timing view, so power, IR and paths through it are estimates.
* The hand-off SPEF has 6 to 7% more capacitance than sign-off's, and its SS and FF files are the same.
* The west spine cut carries 280 of 303 nets at 128 registers, and 274 of 434 tracks at 96.

## Building and testing

You need the project's sign-off command, `signoff`, and a level is signed
off only when it gives SIGNOFF PASS there. You also need the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout and Verilator. The synthesis, layout, simulation and equivalence tools, their
versions and the steps each one runs are listed in
[tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is:

    make ci

At 128 registers a slice and at 96, it runs the model's scenarios, the
register block's unit test, sign-off's function checks on the top with
coverage and mutants, the ECO revision's scenario cases and testbench, the
slice through detailed placement with equivalence, and the top through
global placement, each level with its floorplan check and early sign-off.
At 96 it adds the bench's share-error run. The 900 MHz grade has the
96-register build's RTL and testbench, so it adds its layouts with the same
checks and sign-off's lock and design checks of its slice.

Once the ECO revision's RTL is patched, the steps run in three lanes side
by side, each on a third of the cores that `nproc` gives: the function
checks at 128 registers, those at 96, and the layouts at 128, at 96 and at
900 MHz in that order. No lane writes a build folder that another reads.
Each step keeps its log in `build/ci/`, and each lane in
`build/ci/lane-NAME.log`. On 6 cores CI takes about 21 minutes, most of it
in the two mutant runs.

The routed top, the ECO layouts, whole sign-off runs, the own checks and the
hand-off views are built only by `make signoff`, which runs outside CI. In
the 900 MHz grade it stops once the ECO top's sign-off fails, so r25 ran its
later steps (`eco-top-unchanged`, `checks`, `check-handoff`) one by one.

`make` rebuilds every result from the committed files into `build/`, and a
stage reruns when the content of its inputs changes. Every target builds
the 128-register unit unless told otherwise. `make SIZE=96 ...` builds the derivative
into folders, views and sign-off configurations named with `_96`, and
`make SIZE=96 GRADE=900 ...` builds its 900 MHz grade, with constraints of
its own, into folders named with `_96_900`. The test scripts take `SIZE`
from the environment.

| Target | What it does |
|---|---|
| `make final-slice`, `make final-top` | route each level and write its GDS and views |
| `make signoff` | hand-off views, sign-off of both levels and revisions, own checks |
| `make eco-rtl`, `make eco-slice`, `make final-top-eco gds-top-eco` | the ECO revision's patched RTL, metal-only ECO of the routed slice, and top |
| `make eco-flop-test`, `make eco-metal-flop-test`, `make eco-report-test` | tests of the ECO steps for a new register and of the ECO report |
| `make handoff REV=base\|eco\|all`, `make check-handoff` | views for chip integration and their check |
| `make scenarios`, `make eco-scenarios` | the scenario cases on each revision's RTL |
| `make checks`, `make checks CHECKS_REV=eco` | flat timing, scan shift, four-state reset, targets, supply landings |
| `make SIZE=96 GRADE=900 eco-top-unchanged` | the grade's ECO top against its base top, where sign-off's frozen check cannot judge it |
| `make unit-tests` | the register block's unit test |
| `make pictures` | the pictures in `runs/` |
| `tb/run_bench.sh`, `tests/run_model_tests.sh` | the testbench, and the model's scenarios |

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, releases, results |
| `rtl/`, `macros/` | RTL, sizing headers (`rtl/size128/`, `rtl/size96/`), the log macro's model |
| `eco/` | the ECO revision's RTL and testbench patches |
| `designs/` | design files of each size, grade and revision |
| `handoff/` | committed pin order of each level and revision |
| `model/`, `tests/cases/` | reference model and its scenarios |
| `tb/`, `tests/` | testbench, own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and floorplan checks |
| `tools/` | tool commands, synthesis script and versions |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs, run records and layout pictures |
