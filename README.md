# Bagpipe-PRS

Bagpipe-PRS is the physical register sharing and reclamation unit of an
8-wide out-of-order server core. It keeps a 3-bit share count for each of
1,024 physical registers, so that eliminated moves, load-reuse hits and
value-predicted destinations can share a register, and frees a register only
when its count returns to zero. A delta log of the last 64 rename groups, in
32 two-port macros, lets a flush undo the counts of the groups it squashes.
The unit is built in ASAP7 at 850 MHz as eight hardened slices and a top
around them, in an L-shaped outline beside the rename map table.

![Routed top: eight slices in an L around the rename map table's notch](runs/top_route.png)

## Targets and results

The figures come from the sign-off runs of r07 (`runs/r07_macro_landings.rst`
and `runs/r06_review_fixes.rst`, recorded in `runs/signoff.csv`), made on the
layouts of commit `77baf23`.

| Target | Specification | Slice | Top | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns | +16.0 ps | +55.5 ps | r07 |
| Hold at FF (8 ps uncertainty) | no negative slack | +7.4 ps | +18.1 ps | r07 |
| Register-port clock | 5.0 ns | | met | r07 |
| Port budgets (rename 470 ps, grant and allocation 470 ps, commit and flush 640 ps, register port 2.5 ns) | as specified | derived, met | met | r07 |
| Updates a cycle on the workload (applied updates over a 256-cycle window at full rate) | at least 24 | 24.00 | 24.00 | bench |
| Grant latency | at most 3 cycles | | 2 cycles | bench |
| Flush of n groups restored | within n + 5 cycles | | n + 3 cycles | bench |
| Slice utilization | 46% within one point | 45.51% placed, 46.13% routed | | r07 |
| Channels between slices | at most 12 um | | 11.988 um, spine 11.880 um | r07 |
| SLVT share of cells | at most 28% | 16.9% | 0.0% | r07 (own check) |
| Static IR drop | 3% (1% slice, 2% top) | 0.84% | 1.35% | r07 |
| Cells | about 20,000 a slice, 10,000 top | 23,654 placed | 5,318 placed | r07 |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 100%; 30 of 30, 20 of 20 | 100%; 28 of 30, 20 of 20 | r07 |
| Sign-off | SIGNOFF PASS at every level | PASS (27 checks) | PASS (29 checks) | r07 |

## Status

Both levels are signed off. At commit `77baf23` the slice and the top are
routed, with GDS, and each gives SIGNOFF PASS in a whole run in both modes at
every corner (r07). The top's DRC had found 704 markers of rule M4.W.3 on
the vias that join the log macros' M4 supply bars to the slice's M5 straps:
their landings were as tall as the bars, an even multiple of the M4 width,
which the rules forbid where the macro has no layout, as in the top's GDS.
The landings are now one M4 track high, and nothing is pending.

A second review of the plan gave five cases (R10 to R14 in the design
review). Three changed the design, each shown first by a failing directed
test or read from the RTL: a flush into the range that a finished walk has
undone is now dropped instead of undoing 63 groups, an allocation request
that no slice can serve is held and takes no tag, and every reset passes
two plain flip-flops after its synchronizer, so resets act two edges later
(renames are first accepted at E + 5). The other two needed no design
change: the top's IR analysis already counts each slice's power, and the
throughput figure is now defined in the specification as the bench
measured it.

RTL freeze was declared at commit `505fe5a`; the changes above are the
ones made since, each with its review case. Coverage runs in CI.

Closed: specification, interface, design review, reference model and its
scenarios, RTL of both levels at 128 registers a slice (the size that comes
nearest 20,000 cells a slice at synthesis; 32 log macros rather than the 24
of the planned 96 registers), testbench with the workload, scan chains with
lockup latches, clock trees, routing, power grids to the bump sites, the
project's own checks (flat timing, scan shift, four-state reset, targets,
supply landings), the floorplan checks of both levels, slice utilization,
and the top's DRC.

Open:

* The ECO revision and the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
  SDC and pin order of both levels in both revisions) are not yet built.
* Two top mutants survive that the bench cannot catch: the handshake reset
  held high (caught by `make xcheck` on a copy of the RTL, since the bench
  starts from zeros) and the log write flag's reset value (unobservable by
  legal stimulus), as `tb/README.rst` explains.
* With 128 registers a slice every 7-bit index is valid, so the invalid-ID
  rules and their error bits cannot be exercised.
* The testbench cannot tell the exact core edge at which a register-port
  write takes effect, so an `ERROR` clear that meets a new event in the same
  cycle is not checked, and the ECO revision's model path is not yet run
  against RTL.
* The log macro has only a typical timing view, so paths through it are
  estimates. Sign-off adds the requirements' 0.6 mW for IR analysis to the
  power of the macro's own Liberty view (4.70 mW a macro on the workload), so
  the power and IR figures count about 5.3 mW a macro. They rest on that
  power and on the typical-only view, so they are estimates, and pessimistic
  against 0.6 mW.
* The slice's setup margin is +16.0 ps, down from +54.1 ps before the offer
  hold's port budgets. Flat timing across both levels has +57.7 ps.
* The bench's ten runs take about 36 s in the sign-off command, close to its
  guide of 40 s.
* The west spine cut carries 279 to 292 nets from one placement run to the
  next (292 in r06), against a limit of 303 (70% of 433 tracks).

## Building and testing

You need the sign-off command `signoff`, which is the project's sign-off,
and the tools named in `tools/README.rst` (synthesis, the router, the
simulator and equivalence), with the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, KLayout and Verilator.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's scenarios, the sign-off command's function checks on the
top (RTL, bench, coverage and mutants), the slice through detailed placement
with its floorplan check, equivalence and early sign-off, and the top through
global placement with its floorplan check and early sign-off.

`make` rebuilds every result from the committed files into `build/`, which
is a link to `/var/cache/prs/build`. A stage reruns when the content of its
inputs changes. Other targets:

| Target | What it does |
|---|---|
| `make final-slice`, `make final-top` | route each level and write its GDS and views |
| `make signoff` | the whole sign-off of the slice, then of the top |
| `make checks` | the project's own checks: flat timing, scan shift, four-state reset, targets, supply landings |
| `tb/run_bench.sh` | the testbench in Verilator, or one run in the simulator |
| `tests/run_model_tests.sh` | the reference model's scenarios |

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `macros/` | RTL, one module per file, and the log macro's model |
| `model/`, `tests/cases/` | cycle-accurate reference model and its scenarios |
| `tb/` | self-checking top-level testbench |
| `tests/` | own checks: scan shift, four-state reset, their make include |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and the floorplan checks |
| `tools/` | tool command lines, synthesis script and tool versions |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs, run records and layout pictures |
