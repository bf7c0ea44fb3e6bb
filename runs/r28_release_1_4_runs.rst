r28: release runs toward release 1.4
====================================

A fresh clone of ``b49c6f5``, with an empty build folder, built the three
builds side by side (``make [SIZE=96 [GRADE=900]] THREADS=8 handoff
REV=all``: every layout of both revisions and its hand-off views, 6 to 7 min
each), and then ran sign-off one run at a time, each level with the release
bars (``SIGNOFF_ARGS="--seed 2112 --release -j 12"``). Every layout of the
clone equals the work tree's of r27 byte for byte where compared (both
96-register tops, the 128-register slice, the 900 MHz top and ECO slice).

The record
----------

The release bars compare every level's figures with ``runs/signoff.csv``,
and sign-off refuses to write that file in a release run ("CI and releases
compare figures with the record; write it in a run of your own"). The
figures were therefore written in the same clone, before each level's
release run, by runs of the checks that give them, with ``--record``::

    signoff run signoff/LEVEL.toml --only bench,placement,routing,size,exceptions,constrained,slack,power --record -j 12

At the top, sign-off counts each slice at the power of the slice's own whole
run, and with no passing whole run it counts the slice at nothing (1.78 mW
for the 96-register top, the top's own cells). Each top was therefore
recorded only after both of its slices had passed their release runs. The
clone's ``runs/signoff.csv`` thus differs from ``b49c6f5`` in the rows that
these runs wrote. The commit of this record takes the rows of all six
slices and of the four 96-register tops; the rows of the 128-register tops
stay those of release 1.2 until their own recording runs.

Verdicts
--------

The 96-register build at 850 MHz ran whole::

    SIGNOFF PASS prs_slice_96: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_96_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS prs_top_96: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF FAIL prs_top_96_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: lock, antenna, faults
    PASS eco-top-unchanged: the ECO top is its base layout byte for byte (0 cells added, removed, moved or resized; 0 nets rerouted)

The ECO top fails only on the frozen check and the goals that it measures,
both listed in ``signoff/pending`` as faults of the command: its layout is
the base top's byte for byte (sha256 436d86fe), and the own check stands in.

The 900 MHz grade then ran whole::

    SIGNOFF PASS prs_slice_96_900: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_96_900_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF FAIL prs_top_96_900 (not signed off): 29 passed; failed: drc; not applicable: lock, frozen, antenna, faults
    SIGNOFF FAIL prs_top_96_900_eco (not signed off): 28 passed; failed: frozen, drc, goals; not applicable: lock, antenna, faults
    PASS eco-top-unchanged: the ECO top is its base layout byte for byte (0 cells added, removed, moved or resized; 0 nets rerouted)

Both grade tops fail the DRC deck on one fault of the layout::

    fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (176.84, 132.78) in prs_top, (176.84, 132.82) in prs_top

The merged GDS there holds a top M5 wire (x 176.832 to 176.856) that ends at
y = 132.780 and goes up to M6, and, 37 nm beyond its end, the M5 strap of
``u_slice_7`` at slice x 38.58 to 38.70, which ends in an M4 to M5 via whose
M5 cover reaches 23 nm outside the slice's edge (top y 132.817 against the
edge at 132.840). The slice's straps that run to its north edge end in a via
stack on the edge's M2 rail, centred on the edge, so their M5 cover sticks
out of the die. The top's abstract shows nothing outside the slice, so the
router can end a wire beside it. The slice passes on its own, and the
96-register top passed the deck, which runs on 222 of the top's 1,107
windows drawn by the seed, so the same geometry may stand unseen elsewhere.
The fix belongs in the slice's power grid (end those straps, or their vias,
inside the die) or in a keep-out at the top around each such strap end. It
was not made in this run, and the grade's tops are not signed off.

Each level's whole run took 16 min (slice), 44 min (ECO slice), 12 min (top)
and 11 min (ECO top). Nearly all of a slice's time is one compile, of the
flat gate-level netlist for the bench's gate-level runs, which runs on one
core: 12 min for the slice and over 30 min for the ECO slice, against a
whole slice run of 8 min in r25. That left the 128-register build short of its release runs when this record
was written (see Not run).

.. list-table:: Figures of the 96-register build (sign-off, release bars)
   :header-rows: 1

   * - Figure
     - Slice
     - ECO slice
     - Top
     - ECO top
     - Release 1.2 (r20)
   * - Setup at SS, ``func``
     - +26.6 ps
     - +24.9 ps
     - +42.4 ps
     - +42.4 ps
     - +26.7, +13.2, +38.3, +38.0 ps
   * - Hold at FF, ``func``
     - +9.3 ps
     - +6.5 ps
     - +13.6 ps
     - +13.6 ps
     - +8.3, +5.1, +13.1, +13.1 ps
   * - Setup at SS, ``shift``
     - +1,550.7 ps
     - +1,549.9 ps
     - +327.5 ps
     - +327.5 ps
     -
   * - Power on the workload (estimate)
     - 4.98 mW
     - 4.99 mW
     - 41.63 mW
     - 41.68 mW
     - 17.63, 17.63, 142.69, 142.74 mW
   * - Static IR drop (estimate)
     - 0.22%
     - 0.22%
     - 0.55%
     - 0.55%
     - 0.83, 0.83, 1.28, 1.28%
   * - Utilization
     - 46.30%
     - 46.30%
     -
     -
     - 45.89%
   * - Placed cells, logic cells
     - 17,743, 15,560
     - 17,743, 15,736
     - 5,722, 3,300
     - 5,722
     - 17,187 a slice (468 spares)
   * - Clock latency, skew, slew
     - 200.7, 9.5, 26.3 ps
     - 200.7, 9.5, 26.3 ps
     - 364.3, 30.9, 24.9 ps
     - 364.3, 30.9, 24.9 ps
     -
   * - Mutants, seed 2112 (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - the same
   * - Count updates a cycle on the workload
     - 24
     - 24
     - 24
     - 24
     - 24

Power falls by 71.7% in the slice and 70.8% at the top, against the target
of 30%. Setup and hold stay within 5 ps of release 1.2 but for the ECO
slice's setup, which gains 11.7 ps from the walk-cone spare plan (r27), and
the top's setup, which gains 4.1 ps. The mutant survivors in the slice are
the reset values of ``write_q`` and ``decrement_valid`` and one bit of the
log word of a take; the first is now caught by ``make
gate-edges-test`` outside the locked bench. The third logs a take as 3 in
place of 1. By reasoning, no legal stimulus can tell them apart: a walk
that undoes the take also undoes every later share of that register, and
no mapping made in an undone group can have committed, so the count
saturates at 0 either way. No test was written for it.

Own checks
----------

``make SIZE=96 checks`` and ``make SIZE=96 checks CHECKS_REV=eco`` passed
on this run's sign-off outputs (scan shift through all 17 chains, the
four-state reset of RTL and netlists, the targets, the 222 supply landings,
and the macro clocks), and ``make SIZE=96 check-handoff REV=all`` passed in
both modes at SS and FF. Flat timing over both levels, port hold judged
(ps; the last two columns are the worst port setup and hold)::

    flat_timing: func   SS           52.7        0.0       32.0        0.0       78.1        0.5
    flat_timing: func   FF          422.8        0.0        9.6        0.0      303.0        3.9
    flat_timing: shift  SS          327.2        0.0       32.0        0.0     1087.9        0.5
    flat_timing: shift  FF          765.3        0.0        9.6        0.0     1130.6        3.9
    flat_timing: ports commit_flush        127      179.5       127       10.5
    flat_timing: ports commit_flush        127      303.0       127        6.4

The commit and flush inputs keep +10.5 ps of hold at SS and +6.4 ps at FF
from the mean arrival over every register, where release 1.2 gave -1.3 and
-4.8 ps: the top's balance of its slices' clock pins, carried over from the
900 MHz grade, cured them at their cause. At SS the grant path keeps
+189.8 ps of setup and +217.0 ps of hold, and the offer hold loop +200.3
and +301.3 ps.

The macro clock check gave, in both revisions::

    macro_clock: PASS SS lead, macro clock pins at 132.7 to 147.2 ps, 72.7 to 87.2 ps ahead of the mean of 1150 register clock pins (219.9 ps)
    macro_clock: PASS FF lead, macro clock pins at 69.1 to 83.9 ps, 42.2 to 57.0 ps ahead of the mean of 1150 register clock pins (126.1 ps)
    macro_clock: PASS FF input_hold, worst 31.7 ps at u_log.g_macro[2].u_ram.u_macro/wdata_in[24] over 234 timed macro inputs
    macro_clock: PASS SS gating, setup 590.3 ps, hold 278.8 ps, worst over 6 gates

The metal-only ECO of each slice, from the clone's layouts (``make
eco-report``): 127 spare gates at 128 registers, 139 at 96 and 138 at
900 MHz, of 150, no spare flop, no cell added, removed, moved or resized,
and clock drivers and sinks unchanged.

The grade's own checks (``make SIZE=96 GRADE=900 checks`` in both
revisions) passed, with flat timing of +60.9 ps setup at SS and +8.9 ps hold
at FF (+8.7 ps in the ECO revision), commit and flush hold of +19.1 and
+7.4 ps from the mean arrival, and the macro pins 67.6 to 81.3 ps (SS) and
40.7 to 54.5 ps (FF) ahead of the registers with +29.0 ps of macro-input
hold at FF. Its slices take 5.14 mW and its tops 43.05 and 43.10 mW, 72.3%
and 71.3% below release 1.3, with IR drops of 0.23% and 0.42%. Setup of the
top fell from +56.8 ps (r25) to +46.8 ps: the slices' insertion rose by
about 21 ps with the gates on the slice's ``core_clk`` port net (review
R47), and the rename port's capture registers now sit 56 ps before the port
reference, against 47 ps in r25.

Not run
-------

The 128-register build's release runs had started with its slice when this
record was written, and did not finish in this session. Its recording runs
gave (partial checks, not sign-off) slice setup +23.4 ps and hold +7.4 ps
(ECO slice +18.8 and +7.4 ps), with power 6.72 and 6.73 mW. Its tops were
not recorded. Release 1.4 is not tagged until all twelve levels pass or are
listed.
