r14: the walk ECO in the metal layers
=====================================

The ECO stage now changes only metal on the routed base slice of r13
(``ECO_METHOD = metal``, ``flow/prs_slice/eco_metal.tcl``). Synthesis maps
the patch's cone onto the spare kinds, and the stage takes for each new
gate the nearest free spare of its kind, at the middle of its inputs'
drivers and its outputs' loads. Each dead gate stays in place with its
inputs on the nearest spare tie net and its outputs open. Only the nets
whose pins change are routed again, and the stage stops on any router
marker, open or antenna violation. The RTL patch itself now registers the
flush before its compare (see the specification's Flush and walk), so the
changed slice's flush inputs need no more time than the base slice's.

Three layouts led to the one that ships:

#. New gates placed at the middle of every cell on their nets. The farthest
   spare stood 41 um from its place, because a net's other loads (the log
   macros' address pins) drew the gates away, and FF hold missed by
   7.6 ps on the flush registers.
#. Places from the input drivers and output loads alone (farthest spare
   33 um, median 4 um), and hold mended in up to three rounds with a spare
   ``BUFx2`` ahead of each D pin under 6 ps: FF hold +7.2 ps, but SS setup
   only +4.2 ps, against +18.4 ps in the base layout.
#. The path at +4.2 ps was base logic, ``req_group_valid`` to
   ``u_update.level[107]``. Two things slowed it. The patch joined a spare
   to ``net3638``, a reset inverter's net, 86 um from its ``INVx1``
   (25 fF more); that inverter's edge reached 437 ps, so the NOR2 that it
   also drives put a 90 ps edge on the flop's D pin, against 19 ps in the
   base (10 ps more setup time). And ``net73``, the input buffer's net of
   ``req_group_valid``, which only gained a spare's pin, was routed again
   whole on M2 to M4 and lost 11 ps on its branch to ``_23204_``, which
   had been on M5. The stage now keeps the wire of a net that only gains
   pins, and gives patch loads more than 20 um from a base driver a spare
   ``BUFx2`` beside that driver (six nets): SS setup +14.3 ps, FF hold
   +7.4 ps.

The ECO report (``make eco-report``, ``reports/eco_report.txt``):

::

    components 134179 added 0 removed 0 moved 0 resized 0
    spare_gates_used 123
    cells_retired 109 (flops 0)
    nets_changed 431 (added 123, removed 109, pins 126, wiring 199)
    wiring_changed_on M2 412, M3 407, M4 267, M5 40, M6 14, VIA12 373, VIA23 393, VIA34 266, VIA45 36, VIA56 14
    clock_nets 70 changed 0 rewired 2
    PASS metal only: components, die, rows and pins unchanged, spare gates 123 <= 150, spare flops 0 <= 4, 109 retired cells tied, 431 nets changed, clock drivers and sinks unchanged

.. list-table:: Spares used by the ECO
   :header-rows: 1

   * - Kind
     - Used
     - Of
   * - ``AND2x2``
     - 16
     - 40
   * - ``AO21x1``
     - 25
     - 72
   * - ``AO22x1``
     - 20
     - 48
   * - ``BUFx2`` (six far-load buffers, six hold buffers)
     - 12
     - 60
   * - ``INVx1``
     - 13
     - 40
   * - ``MAJx2``
     - 9
     - 16
   * - ``NAND2x1``
     - 1
     - 26
   * - ``NOR2x1``
     - 3
     - 26
   * - ``OA21x2``
     - 10
     - 32
   * - ``OA22x2``
     - 2
     - 8
   * - ``OR2x2``
     - 11
     - 24
   * - ``XNOR2x1``
     - 1
     - 2
   * - ``SDFHx1``
     - 0
     - 32

The 109 cells that left the function (all gates, no flop) stay placed
with their inputs tied. The two clock nets listed as rewired
(``clknet_2_1_0_core_clk``, ``clknet_leaf_26_core_clk``) keep their driver
and sinks; the router moved their wires beside the changed nets. The
report was seen to fail on doctored layouts (``make eco-report-test``):

::

    FAIL clock nets changed: 1 (clknet_0_core_clk)
    FAIL components moved: 1 (FILLER_0_10)

``make equiv-slice-eco`` proved the routed ECO slice equivalent to the
patched RTL (EQUIVALENT, with ``scan_en`` held at 0).

The top
-------

The ECO top starts from the base top of r13 with the ECO slice's views and
reroutes only the nets at router markers. It met the margins in its first
round, which rerouted 3 nets at 5 markers, with no cell added, removed,
moved or resized. (This record first gave 5 nets at 9 markers, the figure
of a build before the base top's last change; the stage's log in r16,
which rebuilt this layout byte for byte, gives 3 at 5.)

The ECO slice's views ask far less time at the flush inputs than those of
release 1.0's ECO slice, since the flush now goes straight into a register.
The worst setup time at SS, from the views that the top reads:

.. list-table::
   :header-rows: 1

   * - Input
     - Base slice (r13)
     - ECO slice (r14)
   * - ``req_flush_group[0]`` to ``[5]``
     - 458.6 to 549.8 ps
     - -26.3 to +6.3 ps
   * - ``req_flush_valid``
     - 518.4 ps
     - 538.6 ps

Sign-off
--------

``make signoff-slice-eco`` and ``make signoff-top-eco``, each with
``SIGNOFF_ARGS="--seed 2112 --record -j 10"``:

::

    prs_slice_eco  PASS  frozen  6 of 6 (ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes)
                   PASS  goals   4 of 4 (cells_added 0, cells_removed 0, cells_moved 0, die 8,137.7 um2)
                   PASS  gatesim 20 of 20 items passed, 3465 s
                   SIGNOFF PASS prs_slice_eco: 30 passed; not applicable: antenna, levels, faults, record
    prs_top_eco    PASS  frozen  12 of 12 (ports, logic, placement, base_layers, pins, pin_order, outline, clock_tree, M8, M9, V7, V8: 0 changes)
                   PASS  goals   5 of 5 (cells_added 0, cells_moved 0, cells_resized 0)
                   SIGNOFF PASS prs_top_eco: 31 passed; not applicable: antenna, faults, record

The gate-level simulation of the ECO slice's synthesized netlist took 58
minutes, against 12 for the base slice, nearly all of it in one C++
compile of the bench: its largest file is 12.3 MB against 10.4 MB.

.. list-table:: Setup and hold before (release 1.0) and after (r14), sign-off figures
   :header-rows: 1

   * - Figure
     - ECO slice, 1.0
     - ECO slice, r14
     - ECO top, 1.0
     - ECO top, r14
   * - Setup at SS (ps)
     - +11.5
     - +15.5
     - +9.6
     - +47.2
   * - Hold at FF (ps)
     - +9.3
     - +7.6
     - +18.2
     - +16.0
   * - Static IR drop
     - 0.83%
     - 0.83%
     - 1.35%
     - 1.35%
   * - Power on the workload (mW)
     - 23.48
     - 23.56
     - 189.34
     - 190.14
   * - Base layers, cells added, removed, moved
     - changed, 89, 122, 0
     - unchanged, 0, 0, 0
     - unchanged, 0, 0, 0 (1 resized)
     - unchanged, 0, 0, 0 (none resized)

In the same revision the base top has +47.7 ps (r13), so the ECO top's
setup margin follows the base top's instead of the flush path. The ECO
slice's +15.5 ps against the base slice's +18.9 ps is what the patch's
rerouting and loads still cost on base paths.

Flat timing of the ECO revision (``make checks CHECKS_REV=eco``) gives
+46.4 ps of setup at SS and +7.6 ps of hold at FF in ``func``, against
+20.4 ps and +10.8 ps for release 1.0's ECO revision; the commit and flush
inputs keep +171.0 ps of setup at SS.

The ECO top's whole run drew a mutant that the bench missed: survivor 5,
which writes the log word of one register taken by an allocation as 0 in
slice 2's second log macro. A later check in ``+test=walks`` undoes a take
in every log word and catches it on a mutated copy of either revision's RTL
(``tb/README.rst``). No sign-off run had counted it then; the release run
r16 kills it.
