Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup slack at the slow corner (SS) with the SDC's 5% derates and 35 ps of
uncertainty; before the clock tree the clocks are ideal. Hold is the fast
corner's hold WNS where the run reached the clock tree. Area is standard-cell
area without the macros. A record of each run is linked from its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `r01 <r01_slice_size.rst>`_
     - slice, 96 registers
     - placement
     - +32.8
     - 0
     - 
     - 
     - 
     - 16,785
     - 1,943
   * - `r01 <r01_slice_size.rst>`_
     - slice, 128 registers
     - placement
     - +0.8
     - 0
     - 
     - 
     - 
     - 22,351
     - 2,591
   * - `r02 <r02_top_probe.rst>`_
     - top, before
     - placement
     - -203.7
     - -1,224.7
     - 
     - 
     - 
     - 5,011
     - 618
   * - `r02 <r02_top_probe.rst>`_
     - top, after
     - placement
     - -53.0
     - -513.4
     - 
     - 
     - 
     - 5,088
     - 627
   * - `r03 <r03_slice_signoff.rst>`_
     - slice
     - sign-off
     - +54.1
     - 0
     - +7.2
     - 0
     - 0
     - 22,719
     - 2,632
   * - `r04 <r04_top_spine_route.rst>`_
     - top
     - sign-off without DRC
     - +42.3
     - 0
     - +15.5
     - 0
     - not run
     - 5,351
     - 675
   * - `r05 <r05_top_signoff.rst>`_
     - top
     - sign-off
     - +42.3
     - 0
     - +15.5
     - 0
     - 696 (M4.W.3)
     - 5,351
     - 675
   * - `r06 <r06_review_fixes.rst>`_
     - slice, review fixes
     - sign-off
     - +16.0
     - 0
     - +7.4
     - 0
     - 0
     - 23,654
     - 2,696
   * - `r06 <r06_review_fixes.rst>`_
     - top, review fixes
     - sign-off
     - +55.5
     - 0
     - +18.1
     - 0
     - 704 (M4.W.3)
     - 5,318
     - 678
   * - `r07 <r07_macro_landings.rst>`_
     - slice, narrowed landings
     - sign-off
     - +16.0
     - 0
     - +7.4
     - 0
     - 0
     - 23,654
     - 2,696
   * - `r07 <r07_macro_landings.rst>`_
     - top
     - sign-off
     - +55.5
     - 0
     - +18.1
     - 0
     - 0
     - 5,318
     - 678
   * - `r08 <r08_slice_eco.rst>`_
     - slice, walk ECO
     - sign-off, in parts
     - +11.5
     - 0
     - +9.3
     - 0
     - 
     - 23,621
     - 2,691
   * - `r09 <r09_clean_checkout.rst>`_
     - slice, clean checkout
     - sign-off
     - +16.0
     - 0
     - +7.4
     - 0
     - 0
     - 23,654
     - 2,696
   * - `r09 <r09_clean_checkout.rst>`_
     - top, clean checkout
     - sign-off
     - +55.5
     - 0
     - +18.1
     - 0
     - 0
     - 5,318
     - 678
   * - `r10 <r10_top_eco.rst>`_
     - top, ECO slice
     - sign-off, in parts
     - +9.6
     - 0
     - +18.2
     - 0
     - 
     - 5,318
     - 678
   * - `r11 <r11_release_run.rst>`_
     - slice, ECO slice, top, from a fresh clone
     - sign-off with release bars
     - +16.0, +11.5, +55.5
     - 0
     - +7.4, +9.3, +18.1
     - 0
     - 0
     - 23,654, 23,621, 5,318
     - 2,696, 2,691, 678
   * - `r11 <r11_release_run.rst>`_
     - top, ECO slice, fillers tied
     - sign-off with release bars, working build
     - +9.6
     - 0
     - +18.2
     - 0
     - 0
     - 5,318
     - 678
   * - `r12 <r12_release_1_0.rst>`_
     - slice, ECO slice, top, ECO top, from a fresh clone (release 1.0)
     - sign-off with release bars
     - +16.0, +11.5, +55.5, +9.6
     - 0
     - +7.4, +9.3, +18.1, +18.2
     - 0
     - 0
     - 23,654, 23,621, 5,318, 5,318
     - 2,696, 2,691, 678, 678
   * - `r13 <r13_spares.rst>`_
     - slice, top, with spare cells
     - sign-off
     - +18.9, +47.7
     - 0
     - +7.5, +16.0
     - 0
     - 0
     - 23,655 and 479, 5,610 and 164
     - 2,760, 749
   * - `r14 <r14_metal_eco.rst>`_
     - ECO slice, ECO top, metal only
     - sign-off
     - +15.5, +47.2
     - 0
     - +7.6, +16.0
     - 0
     - 0
     - 23,655 and 479, 5,610 and 164
     - 2,760, 749
   * - `r15 <r15_release_1_1.rst>`_
     - slice, ECO slice, top, from a fresh clone (release 1.1 candidate)
     - sign-off with release bars; ECO slice failed gatesim on a time-out
     - +18.9, +15.5, +47.7
     - 0
     - +7.5, +7.6, +16.0
     - 0
     - 0
     - 23,655 and 479 a slice, 5,610 and 164 at the top
     - 2,760, 2,760, 749
   * - `r16 <r16_release_1_1.rst>`_
     - slice, ECO slice, top, ECO top, from a fresh clone (release 1.1, ``bb3ab06``)
     - sign-off with release bars, own checks, view check
     - +18.9, +15.5, +47.7, +47.2
     - 0
     - +7.5, +7.6, +16.0, +16.0
     - 0
     - 0
     - 23,655 and 479 a slice, 5,610 and 164 at the top
     - 2,760, 2,760, 749, 749
   * - `r17 <r17_derivative_size.rst>`_
     - top, 96 registers a slice, slice at 445 rows
     - routing
     - 
     - 
     - 
     - 0
     - 16 router markers, 21 after repair
     - 5,857
     - 728
   * - `r17 <r17_derivative_size.rst>`_
     - slice, top, 96 registers a slice, slice at 446 rows
     - routing (the flow's timing)
     - +25.6, +37.3
     - 0
     - +8.9, +14.3
     - 0
     - 0, 0
     - 17,187 and 468, 5,709 and 164
     - 1,980, 688
   * - `r18 <r18_derivative_signoff.rst>`_
     - slice, top, 96 registers a slice
     - sign-off with ``--record``, own checks, view check
     - +26.7, +38.3
     - 0
     - +8.3, +13.1
     - 0
     - 0, 0
     - 17,655, 5,873 (spares included)
     - 2,028, 706
   * - `r19 <r19_derivative_eco.rst>`_
     - ECO slice, ECO top, 96 registers a slice, metal only
     - sign-off with ``--record``, own checks, view check
     - +13.2, +38.0
     - 0
     - +5.1, +13.1
     - 0
     - 0, 0
     - 17,655, 5,873 (spares included)
     - 2,028, 706
   * - `r20 <r20_release_1_2_size96.rst>`_
     - slice, ECO slice, top, ECO top, 96 registers a slice, from a fresh clone of ``498b57d``
     - sign-off with release bars, own checks, view check
     - +26.7, +13.2, +38.3, +38.0
     - 0
     - +8.3, +5.1, +13.1, +13.1
     - 0
     - 0
     - 17,655 a slice, 5,873 at the top (spares included)
     - 2,028, 2,028, 706, 706
   * - `r21 <r21_release_1_2_size128.rst>`_
     - slice, ECO slice, top, ECO top, 128 registers a slice, from a fresh clone of ``498b57d`` (release 1.2)
     - sign-off with release bars, own checks, view check
     - +18.9, +15.5, +47.7, +47.2
     - 0
     - +7.5, +7.6, +16.0, +16.0
     - 0
     - 0
     - 23,655 and 479 a slice, 5,610 and 164 at the top
     - 2,760, 2,760, 749, 749

   * - `r22 <r22_grade_path_classes.rst>`_
     - slice, top and flat, r17's 96-register layouts timed at 1,111 ps
     - timing of routed layouts
     - -37.9, -26.7, -27.6
     - -4,474.7, -1,079.2, -567.6
     - +30.4, +43.6, -1.3 at SS
     - 
     - 
     - 
     - 

   * - `r23 <r23_grade_closure.rst>`_
     - slice and top of the 900 MHz grade, runs A0 to A5
     - routing, flat timing of the flow's outputs
     - +25.3 (slice), +54.7 (top), +71.8 (flat), A5
     - 0
     - +7.3, +15.5, +7.2
     - 0
     - 0
     - 16,238 and 600 a slice, 5,638 and 164 at the top
     - 1,954 and 750
   * - `r25 <r25_release_1_3.rst>`_
     - slice, ECO slice, top, ECO top of the 900 MHz grade, from a fresh clone of ``d3beb1b`` (release 1.3)
     - sign-off with release bars, own checks, view check
     - +27.1, +26.2, +56.8, +56.8
     - 0
     - +7.2, +7.2, +15.4, +15.4
     - 0
     - 0
     - 16,838 a slice, 5,802 at the top (spares included)
     - 2,015, 2,015, 769, 769
   * - `r26 <r26_power_breakdown.rst>`_
     - all twelve levels of releases 1.2 and 1.3
     - power on the workload alone, broken down by kind of cell
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r27 <r27_gated_layouts.rst>`_
     - every level of the three builds with gated macro clocks, runs B1 to B5
     - routing, sign-off's slack and power checks alone
     - +21.7, +26.6, +28.2 (slices of 128, 96 and 900 MHz, B3), +46.8 (900 MHz top, B3)
     - 0
     - +7.6, +9.3, +6.6, +14.2 (B3); 128 ECO slice -0.4 (B3), +7.8 in the flow (B4)
     - 0
     - 0
     - 24,052, 17,743, 16,970 a slice (B4)
     - 2,760.6, 2,053.2, 2,026.0 a slice (B4)
   * - `r28 <r28_release_1_4_runs.rst>`_
     - release runs toward release 1.4 from a fresh clone of ``b49c6f5``: the 96-register build, then the 900 MHz grade (tops fail DRC)
     - sign-off with release bars, own checks, view check
     - +26.6, +24.9, +42.4, +42.4; +28.2, +29.0, +46.8, +46.8
     - 0
     - +9.3, +6.5, +13.6, +13.6; +6.6, +6.7, +14.2, +14.2
     - 0
     - 0
     - 17,743 a slice, 5,722 at the top (spares included)
     - 2,053.2 a slice
   * - `r29 <r29_kept_offer_rp_reset.rst>`_
     - every level of the three builds with the kept offer and the ordered register-port reset
     - sign-off with release bars, own checks, view check
     - +8.6, +7.3, +64.1, +63.9; +26.0, +26.8, +54.1, +54.1; +20.7, +20.4, +30.7, +31.7
     - 0
     - +8.7, +7.1, +12.3, +12.3; +4.3, +6.0, +14.2, +14.2; +7.5, +6.5, +12.5, +12.5
     - 0
     - 0
     - 24,154, 17,732, 17,089 a slice; 5,866, 5,659, 6,092 at the top (spares included)
     - 2,752.5, 2,059.1, 2,038.2 a slice
   * - `r30 <r30_request_fields.rst>`_
     - the tops of the three builds with the register port's request fields kept through ``rp_rst_n``,
       the 900 MHz top's core-side input hold timed from the slices' registers, every level signed off
     - sign-off with release bars, own checks, view check
     - +8.6, +7.3, +45.7, +45.3; +26.0, +26.8, +50.7, +50.7; +20.7, +20.4, +35.0, +35.0
     - 0
     - +8.7, +7.1, +15.5, +15.5; +4.3, +6.0, +14.1, +14.1; +7.5, +6.5, +14.9, +14.9
     - 0
     - 0
     - 6,147, 5,730, 6,783 at the top (spares included)
     - 752.3, 761.9, 850.7 at the top

Pictures: ``slice_place.png`` and ``top_place.png`` (placement, release
1.0), ``slice_route.png`` and ``top_route.png`` (routed), each written
from the stage's DEF by ``flow/common/picture.tcl``, and
``slice_spares.png`` and ``top_spares.png`` (the spares by group, those that
the ECO takes over marked), written by ``flow/common/spare_picture.py``. The
routed and spare pictures of every build are those of r30's layouts.
``make pictures`` writes the last four, ``make SIZE=96 pictures`` the
derivative's four, named with ``_96`` (r17), and ``make SIZE=96 GRADE=900
pictures`` the 900 MHz grade's, named with ``_96_900`` (r23). ``signoff.csv`` holds the figures
of the last recorded sign-off runs, as the sign-off command's ``--record``
writes them.
