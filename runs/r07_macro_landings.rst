r07: supply landings on one M4 track
====================================

The top's DRC sample in r06 found 704 markers of rule M4.W.3 (an M4 shape's
vertical width may not be an even multiple of the 24 nm minimum), all over
the log macros inside the slices, as in r05. Each sat on the M4 landing of
a via that the slice's power grid puts on a macro's supply bar. pdngen made
each landing as tall as the bar, 0.096 um, four minimum widths. In the
slice's own sign-off the macro is taken as its LEF pins, so the landing
merges with the bar. In the top's GDS the macro is an empty cell (the kit
has no layout for it), so the landing stands alone and breaks the rule.
The layer's width table in the kit's technology LEF allows 0.024, 0.120,
0.216 um and so on, and the bar's own height is not among them.

The grid script now narrows each of the 296 landings, after pdngen, to a
0.120 x 0.024 um band on the M4 track inside its bar, keeping the two cuts
and the M5 cover. The band's edges fall on the 24 nm grid, and it still lies
wholly within the bar, which ``make macro-landings`` checks. The kit's deck
on a clip of the slice's GDS around two macros then showed no M4.W.3
marker, and placement, routing and timing came out unchanged, because only
the vias changed. The slice and the top were signed off whole again:

::

    SIGNOFF PASS prs_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 2257 s
            note: the deck ran on 287 of the die's 1435 windows; --seed draws others
            note: nothing fails under the pending row prs_top:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF PASS prs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The pending row, which had taken the markers for a fault of the command, is
removed: the fault was the landings' height. Every other figure equals
r06's, since the layouts differ only in these vias (setup +16.0 ps and
+55.5 ps, hold +7.4 ps and +18.1 ps, slice and top). The whole runs took
20 and 41 minutes at 15 cores, the top's beside a CI run.

The slice's mutant check, on the bench that now saturates every register,
caught 30 of 30. The top's caught 28 of 30 again; the two survivors are
those of r06, which the bench cannot catch (``tb/README.rst``).

``make checks`` on the new outputs: every check passes, with the figures of
r06 (flat timing func SS setup +57.7 ps, hold +25.0 ps; FF hold +9.6 ps;
17 chains; 296 landings within their bars).
