r20: release run of the 96-register derivative
==============================================

A fresh clone of ``498b57d``, with an empty build folder, built both levels
of the derivative in both revisions to GDS with their hand-off views,
signed off all four with the release bars, which hold each figure to the
record that r18 and r19 wrote, and ran the project's own checks of both
revisions and the view check. It took 1 h 31 min (5,442 s), from 01:06 to 02:37 UTC, with
only light work beside it on the machine:

::

    make SIZE=96 signoff SIGNOFF_ARGS="--seed 2112 --release -j 14"

    SIGNOFF PASS prs_slice_96: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_96_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS prs_top_96: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS prs_top_96_eco: 31 passed; not applicable: lock, antenna, faults

The same run passed ``make SIZE=96 checks`` (flat timing +37.4 ps setup at
SS and +8.3 ps hold at FF, the offer hold loop +139.6 ps, scan shift
through 17 chains, four-state reset, targets, supply landings),
``make SIZE=96 checks CHECKS_REV=eco`` (+37.2 ps, +9.0 ps, loop +134.2 ps)
and ``make SIZE=96 check-handoff REV=all`` (eight views checks, both modes
at SS and FF in both revisions).

``lock`` is not applicable in a clone outside the work tree, which has no
specification lock beside it to compare. ``signoff lock`` in the work tree
gave ``LOCK PASS`` (0 of 4 locked files missing or changed) at the same
commit.

The four ``final.def`` files are byte for byte those of r17 (base) and r19
(ECO) in the work tree (SHA-256 ``3010f47d...``, ``a959f137...``,
``09792ef4...``, ``3630978f...`` for the slice, the ECO slice, the top and
the ECO top), so every layout figure is the same as theirs.

.. list-table:: Excerpts of the four reports (``build/signoff/NAME/report.json``)
   :header-rows: 1

   * - Figure
     - Slice
     - ECO slice
     - Top
     - ECO top
   * - Setup at SS, ``func``
     - +26.7 ps
     - +13.2 ps
     - +38.3 ps
     - +38.0 ps
   * - Hold at FF, ``func``
     - +8.3 ps
     - +5.1 ps
     - +13.1 ps
     - +13.1 ps
   * - Static IR drop (estimate)
     - 0.83%
     - 0.83%
     - 1.28%
     - 1.28%
   * - Power on the workload (estimate)
     - 17.63 mW
     - 17.63 mW
     - 142.69 mW
     - 142.74 mW
   * - Placed cells (spares included)
     - 17,655
     - 17,655
     - 5,873
     - 5,873
   * - Coverage of lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants, seed 2112 (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20

Every figure equals that of r18 and r19, and the release bars held each to
its record in ``runs/signoff.csv``.

This is the release run of one size. The 128-register build has not yet
been run from a fresh clone of ``498b57d``; until it has, release 1.2 is not
tagged.

r21 is that run of the 128-register build; with it, ``498b57d`` is tagged
``release-1.2``.
