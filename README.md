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
logged-group strobe (commit `a8281b8` and after), and three later fixes of
the RTL. The picker keeps its offer through cycles in which no rename
request reaches the slices, so a held allocation finds a free register at
its next try (`0e6053d`, `a3de8d8`). The two halves of the register port
take `rp_rst_n` in a fixed order, so an access abandoned by a short reset
never acts again or answers the next one (`acd504a`). The register port's
request fields have no reset, so an abandoned access that the core side
still starts acts on the register it named or not at all (`918ade5`).
The tops of every build were laid out again for the last fix, the 900 MHz
top with its core-side input hold timed from the slices' registers
(`8974fa5`), and every level was signed off one whole run at a time with
the release bars (r30, from the work tree at `918ade5`, and at `8974fa5`
for the 900 MHz tops). All six slices and the base
tops of all three builds give SIGNOFF PASS. Each ECO top keeps its base
top's layout byte for byte, which sign-off's frozen check does not compare
with itself, so it fails on that check and the goals that it measures
alone (`tool:` rows in `signoff/pending`, with `make [SIZE=96 [GRADE=900]]
eco-top-unchanged` standing in and passing). The own checks of both
revisions and the view check pass in every build. Release 1.4 is not
tagged, since no release run from a fresh clone has been made of this
design.

| Target | Limit | 128 (r30) | 96 (r30) | 96 at 900 MHz (r30) | Before (r21, r20, r25) |
|---|---|---|---|---|---|
| Power on the workload, slice / top | at least 30% below release 1.3 | 6.70 / 55.29 mW | 4.98 / 41.58 mW | 5.14 / 43.02 mW | 23.55 / 190.07, 17.63 / 142.69, 18.54 / 150.16 mW |
| Setup at SS, slice / top | no negative slack | +8.6 / +45.7 ps | +26.0 / +50.7 ps | +20.7 / +35.0 ps | +18.9 / +47.7, +26.7 / +38.3, +27.1 / +56.8 ps |
| Setup at SS, ECO slice | no negative slack | +7.3 ps | +26.8 ps | +20.4 ps | +15.5, +13.2, +26.2 ps |
| Hold at FF, slice / top | no negative slack | +8.7 / +15.5 ps | +4.3 / +14.1 ps | +7.5 / +14.9 ps | +7.5 / +16.0, +8.3 / +13.1, +7.2 / +15.4 ps |
| Hold at FF, ECO slice | no negative slack | +7.1 ps | +6.0 ps | +6.5 ps | +7.6, +5.1, +7.2 ps |
| Flat timing, setup SS / hold FF | no negative slack | +54.7 / +8.7 ps | +51.1 / +8.3 ps | +47.4 / +7.5 ps | +46.9 / +7.5, +37.4 / +8.3, +83.3 / +7.2 ps |
| Macro-input hold at FF | no negative slack | +29.9 ps | +29.3 ps | +25.7 ps | |
| Static IR drop, slice / top | 1% / 2% | 0.21% / 0.45% | 0.21% / 1.05% | 0.18% / 0.43% | 0.83% / 1.35%, 0.83% / 1.28%, 0.87% / 1.34% |
| Slice utilization, routed | 46% within one point | 46.85% | 46.40% | 46.05% | 46.95%, 45.89%, 45.66% |
| SLVT share, slice / top | at most 28% | 17.6% / 2.4% | 21.3% / 2.6% | 21.8% / 2.2% | 19.0% / 2.6%, 16.0% / 2.6%, 18.5% / 2.6% |
| ECO spare gates and flops | at most 150, a few | 134, 0 | 141, 0 | 116, 0 | 123, 0; 130, 0; 138, 0 |
| Sign-off, slice / ECO slice / top / ECO top | SIGNOFF PASS | PASS / PASS / PASS / FAIL (tool) | PASS / PASS / PASS / FAIL (tool) | PASS / PASS / PASS / FAIL (tool) | |

The ECO tops, timed with the ECO slices' views, give the base tops' figures
within 0.1 mW and 0.4 ps. The
figures under Targets and results above are those of the released builds,
whose layouts the main branch no longer builds; their tags still do.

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
the ECO tops' frozen check): the specification, the
interface with the invalid-ID rules, the design review (R1 to R29), the
reference model, the RTL with one sizing header a size, the testbench with
the workload and invalid-ID runs, scan chains with lockup latches, spare
cells, clock trees, routing, power grids to the bump sites, the outline
goals, the metal-only ECO proved equal to the patched RTL, the hand-off
views and the project's own checks.

Open (see Open items in [Bagpipe-PRS results](doc/results.rst)):

* Release 1.4 is not tagged: its release run of all twelve levels from a fresh clone of the current design has not been made.
* Every ECO top keeps its base layout, so sign-off's frozen check cannot judge it (`tool:` rows in `signoff/pending` for all three builds, tried again in r29 with the same stop).
* The slices' GDS holds shapes up to 23 nm past their north and south edges (edge rails, the supply vias on them, and the edge rows' cells). The top's abstract keeps its wires clear, and a slice core inset by one row, which leaves none, lost 29 ps of the 128-register slice's setup in the flow and was not kept (r29).
* The 128-register slice keeps +8.6 ps of setup against +23.4 ps before the picker change, on the offer hold loop from `req_group_valid`, which now also reaches the offer register (r29).
* The register-port reset test sees the core side released from the pin alone in 8 of its 15,279 trials only, all with pulses under 0.3 ns just after an `rp_clk` edge, and sign-off's survivor `u_handshake_reset_sync.reset_q` stuck at 1 only through the unknown state at power-up. The simulator has no delays, so the test sees request fields cleared under a late start but never a mix of old and new bits (r30).
* The 900 MHz top's core-side inputs keep +73 ps of flat port hold at SS where a few ps would do: the layout's offset from `u_slice_0`'s clock pin applies at FF too, and hold repair inserted 934 buffers on 60 endpoints, 1,107 more top cells than the first layout of r30.
* The 128-register top's setup fell from +64.1 to +45.7 ps with its new layout, on the probe index into `u_slice_4`, and the 96-register top's IR drop rose to 1.05% at a clock buffer in the spine's rows; neither cause was traced further (r30).
* A slice's whole sign-off run takes 9 to 26 min, most of it one compile of the gate-level netlist on one core.
* At 96 registers and 850 MHz, release 1.2's flat timing gives commit and flush hold of -1.3 ps (SS) and -4.8 ps (FF) from the mean arrival of all registers, while sign-off passes them; the main branch keeps +23.0 and +14.7 ps (r30).
* The top's survivor 29 at 96 registers is caught only by `+test=share_errors`, and the tops' share-rank and write-data survivors of r29 and r30 only by the scenario cases and the register-port reset test, outside sign-off's bench.
* In release 1.2 the ECO slice keeps less setup than the base, +13.2 against +26.7 ps at 96 registers and +15.5 against +18.9 ps at 128.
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
register block's unit test, the register-port reset test and its self-test
(at 128), sign-off's function checks on the top with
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
`build/ci/lane-NAME.log`. On 15 cores, beside whole sign-off runs, CI took
23 minutes at `b2a184c`, most of it in the two mutant runs and the
register-port reset test's self-test.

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
| `make unit-tests` | the register block's unit test and the register-port reset test |
| `make regport-reset-test` | the register-port reset test on the RTL and on four faulty copies |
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
