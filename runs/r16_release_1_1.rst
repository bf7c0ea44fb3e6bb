r16: release 1.1
================

Release 1.1 is commit ``bb3ab06``, tagged ``release-1.1``. A fresh clone of
it, with an empty build folder, built both levels in both revisions to GDS
with their hand-off views, signed off all four with the release bars,
which hold each figure to the record that r13 and r14 wrote, and ran the
project's own checks of both revisions and the view check. Nothing else
ran on the machine. It took 2 h 1 min, from 18:55 to 20:56 UTC:

::

    make signoff SIGNOFF_ARGS="--seed 2112 --release -j 14"

    SIGNOFF PASS prs_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS prs_top: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS prs_top_eco: 31 passed; not applicable: lock, antenna, faults

``lock`` is not applicable in a clone outside the work tree, which has no
specification lock beside it to compare. ``signoff lock`` in the work tree
gave ``LOCK PASS`` (0 of 2 locked files missing or changed) at the same
commit.

The four ``final.def`` files are byte for byte those of r13 and r14
(SHA-256 ``027888f4...``, ``088260dd...``, ``c69cd19b...``,
``ea49fa3e...`` for the slice, the ECO slice, the top and the ECO top), so
every layout figure is the same as theirs.

Excerpts of the four reports (``build/signoff/NAME/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - ECO slice
     - Top
     - ECO top
   * - Setup at SS, ``func``
     - +18.9 ps
     - +15.5 ps
     - +47.7 ps
     - +47.2 ps
   * - Hold at FF, ``func``
     - +7.5 ps
     - +7.6 ps
     - +16.0 ps
     - +16.0 ps
   * - Static IR drop (estimate)
     - 0.83%
     - 0.83%
     - 1.35%
     - 1.35%
   * - Power on the workload
     - 23.55 mW
     - 23.56 mW
     - 190.07 mW
     - 190.14 mW
   * - Placed cells (spares included)
     - 24,134
     - 24,134
     - 5,774
     - 5,774
   * - Cells added, removed, resized, moved against the base
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Updates a cycle on the workload
     - 24.00
     - 24.00
     - 24.00
     - 24.00
   * - Lines, branches covered
     - 102 of 102, 59 of 59
     - 101 of 101, 57 of 57
     - 297 of 297, 121 of 121
     - 296 of 296, 119 of 119
   * - Mutants killed (seed 2112), all / control
     - 30 of 30, 18 of 20
     - 30 of 30, 17 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - Gate-level simulation
     - 600 s
     - 3,879 s
     - 137 s
     - 156 s

The ECO slice's gate-level bench compile took 3,879 s, under the
time-out that its patience of 5 gives. In r15 the same step ran past the
60 minutes of the default patience on a loaded machine.

The ECO top's mutants are 29 of 30 here against 27 of 30 in r14, with the
same draw. r14's survivors in the whole set were 3 (bit 1 of a share rank
stuck at 0 in ``column_rank1`` of slice 1's grant, which r14's record did
not list), 5 (a log word of an allocation written as 0) and 11. The walks
run's check that undoes a take in every log word landed after r14, and
this run kills 3 and 5. Its survivors are 11 (a register-port data bit,
listed in the testbench's notes), 93 (the log address load) and 106
(``access_start``, caught only by the register block's unit test).

The project's own checks in the same run:

::

    make checks                      flat timing func SS setup +46.9 ps, FF hold +7.5 ps;
                                     SCAN PASS (17 chains), XCHECK PASS, check_targets: PASS,
                                     macro_landings: PASS
    make checks CHECKS_REV=eco       flat timing func SS setup +46.4 ps, FF hold +7.6 ps;
                                     SCAN PASS, XCHECK PASS
    make check-handoff REV=all       PASS for base and eco, func and shift, at SS and FF

Each port group's flat-timing slack equals that of r13 and r14 (the
README's targets table).
