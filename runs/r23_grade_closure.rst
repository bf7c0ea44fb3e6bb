r23: layouts of the 900 MHz grade
=================================

The grade's slice and top were laid out from synthesis to routing with
``make SIZE=96 GRADE=900 final-slice final-top``, each change carried into
the next run from the paths of the one before (r22 for the first). Every run
routed with no router marker. The figures are the layout flow's own timing
of the routed databases (``reports/final.summary``) and flat timing over
both levels from the flow's netlists and parasitics (the flat timing script
with ``FLAT_OUTPUTS`` pointing at them), at SS for setup and FF for hold.
Sign-off of the last layouts is r25.

Runs
----

A0
    The slice with the released budgets and only the period changed. The
    loop's input ``req_group_valid`` to ``u_update.level[173]`` missed by
    3.6 ps, and ``req_share_index[36]`` to ``rsp_grant_ok[5]`` by 1.3 ps.
    Synthesis and repair against 1,111 ps recovered 34 of r17's 38 ps.

A1
    The slice takes 60 ps of the offer hold loop (``req_group_valid`` at
    690 ps) and 30 ps of the grant path (``rsp_grant_ok`` at 330 ps), from
    the flat margins of r22. The first top followed. Flat timing passed, with
    commit and flush hold of +4.2 ps (SS) and +4.6 ps (FF) from every
    register's mean arrival.

A2
    The top balances its slices' clock pins after the tree is built. The
    tree had left them at 164 to 218 ps at SS; one ``BUFx4`` at each of the
    two earliest pins (41 ps each) brought them within 19 ps. The loop and
    the port reference gained; the grant path, which runs from the slices
    into the top's grant register, lost 2 ps.

A3
    The slice's spare plan for the walk patch (``SPARE_PLAN=walk_cone``) and
    a budget of 370 ps for the commit lanes (review R32). The commit cone then
    met its budget, but the offer register's path to ``rsp_offer_valid``
    missed by 0.4 ps at 940 ps.

A4
    ``rsp_offer_valid`` leaves by 900 ps (review R33). The ECO revision of
    this slice was laid out as well (``make SIZE=96 GRADE=900 eco-slice``).

A5
    The top holds the 96 build's pin order (``handoff/base/prs_top_96_pins.csv``),
    so that the grade takes the derivative's place unchanged. The south pins
    moved by up to 0.3 um. The balance now took three ``BUFx4`` on each of
    three slices and one on three more, which left the pins within 21 ps.
    This is the layout that r25 signs off.

.. list-table:: Layout flow's timing of each run (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Run
     - Slice setup / hold
     - Top setup / hold
     - Flat setup / hold
     - Offer hold loop
     - Grant path
     - Commit and flush hold, every register (SS / FF)
   * - r17 at 1,111 ps (r22)
     - -37.9 / +8.3
     - -26.7 / +13.1
     - -27.6 / +8.3
     - +74.6
     - +55.3
     - -1.3 / -4.8
   * - A0
     - -3.6 / +8.5
     -
     -
     -
     -
     -
   * - A1
     - +22.9 / +7.0
     - +32.1 / +15.3
     - +32.1 / +8.2
     - +200.3
     - +130.4
     - +4.2 / +4.6
   * - A2
     - +22.9 / +7.0
     - +36.1 / +16.0
     - +41.2 / +8.2
     - +226.4
     - +128.2
     - +20.0 / +12.5
   * - A3
     - -0.4 / +7.5
     - +42.2 / +16.7
     -
     -
     -
     -
   * - A4
     - +25.3 / +7.3
     - +40.7 / +16.3
     - +44.9 / +7.2
     - +212.5
     - +144.3
     - +6.3 / +5.5
   * - A5
     - +25.3 / +7.3
     - +54.7 / +15.5
     - +71.8 / +7.2
     - +173.1
     - +91.9
     - +73.3 / +38.0

The r17 row gives the layouts of r17 timed at 1,111 ps; its loop and grant
figures are r18's less 65 ps. From the top's own registers the commit and
flush hold of A5 is +49.1 ps (SS) and +20.0 ps (FF). In A5 the worst flat
setup path lies inside the top (``u_regs.groups_q[6]`` to
``u_regs.groups_q[31]``), and the worst flat hold inside a slice
(``spare_thin_0_0`` to ``u_log.log_data[137]``, +7.2 ps).

The slice of A4 and A5 holds 16,238 cells and 600 spares, 18.5% of them SLVT
(16.0% in the derivative), and the top of A5 5,638 cells and 164 spares, 2.6% SLVT.

The walk ECO
------------

The ECO stage ran on the routed slice of A1 with the derivative's spares and
again with the grade's plan (A3). At 1.111 ns the patch maps onto 122 gates,
31 of them ``AO22x1``. With the derivative's plan the chain that cost 13.5 ps
at 850 MHz (r19) did not recur: the patch's path from ``req_group_valid`` to
``u_walk.head[2]`` ran through six walk spares and kept +118.5 ps, and the
ECO slice's worst path was base logic. Nineteen of the 122 gates still
landed more than 10 um from their places, because the last ``AO22x1``,
``OA22x2`` and ``XNOR2x1`` of the groups beside the head and held-group
registers were taken.

.. list-table:: The ECO slice with each spare plan (layout flow's timing, ps)
   :header-rows: 1

   * - Spare plan
     - Base setup / hold
     - ECO setup / hold
     - Spare gates taken (of 150)
     - Patch gates from their places (mean, worst)
     - Path from ``req_group_valid`` to ``u_walk.head``
   * - derivative's, on A1
     - +22.9 / +7.0
     - +22.8 / +7.0
     - 132
     - 6.0 um, 24.7 um (19 over 10 um), the 122 patch gates
     - +118.5 (``u_walk.head[2]``)
   * - the grade's, on A4
     - +25.3 / +7.3
     - +24.5 / +7.3
     - 141
     - 3.9 um, 13.6 um (5 over 10 um), every gate taken
     - +136.3 (``u_walk.head[0]``; base +47.1)

With the patch gates beside the registers the paths from ``req_flush_group``
to the held group became short, and the stage added spare buffers for hold
there, so the grade's ECO takes 9 more gates. Every ECO report said ``PASS
metal only``, with no flop taken and no cell added, removed, moved or
resized. ``make SIZE=96 GRADE=900 equiv-slice-eco`` proved the ECO slice
equal to the patched RTL. The ECO top kept the base top's layout: no router
marker met the changed slice's shapes, so no net was rerouted.

Released builds
---------------

The grade's settings (``SPARE_PLAN``, ``SLICE_CLOCK_BALANCE``, the pin order)
are set by ``GRADE=900`` alone. After the changes to ``place.tcl`` the
released slices rebuilt with the same DEFs (3010f47d and 027888f4); r25
records the rebuild of every released layout from the release commit.
