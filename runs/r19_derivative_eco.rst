r19: the walk ECO on the 96-register derivative
===============================================

The same RTL patch (``eco/prs_slice_walk.patch``) and the same metal-only
ECO stage (``flow/prs_slice/eco_metal.tcl``) ran on the routed base slice
of r17 (``make SIZE=96 eco-slice``), and the ECO top was built around it
from the base top of r17 (``make SIZE=96 final-top-eco gds-top-eco``). No
script changed for the size.

The slice
---------

Synthesis of the patched RTL gives 15,620 cells against 15,511 in the
base. The patch's cone changes 21 registers' inputs and maps onto 118
gates of the spare kinds. The stage took the nearest free spare of each
kind, gave the far patch loads of three base nets a spare buffer beside
their driver, and added hold buffers in three rounds on the walk's held
group (``u_walk.held_group[1]`` to ``[5]``)::

    stage: eco_placed SS setup 19.2 hold 7.2, FF setup 98.4 hold -2.1 (ps)
    stage: eco SS setup 3.1 hold 0.9, FF setup 102.3 hold -6.2 (ps)
    stage: eco_4 SS setup 2.5 hold 23.9, FF setup 102.3 hold 6.9 (ps)
    stage: final SS setup 4.7 hold 21.6, FF setup 105.0 hold 5.3 (ps)

The ECO report (``reports/eco_report.txt``)::

    components 102887 added 0 removed 0 moved 0 resized 0
    spare_gates_used 130
    spare_flops_used 0
    cells_retired 110 (flops 0)
    nets_changed 562 (added 130, removed 110, pins 116, wiring 322)
    wiring_changed_on M2 527, M3 523, M4 347, M5 117, M6 51, VIA12 434, VIA23 494, VIA34 335, VIA45 113, VIA56 51
    clock_nets 55 changed 0 rewired 2
    PASS metal only: components, die, rows and pins unchanged, spare gates 130 <= 150, spare flops 0 <= 4, 110 retired cells tied, 562 nets changed, clock drivers and sinks unchanged

.. list-table:: Spares used by the ECO at 96 registers (at 128, r14)
   :header-rows: 1

   * - Kind
     - Used
     - Of
   * - ``AND2x2``
     - 22 (16)
     - 40
   * - ``AO21x1``
     - 23 (25)
     - 71
   * - ``AO22x1``
     - 25 (20)
     - 47
   * - ``BUFx2`` (far-load and hold buffers)
     - 12 (12)
     - 58
   * - ``INVx1``
     - 18 (13)
     - 39
   * - ``MAJx2``
     - 10 (9)
     - 16
   * - ``NAND2x1``
     - 2 (1)
     - 25
   * - ``NOR2x1``
     - 4 (3)
     - 25
   * - ``OA21x2``
     - 3 (10)
     - 31
   * - ``OA22x2``
     - 3 (2)
     - 8
   * - ``OR2x2``
     - 8 (11)
     - 24
   * - ``XNOR2x1``
     - 0 (1)
     - 2
   * - ``SDFHx1``
     - 0 (0)
     - 31
   * - All gates
     - 130 (123)
     - 389

The 110 cells that left the function (all gates) stay placed with their
inputs tied. The two clock nets listed as rewired
(``clknet_leaf_35_core_clk``, ``clknet_leaf_36_core_clk``) keep their driver
and sinks. ``make SIZE=96 equiv-slice-eco`` proved the routed ECO slice
EQUIVALENT to the patched RTL, with ``scan_en`` held at 0.

The setup margin drops from +25.6 ps in the base layout to +4.7 ps in the
flow's timing. The worst path is base function that the patch rewrites,
``req_group_valid`` (750 ps input budget) to the walk head
``u_walk.head[4]``, now through eight spare gates, the first of them
``spare_thin_11_2`` of the thin spread rather than one beside the walk
registers. Placement of the patch gave +19.2 ps; routing its nets took
16 ps more. Sign-off's extraction gives the same path +13.2 ps (below),
against +26.7 ps in the base slice. It passes, and no further change was
tried; it is listed as open in the README.

The top
-------

The ECO top starts from the base top of r17 with the ECO slice's views and
met the margins in its first round, which rerouted 1 net at the router
markers, with no cell added, removed, moved or resized::

    stage: round 1 for 1 nets at router markers
    stage: round1 has 0 router markers
    stage: final_func SS setup 37.3 hold 42.8, FF setup 293.1 hold 14.3 (ps)

Sign-off
--------

Both ECO levels were signed off one at a time in the work tree at
``f07db27``, with their figures recorded::

    signoff run signoff/prs_slice_96_eco.toml --seed 2112 --record -j 10
    signoff run signoff/prs_top_96_eco.toml --seed 2112 --record -j 10

    SIGNOFF PASS prs_slice_96_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS prs_top_96_eco: 31 passed; not applicable: antenna, faults, record

``frozen`` passes at both levels: the slice keeps its ports, pins, pin
order, outline, clock tree and base layers, and the top also its logic,
placement and the layers M8, M9, V7 and V8, each with 0 changes.

.. list-table:: Excerpts of ``build/signoff/NAME/report.json``
   :header-rows: 1

   * - Figure
     - ``prs_slice_96_eco``
     - ``prs_top_96_eco``
   * - Setup at SS, ``func``
     - +13.2 ps (``req_group_valid`` to ``u_walk.head[4]``; base +26.7 ps)
     - +38.0 ps (base +38.3 ps)
   * - Hold at FF, ``func``
     - +5.1 ps (base +8.3 ps)
     - +13.1 ps
   * - Static IR drop (estimate)
     - 0.83%
     - 1.28%
   * - Power on the workload at TT (estimate)
     - 17.63 mW
     - 142.74 mW
   * - Coverage of lines and branches
     - 100% and 100%
     - 100% and 100%
   * - Mutants, seed 2112 (all, control)
     - 29 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - Cells added, removed, moved
     - 0, 0, 0
     - 0, 0, 0 (and none resized)

The slice's survivors are 5, 100 and 103 (the take logged as 3 and the
reset values of ``write_q`` and ``decrement_valid``, as in the base) and
107, the ``write_address`` load held enabled, which is the base's top
survivor 94 drawn in the slice. The top's are 11, 29, 93 (the same load in
``u_slice_7``) and 106 (``access_start`` held enabled), which the register
block's unit test catches. All are described in ``tb/README.rst``.

``make SIZE=96 checks CHECKS_REV=eco`` passed every item: flat timing
+37.2 ps of setup at SS and +9.0 ps of hold at FF over both levels, the
offer hold loop +134.2 ps, scan shift through every chain, the four-state
reset, the targets (SLVT 16.0% and 2.6%) and the supply landings. Its port
table repeats the base's commit and flush hold of -1.4 ps (SS) and -5.0 ps
(FF), counted from the mean arrival over every register (see r18). The
view check passed on the ECO views with +39.4 ps of setup at SS.
