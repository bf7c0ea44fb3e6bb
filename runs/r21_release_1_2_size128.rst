r21: release 1.2, the 128-register build
========================================

Release 1.2 is commit ``498b57d``, tagged ``release-1.2``. Its release run
is two fresh-clone runs of that commit, one for each size: r20 built the
96-register derivative, and this run built the 128-register unit. A fresh
clone of ``498b57d``, with an empty build folder, built both levels in both
revisions to GDS with their hand-off views, signed off all four with the
release bars, which hold each figure to the record in ``signoff.csv``, and
ran the project's own checks of both revisions and the view check. Nothing
else ran on the machine. It took 1 h 33 min (5,601 s), from 03:28 to 05:02
UTC:

::

    make signoff SIGNOFF_ARGS="--seed 2112 --release -j 14"

    SIGNOFF PASS prs_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS prs_top: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS prs_top_eco: 31 passed; not applicable: lock, antenna, faults

``lock`` is not applicable in a clone outside the work tree, which has no
specification lock beside it to compare. ``signoff lock`` in the work tree
gave ``LOCK PASS`` (0 of 4 locked files missing or changed) at the same
commit.

The four ``final.def`` files are byte for byte those of r13 and r14, as
in r16 (SHA-256 ``027888f4...``, ``088260dd...``, ``c69cd19b...``,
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
   * - Power on the workload (estimate)
     - 23.55 mW
     - 23.56 mW
     - 190.07 mW
     - 190.14 mW
   * - Placed cells (spares included)
     - 24,134
     - 24,134
     - 5,774
     - 5,774
   * - Die area
     - 8,137.7 um2
     - 8,137.7 um2
     - 138,211 um2
     - 138,211 um2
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
     - 490 s
     - 2,717 s
     - 125 s
     - 118 s

Every figure equals that of r16. The top's bump feed points were
regenerated after r16 (80 points moved by 2 um); its IR drop reads 1.35%
here as there (1.351% in the ECO top).

The survivors are those of r16: in the whole set, survivor 11 of each top
(a register-port data bit, listed in the testbench's notes); in the control
set, the reset values of ``write_q`` and ``decrement_valid`` in each slice,
the log address load in the ECO slice and in each top, and ``access_start``
in the ECO top (caught only by the register block's unit test).

The project's own checks in the same run:

::

    make checks                      flat timing func SS setup +46.9 ps, FF hold +7.5 ps;
                                     offer hold loop setup +186.5 ps (SS), hold +197.9 ps (FF);
                                     SCAN PASS (17 chains), XCHECK PASS, check_targets: PASS,
                                     macro_landings: PASS
    make checks CHECKS_REV=eco       flat timing func SS setup +46.4 ps, FF hold +7.6 ps;
                                     offer hold loop +184.2 ps, +201.1 ps;
                                     SCAN PASS, XCHECK PASS, check_targets: PASS,
                                     macro_landings: PASS
    make check-handoff REV=all       PASS for base and eco, func and shift, at SS and FF

Each port group's flat-timing slack equals that of r16 (the README's
targets table). The offer hold loop was first reported after r16, so its
figures at 128 registers are new here.
