r09: both levels from a clean checkout, at the frozen outline
=============================================================

The outline goals of the locked limits (die area at most 8,200 um2 for the
slice and 139,300 um2 for the top) were taken into the project, and
``make signoff`` was run once from a fresh clone of commit ``35a94e0`` with
an empty build folder, on the frozen base design. Sign-off drew its mutants
and its DRC windows with ``--seed 2112`` (r07 used the default draw), and
recorded the figures (``--record``).

::

    make signoff SIGNOFF_ARGS="--seed 2112 --record -j 8"
    SIGNOFF PASS prs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The rebuilt layouts are byte for byte those of r07 (equal final DEFs at both
levels), so every timing, power and IR figure and the recorded figures in
``signoff.csv`` came out unchanged. The clean build took 4 minutes for the
slice to GDS, 3.5 for the slice's views and 3 for the top. The sign-off
runs took 41 and 65 minutes, beside other work on the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Die area (goal)
     - 8,137.7 um2 (at most 8,200)
     - 138,211 um2 (at most 139,300)
   * - Setup at SS, hold at FF
     - +16.0 ps, +7.4 ps
     - +55.5 ps, +18.1 ps
   * - Static IR drop
     - 0.83%
     - 1.35%
   * - DRC sample, seed 2112
     - 36 of 96 windows, no marker
     - 287 of 1,435 windows, no marker
   * - Mutants, seed 2112
     - 27 of 30, 18 of 20
     - 29 of 30, 19 of 20

Both DRC samples are new draws. Judged by where the shapes of each window's
file lie, about half of the slice's 36 windows fall where r07's did not; the
top's windows were not compared one by one, and with 287 of 1,435 drawn at
random most of them are new.

The new draw of mutants left survivors that the default draw had not shown:
three in the slice's grant and update logic and two reset values, and at
the top a rank bit, a register-port data bit and a log address load. All
passed the bars. The sweep test was then changed (commit ``681748c``) to
turn its share lanes, repeat its shares while a walk holds them and read
each count with its own increment pending, which catches the three slice
survivors (30 of 30 with seed 2112). The other five are equivalent under
legal stimulus, for the reasons in ``tb/README.rst``.

``make checks`` passed on the run's outputs, and once more after the checks
were extended to report the clock across both levels and each port group's
slack (flat timing, ``func`` mode, ps):

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - rename (``rn_*``)
     - 67.6
     - 26.2
     - 341.0
     - 18.3
   * - grant and allocation (``gr_*``, ``al_*``)
     - 340.7
     - 98.8
     - 509.6
     - 31.3
   * - commit and flush (``cm_*``, ``fl_*``)
     - 169.4
     - 38.2
     - 301.1
     - 22.9
   * - register port in
     - 2,010.8
     - 35.1
     - 2,239.9
     - 15.1
   * - register port out
     - 2,134.1
     - 146.4
     - 2,308.2
     - 69.3
   * - every ``rp_clk`` path
     - 374.8
     - 35.1
     - 771.9
     - 15.1

::

    flat_timing: insertion core_clk registers      12318    360.7    400.4    434.2     73.5   (SS)
    flat_timing: insertion core_clk registers      12318    213.4    244.7    269.0     55.7   (FF)
    flat_timing: insertion core_clk top              566    405.4    412.7    434.2     28.8   (SS)

Not run here: the ECO revision (see r08 and r10).
