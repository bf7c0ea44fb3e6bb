Integration notes
=================

Bagpipe-PRS is delivered as one hardened top (``prs_top``) that contains
eight copies of one hardened slice (``prs_slice``). You place the top beside
the rename map table, which fills the notch at the north-east corner of its
L-shaped outline. This page lists what you need to place, connect, time and
power it.

Views
-----

``make`` builds the views of both levels under ``build/``. Nothing built is
committed, so you rebuild them from a checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
   * - Layout (GDS)
     - ``build/prs_slice/final.gds``
     - ``build/prs_top/final.gds``
   * - Abstract (LEF)
     - ``build/prs_slice/views/prs_slice.lef``
     - ``build/prs_top/views/prs_top.lef``
   * - Timing (Liberty, SS, TT and FF)
     - ``build/prs_slice/views/prs_slice_CORNER.lib``
     - ``build/prs_top/views/prs_top_CORNER.lib``
   * - Netlist
     - ``build/prs_slice/final.v``
     - ``build/prs_top/final.v``
   * - Parasitics (SPEF)
     - ``build/signoff/prs_slice/parasitics/CORNER.spef``
     - ``build/signoff/prs_top/parasitics/CORNER.spef``
   * - Constraints (SDC)
     - ``constraints/prs_slice_func.sdc``, ``constraints/prs_slice_shift.sdc``
     - ``constraints/prs_top_func.sdc``, ``constraints/prs_top_shift.sdc``

Each Liberty view is written in a session with only its own corner loaded,
from an SDC without driving cells, so that the fast view carries fast
clock-to-output delays and the clock port's driver is not counted twice.

Placement and pins
------------------

The top's outline is the bounding box less its north-east quarter. Pins sit
on the edge that faces their partner: rename, grant and allocation pins on
the two notch edges, commit, flush, the core clock and its reset on the south
edge under the hub, the register port on the west edge, and scan on the south
edge. The pin order of each edge is the one in the top's LEF.

Signals use M2 to M7. M8 and M9 carry the supply mesh, and the top must be fed
on its M9 straps, one VDD and one VSS bump in each 50 um square. The static
IR-drop budget of 3% is split 2% to the top's grid and 1% inside each slice.

Clocks and resets
-----------------

``core_clk`` runs at 1.176 ns and ``rp_clk`` at 5.0 ns, asynchronous to each
other. In scan shift both run at 10 ns with ``scan_en`` high. Each domain has
an active-low reset that may be asserted at any time. Inside the unit it
passes a two-flip-flop synchronizer and two more plain flip-flops, so it
takes effect two edges after it is asserted and ends four edges after it is
released (renames are first accepted at the fifth core edge). Hold each
reset low for at least four edges of its clock at power-up. A core reset
alone does not disturb a register-port access that has already been
acknowledged.

Port budgets in ``func`` count from the mean clock arrival at the unit's
registers: rename inputs 470 ps, grant and allocation outputs 470 ps, commit
and flush inputs 640 ps, register-port inputs and outputs 2.5 ns of
``rp_clk``. The rename map table and the core must meet these at their side.

Revisions
---------

Two revisions ship: the base revision, which holds a flush that arrives
during a walk until the walk ends, and the ECO revision, which retargets the
walk at once for an older flush and drops a younger one. In both, a flush
into the range of groups that a finished walk has undone is dropped until
new groups take those tags again. They have the same ports, outline, pins
and timing budgets.
