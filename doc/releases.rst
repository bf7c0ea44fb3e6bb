Bagpipe-PRS releases
====================

A release is a tagged commit whose slice and top, in both the base and the
ECO revision, gave SIGNOFF PASS with the release bars in a run from a fresh
clone of that commit with an empty build folder. Release 1.3 adds the
900 MHz grade of the 96-register build, whose ECO top is the one exception:
sign-off cannot judge it, and it stays open (see Release 1.3). Release 1.2
is the one to take at 850 MHz, at either size.

.. list-table::
   :header-rows: 1

   * - Release
     - Tag
     - Commit
     - Builds
     - Release runs
   * - 1.3
     - ``release-1.3``
     - ``d3beb1b``
     - 96 registers a slice at 900 MHz, both revisions; the 1.2 builds unchanged
     - r25
   * - 1.2
     - ``release-1.2``
     - ``498b57d``
     - 128 and 96 registers a slice, both revisions
     - r21 (128), r20 (96)
   * - 1.1
     - ``release-1.1``
     - ``bb3ab06``
     - 128 registers a slice, both revisions
     - r16 (r15 failed)
   * - 1.0
     - ``release-1.0``
     - ``d44e880``
     - 128 registers a slice, both revisions
     - r12

Release 1.4, in preparation
---------------------------

Release 1.4 gates each log macro's read and write clocks, in every build and
both revisions (Bagpipe-PRS specification, Gated log-macro clocks), which
takes about 71% off the power of every slice and top on the workload. Ports,
count rules, log contents, latencies, throughput, outlines and the tops'
pins are those of release 1.3. The slices' pins moved by up to 5.3 um within
their edge, and the committed slice pin orders are the new ones. The 850 MHz
96-register build now also takes the grade's walk-cone spare plan and the
top's balance of its slices' clock pins. Every ECO top keeps its base
layout, so sign-off's frozen check cannot judge it (``tool:`` rows in
``signoff/pending``).

Its release runs (r28) run from a fresh clone of ``b49c6f5``, whose
``runs/signoff.csv`` rows are written first by recording runs in the same
clone, since sign-off does not record in a release run. When this was
written they had signed off the 96-register build at 850 MHz (slice, ECO
slice and top PASS, the ECO top failing only on the frozen check) and the
900 MHz grade's slices, whose tops fail the DRC deck on one M5 spacing at a
slice strap that reaches outside the slice; the 128-register build was
still to run.

Two faults of the RTL were then mended on the main branch, so release 1.4
will carry them: the picker keeps its offer through cycles in which no
rename request reaches the slices, so that a held allocation finds a free
register at its next try, and the two halves of the register port take
``rp_rst_n`` in a fixed order, so that an access abandoned by a short reset
never acts again or answers the next one (Bagpipe-PRS specification, Picker
and Reset). The slices' pin orders changed along their edges, the tops'
pins did not. Every level was laid out and signed off again in r29, from
the work tree, and the top's slice abstract now keeps the top's wires clear
of the slice shapes past the slices' edges, which cured the 900 MHz tops'
DRC fault. A third fix followed: the register port's request fields have no
reset, so that an abandoned access that the core side still starts acts on
the register it named or not at all. The tops were laid out again for it,
the 900 MHz top with its core-side input hold timed from the slices'
registers, and every level was signed off again in r30. The tag
``release-1.4`` follows a release run of all twelve levels from a fresh
clone of this design.

Release 1.3
-----------

Release 1.3 is the 900 MHz grade of the 96-register build: the same RTL,
testbench, ports, outline and pin order, synthesized and laid out for a
core clock of 1.111 ns, in both revisions. ``make SIZE=96 GRADE=900`` picks
it (Integration notes, 900 MHz grade). Every other target keeps its value.
The 850 MHz builds of both sizes are those of release 1.2: a fresh clone of
``d3beb1b`` rebuilt their eight layouts byte for byte.

The release run r25 ran each step of ``make SIZE=96 GRADE=900 signoff`` in
turn, with ``SIGNOFF_ARGS="--seed 2112 --release -j 10"``, from a fresh
clone of ``d3beb1b`` with an empty build folder, in 49 min. It built both
revisions of both levels with their hand-off views, held every figure to
its record in ``runs/signoff.csv``, and gave:

::

    SIGNOFF PASS prs_slice_96_900: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_96_900_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS prs_top_96_900: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF FAIL prs_top_96_900_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: lock, antenna, faults

The ECO top is not signed off. Its ECO stage met no top wire at the changed
slice's shapes and kept the base top's layout, so its DEF is the base top's
byte for byte, and sign-off's frozen check stops on a start equal to the
final layout (``frozen.start is the final layout itself``) and measures
none of the ``cells_*`` goals. Both items stand in ``signoff/pending`` as
faults of the command, and the release bars fail any pending item. The own
check ``make SIZE=96 GRADE=900 eco-top-unchanged``, which passes only on
two equal DEFs, stands in and passed in the same run. Every other check of
the ECO top passed.

The same run passed the own checks of both revisions (flat timing +83.3 ps
of setup at SS and +7.2 ps of hold at FF, no negative port hold from either
reference, scan shift through 17 chains, four-state reset, targets, supply
landings) and the view check of both revisions. ``signoff lock`` passes in
the work tree at the same commit (8 locked files). The commits that follow
``d3beb1b`` on main add the record of r25 and the notes for the grade.

Release 1.2
-----------

Release 1.2 adds the 96-register derivative to the 128-register build, each
in both revisions. One header per size sets the registers of a slice, and
``make SIZE=96`` picks the derivative's (Integration notes, Size and
revision).

.. list-table::
   :header-rows: 1

   * - Size
     - Registers
     - Log macros
     - Levels
     - Signed off in
   * - 128 registers a slice
     - 1,024
     - 32
     - ``prs_slice``, ``prs_top``
     - r21 (also released in 1.1)
   * - 96 registers a slice (the planned size)
     - 768
     - 24
     - ``prs_slice_96``, ``prs_top_96``
     - r20

The release run is two runs from fresh clones of ``498b57d`` with an empty
build folder, one for each size. Each built both revisions of both levels
with their hand-off views, rebuilt the layouts of its size byte for byte and
held every figure to its record in ``runs/signoff.csv``. Each also passed
the own checks of both revisions (``make checks``,
``make checks CHECKS_REV=eco``) and the view check
(``make check-handoff REV=all``).

r20 ran ``make SIZE=96 signoff SIGNOFF_ARGS="--seed 2112 --release -j 14"``
in 1 h 31 min. It rebuilt the layouts of r17 and r19 and gave:

::

    SIGNOFF PASS prs_slice_96: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_96_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS prs_top_96: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS prs_top_96_eco: 31 passed; not applicable: lock, antenna, faults

r21 ran ``make signoff SIGNOFF_ARGS="--seed 2112 --release -j 14"`` in
1 h 33 min. It rebuilt the layouts of r13 and r14 (SHA-256 ``027888f4...``,
``088260dd...``, ``c69cd19b...``, ``ea49fa3e...``), so the 128-register
layouts of release 1.2 are those of release 1.1. It gave:

::

    SIGNOFF PASS prs_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS prs_top: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS prs_top_eco: 31 passed; not applicable: lock, antenna, faults

The ``lock`` check is not applicable in a clone, which has no specification
lock beside it. In the work tree ``signoff lock`` passes at the same commit
(4 locked files). The commits that follow ``498b57d`` on main up to
``510abba`` add only the records of r20 and r21 and the release notes.

Release 1.1
-----------

Release 1.1 is the 128-register build with spare cells in the base
revision and the walk ECO in the metal layers alone. The release run r16
ran ``make signoff SIGNOFF_ARGS="--seed 2112 --release -j 14"`` from a
fresh clone of ``bb3ab06`` with an empty build folder, in 2 h 1 min. It
built both revisions of both levels with their hand-off views, rebuilt the
four layouts of r13 and r14 byte for byte, and gave:

::

    SIGNOFF PASS prs_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS prs_top: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS prs_top_eco: 31 passed; not applicable: lock, antenna, faults

The own checks of both revisions (``make checks``,
``make checks CHECKS_REV=eco``) and the view check
(``make check-handoff REV=all``) passed in the same run. The ``lock`` check is not applicable in a clone that has
no specification lock beside it, and in the work tree ``signoff lock``
passes at the same commit.

The run before it, r15 from the candidate ``1c58aa3``, passed the slice and
the top but timed out in the ECO slice's gate-level simulation on a loaded
machine. Commit ``bb3ab06`` gives that level a patience of 5 and adds the
walks run's log-word check, and it changes no layout.

The changes from release 1.0 are these:

* Both levels of the base revision carry spare cells (479 in the slice, 164
  in the top). They are planned in the specification's physical plan
  (Spare cells) and placed by the base flow after global placement (r13).
  The base RTL did not change.
* The walk ECO changes only metal. It takes over 123 spare gates and leaves
  109 dead gates in place with their inputs tied, and no cell is added,
  removed, moved or resized (r14). Its RTL patch registers the flush before
  the tag compare, so each walk starts one edge later, and the ECO top
  keeps the base top's margin instead of +9.6 ps.
* The review of the registered flush (design review R21 to R23) fixed three
  gaps in the text, and rows R15 to R20 give the registered flush's edges.
* The top's timing views carry the arcs of ``scan_en`` and
  ``scan_out[16]``, which those of release 1.0 lack.
* The top's south and west pins follow release 1.0's committed pin order,
  and the routed top is repaired to 40 ps of setup margin.

Between releases 1.1 and 1.2, the commits on main add the run records, a
probe of the ECO patch, a test of the metal-only ECO's steps for a new
register (``make eco-metal-flop-test``) and the 96-register derivative. The
four layouts of the 128-register build rebuild byte for byte at
``498b57d``.

Release 1.0
-----------

Release 1.0 is the first release, the 128-register build in both
revisions. Its base revision has no spare cells, and its ECO revision adds
and removes cells on the routed slice rather than changing metal alone. The
release run r12 ran
``make signoff SIGNOFF_ARGS="--seed 2112 --release -j 14"`` from a fresh
clone of ``d44e880`` with an empty build folder, in 2 h 16 min, and gave:

::

    SIGNOFF PASS prs_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS prs_slice_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS prs_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS prs_top_eco: 32 passed; not applicable: antenna, faults

The same run passed ``make checks``, ``make checks CHECKS_REV=eco`` and
``make check-handoff REV=all``. The top's timing views of release 1.0 lack
the arcs of ``scan_en`` and ``scan_out[16]``, so a chip that uses them does
not time the scan enable or the last chain's output.

Building a release from its tag
-------------------------------

Every release stays buildable at its tag. Check out the tag, for example
``git checkout release-1.1``, then run the following in an empty build
folder:

::

    make signoff SIGNOFF_ARGS="--seed 2112 --release"

At release 1.2 you build the derivative with ``make SIZE=96 signoff ...``,
and at release 1.3 its 900 MHz grade with ``make SIZE=96 GRADE=900 signoff
...``, which stops after the ECO top's sign-off unless you run its later
steps yourself, as r25 did. The tags of releases 1.0 and 1.1 do not know the
``SIZE`` setting, and only release 1.3 knows ``GRADE``. A tag's own README
was written before its release run, so take the figures of a release from
this page and its run record on main.
