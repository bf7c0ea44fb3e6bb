r17: size and floorplan of the 96-register derivative
=====================================================

The derivative is the same RTL with the 96-register header
(``rtl/size96/prs_config.vh``), built by ``make SIZE=96`` into
``build/prs_slice_96`` and ``build/prs_top_96`` with the unchanged layout
scripts. The 128-register build picks ``rtl/size128/`` and rebuilt its four
final DEFs byte for byte equal to those of a fresh build of release 1.1
(bb3ab06) on the same machine, before and after the floorplan change below.

Slice
-----

Synthesis gave 15,511 cells, 1,117 of them registers (20,358 at 128
registers in r01). The floorplan script derives the core from the cell area
after the scan swap::

    floorplan: cells 1836.2 um2, macros 702.2 um2, core 5997.3 um2 in 445 rows
    floorplan: 1 rows added to put the north edge midway between M4 tracks
    floorplan: die 51.084 x 120.420 um, core 50.004 x 120.420 um

The three log macros stand in one column on the east edge (x 42.174 um, y 0,
28.08 and 56.16 um, R0, pins facing west). The floorplan check at placement
passes every item::

    PASS utilization            45.70% of 50.004 x 120.420 um, target 46 +- 1
    PASS macro_orientation      3 fakeregfile_64x64, R0
    PASS pin_channel            10.0 um west and 2.0 um above the column, 0 rows, blockage present, 0 cells
    PASS walk_density           36.2% in the 8 um band beside the channel, limit 60%
    PASS scan_chains            chain lengths 0:574 1:574, 1148 of 1148 scan flops

The die of 6,151.5 um2 is below the specification's ceiling of 6,500 um2, so
no outline item is pending. The slice routes with no router marker; the
flow's own timing of the final database gives +25.6 ps setup at SS and
+8.9 ps hold at FF, with 17,187 cells of which 468 are spares.

Top, and the pin edge
---------------------

The first top route, with the slice at 445 rows, ended with 16 router
markers and 21 after the repair round, so the final stage refused to
extract parasitics::

    Viol/Layer          M4     M5     M6
    Metal Spacing        5      7      4
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Every marker lay at a slice's pin edge, between a top wire and the slice's
own wires in the 1 um band that the abstract keeps open. The M4 tracks run
at 12 + 48k nm in both levels, and the slices sit 540 nm (11.25 pitches) up
in the top, so every slice track lies 12 nm off a top track. With 445 rows
the slice's edge (120,150 nm) lay 42 nm above its last M4 track and 6 nm
below the next. Its last wires below the pins then ended at 120,072 nm, and
the top's M4 track at 120,096 nm (slice coordinates), the one that the
router took to reach the pins, ran 12 nm from them. At 128 registers (590
rows) the edge lies midway (24 nm) between two M4 tracks, and that layout
never had such a marker.

The fix is in the slice floorplan: after the core is sized it adds rows,
one at a time, until the north edge lies midway between two M4 tracks of
the slice's own grid, which it reads from the block. The 128-register slice
already meets that and keeps its 590 rows. The derivative gets 446 rows,
0.1 point less utilization. With it the top's placement of the slices puts
every pin edge at the same phase of the top's M4 grid as at 128 registers,
in both rows (R0 and MX).

The top's outline then follows from the slice::

    floorplan: bounding box 402.432 x 265.680 um, notch corner at 201.216 132.840
    floorplan: channels 11.988, spine 11.880, hub 63.072 with 12.000 channels, west column 12.000, east column 11.988 um

and its floorplan check at global placement passes every item, including::

    PASS spine_west         274 nets cross x = 126.157 um against 434 M4 and M6 tracks, 63.1% (limit 70%)
    PASS spine_east         284 nets cross x = 213.215 um against 434 M4 and M6 tracks, 65.4% (limit 70%)

The bounding box of 106,918 um2 is below the ceiling of 112,400 um2. The
route ends with no marker, and the flow's timing of the final database gives
+37.3 ps setup at SS and +14.3 ps hold at FF.

.. list-table:: Before and after the pin-edge rule
   :header-rows: 1

   * - Figure
     - 445 rows
     - 446 rows
   * - Slice die (um2)
     - 6,137.7
     - 6,151.5
   * - Slice utilization at placement
     - 46.04%
     - 45.70%
   * - Top router markers after routing / after repair
     - 16 / 21
     - 0 / 0
   * - Top bounding box (um2)
     - 106,701
     - 106,918

Pictures of the routed layouts: ``slice_96_route.png`` and
``top_96_route.png``; the spares, and those that the walk ECO takes, in
``slice_96_spares.png`` and ``top_96_spares.png``.

Not run here: sign-off, the own checks at 96 registers and the hand-off
views, which follow in r18 and r19.
