r08: the walk ECO on the routed slice
=====================================

The ECO revision changes only the walk logic (``eco/prs_slice_walk.patch``).
``make eco-slice`` synthesizes the patched RTL with the base's script and
settings, compares every register of ``u_walk`` between the two netlists,
copies the cones of those that changed into the base slice's final
database, sweeps the gates that are left without a load, and reroutes the
touched nets. Every base cell stays locked while the new ones are
legalized. ``make eco-report`` compares the final DEF with the base's, and
``make equiv-slice-eco`` proves the layout netlist equal to the patched RTL.

Six ``walk_from`` registers differed in structure but computed the same
function on every input, so they were left alone. Fourteen registers
changed (``head``, ``read_address``, ``read_enable`` and ``busy``), and the
seven flops of the held flush entry went, with their scan stages bypassed.

::

    eco_patch: 14 pins of 14 registers change, 7 registers removed, 0 added
    eco_patch: 71 cells added, 122 removed, 4 chain loads bypassed
    eco: round 2 on extracted wires, setup 6.7 ps, hold 3.8 ps
    PASS gates 89 <= 150, flops 0 <= 4, moved 0 <= 200, clock tree and macros unchanged

Two faults were found and fixed on the way. The first patch reused base
nets by their synthesized names, and the equivalence check found
``rsp_log_head[0]`` different, because the base flow's repairs had rebuilt
logic under some of those names. The patch now matches nets by their
structure in the layout netlist itself, and the check passes. The first
placement also held the new cells to the walk band, whose top is the macro
column's, while the walk registers stand above it. Setup then missed by
713 ps on placement estimates, so the cells now go to the centroid of what
they connect to. The repair that follows touches only new cells. Its
estimates read up to 20 ps better than extracted wires, so a second round
repairs on the extracted wires, with the base flow's 6 ps of hold margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r07)
     - ECO
   * - Setup WNS, SS (ps, flow report)
     - +13.8
     - +10.9
   * - Hold WNS, FF (ps, flow report)
     - +7.8
     - +10.5
   * - Setup WNS, SS (ps, sign-off)
     - +16.0
     - +11.5
   * - Hold WNS, FF (ps, sign-off)
     - +7.4
     - +9.3
   * - Static IR drop (sign-off, whole run of r11's seed)
     - 0.83%
     - 0.83%
   * - Power on the workload
     - 23.48 mW
     - 23.48 mW
   * - Gates added
     -
     - 89 (71 from the patch, 18 from repair)
   * - Cells removed
     -
     - 122 (7 flops)
   * - Existing cells moved or resized
     -
     - 0
   * - Nets rerouted (sign-off's frozen check)
     -
     - 342
   * - Run time, synthesis to GDS
     -
     - 100 s

Sign-off ran in parts on the ECO slice (``signoff/prs_slice_eco.toml``):
frozen, equiv, rtl and structure passed, as did slack, electrical, clocks
and routing. The scan trace of ``tests/scan/scan_chains.tcl`` on the ECO
netlist found two whole chains of 735 and 727 flops.

::

    PASS  frozen       6 of 6 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  slack        36 of 36 items passed, 340 s
    PASS  clocks       10 of 10 items passed, 688 s
    PASS  routing      6 of 6 items passed, 206 s

The frozen check allows the seven removed flops in the clock tree.
Placement is not kept there, since the 115 swept gates count as removed
cells. The bench, mutants, coverage, DRC, LVS, power, IR and the goals were
not run in this record; the whole runs of the ECO slice that followed (on
the working build, and in r11 from a fresh clone) passed every check. The procedure that clocks and stitches a new flop
was not exercised, since this patch adds none.
