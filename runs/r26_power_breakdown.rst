r26: power breakdown of the released layouts
============================================

Sign-off's power check ran alone (``--only power``, each with its own
``--out``) on the layouts of release 1.3 and of release 1.2 as rebuilt at
``d3beb1b``, all twelve levels, and ``flow/power_breakdown.py`` split each
figure by kind of cell from the check's ``power/instances.tsv``. The log
macro's view states internal energy on its two clock pins alone (1.345 pJ an
edge), so a macro's internal power is the power of its clock pins. Sign-off
adds 0.6 mW a macro from the limits for IR analysis, shown apart. At the top
each slice counts at its own run's figure. The release 1.2 tops' runs read
slice reports that were no whole runs, so they counted the top's own cells
alone, and the script adds each slice at its breakdown. Every total equals
the release figure.

.. list-table:: Power on the workload (TT, mW)
   :header-rows: 1

   * - Level
     - Macro clock pins
     - Macro power from the limits
     - Clock tree
     - Registers
     - Combinational
     - Leakage
     - Total
   * - ``prs_slice``
     - 18.30
     - 2.40
     - 0.75
     - 1.29
     - 0.22
     - 0.59
     - 23.55
   * - ``prs_slice_eco``
     - 18.30
     - 2.40
     - 0.75
     - 1.29
     - 0.23
     - 0.59
     - 23.56
   * - ``prs_top``
     - 146.38
     - 19.20
     - 6.51
     - 10.98
     - 2.24
     - 4.76
     - 190.07
   * - ``prs_top_eco``
     - 146.38
     - 19.20
     - 6.52
     - 10.98
     - 2.29
     - 4.76
     - 190.14
   * - ``prs_slice_96``
     - 13.72
     - 1.80
     - 0.53
     - 0.99
     - 0.15
     - 0.43
     - 17.63
   * - ``prs_slice_96_eco``
     - 13.72
     - 1.80
     - 0.53
     - 0.99
     - 0.16
     - 0.43
     - 17.63
   * - ``prs_top_96``
     - 109.78
     - 14.40
     - 4.84
     - 8.55
     - 1.65
     - 3.46
     - 142.69
   * - ``prs_top_96_eco``
     - 109.78
     - 14.40
     - 4.85
     - 8.56
     - 1.69
     - 3.46
     - 142.74
   * - ``prs_slice_96_900``
     - 14.51
     - 1.80
     - 0.57
     - 1.06
     - 0.17
     - 0.44
     - 18.54
   * - ``prs_slice_96_900_eco``
     - 14.51
     - 1.80
     - 0.57
     - 1.06
     - 0.17
     - 0.44
     - 18.55
   * - ``prs_top_96_900``
     - 116.10
     - 14.40
     - 5.19
     - 9.13
     - 1.83
     - 3.51
     - 150.16
   * - ``prs_top_96_900_eco``
     - 116.10
     - 14.40
     - 5.19
     - 9.14
     - 1.88
     - 3.51
     - 150.22

The rest of the macros (their output nets' switching) is 0.00 mW at every
level, so the column is left out. The macro clock pins take 78% of each
level: 4.57 mW a macro at 850 MHz and 4.84 mW at 900 MHz, every pin clocked
every cycle. The rest of the logic (clock tree, registers, combinational
cells) is 2.3 mW of a 128-register slice and 1.7 mW of a 96-register slice.
A walk reads on only a few cycles of the workload and the drain logs no
group, so both clock pins idle most of the run.

The breakdown was made with::

    signoff run signoff/LEVEL.toml --only power --out OUT -j 4
    python3 flow/power_breakdown.py LEVEL=OUT[,SLICE_OUT] ...

``power_breakdown.py`` stops when a row's parts do not add up to its total
(seen on a copy of ``instances.tsv`` with one total raised by 1 mW) and when a
top is named without its slice's run.
