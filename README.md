# Bagpipe-PRS

Bagpipe-PRS is the physical register sharing and reclamation unit of an
8-wide out-of-order server core. It keeps a 3-bit share count for each of
1,024 physical registers, so that eliminated moves, load-reuse hits and
value-predicted destinations can share a register, and frees a register only
when its count returns to zero. A delta log of the last 64 rename groups, in
32 two-port macros, lets a flush undo the counts of the groups it squashes.
The unit is built in ASAP7 at 850 MHz as eight hardened slices and a top
around them, in an L-shaped outline beside the rename map table.

Two revisions ship. The base revision holds a flush that arrives during a
walk until the walk ends. The ECO revision, a functional ECO on the routed
slice that awaits the core team's approval, lets an older flush retarget the
walk at once and drops a younger one. `doc/integration.rst` says how to pick
one.

![Routed top: eight slices in an L around the rename map table's notch](runs/top_route.png)

## Release 1.0

Release 1.0 is commit `d44e880`. The release run r12 built it from a fresh
clone with an empty build folder and ran `make signoff` with the release
bars (`--seed 2112 --release`), which hold every figure to the record in
`runs/signoff.csv`:

    SIGNOFF PASS prs_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS prs_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS prs_top_eco: 32 passed; not applicable: antenna, faults

The same run passed the own checks of both revisions and the check of both
revisions' hand-off views. Its four layouts are byte for byte those of the
earlier runs whose figures the table below gives. The commits after the
release change no layout; they add tests and checks, and scan arcs to the
top's timing views (`runs/r12_release_1_0.rst` lists them).

## Targets and results

Each figure names its run (`runs/README.rst`). The base revision's figures
come from the clean-checkout sign-off r09 (commit `35a94e0`, layouts equal
to r07's) and the ECO revision's from r08 and r10 (commit `b191f7d`; the
ECO top's supply ties were mended in `cca252e`, with the same figures). The
release run r12 (commit `d44e880`) rebuilt the same four layouts byte for
byte and gave the same figures at all four levels.

| Target | Specification | Slice, base | Slice, ECO | Top, base | Top, ECO | Run |
|---|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns | +16.0 ps | +11.5 ps | +55.5 ps | +9.6 ps | r09, r08, r10 |
| Hold at FF (8 ps uncertainty) | no negative slack | +7.4 ps | +9.3 ps | +18.1 ps | +18.2 ps | r09, r08, r10 |
| Flat timing over both levels, `func`, setup SS / hold FF | no negative slack | | | +57.7 / +9.6 ps | +20.4 / +10.8 ps | r09, r11, r12 (`make checks`, each revision) |
| Rename inputs (470 ps), setup / hold at SS, FF | met | | | +67.6 / +26.2, +341.0 / +18.3 ps | | r09 (flat timing) |
| Grant and allocation outputs (470 ps) | met | | | +340.7 / +98.8, +509.6 / +31.3 ps | | r09 (flat timing) |
| Commit and flush inputs (640 ps) | met | | | +169.4 / +38.2, +301.1 / +22.9 ps | | r09 (flat timing) |
| Register port in / out (2.5 ns) | met | | | in +2,010.8 / +35.1, +2,239.9 / +15.1; out +2,134.1 / +146.4, +2,308.2 / +69.3 ps | | r09 (flat timing) |
| Register-port clock, every `rp_clk` path | 5.0 ns | | | +374.8 / +35.1, +771.9 / +15.1 ps | | r09 (flat timing) |
| Updates a cycle on the workload | at least 24 | 24.00 | 24.00 | 24.00 | 24.00 | bench |
| Grant latency | at most 3 cycles | | | 2 cycles | 2 cycles | bench |
| Flush of n groups restored | within n + 5 cycles | | | n + 3 cycles | n + 3; a retarget within d + 5 (d from `walk_from`) | bench |
| Slice utilization | 46% within one point | 45.51% placed, 46.13% routed | 46.07% routed | | | r07, r11, r12 |
| Die area (outline at RTL freeze) | slice at most 8,200 um2, top at most 139,300 um2 | 8,137.7 um2 | 8,137.7 um2 | 138,211 um2 | 138,211 um2 | r09, r10 |
| Channels between slices | at most 12 um | | | 11.988 um, spine 11.880 um | same | r07 |
| SLVT share of cells | at most 28% | 16.9% | | 0.0% | | r09 (own check) |
| Static IR drop (estimate, see Open) | 3% (1% slice, 2% top) | 0.83% | 0.83% | 1.35% | 1.35% | r09, ECO runs of r08 and r10 |
| Cells placed | about 20,000 a slice, 10,000 top | 23,654 | 23,621 | 5,318 | 5,318 | r09, r08, r10 |
| ECO: gates, flops added | at most 150, a few | | 89, 0 | | 0, 0 | r08, r10 |
| ECO: existing instances moved | at most 200 | | 0 | | 0 (1 resized) | r08, r10 |
| ECO: macros, clock tree, new clock buffers | unchanged, none | | unchanged, none | | unchanged, none | r08, r10 |
| Coverage | 90% of lines and branches | 100% | 100% | 100% | 100% | r09, r11, r12 |
| Mutants (seed 2112) | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 17 of 20 | 29 of 30, 19 of 20 | 28 of 30, 18 of 20 | r11, r12 |
| Sign-off | SIGNOFF PASS at every level | PASS | PASS | PASS | PASS | r09, r12 |

## Status

Release 1.0 (commit `d44e880`) is signed off at all four levels, the base
and the ECO revision of the slice and of the top, from a fresh clone with
the release bars (r12). The base revision was signed off before from a
clean checkout (r09).

Closed: specification, interface, design review (R1 to R20, the last six
from the review of the ECO revision's retarget rules), reference model and
its scenarios in both revisions, RTL of both levels at 128 registers a slice
(the size that comes nearest 20,000 cells a slice at synthesis; 32 log
macros rather than the 24 of the planned 96 registers, see the
specification's derived sizes), testbench with the workload in both
revisions, scan chains with lockup latches, clock trees, routing, power
grids to the bump sites, the outline goals, the functional ECO on the routed
slice (89 gates, no flop, no cell moved, proved equal to the patched RTL;
the stage's steps for a new flop are tested with a patch that adds one)
and the top around it (one buffer resized, 46 nets rerouted, nothing added
or moved), the hand-off views of both levels in both revisions, and the
project's own checks (flat timing with the clock across both levels and
each port group's slack, scan shift through every chain, four-state reset,
targets, supply landings, ECO report, view check, the register block's unit
test).

Open:

* The ECO top keeps +9.6 ps of setup at SS, against +55.5 ps in the base.
  The changed slice's flush inputs need up to 92 ps more time, and the
  ECO's rerouting moved wires in the slice's pin band, which the top's
  wiring then met. Flat timing of the ECO revision gives +20.4 ps of setup
  at SS, against +57.7 ps in the base. Keeping the ECO out of that band and its flush compare
  off the input path would leave the top unchanged; that was not tried.
* The ECO's new cells stand beside the walk registers, north of the log
  macros, not in a band beside the macros as planned: there a band cost
  713 ps of setup. The ECO slice's `[frozen]` table keeps ports, pins, pin
  order, outline and the clock tree, and lists the seven removed flops
  under `except`; placement is not held, since the frozen check counts the
  115 removed gates as changes.
* In the ECO revision the read pipeline's last stage is redundant in the
  walk's busy test (a mutant that drops it is proved equivalent).
* Three of the scenario cases for the review's findings (R16, R18, R19)
  also pass on the base RTL, so they pin the rule without telling the
  revisions apart.
* Mutants that survive with seed 2112 and cannot be caught by legal
  stimulus (reset values of `write_q` and `decrement_valid`, the log
  address load, a rank bit, a register-port data bit) and the two of the
  default draw at the top are listed with the reason in `tb/README.rst`.
  One more, drawn only in the ECO top's whole run (`access_start` in
  `prs_top_regs` held enabled while an access is staged), makes a write
  clear again at every edge until the acknowledge. The testbench can't see
  that at the unit's ports, where the interface leaves the order free; the
  register block's unit test (`make unit-tests`) catches it, but sign-off's
  mutant check runs only the testbench.
* With 128 registers a slice every 7-bit index is valid, so the invalid-ID
  rules and their error bits cannot be exercised.
* The testbench cannot tell the exact core edge at which a register-port
  write takes effect. An `ERROR` clear that meets a new event in the same
  cycle is checked only by the register block's unit test, at the block's
  ports.
* The log macro has only a typical timing view, so paths through it are
  estimates. Sign-off adds the requirements' 0.6 mW for IR analysis to the
  power of the macro's own Liberty view (4.70 mW a macro on the workload),
  so the power and IR figures count about 5.3 mW a macro. They rest on that
  power and on the typical-only view, so they are estimates, and
  pessimistic against 0.6 mW.
* The hand-off SPEF comes from the layout tool's extractor, which gives 6
  to 7% more capacitance than sign-off's; the kit has one set of extraction
  rules, so the SS and FF files are the same.
* The slice's setup margin is +16.0 ps (+11.5 ps in the ECO revision). The
  west spine cut carries 279 to 292 nets from one placement run to the next,
  against a limit of 303 (70% of 433 tracks).

## Building and testing

You need the sign-off command `signoff`, which is the project's sign-off,
and the tools named in `tools/README.rst` (synthesis, the router, the
simulator and equivalence), with the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, KLayout and Verilator.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's scenarios, the register block's unit test, the sign-off
command's function checks on the top (RTL, bench, coverage and mutants), the
ECO revision's scenario cases and testbench on its patched RTL, the slice
through detailed placement with its floorplan check, equivalence and early
sign-off, and the top through global placement with its floorplan check and
early sign-off.

`make` rebuilds every result from the committed files into `build/` (on the
work machine a link to a cache folder, made by hand). A stage reruns when the content of its
inputs changes. Other targets:

| Target | What it does |
|---|---|
| `make final-slice`, `make final-top` | route each level and write its GDS and views |
| `make signoff` | the hand-off views, the whole sign-off of the slice, the ECO slice, the top and the ECO top, then the own checks of both revisions and of the views |
| `make eco-rtl`, `make eco-slice`, `make final-top-eco gds-top-eco` | the ECO revision: patched RTL, the ECO stage on the routed slice with its report, the top around the ECO slice |
| `make eco-flop-test` | the ECO stage's steps for a new flop (clock leaf, scan enable, chain), with a test patch that adds one register, on the routed base slice |
| `make eco-report-test` | the metal-only ECO report on doctored copies of the routed base slice: one stretched signal net must pass, one moved filler and one stretched clock net must fail |
| `make handoff REV=base\|eco\|all`, `make check-handoff` | the views for chip integration, and their check |
| `make scenarios`, `make eco-scenarios` | the scenario cases on each revision's RTL |
| `make checks`, `make checks CHECKS_REV=eco` | the project's own checks: flat timing with clock and port tables, scan shift, four-state reset, targets, supply landings |
| `make unit-tests` | the register block's unit test: a register-port write against error events and counted traffic around its edge |
| `tb/run_bench.sh` | the testbench in Verilator, or one run in the simulator |
| `tests/run_model_tests.sh` | the reference model's scenarios |

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `macros/` | RTL, one module per file, and the log macro's model |
| `eco/` | the ECO revision's RTL and testbench patches and their make include |
| `designs/` | design files of the slice and of the ECO revision's configurations |
| `handoff/` | committed pin order of each level and revision |
| `model/`, `tests/cases/` | cycle-accurate reference model and its scenarios |
| `tb/` | self-checking top-level testbench |
| `tests/` | own checks: scan shift, four-state reset, their make include |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and the floorplan checks |
| `tools/` | tool command lines, synthesis script and tool versions |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs, run records and layout pictures |
