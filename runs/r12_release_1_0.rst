r12: release 1.0
================

Release 1.0 is commit ``d44e880``. A fresh clone of it, with an empty
build folder, built both levels in both revisions to GDS with their
hand-off views and ran, in 2 hours 16 minutes:

::

    make signoff SIGNOFF_ARGS="--seed 2112 --release -j 14"

    SIGNOFF PASS prs_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS prs_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS prs_top_eco: 32 passed; not applicable: antenna, faults

All four levels pass with the release bars, which hold each figure to the
record in ``signoff.csv`` (``record`` passed 18, 18, 19 and 19 items). The
ECO top's ``rebuilt`` check, missing from its whole run in r11, passed
here, hence 32 checks. The four ``final.def`` files are byte for byte those
of the working build and of r11 (SHA-256 ``ca859600...``, ``fcd8298a...``,
``131fe462...``, ``5d65ff6b...`` for the slice, the ECO slice, the top and
the ECO top).

The same run then passed ``make checks``, ``make checks CHECKS_REV=eco``
and ``make check-handoff REV=all`` (func and shift at SS and FF, both
revisions).

Excerpts of the sign-off reports:

::

    prs_slice      PASS  drc   3 of 3, the deck ran on 36 of the die's 96 windows
                   PASS  ir    2 of 2, static, VDD over its 30 pin shapes on M6
                   PASS  mutants  2 of 2 (survivors 102 and 110, control)
    prs_slice_eco  PASS  frozen  6 of 6, clock_tree: frozen.except allows 7 changes
                   PASS  drc   3 of 3, 36 of 96 windows
    prs_top        PASS  ir    2 of 2, VDD at the 400 points of power.sources
                   PASS  drc   3 of 3, 287 of the die's 1435 windows
    prs_top_eco    PASS  frozen  11 of 11
                   PASS  grid  7 of 7
                   PASS  drc   3 of 3, 287 of 1435 windows

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Slice, base
     - Slice, ECO
     - Top, base
     - Top, ECO
   * - Setup at SS (ps)
     - +16.0
     - +11.5
     - +55.5
     - +9.6
   * - Hold at FF (ps)
     - +7.4
     - +9.3
     - +18.1
     - +18.2
   * - Static IR drop
     - 0.83%
     - 0.83%
     - 1.35%
     - 1.35%
   * - Power on the workload (mW)
     - 23.48
     - 23.48
     - 189.40
     - 189.34
   * - Placed cells
     - 23,654
     - 23,621
     - 5,318
     - 5,318
   * - ECO cells added, removed, resized, moved
     -
     - 89, 122, 0, 0
     -
     - 0, 0, 1, 0
   * - Mutants, seed 2112 (all, control)
     - 30 of 30, 18 of 20
     - 30 of 30, 17 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 18 of 20

Own checks in the same run: flat timing of the base gives +57.7 ps of setup
at SS and +9.6 ps of hold at FF (func), of the ECO revision +20.4 ps and
+10.8 ps; the scan shift passes through all 17 chains in both revisions
(each ECO slice's chain 1 holds 727 flops); the four-state reset passes on
the RTL and the netlists; SLVT is 16.9% (17.0% in the ECO slice) and 0.0%
at the top; slice utilization 46.13% (46.07%).

The ECO top's mutant survivor 107 (``access_start`` held enabled) was drawn
again; ``tb/README.rst`` now gives the reason it changes only the edge at
which a register-port write takes effect.

Commits after the release change no layout:

* an explanation of that mutant, and a unit test of the register block that
  catches it;
* a test of the ECO stage's steps for a new flop, which made the stage keep
  a new flop's register name (the ECO revision's layout stayed the same
  byte for byte), and a scan-enable check in the chain trace;
* stamps of the ECO top that no longer depend on whether its frozen inputs
  existed when make started. In r11 and r12 the ECO top's views, start and
  GDS were built a second time at its sign-off step, with the same layout.
  With that change (commit ``83b6b59``), ``make handoff REV=all`` in a fresh
  clone built them once, a second ``make`` of every layout target rebuilt
  nothing, and the four ``final.def`` files were again those above; CI
  (``.ci/run``) passed on a clean clone of that commit with 12 steps passed
  and none failed;
* the top's timing views written with ``scan_en`` free. The release's lack
  the arcs of ``scan_en`` and ``scan_out[16]`` (the view check now fails on
  them); the base top's SS view has 827 arc sets against 787, and its 577
  functional arcs give the same first row of values as before (the rest of
  each table was not compared). ``make check-handoff REV=all`` passes with
  the new views.
