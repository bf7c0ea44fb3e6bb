r15: release 1.1
================

The candidate for release 1.1 is commit ``1c58aa3``. A fresh clone of it,
with an empty build folder, built both levels in both revisions to GDS with
their hand-off views, then ran the whole sign-off with the release bars,
which hold each figure to the record that r13 and r14 wrote:

::

    make signoff SIGNOFF_ARGS="--seed 2112 --release -j 14"

    SIGNOFF PASS prs_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    ERROR gatesim      10 of 11 items passed, 3820 s
            error synth/build: make had not finished after 60 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL prs_slice_eco (not signed off): 29 passed; failed: gatesim; not applicable: lock, antenna, levels, faults

The command stopped there after 80 minutes, so neither top ran in it. The
four ``final.def`` files are byte for byte those of the working build of
r13 and r14 (SHA-256 ``027888f4...``, ``088260dd...``, ``c69cd19b...``,
``ea49fa3e...`` for the slice, the ECO slice, the top and the ECO top).
The ECO slice passed every other check, ``frozen`` (base layers unchanged)
and ``goals`` (no cell added, removed or moved) among them.

Its gate-level simulation builds the bench around the synthesized ECO
netlist with the simulator, and one C++ file of 12.3 MB took 58 of the 60
minutes in r14 on an idle machine. In r15 a CI run and a testbench job ran
beside it, and it passed the time-out. The ECO slice's configuration now
sets a patience of 5 (commit ``27d5660``), and the release run has to be
repeated from a commit that holds it, on an otherwise idle machine, before
release 1.1 is tagged.

In the same clone the base top was then signed off on its own with the
release bars (``make signoff-top SIGNOFF_ARGS="--seed 2112 --release -j
14"``, 21 minutes), and the base revision's own checks and view check were
run:

::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS prs_top: 30 passed; not applicable: lock, frozen, antenna, faults
    flat_timing: func   SS   setup +46.9 ps, hold +26.9 ps
    flat_timing: func   FF   setup +394.7 ps, hold +7.5 ps
    flat_timing: PASS, SCAN PASS, XCHECK PASS, check_targets: PASS, macro_landings: PASS
    PASS hand-off views of build/handoff/base in func and shift, at SS and FF

The ECO top was not signed off in r15, and the ECO revision's own checks
and view check were not run there. Their last whole runs are those of r14.

Commits after the candidate change no layout. They add a check to the
testbench's walks run that undoes a take in every log word, which catches
the ECO top's survivor 5 of r14, the ECO slice's patience, and the
documents of this run.
