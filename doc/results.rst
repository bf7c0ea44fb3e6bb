Bagpipe-PRS results
===================

These tables give every target of the released builds against its measured
figure, for both revisions of the slice and the top, with the run that
measured it. You can find the record of each run in Runs. Flat-timing rows
come from the project's own checks of each revision (``make checks``), and
bench rows from the top-level testbench.

Main branch with gated macro clocks (r30)
-----------------------------------------

The main branch holds release 1.4's gated macro clocks and three later
fixes of the RTL: the picker keeps its offer through cycles in which no
rename request reaches the slices, the two halves of the register port take
``rp_rst_n`` in a fixed order, and the register port's request fields have
no reset. The slices were laid out from ``1d5d49d`` (r29), and the tops
again from ``918ade5``, the 900 MHz top from ``8974fa5`` (r30). Every level
was signed off one whole run at a time with the release bars (r30), and the
figures below come from those runs and from the own checks on their
outputs. Release 1.4 is not
tagged. The sections after this one give the released builds of releases
1.2 and 1.3, with ungated macro clocks.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 128, slice / ECO slice
     - 128, top / ECO top
     - 96, slice / ECO slice
     - 96, top / ECO top
     - 900 MHz, slice / ECO slice
     - 900 MHz, top / ECO top
   * - Power on the workload (estimate)
     - 30% below release 1.3
     - 6.70 / 6.71 mW (-71.5%)
     - 55.29 / 55.34 mW (-70.9%)
     - 4.98 / 4.99 mW (-71.7%)
     - 41.58 / 41.63 mW (-70.9%)
     - 5.14 / 5.15 mW (-72.3%)
     - 43.02 / 43.08 mW (-71.3%)
   * - Setup at SS
     - no negative slack
     - +8.6 / +7.3 ps
     - +45.7 / +45.3 ps
     - +26.0 / +26.8 ps
     - +50.7 / +50.7 ps
     - +20.7 / +20.4 ps
     - +35.0 / +35.0 ps
   * - Hold at FF
     - no negative slack
     - +8.7 / +7.1 ps
     - +15.5 / +15.5 ps
     - +4.3 / +6.0 ps
     - +14.1 / +14.1 ps
     - +7.5 / +6.5 ps
     - +14.9 / +14.9 ps
   * - Flat timing, setup SS / hold FF
     - no negative slack
     -
     - +54.7 / +8.7 ps; ECO +53.7 / +8.8 ps
     -
     - +51.1 / +8.3 ps; ECO +51.1 / +8.5 ps
     -
     - +47.4 / +7.5 ps; ECO +47.4 / +7.7 ps
   * - Static IR drop (estimate)
     - 1% slice, 2% top
     - 0.21% / 0.21%
     - 0.45% / 0.45%
     - 0.21% / 0.21%
     - 1.05% / 1.05%
     - 0.18% / 0.18%
     - 0.43% / 0.43%
   * - Slice utilization, routed
     - 46% within one point
     - 46.85%
     -
     - 46.40%
     -
     - 46.05%
     -
   * - SLVT share of cells
     - at most 28%
     - 17.6%
     - 2.4%
     - 21.3%
     - 2.6%
     - 21.8%
     - 2.2%
   * - Macro clock pins ahead of the mean register arrival, SS / FF
     - ahead
     - 79.4 to 106.3 / 48.2 to 73.6 ps
     -
     - 67.0 to 82.6 / 38.8 to 54.7 ps
     -
     - 69.2 to 82.8 / 41.5 to 55.1 ps
     -
   * - Macro-input hold at FF
     - no negative slack
     - +29.9 ps (312 inputs)
     -
     - +29.3 ps (234 inputs)
     -
     - +25.7 ps (234 inputs)
     -
   * - ECO spare gates and flops taken
     - at most 150, a few
     - 134, 0
     -
     - 141, 0
     -
     - 116, 0
     -
   * - Sign-off
     - SIGNOFF PASS at every level
     - PASS / PASS
     - PASS / FAIL on the frozen check's fault
     - PASS / PASS
     - PASS / FAIL on the frozen check's fault
     - PASS / PASS
     - PASS / FAIL on the frozen check's fault

128 registers a slice
---------------------

All figures come from the release run r21, a fresh clone of ``498b57d``
(release 1.2), which rebuilt the layouts of r13 (base revision) and r14 (ECO
revision) byte for byte and held each figure to their records in
``runs/signoff.csv``. Every figure equals that of release 1.1's run r16 at
``bb3ab06``. The offer hold loop was first reported after r16. Port groups
give setup / hold at SS, then at FF.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Slice, base
     - Slice, ECO
     - Top, base
     - Top, ECO
     - Run
   * - Core clock, setup at SS with 5% OCV and 35 ps uncertainty
     - 1.176 ns
     - +18.9 ps
     - +15.5 ps
     - +47.7 ps
     - +47.2 ps
     - r21
   * - Hold at FF (8 ps uncertainty)
     - no negative slack
     - +7.5 ps
     - +7.6 ps
     - +16.0 ps
     - +16.0 ps
     - r21
   * - Flat timing over both levels, ``func``, setup SS / hold FF
     - no negative slack
     -
     -
     - +46.9 / +7.5 ps
     - +46.4 / +7.6 ps
     - r21 (``make checks``, each revision)
   * - Offer hold loop through the top, setup SS / hold FF
     - met
     -
     -
     - +186.5 / +197.9 ps
     - +184.2 / +201.1 ps
     - r21 (flat timing)
   * - Rename inputs (470 ps)
     - met
     -
     -
     - +49.8 / +27.8, +317.4 / +33.3 ps
     - +50.4 / +28.6, +317.3 / +33.4 ps
     - r21 (flat timing)
   * - Grant and allocation outputs (470 ps)
     - met
     -
     -
     - +343.0 / +102.4, +527.9 / +25.8 ps
     - +343.8 / +103.2, +527.5 / +25.8 ps
     - r21 (flat timing)
   * - Commit and flush inputs (640 ps)
     - met
     -
     -
     - +170.2 / +42.5, +303.9 / +35.5 ps
     - +171.0 / +43.3, +303.9 / +35.5 ps
     - r21 (flat timing)
   * - Register port in / out (2.5 ns)
     - met
     -
     -
     - in +1,996.5 / +41.5, +2,237.1 / +16.4 ps, out +2,103.2 / +172.8,
       +2,293.9 / +78.1 ps
     -
     - r21 (flat timing)
   * - Register-port clock, every ``rp_clk`` path
     - 5.0 ns
     -
     -
     - +316.1 / +41.5, +749.2 / +16.4 ps
     -
     - r21 (flat timing)
   * - Updates a cycle on the workload
     - at least 24
     - 24.00
     - 24.00
     - 24.00
     - 24.00
     - bench
   * - Grant latency
     - at most 3 cycles
     -
     -
     - 2 cycles
     - 2 cycles
     - bench
   * - Flush of n groups restored
     - within n + 5 cycles
     -
     -
     - n + 3 cycles
     - n + 4, and a retarget within d + 5 (d from ``walk_from``)
     - bench
   * - Slice utilization
     - 46% within one point
     - 46.95% routed (46.32% without spares)
     - 46.95%
     -
     -
     - r21
   * - Die area (outline at RTL freeze)
     - slice at most 8,200 um2, top at most 139,300 um2
     - 8,137.7 um2
     - 8,137.7 um2
     - 138,211 um2
     - 138,211 um2
     - r21
   * - Channels between slices
     - at most 12 um
     -
     -
     - 11.988 um, spine 11.880 um
     - same
     - r21
   * - SLVT share of cells (spares included)
     - at most 28%
     - 19.0%
     - 19.0%
     - 2.6%
     -
     - r21 (own check)
   * - Static IR drop (estimate)
     - 3% (1% slice, 2% top)
     - 0.83%
     - 0.83%
     - 1.35%
     - 1.35%
     - r21
   * - Cells placed, function and spares
     - about 20,000 a slice, 10,000 top
     - 23,655 and 479
     - 23,655 and 479
     - 5,610 and 164
     - 5,610 and 164
     - r21
   * - ECO spare gates and spare flops taken
     - at most 150, a few
     -
     - 123, 0
     -
     - 0, 0
     - r14 (ECO report), layout rebuilt in r21
   * - ECO cells added, removed, moved, resized
     - none (metal only)
     -
     - 0, 0, 0, 0 (109 gates retired in place)
     -
     - 0, 0, 0, 0
     - r14 (ECO report), layout rebuilt in r21
   * - ECO macros, clock tree, base layers
     - unchanged
     -
     - unchanged
     -
     - unchanged
     - r14 (ECO report), layout rebuilt in r21
   * - Coverage
     - 90% of lines and branches
     - 100%
     - 100%
     - 100%
     - 100%
     - r21
   * - Mutants (seed 2112), all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 17 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - r21
   * - Sign-off
     - SIGNOFF PASS at every level
     - PASS
     - PASS
     - PASS
     - PASS
     - r21, with the release bars

96 registers a slice
--------------------

Every figure comes from the release run r20, a fresh clone of ``498b57d``,
and equals the record that the per-level runs r18 (base revision) and r19
(ECO revision) wrote in the work tree. The flat-timing rows come from r20's
``make SIZE=96 checks`` of each revision. The layouts are those of r17
(base) and r19 (ECO), rebuilt byte for byte. Port groups give setup / hold
at SS, then at FF.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Slice, base
     - Slice, ECO
     - Top, base
     - Top, ECO
     - Run
   * - Core clock, setup at SS with 5% OCV and 35 ps uncertainty
     - 1.176 ns
     - +26.7 ps
     - +13.2 ps
     - +38.3 ps
     - +38.0 ps
     - r18, r19
   * - Hold at FF (8 ps uncertainty)
     - no negative slack
     - +8.3 ps
     - +5.1 ps
     - +13.1 ps
     - +13.1 ps
     - r18, r19
   * - Flat timing over both levels, ``func``, setup SS / hold FF
     - no negative slack
     -
     -
     - +37.4 / +8.3 ps
     - +37.2 / +9.0 ps
     - r18, r19 (``make SIZE=96 checks``)
   * - Offer hold loop through the top, setup SS / hold FF
     - met
     -
     -
     - +139.6 / +209.9 ps
     - +134.2 / +211.2 ps
     - flat timing
   * - Rename inputs (470 ps)
     - met
     -
     -
     - +94.2 / +1.7, +356.6 / +1.7 ps
     - +94.3 / +1.6, +356.4 / +1.5 ps
     - flat timing
   * - Grant and allocation outputs (470 ps)
     - met
     -
     -
     - +238.8 / +142.1, +471.9 / +57.5 ps
     - +238.8 / +142.1, +471.6 / +57.4 ps
     - flat timing
   * - Commit and flush inputs (640 ps)
     - met
     -
     -
     - +179.7 / -1.3, +319.2 / -4.8 ps (see Open items, sign-off's port
       check passes)
     - +179.7 / -1.4, +319.0 / -5.0 ps
     - flat timing
   * - Register port in / out (2.5 ns)
     - met
     -
     -
     - in +2,013.8 / +43.6, +2,242.8 / +17.3 ps, out +2,123.3 / +178.1,
       +2,300.9 / +80.7 ps
     -
     - flat timing
   * - Register-port clock, every ``rp_clk`` path
     - 5.0 ns
     -
     -
     - +327.1 / +43.6, +768.1 / +17.3 ps
     -
     - flat timing
   * - Updates a cycle on the workload
     - at least 24
     - 24.00
     - 24.00
     - 24.00
     - 24.00
     - bench
   * - Slice utilization
     - 46% within one point
     - 45.89% routed (45.08% without spares)
     - 45.89%
     -
     -
     - r18
   * - Die area (the derivative's ceilings)
     - slice at most 6,500 um2, top at most 112,400 um2
     - 6,151.5 um2
     - 6,151.5 um2
     - 106,918 um2
     - 106,918 um2
     - r18, r19
   * - Channels between slices
     - at most 12 um
     -
     -
     - 11.988 um, spine 11.880 um
     - same
     - r18 (own check)
   * - SLVT share of cells (spares included)
     - at most 28%
     - 16.0%
     - 16.0%
     - 2.6%
     -
     - r18 (own check)
   * - Static IR drop (estimate)
     - 3% (1% slice, 2% top)
     - 0.83%
     - 0.83%
     - 1.28%
     - 1.28%
     - r18, r19
   * - Power on the workload (estimate)
     -
     - 17.63 mW
     - 17.63 mW
     - 142.69 mW
     - 142.74 mW
     - r18, r19
   * - Cells placed, function and spares
     - about 20,000 a slice, 10,000 top
     - 17,187 and 468
     - 17,187 and 468
     - 5,709 and 164
     - 5,709 and 164
     - r18
   * - ECO spare gates and spare flops taken
     - at most 150, a few
     -
     - 130, 0
     -
     - 0, 0
     - r19 (ECO report)
   * - ECO cells added, removed, moved, resized
     - none (metal only)
     -
     - 0, 0, 0, 0 (110 gates retired in place)
     -
     - 0, 0, 0, 0
     - r19 (ECO report)
   * - Coverage
     - 90% of lines and branches
     - 100%
     - 100%
     - 100%
     - 100%
     - r18, r19
   * - Mutants (seed 2112), all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - r18, r19
   * - Invalid IDs (indices 96 to 127) on share and commit lanes and at the
       count probe
     - refused or dropped, error bit set, no count change
     -
     -
     - ``+test=invalid`` and ``invalid_ids.txt`` pass
     - pass
     - bench, scenario cases
   * - Sign-off
     - SIGNOFF PASS at every level
     - PASS
     - PASS
     - PASS
     - PASS
     - r18, r19

The invalid-ID logic cannot be reached at 128 registers, so it was tested at
96 for the first time, and no RTL fault was found. An invalid ID on a share
lane is refused and sets ``ERROR[1]``. On a commit lane it is dropped and
sets ``ERROR[3]``. A ``COUNT`` read of it returns 0, and no count changes.
No slice offers an index of 96 or more, also when every register of the
slice is taken (Bagpipe-PRS testbench, ``+test=invalid``).

96 registers a slice at 900 MHz
-------------------------------

The 900 MHz grade of the 96-register build runs its core clock at 1.111 ns
and builds with ``make SIZE=96 GRADE=900`` (Bagpipe-PRS specification,
900 MHz grade). All figures come from the release run r25, a fresh clone of
``d3beb1b`` (release 1.3). Port groups give setup / hold at SS, then at FF.
The ECO top's layout is the base top's (see ECO top of the grade, below).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Slice, base
     - Slice, ECO
     - Top, base
     - Top, ECO
     - Run
   * - Core clock, setup at SS with 5% OCV and 35 ps uncertainty
     - 1.111 ns
     - +27.1 ps
     - +26.2 ps
     - +56.8 ps
     - +56.8 ps
     - r25
   * - Hold at FF (8 ps uncertainty)
     - no negative slack
     - +7.2 ps
     - +7.2 ps
     - +15.4 ps
     - +15.4 ps
     - r25
   * - Flat timing over both levels, ``func``, setup SS / hold FF
     - no negative slack
     -
     -
     - +83.3 / +7.2 ps
     - +83.3 / +7.2 ps
     - r25 (``make checks``, each revision)
   * - Grant path through ``rsp_grant_ok``, setup SS / hold FF
     - met
     -
     -
     - +106.2 / +154.6 ps
     - +106.2 / +154.6 ps
     - r25 (flat timing)
   * - Offer hold loop through the top, setup SS / hold FF
     - met
     -
     -
     - +180.1 / +206.5 ps
     - +179.2 / +204.2 ps
     - r25 (flat timing)
   * - Rename inputs (470 ps), from every register's mean arrival
     - met
     -
     -
     - +30.7 / +70.7, +290.6 / +38.8 ps
     - +30.6 / +70.6, +290.6 / +38.8 ps
     - r25 (flat timing)
   * - Grant and allocation outputs (470 ps), same reference
     - met
     -
     -
     - +290.7 / +73.5, +462.1 / +20.1 ps
     - +290.7 / +73.4, +466.0 / +23.9 ps
     - r25 (flat timing)
   * - Commit and flush inputs (640 ps), same reference
     - met
     -
     -
     - +96.5 / +65.5, +235.2 / +33.3 ps
     - +96.3 / +65.5, +235.1 / +33.3 ps
     - r25 (flat timing)
   * - Commit and flush inputs, from the top's own registers
     - met
     -
     -
     - +122.5 / +45.1, +256.2 / +17.2 ps
     - same
     - r25 (flat timing)
   * - Register port in / out (2.5 ns)
     - met
     -
     -
     - in +2,016.6 / +37.8, +2,243.9 / +15.1 ps, out +2,102.3 / +180.5, +2,284.6 / +81.4 ps
     - same
     - r25 (flat timing)
   * - Register-port clock, every ``rp_clk`` path
     - 5.0 ns
     -
     -
     - +362.3 / +37.8, +728.3 / +15.1 ps
     - same
     - r25 (flat timing)
   * - Updates a cycle on the workload
     - at least 24
     - 24.00
     - 24.00
     - 24.00
     - 24.00
     - r25 (bench)
   * - Static IR drop (estimate)
     - 1% slice, 2% top
     - 0.87%
     - 0.87%
     - 1.34%
     - 1.34%
     - r25
   * - Power on the workload at 1.111 ns, TT (estimate)
     -
     - 18.54 mW
     - 18.55 mW
     - 150.16 mW
     - 150.22 mW
     - r25
   * - Slice utilization
     - 46% within one point
     - 45.66% routed
     - 45.66%
     -
     -
     - r25
   * - Die area
     - slice at most 6,500 um2, top at most 112,400 um2
     - 6,151.5 um2
     - 6,151.5 um2
     - 106,918 um2
     - 106,918 um2
     - r25
   * - Channels between slices
     - at most 12 um
     -
     -
     - 11.988 um, spine 11.880 um
     - same
     - r25 (``check-targets``)
   * - SLVT share of cells
     - at most 28%
     - 18.5%
     - 18.5%
     - 2.6%
     - 2.6%
     - r25 (``check-targets``)
   * - Placed cells (spares included)
     -
     - 16,838 (600 spares)
     - 16,838
     - 5,802 (164 spares)
     - 5,802
     - r25
   * - ECO spare gates and flops taken
     - at most 150, a few
     -
     - 138, 0
     -
     -
     - ``make eco-report`` at ``d3beb1b``
   * - ECO cells added, removed, moved, resized
     - none
     -
     - 0, 0, 0, 0
     -
     - 0 (DEF equal to the base top's; sign-off cannot measure it)
     - r25
   * - Sign-off
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - FAIL on frozen and goals only, listed as faults of the command
     - r25

Open items
----------

The first items are open on the main branch; the rest were open at
release 1.3 and concern the 850 MHz builds unless they name the grade.

Release 1.4's release run
   Every level of the main branch was signed off from the work tree (r30),
   but the release run of all twelve levels from a fresh clone has not been
   made, so release 1.4 is not tagged. The slices' rows of
   ``runs/signoff.csv`` come from r29's recording runs and the tops' from
   r30's, on the layouts that r30 signed off. A slice's
   whole run takes 9 to 26 min, most of it one compile of the gate-level
   netlist on one core.

Every ECO top of release 1.4 keeps its base layout
   No ECO top stage met a changed slice shape, since the top's slice abstract
   now blocks every layer but M5 in the pin band (r27). Each ECO top's DEF is
   its base top's byte for byte, so the frozen check's fault below applies to
   all three builds (``tool:`` rows in ``signoff/pending``), and
   ``eco-top-unchanged`` stands in for each.

Slice shapes past the die
   The slices' rails lie on their north and south edges, and each slice's
   GDS holds about 7,000 shapes up to 23 nm past the die there: the rails,
   the supply vias on them and the edge rows' cells. In r28 a top wire ended
   37 nm from such a via (M5.S.2 in both 900 MHz tops). The top's slice
   abstract now blocks every layer 30 nm past both edges, and the grade's
   top passed the deck on the windows of two seeds (r29). A slice whose core
   is inset by one row leaves no shape outside, but lost 29 ps of the
   128-register slice's setup in the flow, and was not kept.

Setup of the 128-register slice
   The slice keeps +8.6 ps of setup at SS against +23.4 ps in r28's
   recording run. Its worst path runs from ``req_group_valid`` to a level
   register, on the offer hold loop, whose input now also reaches the offer
   register that keeps an untaken offer (r29).

Reach of the register-port reset test
   ``make regport-reset-tests`` sees a core side released from the pin alone
   in 8 of its 15,279 trials, all with pulses under 0.3 ns that fall just
   after an ``rp_clk`` edge, since only there does the core side's fifth edge
   after the rise come before the next ``rp_clk`` edge. Sign-off's survivor
   ``u_handshake_reset_sync.reset_q`` stuck at 1 is caught only because the
   core side then starts unknown. A copy whose core side takes only
   ``core_reset_n`` passes the first two sweeps and fails only the core-reset
   sweep of r30. The simulator has no delays, so that sweep sees request
   fields cleared under a late start but never a mix of old and new bits.

Hold margin of the 900 MHz top's core-side inputs
   The grade's layout takes the minimum delays of ``rn_*``, ``cm_*`` and
   ``fl_*`` from ``u_slice_0``'s clock pin plus 130 ps, so that hold repair
   covers flat timing's reference over every register, where the first
   layout of r30 kept -0.8 ps. The offset applies at FF too, and hold repair
   inserted 934 buffers on 60 endpoints: flat port hold is now +73.3 ps at
   SS, and the top has 1,107 more cells than that first layout (r30).

Setup and IR drop of the new tops
   The 128-register top's setup fell from +64.1 to +45.7 ps with its new
   layout, on ``u_regs.req_probe_index`` into ``u_slice_4``, and the
   96-register top's IR drop rose from 0.38% to 1.05% at a clock buffer in
   the spine's rows. Neither cause was traced further (r30).

ECO top of the 900 MHz grade
   The grade's ECO top stage met no top wire at the changed slice's shapes
   and kept the base top's layout, so its DEF is the base top's byte for
   byte. Sign-off's frozen check stops on a start equal to the final layout
   (``frozen.start is the final layout itself``) and measures none of the
   goals ``cells_added``, ``cells_moved`` and ``cells_resized``, so the
   level gives SIGNOFF FAIL with the release bars on those two checks alone.
   Both stand in ``signoff/pending`` as faults of the command, and
   ``make SIZE=96 GRADE=900 eco-top-unchanged``, which passes only on equal
   DEFs, stands in (Own checks).

Commit and flush hold in flat timing at 96 registers, 850 MHz
   The 900 MHz grade no longer has this miss (+65.5 ps at SS and +33.3 ps
   at FF from the same reference, r25). At 850 MHz, flat timing's port
   table gives the commit and flush inputs -1.3 ps of
   hold at SS and -4.8 ps at FF. The table counts the budgets from the mean
   clock arrival over every register of both levels (335 ps at SS), while
   the top's registers that take these ports see a mean of 383 ps. The main
   branch keeps +23.0 ps at SS and +14.7 ps at FF there (r30). Sign-off
   counts from the top's own registers and passes these ports at both
   corners. At 128 registers the same table gives +42.5 and +35.5 ps. If
   your integration places the input budget at the top's own clock arrival
   (Integration notes), it is met. If it places the budget at the mean of
   all registers, you need about 5 ps more input hold delay.

Survivor 29 of the top at 96 registers
   This mutant drops lane 6 from the share-error OR of one register. Only
   ``+test=share_errors`` catches it, and that run takes 41.5 s at 128
   registers, so it runs outside sign-off's bench (in ``tb/run_bench.sh``
   and in CI at 96 registers). Sign-off's mutant check still counts it.

ECO slice setup at 96 registers, 850 MHz
   In the grade the ECO slice keeps +26.2 ps against the base's +27.1 ps
   (r25). At 850 MHz the ECO slice keeps +13.2 ps of setup at SS against +26.7 ps in the base
   (r19). The patch rewrites the walk head's input, and the path from
   ``req_group_valid`` now runs through eight spare gates. The first of
   them is one of the thin spread rather than one beside the walk
   registers, and routing the patch's nets cost 16 ps of the flow's margin.
   No further change was tried.

ECO slice setup at 128 registers
   The ECO slice keeps +15.5 ps of setup at SS against +18.9 ps in the
   base. The patch's cone still adds loads to base nets, and its rerouted
   nets run beside base wires, so some base paths slow by a few ps.

ECO top survivors of r14
   The ECO top's whole run in r14 left two mutants (seed 2112) that the
   bench missed. Survivor 5 writes as 0 the log word of one register that
   an allocation takes in slice 2's second log macro. Survivor 3 holds bit
   1 of a share rank at 0 in slice 1's grant, and r14's record did not list
   it. ``+test=walks`` now undoes a take in every log word of every slice
   (Bagpipe-PRS testbench), and the release run r16 kills both (29 of 30).
   With the kept offer the bench allocates other registers, and r29's
   128-register top leaves survivor 3 again. The scenario cases
   ``saturation`` and ``share_rank_three`` fail on a copy with its effect.

Metal-only ECO of a new register
   The metal-only ECO stage's steps for a new register have run only on a
   test patch (``make eco-metal-flop-test``, Own checks). That patch maps
   its logic without OA22x2 and takes 178 spare gates against the 150 that
   an ECO may take, and its timing is not judged. A patch of the walk logic
   is as large as the cones that synthesis rewrites (those of 22 registers
   for one new register), and the spare mapping does not weigh how many of
   each kind are left.

Clock wires moved by the ECO
   The router moved the wires of two clock nets beside the ECO's nets
   (``clknet_2_1_0_core_clk``, ``clknet_leaf_26_core_clk``). Their drivers
   and sinks are unchanged, and the ECO report lists them rather than
   failing.

Scenario cases for R16, R18 and R19
   Three of the scenario cases for the design review's findings were
   written to pin rules that hold in both revisions. Their edges now follow
   the registered flush, so on the base RTL without their revision line they
   fail (15 to 18 expectations each), but only by the one-edge shift. The
   rule that each one pins is not told apart by its own case.

Mutants that legal stimulus cannot catch
   The survivors of seed 2112 that legal stimulus cannot catch (reset
   values of ``write_q`` and ``decrement_valid``, the log address load, a
   register-port data bit) are listed with the reason in Bagpipe-PRS
   testbench. One more, drawn in release 1.0's ECO top (``access_start`` in
   ``prs_top_regs`` held enabled while an access is staged), is caught only
   by the register block's unit test (``make unit-tests``), because
   sign-off's mutant check runs only the testbench.

Register-port write edge
   The testbench cannot tell the exact core edge at which a register-port
   write takes effect. An ``ERROR`` clear that meets a new event in the
   same cycle is checked only by the register block's unit test, at the
   block's ports.

Log macro views
   The log macro has only a typical timing view, so paths through it are
   estimates. Sign-off adds the requirements' 0.6 mW for IR analysis to the
   power of the macro's own Liberty view (4.70 mW a macro on the workload),
   so the power and IR figures count about 5.3 mW a macro. They rest on
   that power and on the typical-only view, so they are estimates, and
   pessimistic against 0.6 mW.

Hand-off parasitics
   The hand-off SPEF comes from the layout tool's extractor, which gives 6
   to 7% more capacitance than sign-off's. The kit has one set of
   extraction rules, so the SS and FF files are the same.

Spine cuts
   The west spine cut carries 280 nets against a limit of 303 (70% of 433
   tracks) in r13, and 279 to 292 in earlier placements. At 96 registers it
   carries 274 of 434 tracks, and the east cut 284 (r17).
