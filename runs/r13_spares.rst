r13: spare cells in the base revision
=====================================

Both levels now carry spare cells, so that a later change such as the walk
ECO can go in through the metal layers alone. The base flow inserts them
right after global placement, before the scan chains are stitched
(``flow/prs_slice/place.tcl``, ``flow/prs_top/place.tcl``, with the
commands in ``flow/common/spares.tcl``). Each group is a row of plain
``place_inst`` commands at a place found by query (the walk registers'
bounding box, each log macro, the steering and offer logic, each slice's
pin edge along the spine). The gates' inputs go to a tie-low cell of their
group, and gates and tie nets are kept from repair with ``dont_touch``. The
spare flops are left free, so the clock tree takes them as leaves and the
chain stitch puts them in the scan chains. The base RTL did not change.
The specification's physical plan (Spare cells) gives the kinds, counts,
places and the reasons.

.. list-table:: Spares placed (``reports/place.spares`` of each level)
   :header-rows: 1

   * - Kind
     - Slice
     - Top
   * - ``AND2x2``
     - 40
     -
   * - ``AO21x1``
     - 72
     - 16
   * - ``AO22x1``
     - 48
     - 8
   * - ``BUFx2``
     - 60
     - 24
   * - ``BUFx4``
     - 4
     - 24
   * - ``INVx1``
     - 40
     - 16
   * - ``MAJx2``
     - 16
     -
   * - ``NAND2x1``
     - 26
     - 16
   * - ``NOR2x1``
     - 26
     - 16
   * - ``OA21x2``
     - 32
     - 8
   * - ``OA22x2``
     - 8
     -
   * - ``OR2x2``
     - 24
     -
   * - ``XNOR2x1``
     - 2
     - 4
   * - ``SDFHx1`` (flops)
     - 32
     - 16
   * - ``TIELOx1`` (ties)
     - 49
     - 16
   * - All, area
     - 479, 50.0 um2
     - 164, 18.2 um2

The slice's 479 spares are 2.0% of its 24,134 placed cells and 1.8% of its
2,760 um2 of cell area. They take 0.63 of the 46.95 points of utilization,
so the function's cells alone fill 46.32% of the core, against 46.13% in
release 1.0. The top's 164 spares are 2.8% of its 5,774 cells and 2.4% of its
749 um2 of cell area.

Sign-off of the slice (``make signoff-slice SIGNOFF_ARGS="--seed 2112
--record -j 10"``):

::

    PASS  drc          3 of 3 items passed, 710 s
    PASS  ir           2 of 2 items passed, 858 s
    PASS  mutants      2 of 2 items passed, 902 s
    SIGNOFF PASS prs_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

A first run of the same command failed ``rebuilt``, because the hand-off
pin order had not yet been built in that work folder; ``make handoff
REV=all`` came first in the second run. No sign-off check objected to a
spare.

.. list-table:: Base revision, release 1.0 (r09) and with spares (r13), sign-off figures
   :header-rows: 1

   * - Figure
     - Slice, 1.0
     - Slice, r13
     - Top, 1.0
     - Top, r13
   * - Setup at SS (ps)
     - +16.0
     - +18.9
     - +55.5
     - +47.7
   * - Hold at FF (ps)
     - +7.4
     - +7.5
     - +18.1
     - +16.0
   * - Static IR drop
     - 0.84%
     - 0.83%
     - 1.35%
     - 1.35%
   * - Utilization, routed
     - 46.13%
     - 46.95% (46.32% without spares)
     -
     -
   * - Cells, function and spares
     - 23,654
     - 23,655 and 479
     - 5,318
     - 5,610 and 164
   * - Cell area (um2)
     - 2,695.6
     - 2,760.3 (50.0 of it spares)
     - 678.1
     - 748.8 (18.2 of it spares)

The layout flow's own figures for the same databases: slice setup +18.4 ps
and FF hold +7.4 ps, top +38.3 ps and +16.0 ps.

The top's first sign-off failed two checks, and each had its own cause:

* ``structure`` found 72 spare inputs undriven (``spare_offer_10.A`` and
  on). A group whose pins need two tie cells got none for its last run,
  because the loop compared each cell with the group's last instance after
  the first tie cell had been appended to the same list. The slice's groups
  happened to end on a full run, so only the top showed it. With the fix
  the top has four more tie cells and the slice's layout is the same byte
  for byte.
* ``rebuilt`` found the top's pin order changed against the one committed
  with release 1.0: the pin placer had swapped 143 commit and flush pins
  on the south edge, since its choice among equal places follows the
  netlist, which synthesis maps against the slice's timing views. The
  floorplan now places the south and west pins from the committed order.

That layout left routing at +17.1 ps of setup at SS, on a rename path from
``rn_share_preg[17]`` through the steering logic into
``u_steer.req_share_rank[12]``, above the 15 ps to which the routed
database was repaired. Repairing it to 40 ps gave +38.3 ps, with 195 more
cells (5,610 against 5,415) and no router marker.

Sign-off of the top (``make signoff-top SIGNOFF_ARGS="--seed 2112
--record -j 10"``):

::

    PASS  structure    7 of 7 items passed, 34 s
    PASS  ir           2 of 2 items passed, 436 s
    PASS  mutants      2 of 2 items passed, 1123 s
    PASS  drc          3 of 3 items passed, 1535 s
    SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, faults, record
