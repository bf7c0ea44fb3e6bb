r11: the release run, and the ECO top's fillers
===============================================

A fresh clone of commit ``b191f7d``, with an empty build folder, built both
levels in both revisions to GDS with their hand-off views, and ran:

::

    make signoff SIGNOFF_ARGS="--seed 2112 --release -j 14"

    SIGNOFF PASS prs_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS prs_top: 31 passed; not applicable: frozen, antenna, faults
    FAIL  grid         6 of 7 items passed, 200 s
            fail pins: 1073392 supply pins are on no net of their kind (global_connect ties
            cells that were added late): FILLER_0_2476/VDD, FILLER_0_2476/VSS, ...

The four layouts were byte for byte those of the working build, and the
first three levels passed with the release bars, their figures within 2% of
``signoff.csv`` (the same figures as r09 and r08). The ECO top failed the
grid check, and its run was stopped there, so this run is not release 1.0.

Cause: the ECO top's repair round takes the fillers out, resizes one buffer
and fills the rows again. The round starts from a layout read from the base
top's DEF, which carries the supply connections of the cells it lists but not
the rules that connect new ones, so ``global_connect`` tied none of the
536,696 new fillers to ``VDD`` and ``VSS``. The partial runs of r10 had not
included the grid check. The round now adds the two connection rules before
``global_connect`` (commit ``cca252e``). The rebuilt ECO top has the same
cells, placement, wiring and timing (setup +3.7 ps at SS in the flow's own
report, as before), and its DEF ties every cell's supply pins by rule.

::

    PASS  grid         7 of 7 items passed, 192 s

The ECO top was then signed off whole with the release bars on the working
build, whose other three levels are the same layouts as the fresh clone's:

::

    signoff run signoff/prs_top_eco.toml --seed 2112 --release -j 12
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The pin order's ``[[rebuilt]]`` entry had been dropped from that
configuration by an earlier edit, so the whole run had none. It is back, and
its check passed on its own (``--only rebuilt``). The DRC sample drew 287
of the 1,435 windows with no marker. The mutant check caught 28 of 30 and 18
of 20, and one of its survivors is new and not yet analysed (see
``tb/README.rst``).

.. list-table::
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
   * - Mutants, seed 2112
     - 30 of 30, 18 of 20
     - 30 of 30, 17 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 18 of 20

``make checks`` passed in the fresh clone for the base revision, and on the
working build for the ECO revision (``CHECKS_REV=eco``): flat timing over
both levels gives +20.4 ps of setup at SS and +10.8 ps of hold at FF in the
ECO revision (+57.7 and +9.6 ps in the base), and the scan shift passes
through all 17 chains of the ECO top, in which each slice's chain 1 is
seven flops shorter (727 flops). ``make check-handoff REV=all`` passed in
both modes at SS and FF for both revisions.

Still to do: release 1.0 needs one ``make signoff`` from a fresh clone in
which all four levels pass. With the fix, that run takes about two and a
half hours on this machine, and was not started in this session.
