r18: sign-off of the 96-register derivative, base revision
==========================================================

The base revision of both levels of the derivative, on the layouts of r17,
was signed off one level at a time in the work tree, with the figures
recorded for later runs to be held to::

    signoff run signoff/prs_slice_96.toml --seed 2112 --record -j 10
    signoff run signoff/prs_top_96.toml --seed 2112 --record -j 10

    SIGNOFF PASS prs_slice_96: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS prs_top_96: 30 passed; not applicable: frozen, antenna, faults, record

``record`` is not applicable in a run that writes the record
(``runs/signoff.csv``, 16 rows for the slice and 17 for the top). Trial
runs of both levels without ``--record``, on the same layouts and with the
testbench before its invalid-ID run was added, had passed every check but
``record``, which failed because no row existed yet, and the top's
``levels``, which failed only because the slice's report said so.

Both runs took the eleven bench runs of the design files, ``+test=invalid``
among them; ``+test=share_errors`` is not one of them.

.. list-table:: Excerpts of ``build/signoff/NAME/report.json``
   :header-rows: 1

   * - Figure
     - ``prs_slice_96``
     - ``prs_top_96``
   * - Setup at SS, ``func``
     - +26.7 ps (``req_group_valid`` to ``u_update.level[35]``)
     - +38.3 ps (``u_steer.req_share_index[30]`` to ``u_slice_1``)
   * - Hold at FF, ``func``
     - +8.3 ps
     - +13.1 ps
   * - Static IR drop (estimate)
     - 0.83% (5.83 mV, at most 1%)
     - 1.28% (8.93 mV, at most 2%)
   * - Power on the workload at TT (estimate)
     - 17.63 mW, of which 15.91 mW in the three macros
     - 142.69 mW, of which 141.02 mW in the slices
   * - Placed cells (spares included)
     - 17,655
     - 5,873
   * - Die area
     - 6,151.5 um2 (at most 6,500)
     - 106,918 um2 (at most 112,400)
   * - Router and DRC markers judged
     - 0 and 0 (36 of 78 windows)
     - 0 and 0 (222 of 1,107 windows)
   * - Coverage of lines and branches
     - 100% and 100%
     - 100% and 100%
   * - Mutants, seed 2112 (all, control)
     - 29 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - Updates a cycle on the workload
     - 24.00
     - 24.00

The slice's survivors are 5 (a take logged as 3 instead of 1, which changes
no output because the count is at most 1 when that word is undone, though
the proof did not finish) and the reset values of ``write_q`` and
``decrement_valid`` (102, 110), all three known from the 128 build. The
top's are 11 and 94, known from the 128 build, and 29, new at this size:
lane 6 dropped from the share-error OR of index 64 of slice 5. It changes
only ``ERROR[0]`` for that one lane and register, and only
``+test=share_errors`` reaches it (``tb/README.rst``), which runs outside
sign-off's bench.

Own checks
----------

``make SIZE=96 checks`` on these outputs passed every item: scan shift
through 17 chains (longest 628 flops, 884 shift cycles), the four-state
reset, the targets and the supply landings on the three macros (222 M4
landings, every one in a pin shape of its own net). Flat timing over both
levels::

    flat_timing: func   SS           37.4        0.0       30.4        0.0       94.2       -1.3
    flat_timing: func   FF          409.8        0.0        8.3        0.0      319.2       -4.8
    flat_timing: offer setup     139.6 ps  u_slice_4/u_pick.rsp_offer_valid -> u_slice_0/u_update.level[23]
    flat_timing: insertion core_clk registers       9766    295.3    335.4    398.2    103.0
    check_targets: prs_slice ... 2832 SLVT (16.0%), utilization 45.89% (spares 0.81%)

The offer hold loop, named in the report since design review R28, has
+139.6 ps at SS, and the slices' mean clock arrivals spread from 299.8 to
383.1 ps. The port table's commit and flush hold of -1.3 ps (SS) and
-4.8 ps (FF) is counted from the mean arrival over all 9,766 registers
(335.4 ps), while the top's registers that take these ports see 383.0 ps;
sign-off's port budgets, counted from the top's own registers, pass. The
table is reported and not judged, and the README lists the figure as open.

The flat-timing script first failed here on its parasitics check: the
derivative's 3,364 open outputs of spare gates, none with a load, were
counted as drivers without wires against 2% of the 147,145 instances. The
check now counts only drivers of loaded nets (0 here), and it fails on a
netlist read with another build's slice parasitics (8,952 such drivers).

The view check (``make SIZE=96 check-handoff REV=all``) passed at SS and FF
in both modes for both revisions, with +40.0 ps setup at SS and +14.3 ps
hold at FF on the base views against sign-off's +38.3 and +13.1 ps.
