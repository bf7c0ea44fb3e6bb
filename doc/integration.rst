Integration notes
=================

Bagpipe-PRS is delivered as one hardened top (``prs_top``) that contains
eight copies of one hardened slice (``prs_slice``). You place the top beside
the rename map table, which fills the notch at the north-east corner of its
L-shaped outline. The unit is built at one of two sizes, 128 registers a
slice (the released unit, 1,024 registers) or 96 (its derivative, 768
registers), and in two revisions. The figures on this page are those of the
128 build, except in Derivative of 96 registers a slice and in 900 MHz
grade.

Size and revision
-----------------

Three make variables pick what you build and take. ``SIZE`` picks the sizing
header (``rtl/size128/prs_config.vh`` or ``rtl/size96/prs_config.vh``), the
build folders and the sign-off configurations, and it must be given on every
make command of the derivative, since it defaults to 128. ``GRADE=900``,
given with ``SIZE=96``, picks the derivative's 900 MHz grade (see 900 MHz
grade). ``REV`` picks the revision whose views ``make handoff`` writes and
``make check-handoff`` checks.

.. list-table::
   :header-rows: 1

   * - Variable
     - Values
     - Default
   * - ``SIZE``
     - ``128``, ``96``
     - ``128``
   * - ``GRADE``
     - empty (850 MHz), ``900`` (with ``SIZE=96`` only)
     - empty
   * - ``REV``
     - ``base``, ``eco``, ``all`` (both)
     - ``base``

For example, ``make SIZE=96 handoff REV=all`` writes the views of both
revisions of the derivative, and ``make SIZE=96 check-handoff REV=all``
checks them. The two sizes build into folders of their own, so both can
stand in one build folder.

.. list-table::
   :header-rows: 1

   * - Item
     - ``SIZE=128``
     - ``SIZE=96``
   * - Build folders of the base revision
     - ``build/prs_slice``, ``build/prs_top``
     - ``build/prs_slice_96``, ``build/prs_top_96``
   * - Build folders of the ECO revision
     - ``build/prs_slice_eco``, ``build/prs_top_eco``
     - ``build/prs_slice_96_eco``, ``build/prs_top_96_eco``
   * - Sign-off configurations
     - ``signoff/prs_slice.toml``, ``prs_top.toml``, ``prs_slice_eco.toml``,
       ``prs_top_eco.toml``
     - ``signoff/prs_slice_96.toml``, ``prs_top_96.toml``,
       ``prs_slice_96_eco.toml``, ``prs_top_96_eco.toml``
   * - View folders (``LEVEL``)
     - ``build/handoff/REV/prs_slice/``, ``build/handoff/REV/prs_top/``
     - ``build/handoff/REV/prs_slice_96/``, ``build/handoff/REV/prs_top_96/``
   * - View check logs
     - ``build/handoff/REV/check_MODE_CORNER.log``
     - ``build/handoff/REV/check_96_MODE_CORNER.log``
   * - Committed pin order
     - ``handoff/REV/prs_slice_pins.csv``, ``prs_top_pins.csv``
     - ``handoff/REV/prs_slice_96_pins.csv``, ``prs_top_96_pins.csv``

The view files of the derivative carry the size in their names
(``prs_slice_96.lef``, ``prs_top_96_SS.lib``), but the blocks, Liberty cells
and netlist modules inside them keep the names ``prs_slice`` and
``prs_top``. One chip netlist can therefore hold only one size unless you
rename them.

Views
-----

``make handoff`` writes the views of both levels from their final layouts into
``build/handoff/REV/LEVEL/`` (see Size and revision). The two revisions have
the same file names, so you pick one by its folder. ``make check-handoff``
reads the views back and times the top with them (see below).

Release 1.2 (tag ``release-1.2``, commit ``498b57d``) is the one to take at
either size. Its 128-register layouts are those of release 1.1 (tag
``release-1.1``, commit ``bb3ab06``), and it adds the 96-register derivative.
In both releases the base revision carries spare cells in both levels, and the
ECO revision changes only the metal layers of the base layouts. The top's
timing views of releases 1.1 and 1.2 carry the arcs of ``scan_en`` and
``scan_out[16]``. Those of release 1.0 (tag ``release-1.0``, commit
``d44e880``) lack them, so a top built from 1.0's
views does not time the scan enable or the last chain's output.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/REV/LEVEL/``
   * - Layout with the cells merged in (GDS)
     - ``LEVEL.gds``
   * - Abstract (LEF)
     - ``LEVEL.lef``
   * - Timing at SS and FF (Liberty)
     - ``LEVEL_SS.lib``, ``LEVEL_FF.lib``
   * - Gate netlist
     - ``LEVEL.v``
   * - Parasitics at SS and FF (SPEF)
     - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
   * - Constraints of each mode (SDC)
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
   * - Pin order
     - ``LEVEL_pins.csv``

The slice's abstract blocks every layer that it uses over its whole
outline. The top's abstract keeps its own shapes and blocks M1 to M7 over
the L, except in a band of 1 um inside every edge, so that you reach each
pin from outside without the notch being blocked. Above M7 it shows its
M8 and M9 supply straps.

Each Liberty view is written in a session with only its own corner loaded,
from the functional constraints without driving cells, so that the fast
view carries fast clock-to-output delays and the clock port's driver is not
counted into every arc. Both levels' views keep the arcs of every scan port
(``scan_en``, ``scan_in`` and ``scan_out``), because they are written with
``scan_en`` left free, as the slice's views that the top's layout and
sign-off use. The functional arcs gave the same values as with ``scan_en``
held low, where compared. The top's views are written with the slice's views of the same corner
as blocks.

The PDK gives one set of extraction rules, so the SS file (maximum RC) and
the FF file (minimum RC) hold the same extraction of the final layout.
Sign-off extracts again with OpenROAD's extractor, which gave 6 to 7% less
total capacitance on the r07 layouts (45.3 against 48.4 pF in the slice,
23.0 against 24.7 pF in the top), so these files are the more pessimistic.

The committed SDC files count port budgets from the mean clock arrival
through a procedure of the sign-off set-up. The hand-off SDC files are
written after the clock tree with both corners loaded, and each budget
names the register nearest the mean arrival as its ``-reference_pin``, so
they read without that procedure in any timer. Driving cells name no
library, so the files read at either corner.

The pin order lists every signal pin with its edge, layer, centre and place
along the edge (numbered from west to east or from south to north). Edges
inside the bounding box, such as the walls of the top's notch, are named
``notch_`` and the side that they face. The pin order of each level and
revision is also committed under ``handoff/REV/``, and sign-off compares it
with the built one. ``make handoff-pin-order`` copies a new one over it
after a change of pins that is meant.

Ports
~~~~~

The top's budgets count from the mean clock arrival at its registers, with
a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output. The
rename map table and the core must meet them at their side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget
   * - ``rn_*`` (inputs)
     - ``func``
     - arrive at most 470 ps after ``core_clk``
   * - ``gr_*``, ``al_*`` (outputs)
     - ``func``
     - leave at least 470 ps before the next ``core_clk`` edge
   * - ``cm_*``, ``fl_*`` (inputs)
     - ``func``
     - arrive at most 640 ps after ``core_clk``
   * - ``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata`` and ``rp_ack``, ``rp_rdata``
     - ``func``
     - 2.5 ns of ``rp_clk`` each way
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``func``
     - 40% of the period of their clock (chain 16 on ``rp_clk``)
   * - every port
     - ``shift``
     - 40% of 10 ns
   * - ``core_rst_n``, ``rp_rst_n``
     - both
     - asynchronous, within 1,176 ps of the port at every synchronizer

Hold is checked against a minimum delay of 0 on every port. The slice's
budgets are the split of the grant path inside the top (Bagpipe-PRS
specification, Grant path budget and Offer hold budget), and you need them
only to time a slice on its own. A slice timed alone does not see the skew
between slices on the offer hold loop, which runs from slice to slice through
the top in one cycle. Only the top's timing with the slices' views, and flat
timing, include it.

The clock insertion delay from the ``core_clk`` port to the registers of
both levels is 361 to 434 ps at SS (mean 400 ps) and 213 to 269 ps at FF
(mean 245 ps), over all 12,318 registers (flat timing of ``make checks`` on
the r07 layouts). Allow 400 ps at SS and 245 ps at FF at the ``core_clk``
port, and balance your clock tree to those figures. The top's own port
registers see a mean of 413 ps at SS and 244 ps at FF, which is where the
budgets above count from. ``rp_clk`` reaches its 59 registers after 62 to
65 ps at SS and 35 to 38 ps at FF.

Power and supplies
~~~~~~~~~~~~~~~~~~

With the macro clocks ungated (releases 1.0 to 1.3), on the testbench's
sustained workload at the typical corner, sign-off gave
23.48 mW for a slice and 189.40 mW for the top, of which 187.87 mW is in the
eight slices (run r07). Both figures rest on the log macro's typical-only
view and are estimates (Bagpipe-PRS specification, Memories).

.. list-table::
   :header-rows: 1

   * - Level
     - Signal pins
     - Signal layers
     - Supply pins
   * - ``prs_slice``
     - 198 on the north edge, M5
     - M2 to M6
     - ``VDD``, ``VSS``: 30 straps each on M6, running east to west
   * - ``prs_top``
     - 207 on the notch wall that faces east (M4), 132 on the south
       edge (M5), 85 on the west edge (M4)
     - M2 to M7
     - ``VDD``, ``VSS``: 37 straps each on M9, running north to south

The top's supply mesh is on M8 and M9.

View check
~~~~~~~~~~

``make check-handoff`` reads both levels' LEF and Liberty back in OpenROAD,
compares their pins with the pin order, and times the top from its
netlist, parasitics and hand-off SDC with the slices' Liberty views as
blocks, one mode and corner a session. It fails on a missing or differing
pin, a view without arcs or with a scan port that has none, an
unconstrained endpoint or a negative slack.
On the r07 layouts it gave the following, against sign-off's flat figures
of the same run.

.. list-table::
   :header-rows: 1

   * - Top
     - Views (ps)
     - Sign-off (ps)
   * - ``func`` setup at SS
     - 51.9
     - 55.5
   * - ``func`` hold at FF
     - 17.1
     - 18.1
   * - ``func`` setup at FF
     - 305.0
     - 302.9
   * - ``shift`` setup at SS
     - 361.8
     - 375.8

Placement and pins
------------------

The top's outline is the bounding box less its north-east quarter. Pins sit
on the edge that faces their partner: rename, grant and allocation pins on
the notch wall, commit, flush, the core clock and its reset on the south
edge under the hub, the register port on the west edge, and scan on the south
edge. The pin order file gives each pin's place.

The top must be fed on its M9 straps, one VDD and one VSS bump in each
50 um square. The static
IR-drop budget of 3% is split 2% to the top's grid and 1% inside each slice.

Clocks and resets
-----------------

``core_clk`` runs at 1.176 ns and ``rp_clk`` at 5.0 ns, asynchronous to each
other. In scan shift both run at 10 ns with ``scan_en`` high. Each domain has
an active-low reset that may be asserted at any time. Inside the unit it
passes a two-flip-flop synchronizer and two more flip-flops, so it ends four
edges after it is released (renames are first accepted at the fifth core
edge). ``core_rst_n`` takes effect two edges after it is asserted.
``rp_rst_n`` stops the register port at once, and its access in progress is
abandoned. Hold each reset low for at least four edges of its clock at
power-up. Outside power-up a reset may have any width. A core reset alone
does not disturb a register-port access that has already been acknowledged.

Power of the gated log-macro clocks
-----------------------------------

From release 1.4 each log macro's read and write clocks are gated
(Bagpipe-PRS specification, Gated log-macro clocks), in every build and
both revisions. On the testbench's workload at the typical corner, sign-off
gives these figures. The releases before 1.4 come from r26, and the slices
of release 1.4 from the recording runs of r28 on its release layouts.

.. list-table:: Power on the workload (TT, estimate)
   :header-rows: 1

   * - Level
     - Releases 1.2 and 1.3
     - Release 1.4
     - Change
   * - ``prs_slice``, 128 registers, base / ECO
     - 23.55 / 23.56 mW
     - 6.72 / 6.73 mW
     - -71.5%
   * - ``prs_slice``, 96 registers, base / ECO
     - 17.63 / 17.63 mW
     - 4.98 / 4.99 mW
     - -71.7%
   * - ``prs_slice``, 96 registers at 900 MHz, base / ECO
     - 18.54 / 18.55 mW
     - 5.14 / 5.14 mW
     - -72.3%

At the top sign-off counts each slice at its own run's figure and adds the
top's own cells, 1.78 mW at 96 registers and 1.97 mW at 900 MHz (r28). The
figures of the tops are given in Bagpipe-PRS results as their runs end.

Most of what remains is the 0.6 mW a macro that sign-off adds for IR
analysis (1.8 mW of a 96-register slice, 2.4 mW at 128). The rest follows the
activity of the macro clocks, which the workload sets:

* A walk clocks the read pin of every macro in every slice once for each
  group that it undoes. Each such edge pair costs 2.69 pJ a macro (1.345 pJ on
  each edge in the macro's view), so a walk cycle costs 8.07 pJ a slice and
  64.6 pJ in the unit at 96 registers, and 10.76 pJ and 86.1 pJ at 128. To
  scale the read clocks to your core, multiply by the groups undone a second:
  a flush every 1,000 cycles that undoes 16 groups at 850 MHz costs 0.88 mW in
  the unit at 96 registers and 1.17 mW at 128.
* A cycle that logs no group leaves the write pins idle, which saves the same
  2.69 pJ a macro: 64.6 pJ a cycle in the unit at 96 registers and 86.1 pJ at
  128, or 54.9 mW and 73.2 mW at 850 MHz (58.1 mW at 900 MHz at 96 registers)
  for a core that renames nothing. The workload logs a group in 16.3% of its
  cycles at 96 registers and 17.1% at 128. These figures are estimates from
  the macro's typical-only view.
* The clock gates themselves take about 15 uW open and 1.3 uW closed (their
  Liberty view), and run every cycle from ``core_clk`` on their clock pins.

The gates are placed beside each macro's clock pins and clocked from the
net three levels above the nearest register leaf, so the macros keep their
lead over the registers. The make target ``macro-clock`` (part of ``make
checks``) gives the insertion delay at the gated macro pins and their lead;
on the release layouts with the flow's parasitics the 96-register slice's
macro pins are reached at 134 to 148 ps at SS, 75 to 89 ps before the mean of
its register clock pins (r27).

Revisions
---------

Two revisions ship: the base revision, which holds a flush that arrives
during a walk until the walk ends, and the ECO revision, which retargets the
walk at once for an older flush and drops a younger one. In both, a flush
into the range of groups that a finished walk has undone is dropped until
new groups take those tags again. They have the same ports, outline, pins
and timing budgets.

You pick a revision by the views you take: ``build/handoff/base/`` or
``build/handoff/eco/``. The ECO revision's layouts are built from the base
revision's routed databases by ``make eco-slice`` and ``make final-top-eco
gds-top-eco``, so the base revision always stays buildable beside it. The
ECO revision uses only spare cells that the base layouts already hold, and
changes no base layer (diffusion, poly, contacts and M1 as well as every
cell's place and master), so it can go in after the base masks are made by
new metal masks alone. Its slices register the flush before the tag compare,
so a flush walk starts one edge later than in the base revision (see the
specification's Flush and walk), and the flush ports need no more time than
in the base revision. On the workload the ECO revision draws the base
revision's power within 0.1 mW a slice (r13 and r14 for release 1.2, r28 for
release 1.4; see Power of the gated log-macro clocks).

Derivative of 96 registers a slice
----------------------------------

The derivative has the ports, pin edges, layers, clocks, resets and
revisions of the 128 build. It differs in its valid IDs, its outline and its
figures. Its valid IDs are 0 to 767. The core must not send the IDs 768 to
1023, and the unit never allocates them (Bagpipe-PRS interface, Invalid IDs).

Its layouts are those of r17 (base revision) and r19 (ECO revision). Each
of its four configurations gave SIGNOFF PASS in a run of its own (r18 for
the base revision, r19 for the ECO revision), and again with the release
bars from a fresh clone of release 1.2 (r20).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (r17)
   * - ``prs_slice``, 96 registers
     - 51.084 x 120.420 um (6,151.5 um2)
   * - ``prs_top``, 96 registers a slice
     - an L of 80,189 um2 in a 402.432 x 265.680 um bounding box, less the
       notch of 201.216 x 132.840 um north-east of the corner at
       (201.216, 132.840) um, which is left for the rename map table

The notch is as wide as at 128 registers but 38.88 um shorter, and the rename,
grant and allocation pins stand on its wall that faces east, as at 128
registers. The pin placer places the derivative's top pins, and the pin order
of both levels and revisions is committed in ``handoff/`` as
``prs_slice_96_pins.csv`` and ``prs_top_96_pins.csv``, which sign-off holds
each build to.

Ports and clocks
~~~~~~~~~~~~~~~~

The port budgets are those of the 128 build (see Ports), from the same
constraint files, and they count from the mean clock arrival at the top's
registers in the same way.

The clock insertion delay from the ``core_clk`` port to the registers of both
levels is 295 to 398 ps, with a mean of 335 ps, at SS and 180 to 242 ps,
with a mean of 207 ps, at FF, over all 9,766 ``core_clk`` registers (flat
timing of ``make SIZE=96 checks``, r18). The top's own registers see a mean
of 383 ps at SS and 225 ps at FF, so you should allow 383 ps (SS) and
225 ps (FF) at the ``core_clk`` port when you place the port budgets, as
sign-off does. ``rp_clk`` reaches its registers after 59 to 62 ps at SS and
34 to 36 ps at FF. Counted from the mean over every register instead, the
commit and flush inputs keep only -1.3 ps (SS) and -4.8 ps (FF) of hold.

Power and supplies
~~~~~~~~~~~~~~~~~~

With ungated macro clocks (releases 1.2 and 1.3), on the testbench's
sustained workload at the typical corner, sign-off gave
17.63 mW for a slice and 142.69 mW for the top, of which 141.02 mW is in
the eight slices (r18). The ECO revision drew 17.63 mW a slice and 142.74 mW in all (r19).
These figures rest
on the log macro's typical-only view, so they are estimates.

The supply pins and layers below come from the routed layouts of r17.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal pins
     - Signal layers
     - Supply pins
   * - ``prs_slice``, 96 registers
     - 198 on the north edge, M5
     - M2 to M6
     - ``VDD``, ``VSS``: 23 straps each on M6, running east to west
   * - ``prs_top``, 96 registers a slice
     - 207 on the notch wall that faces east (M4), 132 on the south
       edge (M5), 85 on the west edge (M4)
     - M2 to M7
     - ``VDD``, ``VSS``: 37 straps each on M9, running north to south

The top's supply mesh is on M8 and M9, and it is fed at 32 bumps of each
supply on its M9 straps, one VDD and one VSS bump in each 50 um square (40 of
each at 128 registers). The static IR-drop budget is split as in the 128
build.

The view check (``make SIZE=96 check-handoff REV=all``) passes in both
modes at SS and FF for both revisions. On the base views it gives +40.0 ps
of setup at SS and +14.3 ps of hold at FF, against sign-off's +38.3 and
+13.1 ps, and +39.4 ps of setup at SS on the ECO views.

900 MHz grade
-------------

The grade is the derivative built for a core clock of 1.111 ns, with
``make SIZE=96 GRADE=900``. Take it where the core runs at 900 MHz. It has
the derivative's RTL, valid IDs, ports, pin edges, layers, outline, clocks,
resets and revisions, and its top keeps the derivative's pin order, so it
drops into the derivative's place unchanged. Its levels are
``prs_slice_96_900`` and ``prs_top_96_900``, and its views are written to
``build/handoff/base/`` and ``build/handoff/eco/`` under those names. The
committed pin order is in ``handoff/base/`` and ``handoff/eco/`` as
``prs_slice_96_900_pins.csv`` and ``prs_top_96_900_pins.csv``. The figures
below come from its release run r25 (release 1.3).

Ports and clocks
~~~~~~~~~~~~~~~~

The top's port budgets keep their values in picoseconds (rename 470 ps in,
grants and allocations 470 ps out, commit and flush 640 ps in, register
port 2.5 ns), from the grade's constraint files
``constraints/prs_top_900_func.sdc`` and ``constraints/prs_top_900_shift.sdc``.
``rp_clk`` stays at 5.0 ns and scan shift at 10 ns. Inside the top the
slices' budgets differ from the derivative's (Bagpipe-PRS specification,
900 MHz grade), which concerns you only if you re-time a slice alone.

The grade's top balances its slices' clock pins after the tree is built,
so its own registers are clocked before the slices' rather than after
them. The insertion delay from the ``core_clk`` port to the registers of
both levels is 341 to 386 ps, with a mean of 372 ps, at SS, and 203 to
236 ps, with a mean of 227 ps, at FF, over all 9,782 ``core_clk``
registers. The top's own registers see a mean of 349 ps at SS and 208 ps at
FF (flat timing of ``make SIZE=96 GRADE=900 checks``, r25). Allow 349 ps
(SS) and 208 ps (FF) at the ``core_clk`` port when you place the port
budgets, as sign-off does. Counted from the mean over every register
instead, every port group still keeps setup and hold at both corners: the
commit and flush inputs keep +65.5 ps of hold at SS and +33.3 ps at FF, and
+45.1 and +17.2 ps from the top's own registers. ``rp_clk`` reaches its
registers after 58 to 62 ps at SS and 32 to 37 ps at FF.

Power and supplies
~~~~~~~~~~~~~~~~~~

On the testbench's sustained workload at 1.111 ns and the typical corner,
sign-off gave 18.54 mW for a slice and 150.16 mW for the top with ungated
macro clocks (release 1.3), and 18.55 and
150.22 mW in the ECO revision (r25), about 5% more than at 850 MHz. These
rest on the log macro's typical-only view, so they are estimates. The
static IR drop is 0.87% in the slice and 1.34% at the top, within 1% and 2%.
Supply pins, layers, straps and bump sites are those of the derivative
(see Derivative of 96 registers a slice).

View check
~~~~~~~~~~

``make SIZE=96 GRADE=900 check-handoff REV=all`` passes in both modes at SS
and FF for both revisions. On the top's base views it gives +55.2 ps of
setup at SS and +15.5 ps of hold at FF in ``func``, against sign-off's
+56.8 and +15.4 ps (r25).

ECO revision
~~~~~~~~~~~~

The grade's walk ECO changes the slice in the metal layers alone, taking
138 spare gates and no spare flop. The ECO top is the base top's layout
byte for byte, since no top wire meets the changed slice's shapes, so only
the slice's GDS differs between the two revisions' tops. Sign-off cannot
judge that ECO top's frozen check (Bagpipe-PRS results, Open items); every
other check passes.
