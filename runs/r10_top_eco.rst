r10: the top with the ECO slice
===============================

The ECO revision's top starts from the base top's routed database and takes
the ECO slice (r08) through views written from its final database, as the
base top does (``make final-top-eco gds-top-eco``). The top's RTL and
constraints are unchanged and the slice keeps its ports, so the base
synthesis stays the top's netlist. The flow times the start layout at SS and
FF in both modes on extracted wires, and repairs only where the changed
slice needs it, with every other cell locked.

Two things made the top change. The ECO slice's flush inputs need more time
than the base slice's: its SS view asks 55 to 92 ps more setup at
``req_flush_group`` and 25 ps more at ``req_flush_valid``, because the
patched walk logic compares the flush tag with the head and ``walk_from``
before it loads the head. On the base top's layout that gave -4.8 ps at SS
from ``u_steer.req_flush_group[1]`` into ``u_slice_5``. And the ECO's
incremental routing inside the slice moved wires in the 1 um band along its
pin edge, so the base top's wiring met 37 router markers against the new
slice abstract (shorts and spacing on M4 to M6, near every slice).

One repair round reroutes the nets at those markers and resizes one buffer
on the flush path, with every other cell locked:

::

    stage: final SS setup 3.7 hold 34.8, FF setup 305.0 hold 15.4 (ps)
    PASS  frozen       11 of 11 items passed
    PASS  goals        4 of 4 items passed   (cells_added 0, cells_moved 0)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``func``)
     - Base top (r09)
     - ECO top
   * - Setup at SS
     - +55.5 ps
     - +9.6 ps
   * - Hold at SS, at FF
     - +38.8 ps, +18.1 ps
     - +33.5 ps, +18.2 ps
   * - Setup at FF
     - +302.9 ps
     - +302.9 ps
   * - Cells added, removed, moved
     -
     - 0, 0, 0
   * - Cells resized
     -
     - 1
   * - Nets rerouted
     -
     - 46
   * - Placed cells, cell area
     - 5,318, 678.13 um2
     - 5,318, 678.16 um2

``[frozen]`` in ``signoff/prs_top_eco.toml`` starts from the base top's
final DEF and holds ports, logic, placement, pins, pin order, outline, the
clock tree and the supply layers M8, M9, V7 and V8 unchanged. The netlist
and the signal layers are not held, because of the resized buffer and the
rerouted nets.

The setup margin of +9.6 ps at SS is the ECO revision's thinnest figure. It
could be won back in the slice (keeping the ECO's routing out of the pin
band, and its flush compare off the input path), which would leave the top
unchanged; that was not tried. The partial sign-off runs above ran frozen,
goals, slack, clocks, electrical, routing, bench and size; the whole run is
part of the release run.
