r30: the register port's request fields kept through rp_rst_n
==============================================================

Since r29, the ``rp_clk`` side of the register port stops at the fall of
``rp_rst_n``, while the core side takes the reset two ``core_clk`` edges
later. Until then the core side can still start the access that the reset
abandons. The ``rp_clk`` side cleared write, address and write data at its
first edge after the fall, so a start in that window could read the cleared
fields. In ordinary traffic the core side starts an access three
``core_clk`` edges after ``request_q`` rises, before the next ``rp_clk``
edge, so only a core reset that delays the start opens the window. There
the start can come at any phase of ``rp_clk``, and where the ``rp_clk`` edge
falls inside the capture window of the start, each bit is taken old or new.
An abandoned write of ``FLUSHES`` could then clear ``ERROR[0]``, and a write
to the unlisted 0x014 could act as a write of ``CONTROL``.

The three fields now have no reset and load only when a request is
accepted, which the reset blocks (``918ade5``). The read data needed no
change, because the core side clears it only after the ``rp_clk`` side has
stopped taking it. The crossing reasons of the six top configurations, the
comments of the tops' functional and shift constraints, the specification
(Reset) and the interface (In reset) were brought in line.

The change reaches only the top, in every build and both revisions. The
work tree at ``918ade5`` built the three builds (``make [SIZE=96
[GRADE=900]] THREADS=8 handoff REV=all``, 3 min each, since the slices'
stages were current). Only the tops were laid out again. The slices' GDS
files were merged again from their unchanged DEFs, and every slice was
signed off again, because a top's levels check needs its slices' runs on
the same GDS and RTL. Sign-off then ran one whole run at a time, each level
with the release bars (``SIGNOFF_ARGS="--release --seed 2112 -j 12"``).

Test
----

The register-port reset test now compares the write bit, the address and,
for a write, the write data at every access start of the core side with
those of the last request that the ``rp_clk`` side accepted. A third sweep
of 7,920 trials delays a read of ``GROUPS``, a write of ``FLUSHES`` and a
write of 0x014 with a core reset of 0.4, 1.2 or 3.1 ns, so that the core
side starts them again at edge ``X``, and drops ``rp_rst_n`` from 0.386 ns
after ``X`` to 3.914 ns before it, at 20 phases of ``rp_clk``:

.. list-table::
   :header-rows: 1

   * - RTL
     - 128 registers
     - 96 registers
   * - fields cleared in reset (``918ade5~1``)
     - FAIL, 2,160 misses in 15,279 trials, all field compares in the third sweep
     - FAIL, the same 2,160 misses
   * - fields without reset (``918ade5``)
     - PASS, 15,279 trials
     - PASS, 15,279 trials

The misses are the 720 trials of each access whose start at ``X`` follows
the first ``rp_clk`` edge after the fall, for example::

    regport_reset: FAIL read of 0008, core pulse 0.4 ns, X 0.042 ns after rp_clk, fall 0.114 ns before X:
        core edge 1129700 at 1331760.042 ns started a read of 0000, data 0, after a read of 0008, data 0 was accepted

The simulator has no delays, so the test sees the cleared fields but never
a mix of old and new bits. The self-test (``make regport-reset-test``, in
CI) gained a faulty copy that clears the fields in reset again, which must
fail on the field compare. It runs the good design and its four copies side
by side, in 7 min 15 s at 128 registers.

Layouts
-------

.. list-table:: Flow's final report of the tops (ps)
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold FF
     - Setup at global route, before repair
   * - ``prs_top``
     - +41.3
     - +15.9
     - -85.3
   * - ``prs_top_96``
     - +37.1
     - +15.2
     - -53.5
   * - ``prs_top_96_900``, first layout
     - +41.5
     - +14.2
     - -39.9
   * - ``prs_top_96_900``, kept (``8974fa5``)
     - +34.4
     - +15.4
     - -41.4

Every top routed with 0 router markers. Each ECO top again kept its base
top's layout byte for byte (sha256 d0ed5377, 9b157c68 and, for the kept
900 MHz layout, bbee90a3, named in ``signoff/pending``). The pins of every
level are unchanged.

900 MHz port hold
-----------------

The grade's own checks judge port hold in flat timing from two references,
the top's own registers and the mean clock arrival over every register
(Bagpipe-PRS specification, Clock distribution at 1.111 ns). The first 900
MHz top passed sign-off, but its flat timing failed from the second
reference::

    flat_timing: FAIL, hold of port group rename is -0.8 ps in ports_SS.txt

The path runs from ``rn_share_preg[20]`` through its input buffer and one
AND4 into ``u_steer.req_share_valid[10]``, clocked at 392 ps, while the flat
reference (a slice register) arrives at 305 ps early. From the top's own
registers, which sign-off and the layout use, the same group keeps +35.3
ps, so the layout's hold repair never saw it. In that flat run the
reference came 137 ps after the early arrival at ``u_slice_0/core_clk``.

The grade's layout constraints now take the minimum delays of ``rn_*``,
``cm_*`` and ``fl_*`` from that pin plus 130 ps (``8974fa5``). In a session
with the first routed top, the worst of these paths kept +42.9 ps from the
top's own registers and +72.5 ps with an offset of 197 ps, so about +5.5 ps
with 130, and the setup of the same ports did not change. The routed stage's
hold repair then found 60 endpoints below its 15 ps margin and inserted 934
buffers, so the top grew from 5,676 to 6,783 cells and from 753.2 to 850.7
um2 of cell area. Flat timing now gives:

.. list-table:: Flat port hold of the 900 MHz top, reference over every register (ps)
   :header-rows: 1

   * - Group
     - First layout, SS
     - First layout, FF
     - Kept layout, SS
     - Kept layout, FF
   * - rename
     - -0.8
     - +8.0
     - +73.3
     - +37.8
   * - commit and flush
     - +5.5
     - +6.4
     - +90.8
     - +49.8

The margin is far more than the check needs. The same offset applies at
FF, and hold repair built long chains of small buffers on few endpoints;
neither was examined further in this run. The layout's comment was then
corrected, and the rebuilt DEF was the same byte for byte (bbee90a3), so
the sign-off runs below stand for ``8974fa5`` and after.

Verdicts
--------

Each build's slice, ECO slice, top and ECO top ran whole, in that order for
each build, one run on the machine at a time. The tops' figures were
written first by recording runs (``--only
bench,placement,routing,size,exceptions,constrained,slack,power
--record``), after both of their slices had passed::

    SIGNOFF PASS prs_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS prs_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF FAIL prs_top_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, faults
    SIGNOFF PASS prs_slice_96: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_96_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS prs_top_96: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF FAIL prs_top_96_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, faults
    SIGNOFF PASS prs_slice_96_900: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_96_900_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS prs_top_96_900: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF FAIL prs_top_96_900_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, faults

The 900 MHz lines are those of the kept layout, recorded and run again
after ``8974fa5``. Each ECO top fails only where its layout equals its
start, as listed in ``signoff/pending``::

    error run: frozen.start is the final layout itself [open: tool: ...]

and ``make [SIZE=96 [GRADE=900]] eco-top-unchanged`` passed in every build.
The listed tool rows were tried again in every build, with the same stop.

Figures
-------

.. list-table:: Sign-off figures (slice, ECO slice, top, ECO top)
   :header-rows: 1

   * - Figure
     - 128 registers
     - 96 registers
     - 96 at 900 MHz
     - Before (r29)
   * - Setup at SS, ``func`` (ps)
     - +8.6, +7.3, +45.7, +45.3
     - +26.0, +26.8, +50.7, +50.7
     - +20.7, +20.4, +35.0, +35.0
     - tops: +64.1, +63.9; +54.1, +54.1; +30.7, +31.7
   * - Hold at FF, ``func`` (ps)
     - +8.7, +7.1, +15.5, +15.5
     - +4.3, +6.0, +14.1, +14.1
     - +7.5, +6.5, +14.9, +14.9
     - tops: +12.3; +14.2; +12.5
   * - Power on the workload (mW, estimate)
     - 6.70, 6.71, 55.29, 55.34
     - 4.98, 4.99, 41.58, 41.63
     - 5.14, 5.15, 43.02, 43.08
     - tops: 55.21; 41.60; 43.04
   * - Static IR drop of the top (estimate)
     - 0.45%
     - 1.05%
     - 0.43%
     - 0.40%, 0.38%, 0.55%
   * - Placed cells of the top
     - 6,147
     - 5,730
     - 6,783
     - 5,866, 5,659, 6,092
   * - Mutants of the top, all / control (seed 2112)
     - 97%, 95%
     - 97%, 95%
     - 97%, 95%
     - 93%, 95%

The slices' figures equal r29's, since their layouts did not change. The
128-register top lost 18.4 ps of setup: its worst path now runs from
``u_regs.req_probe_index[4]``, clocked at 475 ps through 13 levels of the
top's tree, into ``u_slice_4``, whose view asks 538.6 ps of setup. The
96-register top's IR drop rose to 1.05% at ``clkbuf_9_2__f_core_clk`` in
the spine's rows (y 120.15 to 122.31 um), within the 2% limit; the cause
was not traced further. The top's mutants run on the new RTL left two
survivors at 128 registers: a share-rank bit of ``u_slice_0.u_grant``,
which ``share_rank_three`` catches, and ``u_grant.group`` stuck at 1 as the
condition of ``write_address <= head`` in ``u_slice_7.u_log``, which leaves
the address equal whenever a write follows and so has no effect at the
ports.

Own checks
----------

``make checks``, ``make checks CHECKS_REV=eco``, ``make check-handoff
REV=all``, ``make eco-report`` and ``make eco-top-unchanged`` passed in
every build on these runs' outputs, the 900 MHz build's on the kept
layout. Flat timing over both levels (ps; the last two columns are the
worst port setup and hold from the mean arrival over every register)::

    128   func SS   54.7  0.0  28.7  0.0   78.3  -5.0     func FF  425.2  0.0   8.7  0.0  294.9   2.9
    96    func SS   51.1  0.0  28.3  0.0   60.1  23.0     func FF  435.8  0.0   8.3  0.0  305.9  14.7
    900   func SS   47.4  0.0  28.3  0.0   69.6  10.5     func FF  384.0  0.0   7.5  0.0  232.2  10.5

Port hold is judged only in the 96-register builds. At 128 registers the
-5.0 ps is ``scan_in[8]`` into the scan input of ``u_alloc.al_preg[47]``,
reported only. The ECO revision gave +53.7 / +8.8, +51.1 / +8.5 and +47.4 /
+7.7 ps. The macro clocks lead the registers as in r29 (SS 79.4 to 106.3,
67.0 to 82.6 and 69.2 to 82.8 ps), with macro-input hold of +29.9, +29.3 and
+25.7 ps at FF. The SLVT share is 17.6%, 21.3% and 21.8% in the slices and
2.4%, 2.6% and 2.2% at the tops. The walk ECO takes 134, 141 and 116 spare
gates and no flop.

Not run
-------

* No release run from a fresh clone was made, so release 1.4 is not tagged.
* The register-port reset test has no delays, so it shows cleared fields
  but never a mix of old and new bits, and its self-test ran at 128
  registers only.
* The 900 MHz top's hold margin on the core-side inputs and its 934 hold
  buffers were not reduced; a reference at SS alone was not tried.
* The causes of the 128-register top's lower setup and of the 96-register
  top's higher IR drop were not traced beyond the paths and spots named
  above.
