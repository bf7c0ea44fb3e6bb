r27: layouts with gated log-macro clocks
========================================

Every build was laid out again from synthesis with the gated RTL
(``make [SIZE=96 [GRADE=900]] final-slice final-top eco-slice final-top-eco
gds-top-eco``), each change carried into the next run from the paths, the
router's markers and the macro clock check of the one before. B1 to B3 ran
with 4 threads; B3 rebuilt from empty folders with the default 8 gave the
same figures. The figures are the layout flow's own timing of the routed
databases (``reports/final.summary``, setup at SS and hold at FF), the macro
clock check (``flow/check_macro_clock.tcl`` on the flow's parasitics) and,
where named, sign-off checks run alone (``--only``, each with its own
``--out``). Sign-off of the last layouts is r28.

Runs
----

B1
    The 96-register slice alone, with the RTL's ``ICGx1_ASAP7_75t_R`` gates
    moved beside the macro pins and clocked from the macro buffer's net. A
    gate took 240 ps at SS to drive a 25 fF macro clock pin (slew 397 ps),
    so the macro pins lagged the mean register arrival by 48 to 65 ps at SS
    and led it by -8 to +6 ps at FF. The check failed on the lead::

        macro_clock: FAIL SS lead, macro clock pins -64.6 to -48.3 ps ahead of the mean of 1150 register clock pins (223.0 ps)
        macro_clock: PASS FF input_hold, worst 22.8 ps at u_log.g_macro[1].u_ram.u_macro/waddr_in[4] over 234 timed macro inputs

B2
    The clock-tree step sizes each macro gate to ``ICGx4_ASAP7_75t_L``
    (review R41), which drives a macro pin in 71 ps at SS. The lead came back
    to that of the released buffer (75 to 89 ps at SS, 43 to 58 ps at FF,
    against 70 to 80 and 40 to 50 ps on release 1.2's slice), with +32.4 ps
    of macro-input hold at FF. All three builds were laid out. The tops
    stopped with router markers (1 at 128 registers, 14 at 900 MHz), all of
    them M5 spacing and M6 end-of-line faults at a slice's ``rsp_error[3]``
    pin, and the ECO tops gave up after three rounds on the same nets. The
    128-register slice ended at 47.10% utilization.

B3
    The slice abstract at the top blocks the 1 um band along the north edge
    on every layer but M5, and on M5 between windows one spacing either side
    of each pin, as thin metal. The grown shapes of the band had reached 24
    nm from ``rsp_error[3]``, where M5 wants 72 nm beside wide metal. Every
    top then routed with no marker, and every ECO top met no changed slice
    shape and kept its base layout. Sign-off's checks alone on these layouts
    gave (``--only slack,clocks,power,electrical``)::

        prs_slice_96: PASS electrical PASS slack PASS clocks PASS power  figures: power_mw=4.9814 setup_slack_ns=0.026634 hold_slack_ns=0.009281
        prs_slice_96_900: PASS slack PASS electrical PASS clocks PASS power  figures: power_mw=5.1351 setup_slack_ns=0.028202 hold_slack_ns=0.006632
        prs_slice: PASS slack PASS electrical PASS clocks PASS power  figures: power_mw=6.7271 setup_slack_ns=0.021683 hold_slack_ns=0.007608
        prs_slice_eco: FAIL slack  figures: setup_slack_ns=0.017874 hold_slack_ns=-0.000354

    The 128-register ECO slice missed hold by 0.4 ps at FF from
    ``req_flush_group[0]`` to ``u_walk.held_group[0]``. The ECO stage had
    judged that path at +6.3 ps, because it read the flow's constraints on
    estimated wires, which put the mean arrival that port budgets count from
    6 ps later than the final timing does.

B4
    Setup repair on the slice's global routes stops at 46.9% of the core,
    and the ECO stage judges hold by the functional constraints read on its
    extracted wires. The 128-register slice's repair had chased grant paths
    that detailed routing closes anyway (-4.9 ps on the global routes,
    +15.4 ps after) and spent 12 um2 more than release 1.2 on them. Trials
    of area recovery after repair (``-recover_power`` 50 and 100) changed
    nothing; limits of 46.8%, 46.9% and 46.95% gave 46.82%, 46.95% and
    46.99% with +8.5, +12.6 and +16.6 ps of setup in the flow's report, and
    46.9% was taken. The 128-register ECO slice then took two more rounds
    of hold buffers (6 and 4 flops) and kept +7.8 ps at FF. The 96-register
    layouts did not change, since their repair stays under the limit.

B5
    The 850 MHz 96-register top follows the committed pin order of the
    derivative, as the grade does. Left to the pin placer, 106 of its pins
    had moved with the gated slices' views. Both 96-register tops now keep
    their released pins exactly, and the 128-register top already did.

.. list-table:: Layout flow's timing and the targets check of each run
   :header-rows: 1

   * - Run
     - Level
     - Setup / hold (ps)
     - Macro lead SS / FF (ps)
     - Utilization
     - Router markers
   * - B1
     - ``prs_slice_96``
     - +24.7 / +9.7
     - -65 to -48 / -8 to +6
     -
     - 0
   * - B2
     - ``prs_slice_96``
     - +22.8 / +9.8
     - +75 to +89 / +43 to +58
     - 46.30%
     - 0
   * - B2
     - ``prs_slice``
     - +15.4 / +8.0
     -
     - 47.10%
     - 0
   * - B2
     - ``prs_top``, ``prs_top_96_900``
     - +41.1 / +16.2, +40.0 / +16.7
     -
     -
     - 1, 14
   * - B3
     - ``prs_top``, ``prs_top_96``, ``prs_top_96_900``
     - +39.0 / +15.9, +38.7 / +15.2, +43.0 / +14.5
     -
     -
     - 0, 0, 0
   * - B3
     - ``prs_slice_eco``
     - +15.4 / +0.3
     -
     -
     - 0
   * - B4
     - ``prs_slice``, ``prs_slice_eco``
     - +12.6 / +7.8, +12.6 / +7.8
     -
     - 46.95%
     - 0
   * - B5
     - ``prs_top_96``
     - +37.1 / +14.4
     -
     -
     - 0

The slices' north-edge pins are placed by the pin placer, which moved 61
(96 registers), 44 (900 MHz) and 111 (128 registers) of the 198 pins by up
to 5.3 um with the gated RTL's netlist, so the committed pin orders of the
slices were written again (``make handoff-pin-order REV=all``). The tops'
pins did not move.

Not run on these layouts: flat timing and the own checks of both revisions,
which r28 runs on its sign-off outputs.
