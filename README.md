# Bagpipe-PRS

Bagpipe-PRS is the physical register sharing and reclamation unit of an
8-wide out-of-order server core. It keeps a 3-bit share count for each
physical register, so that eliminated moves, load-reuse hits and
value-predicted destinations can share a register, and frees a register only
when its count returns to zero. A delta log of the last 64 rename groups, in
two-port macros, lets a flush undo the counts of the groups it squashes. The
unit is built in ASAP7 at 850 MHz as eight hardened slices and a top around
them, in an L-shaped outline beside the rename map table.

It is built at two sizes from the same RTL, constraints and layout scripts.
One header per size sets the registers of a slice, and `make SIZE=96` picks
the derivative's (`doc/integration.rst`, Size and revision):

| Size | Registers | Log macros | Levels | State |
|---|---|---|---|---|
| 128 registers a slice | 1,024 | 32 | `prs_slice`, `prs_top` | released in 1.1 and 1.2 (tag `release-1.2`), signed off with the release bars from a fresh clone of `498b57d` (r21) |
| 96 registers a slice (the requirements' plan) | 768 | 24 | `prs_slice_96`, `prs_top_96` | released in 1.2 (tag `release-1.2`), signed off with the release bars from a fresh clone of `498b57d` (r20) |

Two revisions ship at each size. The base revision holds a flush that
arrives during a walk until the walk ends. The ECO revision, a functional ECO
that awaits the core team's approval, lets an older flush retarget the walk
at once and drops a younger one. Both levels of the base revision carry
spare cells, and the ECO revision takes some of them over in the metal layers
alone, so it can go in after the base masks are made. `doc/integration.rst`
says how to pick a size and a revision.

![Routed top: eight slices in an L around the rename map table's notch](runs/top_route.png)

## Release 1.2

Release 1.2 is commit `498b57d`, tag `release-1.2`. It adds the 96-register
derivative to the 128-register build, both in both revisions. Its release
run is two runs from fresh clones of that commit with an empty build
folder, one for each size. Each built both revisions of both levels with
their hand-off views, rebuilt the layouts of its size byte for byte, held
every figure to its record in `runs/signoff.csv`, and passed the own checks
of both revisions (`make checks`, `make checks CHECKS_REV=eco`) and the view
check (`make check-handoff REV=all`).

r20, `make SIZE=96 signoff SIGNOFF_ARGS="--seed 2112 --release -j 14"`
(1 h 31 min), rebuilt the layouts of r17 and r19 and gave:

    SIGNOFF PASS prs_slice_96: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_96_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS prs_top_96: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS prs_top_96_eco: 31 passed; not applicable: lock, antenna, faults

r21, `make signoff SIGNOFF_ARGS="--seed 2112 --release -j 14"` (1 h 33
min), rebuilt the layouts of r13 and r14 (SHA-256 `027888f4...`,
`088260dd...`, `c69cd19b...`, `ea49fa3e...`), so the 128-register layouts
of release 1.2 are those of release 1.1, and gave:

    SIGNOFF PASS prs_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS prs_top: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS prs_top_eco: 31 passed; not applicable: lock, antenna, faults

`lock` is not applicable in a clone, which has no specification lock beside
it; in the work tree `signoff lock` passes at the same commit (4 locked
files). The commits on main after `498b57d` add only the records of r20 and
r21 and this README.

## Release 1.1

Release 1.1 is commit `bb3ab06`, tag `release-1.1`. The release run r16
(`make signoff SIGNOFF_ARGS="--seed 2112 --release -j 14"` from a fresh
clone of that commit with an empty build folder, 2 h 1 min) built both
revisions of both levels with their hand-off views, rebuilt the four
layouts of r13 and r14 byte for byte, and gave:

    SIGNOFF PASS prs_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS prs_top: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS prs_top_eco: 31 passed; not applicable: lock, antenna, faults

The project's own checks of both revisions (`make checks`, `make checks
CHECKS_REV=eco`) and the view check (`make check-handoff REV=all`) passed
in the same run. `lock` is not applicable in a clone that has no
specification lock beside it; in the work tree, `signoff lock` passes at
the same commit. The run before it, r15 from the candidate `1c58aa3`,
passed the slice and the top but timed out in the ECO slice's gate-level
simulation on a loaded machine; `bb3ab06` gives that level a patience of
5 and adds the walks run's log-word check, and changes no layout.
The commits on main after `bb3ab06` add the run records, a probe of the
ECO patch, a test of the metal-only ECO's steps for a new register (`make
eco-metal-flop-test`) and the 96-register derivative; the four layouts of
the 128 build rebuild byte for byte at `498b57d`.

What changed since release 1.0:

* Spare cells in both levels of the base revision (479 in the slice, 164 in
  the top), planned in the specification's physical plan (Spare cells) and
  placed by the base flow after global placement (r13). The base RTL did
  not change.
* The walk ECO changes only metal: 123 spare gates taken over, 109 dead
  gates left in place with their inputs tied, no cell added, removed, moved
  or resized (r14). Its RTL patch registers the flush before the tag
  compare, so each walk starts one edge later, and the ECO top keeps the
  base top's margin instead of +9.6 ps.
* The review of the registered flush (design review R21 to R23) fixed three
  gaps in the text; rows R15 to R20 give the registered flush's edges.
* The top's timing views carry the arcs of `scan_en` and `scan_out[16]`,
  which those of release 1.0 lack.
* The top's south and west pins follow release 1.0's committed pin order,
  and the routed top is repaired to 40 ps of setup margin.

Releases 1.0 and 1.1 stay buildable at their tags: `git checkout
release-1.0` (commit `d44e880`) or `git checkout release-1.1` (commit
`bb3ab06`), then `make signoff SIGNOFF_ARGS="--seed 2112 --release"` in an
empty build folder. Each tag's README gives its own figures, and neither
knows the `SIZE` setting. Release 1.2 builds the same way from `git
checkout release-1.2`, with `make SIZE=96 signoff ...` for the derivative.

## Targets and results, 96 registers a slice

Every figure comes from the release run r20, a fresh clone of `498b57d`
(`runs/README.rst`), and equals the record that the per-level runs r18
(base revision) and r19 (ECO revision) wrote in the work tree. The
flat-timing rows come from r20's `make SIZE=96 checks` of each revision.
The layouts are those of r17 (base) and r19 (ECO), rebuilt byte for byte.

| Target | Specification | Slice, base | Slice, ECO | Top, base | Top, ECO | Run |
|---|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns | +26.7 ps | +13.2 ps | +38.3 ps | +38.0 ps | r18, r19 |
| Hold at FF (8 ps uncertainty) | no negative slack | +8.3 ps | +5.1 ps | +13.1 ps | +13.1 ps | r18, r19 |
| Flat timing over both levels, `func`, setup SS / hold FF | no negative slack | | | +37.4 / +8.3 ps | +37.2 / +9.0 ps | r18, r19 (`make SIZE=96 checks`) |
| Offer hold loop through the top, setup SS / hold FF | met | | | +139.6 / +209.9 ps | +134.2 / +211.2 ps | flat timing |
| Rename inputs (470 ps), setup / hold at SS, FF | met | | | +94.2 / +1.7, +356.6 / +1.7 ps | +94.3 / +1.6, +356.4 / +1.5 ps | flat timing |
| Grant and allocation outputs (470 ps) | met | | | +238.8 / +142.1, +471.9 / +57.5 ps | +238.8 / +142.1, +471.6 / +57.4 ps | flat timing |
| Commit and flush inputs (640 ps) | met | | | +179.7 / -1.3, +319.2 / -4.8 ps (see Open; sign-off's port check passes) | +179.7 / -1.4, +319.0 / -5.0 ps | flat timing |
| Register port in / out (2.5 ns) | met | | | in +2,013.8 / +43.6, +2,242.8 / +17.3; out +2,123.3 / +178.1, +2,300.9 / +80.7 ps | | flat timing |
| Register-port clock, every `rp_clk` path | 5.0 ns | | | +327.1 / +43.6, +768.1 / +17.3 ps | | flat timing |
| Updates a cycle on the workload | at least 24 | 24.00 | 24.00 | 24.00 | 24.00 | bench |
| Slice utilization | 46% within one point | 45.89% routed (45.08% without spares) | 45.89% | | | r18 |
| Die area (the derivative's ceilings) | slice at most 6,500 um2, top at most 112,400 um2 | 6,151.5 um2 | 6,151.5 um2 | 106,918 um2 | 106,918 um2 | r18, r19 |
| Channels between slices | at most 12 um | | | 11.988 um, spine 11.880 um | same | r18 (own check) |
| SLVT share of cells (spares included) | at most 28% | 16.0% | 16.0% | 2.6% | | r18 (own check) |
| Static IR drop (estimate, see Open) | 3% (1% slice, 2% top) | 0.83% | 0.83% | 1.28% | 1.28% | r18, r19 |
| Power on the workload (estimate) | | 17.63 mW | 17.63 mW | 142.69 mW | 142.74 mW | r18, r19 |
| Cells placed, function and spares | about 20,000 a slice, 10,000 top | 17,187 and 468 | 17,187 and 468 | 5,709 and 164 | 5,709 and 164 | r18 |
| ECO: spare gates, spare flops taken | at most 150, a few | | 130, 0 | | 0, 0 | r19 (ECO report) |
| ECO: cells added, removed, moved, resized | none (metal only) | | 0, 0, 0, 0 (110 gates retired in place) | | 0, 0, 0, 0 | r19 (ECO report) |
| Coverage | 90% of lines and branches | 100% | 100% | 100% | 100% | r18, r19 |
| Mutants (seed 2112) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 17 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | r18, r19 |
| Invalid IDs (indices 96 to 127) on share and commit lanes and at the count probe | refused or dropped, error bit set, no count change | | | `+test=invalid` and `invalid_ids.txt` pass | pass | bench, scenario cases |
| Sign-off | SIGNOFF PASS at every level | PASS | PASS | PASS | PASS | r18, r19 |

## Targets and results, 128 registers a slice

Each figure names its run (`runs/README.rst`). All come from the release
run r21, a fresh clone of `498b57d` (release 1.2), which rebuilt the
layouts of r13 (base revision) and r14 (ECO revision) byte for byte and
held each figure to their records in `runs/signoff.csv`; the flat-timing
rows come from its `make checks` of each revision. Every figure equals that
of release 1.1's run r16 at `bb3ab06`; the offer hold loop was first
reported after r16.

| Target | Specification | Slice, base | Slice, ECO | Top, base | Top, ECO | Run |
|---|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns | +18.9 ps | +15.5 ps | +47.7 ps | +47.2 ps | r21 |
| Hold at FF (8 ps uncertainty) | no negative slack | +7.5 ps | +7.6 ps | +16.0 ps | +16.0 ps | r21 |
| Flat timing over both levels, `func`, setup SS / hold FF | no negative slack | | | +46.9 / +7.5 ps | +46.4 / +7.6 ps | r21 (`make checks`, each revision) |
| Offer hold loop through the top, setup SS / hold FF | met | | | +186.5 / +197.9 ps | +184.2 / +201.1 ps | flat timing |
| Rename inputs (470 ps), setup / hold at SS, FF | met | | | +49.8 / +27.8, +317.4 / +33.3 ps | +50.4 / +28.6, +317.3 / +33.4 ps | flat timing |
| Grant and allocation outputs (470 ps) | met | | | +343.0 / +102.4, +527.9 / +25.8 ps | +343.8 / +103.2, +527.5 / +25.8 ps | flat timing |
| Commit and flush inputs (640 ps) | met | | | +170.2 / +42.5, +303.9 / +35.5 ps | +171.0 / +43.3, +303.9 / +35.5 ps | flat timing |
| Register port in / out (2.5 ns) | met | | | in +1,996.5 / +41.5, +2,237.1 / +16.4; out +2,103.2 / +172.8, +2,293.9 / +78.1 ps | | flat timing |
| Register-port clock, every `rp_clk` path | 5.0 ns | | | +316.1 / +41.5, +749.2 / +16.4 ps | | flat timing |
| Updates a cycle on the workload | at least 24 | 24.00 | 24.00 | 24.00 | 24.00 | bench |
| Grant latency | at most 3 cycles | | | 2 cycles | 2 cycles | bench |
| Flush of n groups restored | within n + 5 cycles | | | n + 3 cycles | n + 4; a retarget within d + 5 (d from `walk_from`) | bench |
| Slice utilization | 46% within one point | 46.95% routed (46.32% without spares) | 46.95% | | | r21 |
| Die area (outline at RTL freeze) | slice at most 8,200 um2, top at most 139,300 um2 | 8,137.7 um2 | 8,137.7 um2 | 138,211 um2 | 138,211 um2 | r21 |
| Channels between slices | at most 12 um | | | 11.988 um, spine 11.880 um | same | r21 |
| SLVT share of cells (spares included) | at most 28% | 19.0% | 19.0% | 2.6% | | r21 (own check) |
| Static IR drop (estimate, see Open) | 3% (1% slice, 2% top) | 0.83% | 0.83% | 1.35% | 1.35% | r21 |
| Cells placed, function and spares | about 20,000 a slice, 10,000 top | 23,655 and 479 | 23,655 and 479 | 5,610 and 164 | 5,610 and 164 | r21 |
| ECO: spare gates, spare flops taken | at most 150, a few | | 123, 0 | | 0, 0 | r14 (ECO report), layout rebuilt in r21 |
| ECO: cells added, removed, moved, resized | none (metal only) | | 0, 0, 0, 0 (109 gates retired in place) | | 0, 0, 0, 0 | r14 (ECO report), layout rebuilt in r21 |
| ECO: macros, clock tree, base layers | unchanged | | unchanged | | unchanged | r14 (ECO report), layout rebuilt in r21 |
| Coverage | 90% of lines and branches | 100% | 100% | 100% | 100% | r21 |
| Mutants (seed 2112) | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 17 of 20 | 29 of 30, 19 of 20 | 29 of 30, 18 of 20 | r21 |
| Sign-off | SIGNOFF PASS at every level | PASS | PASS | PASS | PASS | r21, with the release bars |

## Status

Release 1.2 (commit `498b57d`, tag `release-1.2`) is signed off at both
sizes: both revisions of both levels gave SIGNOFF PASS with the release bars
from fresh clones of that commit, at 96 registers a slice (r20) and at 128
(r21). Release 1.1 (commit `bb3ab06`, tag `release-1.1`) was signed off the
same way at 128 registers (r16), and release 1.0 (commit `d44e880`, tag
`release-1.0`) before it (r12). The 128-register layouts are the same in
releases 1.1 and 1.2.

Closed: specification with the spare plan and the derivative's section,
interface with the error bits and the invalid-ID rules, design review (R1 to
R29; R24 to R29 from the review of the derivative), reference model and its
scenarios in both revisions at both sizes, RTL of both levels with one
sizing header a size (128 registers a slice for the shipping build, the size
that comes nearest 20,000 cells a slice at synthesis, and the planned 96 for
the derivative), testbench with the workload and the invalid-ID run in both
revisions at both sizes, scan chains with lockup latches, spare cells in
both levels, clock trees, routing, power grids to the bump sites, the
outline goals of both sizes, the functional ECO in the metal layers alone on
the routed slice of both sizes (123 spare gates at 128, 130 at 96; no cell
added, removed, moved or resized; proved equal to the patched RTL) and the
top around it, the hand-off views of both levels in both revisions at both
sizes, and the project's own checks (flat timing with the clock across both
levels, the offer hold loop and each port group's slack, scan shift through
every chain, four-state reset, targets, supply landings, ECO report, view
check, the register block's unit test).

The invalid-ID logic, unreachable at 128 registers, was tested at 96 for the
first time. No RTL fault was found: an invalid ID on a share lane is refused
and sets `ERROR[1]`, on a commit lane it is dropped and sets `ERROR[3]`, a
`COUNT` read of it returns 0, no count changes, and no slice offers an index
of 96 or more, also with every register of a slice taken
(`tb/README.rst`, `+test=invalid`).

Open:

* At 96 registers, flat timing's port table gives the commit and flush inputs
  -1.3 ps of hold at SS and -4.8 ps at FF. The table counts the budgets from
  the mean clock arrival over every register of both levels (335 ps at SS),
  while the top's registers that take these ports see a mean of 383 ps;
  sign-off, which counts from the top's own registers, passes these ports at
  both corners. At 128 registers the same table gives +42.5 and +35.5 ps.
  Integration that places the input budget at the top's own clock arrival
  (`doc/integration.rst`) meets it; one that places it at the mean of all
  registers needs about 5 ps more input hold delay.
* The top's survivor 29 at 96 registers (lane 6 dropped from the
  share-error OR of one register) is caught only by `+test=share_errors`,
  which takes 41.5 s at 128 registers and so runs outside sign-off's bench
  (in `tb/run_bench.sh` and in CI at 96 registers); sign-off's mutant check
  still counts it.
* At 96 registers the ECO slice keeps +13.2 ps of setup at SS against
  +26.7 ps in the base (r19). The patch rewrites the walk head's input, and
  the path from `req_group_valid` now runs through eight spare gates, the
  first of them one of the thin spread rather than one beside the walk
  registers; routing the patch's nets cost 16 ps of the flow's margin. No
  further change was tried.
* At 128 registers the ECO slice keeps +15.5 ps of setup at SS against
  +18.9 ps in the base. The patch's cone still adds loads to base nets, and its rerouted
  nets run beside base wires, so some base paths slow by a few ps.
* The ECO top's whole run in r14 left two mutants (seed 2112) that the
  bench missed: survivor 5, which writes the log word of one register that
  an allocation takes in slice 2's second log macro as 0, and survivor 3,
  bit 1 of a share rank stuck at 0 in slice 1's grant, which r14's record
  did not list. `+test=walks` now undoes a take in every log word of every
  slice (`tb/README.rst`), and the release run r16 kills both (29 of 30).
  Which of the walks run's new steps kills survivor 3 was not traced.
* The metal-only ECO stage's steps for a new register have run only on a
  test patch (`make eco-metal-flop-test`, `tests/README.rst`), which maps
  its logic without OA22x2 and takes 178 spare gates against the 150 that
  an ECO may take, and whose timing is not judged. A patch of the walk
  logic is as large as the cones that synthesis rewrites (22 registers'
  for one new register), and the spare mapping does not weigh how many of
  each kind are left.
* The router moved the wires of two clock nets beside the ECO's nets
  (`clknet_2_1_0_core_clk`, `clknet_leaf_26_core_clk`). Their drivers and
  sinks are unchanged, and the ECO report lists them rather than failing.
* Three of the scenario cases for the review's findings (R16, R18, R19)
  were written to pin rules that hold in both revisions. Their edges now
  follow the registered flush, so run on the base RTL without their
  revision line they fail (15 to 18 expectations each), but only by the
  one-edge shift; the rule each pins is not told apart by its own case.
* Mutants that survive with seed 2112 and cannot be caught by legal
  stimulus (reset values of `write_q` and `decrement_valid`, the log
  address load, a register-port data bit) are listed with the reason in
  `tb/README.rst`. One more, drawn in release 1.0's ECO top (`access_start`
  in `prs_top_regs` held enabled while an access is staged), is caught only
  by the register block's unit test (`make unit-tests`), since sign-off's
  mutant check runs only the testbench.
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
* The west spine cut carries 280 nets against a limit of 303 (70% of 433
  tracks) in r13, and 279 to 292 in earlier placements; at 96 registers it
  carries 274 of 434 tracks and the east cut 284 (r17).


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
early sign-off, first at 128 registers a slice and then the same at 96, with
the bench's share-error run at 96.

`make` rebuilds every result from the committed files into `build/` (on the
work machine a link to a cache folder, made by hand). A stage reruns when the content of its
inputs changes. Every target builds the 128-register unit, or the 96-register
derivative with `SIZE=96` (for example `make SIZE=96 signoff`), into folders,
views and sign-off configurations of its own named with `_96`; the test
scripts take `SIZE=96` from the environment. Other targets:

| Target | What it does |
|---|---|
| `make final-slice`, `make final-top` | route each level and write its GDS and views |
| `make signoff` | the hand-off views, the whole sign-off of the slice, the ECO slice, the top and the ECO top, then the own checks of both revisions and of the views |
| `make eco-rtl`, `make eco-slice`, `make final-top-eco gds-top-eco` | the ECO revision: patched RTL, the metal-only ECO stage on the routed slice with its report, the top around the ECO slice |
| `make eco-flop-test` | the steps of the earlier ECO stage (`ECO_METHOD=cells`) for a new flop (clock leaf, scan enable, chain), with a test patch that adds one register, on the routed base slice |
| `make eco-metal-flop-test` | the metal-only ECO stage's steps for a new register (a spare flop already on a clock leaf and in a chain), with a test patch that adds one register, on the routed base slice, proved equal to that patch's RTL |
| `make eco-report-test` | the metal-only ECO report on doctored copies of the routed base slice: one stretched signal net must pass, one moved filler and one stretched clock net must fail |
| `make handoff REV=base\|eco\|all`, `make check-handoff` | the views for chip integration, and their check |
| `make scenarios`, `make eco-scenarios` | the scenario cases on each revision's RTL |
| `make checks`, `make checks CHECKS_REV=eco` | the project's own checks: flat timing with clock and port tables, scan shift, four-state reset, targets, supply landings |
| `make unit-tests` | the register block's unit test: a register-port write against error events and counted traffic around its edge |
| `make pictures` | the routed pictures of both levels and the pictures of the spares in `runs/` |
| `tb/run_bench.sh` | the testbench in Verilator, or one run in the simulator (`SIZE=96` for the derivative) |
| `tests/run_model_tests.sh` | the reference model's scenarios |

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `macros/` | RTL, one module per file, the sizing header of each size (`rtl/size128/`, `rtl/size96/`), and the log macro's model |
| `eco/` | the ECO revision's RTL and testbench patches and their make include |
| `designs/` | design files of the slice, of the derivative and of the ECO revision's configurations |
| `handoff/` | committed pin order of each level and revision |
| `model/`, `tests/cases/` | cycle-accurate reference model and its scenarios |
| `tb/` | self-checking top-level testbench |
| `tests/` | own checks: scan shift, four-state reset, their make include |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and the floorplan checks |
| `tools/` | tool command lines, synthesis script and tool versions |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs, run records and layout pictures |
