r25: release run of the 900 MHz grade
=====================================

A fresh clone of ``d3beb1b``, with an empty build folder, built both levels
of the 900 MHz grade in both revisions to GDS with their hand-off views,
signed off all four with the release bars, and ran the project's own checks
of both revisions and the view check. Each step of ``make signoff`` ran in
turn, each going on after a failure, so that the steps after the ECO top
also ran (``make signoff`` itself stops at the first failing step). It took
49 min (2,951 s), from 14:17 to 15:07 UTC, with only the rebuild of the
850 MHz layouts below beside it::

    make SIZE=96 GRADE=900 THREADS=8 TARGET SIGNOFF_ARGS="--seed 2112 --release -j 10"
    for TARGET in: handoff REV=all, signoff-slice, signoff-slice-eco, signoff-top, signoff-top-eco,
                   eco-top-unchanged, checks, checks CHECKS_REV=eco, check-handoff REV=all

    SIGNOFF PASS prs_slice_96_900: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_96_900_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS prs_top_96_900: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF FAIL prs_top_96_900_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: lock, antenna, faults
    PASS eco-top-unchanged: the ECO top is its base layout byte for byte (0 cells added, removed, moved or resized; 0 nets rerouted)

Three of the four levels are signed off. The ECO top fails only on
``frozen`` and on the goals ``cells_added``, ``cells_moved`` and
``cells_resized``, which are the frozen check's figures. Both stand in
``signoff/pending`` with reasons that start with 'tool:', and the release
bars fail any pending item. Without ``--release`` the frozen check reads
OPEN against its row (seen with ``--only frozen`` in the work tree before
``7303f69`` was committed).

The ECO top that sign-off cannot judge
--------------------------------------

The ECO top starts from the base top's routed layout with the ECO slice's
abstract and views, and reroutes only the top's nets that meet the changed
slice's shapes. In the grade the walk patch lies in the slice's spare
groups beside the walk registers, away from the 1 um band along the north
edge that the top's abstract leaves open, so the stage's logs give::

    stage: slice size and pins match the base abstract, obstructions differ
    stage: start meets the margins (setup 0 ps, hold 0 ps) with no router marker, so it is the final layout

and the ECO top's ``final.def`` is the base top's byte for byte (SHA-256
``b6a1082c...``). Its GDS differs, since it holds the ECO slice's layout.
Sign-off's frozen check then stops with ``frozen.start is the final layout
itself`` and compares nothing, and the goals that it would measure are
missing. At 850 MHz (r14, r19) one to three top nets met the changed
slice's shapes and were rerouted, so the start and the final layout
differed and the check passed.

``make SIZE=96 GRADE=900 eco-top-unchanged`` stands in: it compares the two
DEFs and passes only on equal files (COMPONENTS 417,195, PINS 426, NETS
6,227 in both). ``make SIZE=96 GRADE=900 eco-top-unchanged-test`` gave FAIL
on a copy with ``FILLER_0_2462`` moved by one site, on a copy with one M2
wire moved by one track and on a missing file, and PASS on an equal copy.
Every other check of the ECO top passed, with the ECO slice's views, GDS
and report, among them timing (+56.8 ps setup at SS, +15.4 ps hold at FF),
drc, lvs, ir and record.

Reports
-------

.. list-table:: Excerpts of the four reports (``build/signoff/NAME/report.json``)
   :header-rows: 1

   * - Figure
     - Slice
     - ECO slice
     - Top
     - ECO top
   * - Setup at SS, ``func``
     - +27.1 ps
     - +26.2 ps
     - +56.8 ps
     - +56.8 ps
   * - Hold at FF, ``func``
     - +7.2 ps
     - +7.2 ps
     - +15.4 ps
     - +15.4 ps
   * - Setup at SS, ``shift``
     - +1,582.3 ps
     - +1,581.0 ps
     - +362.4 ps
     - +362.4 ps
   * - Static IR drop (estimate)
     - 0.87%
     - 0.87%
     - 1.34%
     - 1.34%
   * - Power on the workload at 1.111 ns (estimate)
     - 18.54 mW
     - 18.55 mW
     - 150.16 mW
     - 150.22 mW
   * - Placed cells (spares included), logic cells
     - 16,838, 14,691
     - 16,838, 14,645
     - 5,802, 3,318
     - 5,802, 3,318
   * - Utilization
     - 45.66%
     - 45.66%
     - 49.43%
     - 49.43%
   * - Die area
     - 6,151.5 um2
     - 6,151.5 um2
     - 106,918 um2
     - 106,918 um2
   * - Clock latency, skew, slew
     - 178.2 ps, 6.8 ps, 26.0 ps
     - 178.2 ps, 6.8 ps, 26.0 ps
     - 349.2 ps, 35.6 ps, 24.6 ps
     - 349.2 ps, 35.6 ps, 24.6 ps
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
   * - Count updates a cycle on the workload
     - 24
     - 24
     - 24
     - 24
   * - ECO: cells added, moved, resized
     -
     - 0, 0, 0
     -
     - not measured (see above)

The record check held every figure to ``runs/signoff.csv``, which the
work-tree runs of the same layouts wrote with ``--record`` before this run.
The mutant figures equal those of the 96-register build in r20, since RTL,
bench and seed are the same.

Own checks and views
--------------------

Flat timing over both levels, from this run's sign-off netlists and
parasitics (ps; the last two columns are the worst port setup and hold):

::

    make SIZE=96 GRADE=900 checks
    flat_timing: func   SS           83.3        0.0       23.9        0.0       30.7       37.8
    flat_timing: func   FF          379.7        0.0        7.2        0.0      235.2       15.1
    flat_timing: shift  SS          362.3        0.0       23.9        0.0     1025.5       37.8
    flat_timing: shift  FF          728.3        0.0        7.2        0.0     1066.0       15.1
    flat_timing: PASS

.. list-table:: Flat timing of the grade's paths and port groups (ps, ``func``; setup at SS / hold at FF)
   :header-rows: 1

   * - Path or port group
     - Base
     - ECO
   * - Grant path (slice to ``u_grant.gr_ok``)
     - +106.2 / +154.6
     - +106.2 / +154.6
   * - Offer hold loop (slice to slice through the top)
     - +180.1 / +206.5
     - +179.2 / +204.2
   * - Rename, from every register's mean arrival
     - +30.7 / +38.8
     - +30.6 / +38.8
   * - Commit and flush, from every register's mean arrival
     - +96.5 / +33.3
     - +96.3 / +33.3
   * - Commit and flush, hold at SS, from every register's mean arrival
     - +65.5
     - +65.5
   * - Commit and flush, from the top's own registers
     - +122.5 / +17.2
     - +122.5 / +17.2
   * - Commit and flush, hold at SS, from the top's own registers
     - +45.1
     - +45.1
   * - Grants and allocations, from every register's mean arrival
     - +290.7 / +20.1
     - +290.7 / +23.9

No port group has negative hold from either reference, at either corner,
in either revision (``FLAT_PORT_HOLD=judge``). The 850 MHz build's -1.3 ps
(SS) and -4.8 ps (FF) at the commit and flush inputs is gone in the grade,
because the top balances its slices' clock pins (r23) and the mean arrival
over every register now lies 23.5 ps after the top's own at SS (372.4 against
348.9 ps), where at 850 MHz it lay 48 ps before.

.. list-table:: Clock insertion of ``core_clk`` in flat timing (ps, min / mean / max)
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - The top's own (582)
     - 341.3 / 348.9 / 359.7
     - 203.2 / 208.2 / 216.1
   * - The slices' (9,200)
     - 356.2 / 373.9 / 386.0
     - 213.3 / 228.1 / 235.6
   * - Log macros (48)
     - 289.1 / 309.1 / 321.5
     - 173.4 / 189.4 / 198.1
   * - Every register (9,782)
     - 341.3 / 372.4 / 386.0
     - 203.2 / 226.9 / 235.6

``rp_clk`` reaches its 59 registers after 58.3 to 62.1 ps at SS and 32.1 to
36.7 ps at FF.

The same run passed scan shift through all 17 chains of the linked
netlists (9,811 scan flops, the longest 629, each stream out after exactly
its traced length), the four-state reset on the RTL and on the netlists,
and the supply landings (222 of 222 on the log macros' M4 pins). The
targets check gave:

::

    check_targets: prs_slice build/prs_slice_96_900/final.odb, 16838 cells (600 of them spares), 3111 SLVT (18.5%), utilization 45.66% (spares 1.00%)
    check_targets: prs_top build/prs_top_96_900/final.odb, 5802 cells (164 of them spares), 152 SLVT (2.6%), utilization 47.21% (spares 0.02%)
    PASS channels           between slices 11.988 um, spine 11.880 um, hub slot 126.156 to 213.216 um

``make SIZE=96 GRADE=900 checks CHECKS_REV=eco`` passed the same checks on
the ECO revision. ``make SIZE=96 GRADE=900 check-handoff REV=all`` passed
both modes at SS and FF in both revisions; on the top's views it gives
+55.2 ps of setup at SS and +15.5 ps of hold at FF in ``func``, against
sign-off's +56.8 and +15.4 ps.

ECO of the grade's slice
------------------------

The walk ECO changes metal alone. ``make SIZE=96 GRADE=900 eco-report``
on the layouts of this commit gives::

    PASS metal only: components, die, rows and pins unchanged, spare gates 138 <= 150, spare flops 0 <= 4, 115 retired cells tied, 458 nets changed, clock drivers and sinks unchanged

The patch's logic maps onto 126 spares, and 12 spare ``BUFx2`` make up
the rest. Commit ``312df63`` let the patch follow a port's net
through the hold buffer that the base layout put on it, since an earlier
build of this ECO slice had left ``req_flush_group[1]`` driving the patch
directly and failed sign-off's electrical check on that port (the ECO slice
then took 138 spare gates and proved EQUIVALENT). The ECO slice keeps
+26.2 ps of setup at SS against the base's +27.1 ps, where at 850 MHz it
kept +13.2 against +26.7 ps (r19): the spare plan of the grade puts the
patch's kinds beside the walk registers (design review R34).

Path classes after closure
--------------------------

``make SIZE=96 GRADE=900 path-classes`` on this run's outputs (the script
of r22, endpoints within 40 ps of failing):

::

    slice  offer_loop  33 near, 0 failing, worst 23.2  u_pick.rsp_offer_valid$_SDFF_PP0_/QN -> rsp_offer_valid
    slice  grant        5 near, 0 failing, worst 34.8  req_share_rank[6] -> rsp_grant_ok[3]
    top    none within 40 ps, worst setup 56.6
    flat   ports        3 near, 0 failing, worst 30.7  rn_share_preg[61] -> u_steer.req_share_rank[13]$_SDFF_PP0_/D

No class fails at any level, against r22's offer hold loop (-37.9 ps, 240
endpoints), grant path (-32.3 ps), request broadcast (-26.7 ps at the top,
-27.6 ps flat), update tree (-20.1 ps), rename port (-19.4 ps), top logic
(-7.2 ps) and walk (-3.7 ps). The script reads the layout flow's form of
the budgets, which charges the derates on the reference pin's clock path
(r22), so its slice figure (+23.2 ps) lies below sign-off's +27.1 ps.

Released builds
---------------

A second fresh clone of ``d3beb1b`` rebuilt the eight 850 MHz layouts of
both sizes at ``THREADS=8`` in 6 min, byte for byte those of release 1.2
(SHA-256 of ``final.def``: ``027888f4``, ``088260dd``, ``c69cd19b``,
``ea49fa3e`` at 128 registers, ``3010f47d``, ``a959f137``, ``09792ef4``,
``3630978f`` at 96, for the slice, ECO slice, top and ECO top).

``lock`` is not applicable in a clone outside the work tree, which has no
specification lock beside it. ``signoff lock`` in the work tree gave
``LOCK PASS`` (0 of 8 locked files missing or changed) at the same commit.
